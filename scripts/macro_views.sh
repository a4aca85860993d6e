#!/usr/bin/env bash
# Run-time SRAM views for synthesis and layout: macro_views.sh KIT_DIR OUT_DIR MACRO...
set -euo pipefail

kit_dir="$1"
out_dir="$2"
shift 2
macros=("$@")

fail() { echo "macro views: $*" >&2; exit 1; }

(( ${#macros[@]} > 0 )) || fail "no macros named"
[[ -s $kit_dir/MANIFEST ]] || fail "no memory release in $kit_dir"

mkdir -p "$(dirname "$out_dir")"
staging="$(realpath "$(dirname "$out_dir")")/.macro_views.$$"
rm -rf "$staging"
mkdir -p "$staging"/{lef,lib}
trap 'rm -rf "$staging"' EXIT

for macro in "${macros[@]}"; do
    lib_in="$kit_dir/lib/${macro}_TT_1p8V_25C.lib"
    lef_in="$kit_dir/lef/$macro.lef"
    [[ -s $lib_in ]] || fail "missing $lib_in"
    [[ -s $lef_in ]] || fail "missing $lef_in"

    # Liberty: drop the 0.04 ns max_transition on the address and mask buses, which no
    # cell of the library meets at the slow corner. The SDC's max transition holds them instead.
    lib_out="$staging/lib/$(basename "$lib_in")"
    sed -E '/^[[:space:]]*max_transition[[:space:]]*:[[:space:]]*0\.04[[:space:]]*;[[:space:]]*$/d' \
        "$lib_in" > "$lib_out"
    removed=$(( $(wc -l < "$lib_in") - $(wc -l < "$lib_out") ))
    (( removed > 0 )) || fail "$macro: no 0.04 ns max_transition found in its Liberty"
    ! grep -Eq 'max_transition[[:space:]]*:[[:space:]]*0\.04' "$lib_out" \
        || fail "$macro: a 0.04 ns max_transition is left in its Liberty"

    # LEF: the release has no antenna data on the macro pins, so the antenna check would
    # pass nets that break the rule in the GDS. Give each input pin a gate area so that
    # the router repairs the nets into it.
    lef_out="$staging/lef/$macro.lef"
    awk '
        { print }
        /^[[:space:]]*DIRECTION[[:space:]]+INPUT[[:space:]]*;/ {
            match($0, /^[[:space:]]*/)
            print substr($0, 1, RLENGTH) "ANTENNAGATEAREA 0.06 ;"
            added++
        }
        END { if (!added) exit 1 }
    ' "$lef_in" > "$lef_out" || fail "$macro: no input pin in its LEF"
    inputs=$(grep -Ec '^[[:space:]]*DIRECTION[[:space:]]+INPUT[[:space:]]*;' "$lef_out")
    areas=$(grep -Ec '^[[:space:]]*ANTENNAGATEAREA 0\.06 ;' "$lef_out")
    (( inputs == areas )) || fail "$macro: $inputs input pins but $areas antenna gate areas"
done

(cd "$staging" && find . -type f ! -name MANIFEST -printf '%P\n' | LC_ALL=C sort | xargs sha256sum) > "$staging/MANIFEST"

rm -rf "$out_dir"
mv "$staging" "$out_dir"
trap - EXIT
echo "macro views: $(grep -c . "$out_dir/MANIFEST") run-time views in $out_dir"
