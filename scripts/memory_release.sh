#!/usr/bin/env bash
# Builds the build's view of the memory release (default build/kit) from the PDK's SRAM macros.
set -euo pipefail

source_dir="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_sram_macros"
kit_dir="${1:-build/kit}"

# The 512x32 macro is withdrawn, so only these two are released.
macros=(sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8)

fail() { echo "memory release: $*" >&2; exit 1; }

# Source views
declare -A view_source
for macro in "${macros[@]}"; do
    view_source[$macro.lef]="$source_dir/lef/$macro.lef"
    view_source[$macro.lib]="$source_dir/lib/${macro}_TT_1p8V_25C.lib"
    view_source[$macro.gds]="$source_dir/gds/$macro.gds"
    view_source[$macro.v]="$source_dir/verilog/$macro.v"
    view_source[$macro.spice]="$source_dir/spice/$macro.spice"
done
for key in "${!view_source[@]}"; do
    [[ -s ${view_source[$key]} ]] || fail "missing ${view_source[$key]}"
    [[ ${view_source[$key]} != *32x512* ]] || fail "withdrawn view ${view_source[$key]}"
done

staging="$(dirname "$kit_dir")/.kit.$$"
rm -rf "$staging"
mkdir -p "$staging"/{lef,lib,gds,verilog,spice}
trap 'rm -rf "$staging"' EXIT

for macro in "${macros[@]}"; do
    # Liberty: drop the 0.04 ns limit on the address and mask buses, which no cell
    # of the library meets at the slow corner. The SDC sets a max transition instead.
    lib_out="$staging/lib/$(basename "${view_source[$macro.lib]}")"
    sed -E '/^[[:space:]]*max_transition[[:space:]]*:[[:space:]]*0\.04[[:space:]]*;[[:space:]]*$/d' \
        "${view_source[$macro.lib]}" > "$lib_out"
    removed=$(( $(wc -l < "${view_source[$macro.lib]}") - $(wc -l < "$lib_out") ))
    (( removed > 0 )) || fail "$macro: no 0.04 ns max_transition found in its Liberty"
    ! grep -Eq 'max_transition[[:space:]]*:[[:space:]]*0\.04' "$lib_out" \
        || fail "$macro: a 0.04 ns max_transition is left in its Liberty"

    # LEF: the macro has no antenna data, so give each input pin a gate area
    # and the router repairs the nets into it.
    lef_out="$staging/lef/$macro.lef"
    awk '
        { print }
        /^[[:space:]]*DIRECTION[[:space:]]+INPUT[[:space:]]*;/ {
            match($0, /^[[:space:]]*/)
            print substr($0, 1, RLENGTH) "ANTENNAGATEAREA 0.06 ;"
            added++
        }
        END { if (!added) exit 1 }
    ' "${view_source[$macro.lef]}" > "$lef_out" || fail "$macro: no input pin in its LEF"
    inputs=$(grep -Ec '^[[:space:]]*DIRECTION[[:space:]]+INPUT[[:space:]]*;' "$lef_out")
    areas=$(grep -Ec '^[[:space:]]*ANTENNAGATEAREA 0\.06 ;' "$lef_out")
    (( inputs == areas )) || fail "$macro: $inputs input pins but $areas antenna gate areas"

    cp "${view_source[$macro.gds]}" "$staging/gds/"
    cp "${view_source[$macro.v]}" "$staging/verilog/"
    cp "${view_source[$macro.spice]}" "$staging/spice/"
done

# Manifest of what was released, with the sources it came from
(
    cd "$staging"
    find . -type f ! -name MANIFEST | sort | xargs sha256sum
) > "$staging/MANIFEST"

if find "$staging" -name '*32x512*' | grep -q .; then
    fail "a withdrawn view reached the kit"
fi

rm -rf "$kit_dir"
mv "$staging" "$kit_dir"
trap - EXIT
echo "memory release: $(grep -c . "$kit_dir/MANIFEST") views in $kit_dir"
