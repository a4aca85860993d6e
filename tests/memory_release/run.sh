#!/usr/bin/env bash
# Memory release test, run by make with LINK_TOOL from the tools include
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
kit_dir="${KIT_DIR:-build/kit}"
views_dir="${MACRO_VIEWS_DIR:-}"
work_dir="${WORK_DIR:-build/tests/memory_release}"
source_dir="${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros"
withdrawn=sky130_sram_2kbyte_1rw1r_32x512_8
released=sky130_sram_1kbyte_1rw1r_32x256_8
block_macros=(sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8)

passed=0
failed=0
pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }

finish() {
    echo "memory_release: $passed passed, $failed failed"
    (( failed == 0 && passed > 0 ))
    exit $?
}

# listed PATH...: the first few paths of a list, on one line
listed() { head -5 "$@" | tr '\n' ' '; }

if [[ -z ${LINK_TOOL:-} ]]; then
    fail "LINK_TOOL is not set, so nothing can be linked"
    finish
fi
if [[ -z ${PDK_ROOT:-} || ! -d $source_dir ]]; then
    fail "no installed SRAM library at '$source_dir'"
    finish
fi
if [[ ! -s $kit_dir/MANIFEST || ! -f $kit_dir/WITHDRAWN ]]; then
    fail "no release at $kit_dir (MANIFEST and WITHDRAWN)"
    finish
fi
rm -rf "$work_dir"
mkdir -p "$work_dir"

# Installed, released and withdrawn files
(cd "$source_dir" && find . -mindepth 1 ! -type d -printf '%P\n' | LC_ALL=C sort) > "$work_dir/installed.txt"
(cd "$kit_dir" && find . -mindepth 1 ! -type d ! -path ./MANIFEST ! -path ./WITHDRAWN -printf '%P\n' \
    | LC_ALL=C sort) > "$work_dir/released.txt"
awk '{ print $2 }' "$kit_dir/WITHDRAWN" | LC_ALL=C sort > "$work_dir/withdrawn.txt"
if [[ ! -s $work_dir/installed.txt || ! -s $work_dir/released.txt || ! -s $work_dir/withdrawn.txt ]]; then
    fail "an empty list: $(wc -l "$work_dir"/{installed,released,withdrawn}.txt | head -3 | tr '\n' ' ')"
    finish
fi

# Released files against the installed library
: > "$work_dir/differs.txt"
while read -r path; do
    cmp -s "$kit_dir/$path" "$source_dir/$path" || echo "$path" >> "$work_dir/differs.txt"
done < "$work_dir/released.txt"
if [[ -s $work_dir/differs.txt ]]; then
    fail "$(wc -l < "$work_dir/differs.txt") released files differ from the installed ones or have none: $(listed "$work_dir/differs.txt")"
else
    pass "all $(wc -l < "$work_dir/released.txt") released files equal their installed sources byte for byte"
fi

LC_ALL=C sort -m "$work_dir/released.txt" "$work_dir/withdrawn.txt" > "$work_dir/accounted.txt"
LC_ALL=C comm -23 "$work_dir/installed.txt" "$work_dir/accounted.txt" > "$work_dir/missing.txt"
LC_ALL=C comm -13 "$work_dir/installed.txt" "$work_dir/withdrawn.txt" > "$work_dir/unknown.txt"
uniq -d "$work_dir/accounted.txt" > "$work_dir/both.txt"
if [[ -s $work_dir/missing.txt ]]; then
    fail "$(wc -l < "$work_dir/missing.txt") installed files are neither released nor withdrawn: $(listed "$work_dir/missing.txt")"
elif [[ -s $work_dir/both.txt ]]; then
    fail "files both released and withdrawn: $(listed "$work_dir/both.txt")"
elif [[ -s $work_dir/unknown.txt ]]; then
    fail "withdrawn files that are not installed: $(listed "$work_dir/unknown.txt")"
else
    pass "each of the $(wc -l < "$work_dir/installed.txt") installed files is either released or withdrawn"
fi

# Nothing of the withdrawn macro in the release, by name or by content
grep -e 32x512 -e "$withdrawn" "$work_dir/released.txt" > "$work_dir/named.txt"
# xargs gives 123 where some of its greps found nothing
sed "s|^|$kit_dir/|" "$work_dir/released.txt" | xargs -d '\n' grep -lF -e 32x512 -e "$withdrawn" \
    > "$work_dir/naming.txt" 2> "$work_dir/naming.err"
naming_status=$?
if [[ -s $work_dir/named.txt ]]; then
    fail "$(wc -l < "$work_dir/named.txt") released files are named after the withdrawn macro: $(listed "$work_dir/named.txt")"
else
    pass "no released file is named after the withdrawn macro"
fi
if [[ -s $work_dir/naming.err ]] || (( naming_status != 0 && naming_status != 123 )); then
    fail "the search for the withdrawn macro's name did not run: $(head -3 "$work_dir/naming.err")"
elif [[ -s $work_dir/naming.txt ]]; then
    fail "$(wc -l < "$work_dir/naming.txt") released files name the withdrawn macro: $(listed "$work_dir/naming.txt")"
else
    pass "no released file names the withdrawn macro"
fi

# Each withdrawn file is the macro's own: named after it, or a magic cell that names it
# and that no released cell uses
cat "$kit_dir"/mag/*.mag 2>/dev/null | awk '$1 == "use" { print $2 }' | LC_ALL=C sort -u > "$work_dir/used.txt"
: > "$work_dir/not_its.txt"
while read -r path; do
    name=$(basename "$path")
    [[ $name == *"$withdrawn"* ]] && continue
    if [[ $path == mag/*.mag ]] && grep -qF "$withdrawn" "$source_dir/$path" \
        && ! grep -qxF "${name%.mag}" "$work_dir/used.txt"; then
        continue
    fi
    echo "$path" >> "$work_dir/not_its.txt"
done < "$work_dir/withdrawn.txt"
for kind in gds lef lib mag maglef spice verilog; do
    grep -q "^$kind/" "$work_dir/withdrawn.txt" || echo "(no $kind view)" >> "$work_dir/not_its.txt"
done
if [[ -s $work_dir/not_its.txt ]]; then
    fail "withdrawn files that are not the macro's own: $(listed "$work_dir/not_its.txt")"
else
    pass "the $(wc -l < "$work_dir/withdrawn.txt") withdrawn files are the macro's own, in every view"
fi

# The released magic cells are complete
LC_ALL=C comm -23 "$work_dir/used.txt" <(sed -n 's|^mag/\(.*\)\.mag$|\1|p' "$work_dir/released.txt") \
    > "$work_dir/unresolved.txt"
if [[ ! -s $work_dir/used.txt ]]; then
    fail "no magic cell in the release uses another"
elif [[ -s $work_dir/unresolved.txt ]]; then
    fail "released magic cells use cells that are not released: $(listed "$work_dir/unresolved.txt")"
else
    pass "every magic cell that a released cell uses is released"
fi

awk '{ print $2 }' "$kit_dir/MANIFEST" | LC_ALL=C sort > "$work_dir/manifest.txt"
if ! cmp -s "$work_dir/manifest.txt" "$work_dir/released.txt"; then
    fail "the manifest does not list exactly the released files"
elif (cd "$kit_dir" && sha256sum --quiet --strict -c MANIFEST); then
    pass "the released files match the manifest"
else
    fail "the released files differ from the manifest"
fi

# Run-time copies: the release's views with the two edits and nothing else
if [[ -z $views_dir || ! -s $views_dir/MANIFEST ]]; then
    fail "no run-time views at '$views_dir'"
else
    for macro in "${block_macros[@]}"; do
        lib="lib/${macro}_TT_1p8V_25C.lib"
        diff "$kit_dir/$lib" "$views_dir/$lib" > "$work_dir/$macro.lib.diff"
        if [[ ! -s $work_dir/$macro.lib.diff ]]; then
            fail "$lib: the run-time copy equals the release"
        elif grep -v '^[0-9,]*d[0-9]*$' "$work_dir/$macro.lib.diff" \
            | grep -vEq '^< [[:space:]]*max_transition[[:space:]]*:[[:space:]]*0\.04[[:space:]]*;[[:space:]]*$'; then
            fail "$lib: the run-time copy changes more than the 0.04 ns limits (see $work_dir/$macro.lib.diff)"
        elif grep -Eq 'max_transition[[:space:]]*:[[:space:]]*0\.04' "$views_dir/$lib"; then
            fail "$lib: the run-time copy keeps a 0.04 ns limit"
        else
            pass "$lib: the run-time copy drops only the $(grep -c '^<' "$work_dir/$macro.lib.diff") pin limits of 0.04 ns"
        fi

        lef="lef/$macro.lef"
        diff "$kit_dir/$lef" "$views_dir/$lef" > "$work_dir/$macro.lef.diff"
        missing=$(awk '
            /^[[:space:]]*PIN / { pin = $2; input = 0; area = 0 }
            /DIRECTION[[:space:]]+INPUT/ { input = 1 }
            /ANTENNAGATEAREA 0\.06 ;/ { area = 1 }
            /^[[:space:]]*END / && $2 == pin { if (input && !area) print pin; pins += input }
            END { if (!pins) print "(no input pins)" }
        ' "$views_dir/$lef")
        if [[ ! -s $work_dir/$macro.lef.diff ]]; then
            fail "$lef: the run-time copy equals the release"
        elif grep -v '^[0-9]*a[0-9,]*$' "$work_dir/$macro.lef.diff" | grep -vq '^> [[:space:]]*ANTENNAGATEAREA 0\.06 ;$'; then
            fail "$lef: the run-time copy changes more than the antenna gate areas (see $work_dir/$macro.lef.diff)"
        elif [[ -n $missing ]]; then
            fail "$lef: the run-time copy lacks an antenna gate area on: $(echo $missing | head -c 200)"
        else
            pass "$lef: the run-time copy adds only a gate area to each of its $(grep -c '^>' "$work_dir/$macro.lef.diff") input pins"
        fi
    done
fi

# Linking, both ways
link() {
    KIT_DIR="$kit_dir" NETLIST="$1" TOP=withdrawn_macro \
        $LINK_TOOL "$here/link.tcl" > "$2" 2>&1
}

if link "$root/tests/cases/withdrawn_macro.v" "$work_dir/withdrawn.log"; then
    fail "the netlist on $withdrawn linked (see $work_dir/withdrawn.log)"
elif ! grep -q "$withdrawn" "$work_dir/withdrawn.log"; then
    fail "the link failed, but not on $withdrawn (see $work_dir/withdrawn.log)"
else
    pass "the netlist on $withdrawn does not link"
fi

sed "s/$withdrawn/$released/g" "$root/tests/cases/withdrawn_macro.v" > "$work_dir/released_macro.v"
if link "$work_dir/released_macro.v" "$work_dir/released.log" \
    && grep -q '^linked 1 instances' "$work_dir/released.log"; then
    pass "the same netlist on $released links"
else
    fail "the netlist on $released did not link (see $work_dir/released.log)"
fi

finish
