#!/usr/bin/env bash
# Runs the memory release test on a spoiled copy of a release: bad_release.sh KIT_DIR VIEWS_DIR SCRATCH_DIR
# Exits 0 only if the test fails on it.
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
kit_dir="$1"
views_dir="$2"
scratch="$3"
source_dir="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_sram_macros"
bad="$scratch/kit"

rm -rf "$scratch"
mkdir -p "$scratch"
cp -r "$kit_dir" "$bad"

# A view edited in the release, a withdrawn view and one of the withdrawn macro's plain-named
# magic cells leaked into it, all with their hashes in the manifest, so that only the
# comparison with the installed library sees them
lib=lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
sed -i -E '/^[[:space:]]*max_transition[[:space:]]*:[[:space:]]*0\.04[[:space:]]*;/d' "$bad/$lib"
cp "$source_dir/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef" "$bad/lef/"
cp "$source_dir/mag/sky130_fd_bd_sram__openram_dp_cell.mag" "$bad/mag/"
(cd "$bad" && find . -type f ! -name MANIFEST ! -name WITHDRAWN -printf '%P\n' | LC_ALL=C sort \
    | xargs sha256sum) > "$scratch/MANIFEST"
mv "$scratch/MANIFEST" "$bad/MANIFEST"

echo "bad release: $lib edited, lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef and" \
    "mag/sky130_fd_bd_sram__openram_dp_cell.mag added, manifest rewritten"
if KIT_DIR="$bad" MACRO_VIEWS_DIR="$views_dir" WORK_DIR="$scratch/test" "$here/run.sh"; then
    echo "bad release: the test passed a bad release"
    exit 1
fi
echo "bad release: the test failed, as it must"
