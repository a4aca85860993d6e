#!/usr/bin/env bash
# Memory release test, run by make with LINK_TOOL from the tools include
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
kit_dir="${KIT_DIR:-build/kit}"
work_dir="${WORK_DIR:-build/tests/memory_release}"
withdrawn=sky130_sram_2kbyte_1rw1r_32x512_8
released=sky130_sram_1kbyte_1rw1r_32x256_8

passed=0
failed=0
pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }

finish() {
    echo "memory_release: $passed passed, $failed failed"
    (( failed == 0 && passed > 0 ))
    exit $?
}

if [[ -z ${LINK_TOOL:-} ]]; then
    fail "LINK_TOOL is not set, so nothing can be linked"
    finish
fi
if [[ ! -d $kit_dir ]]; then
    fail "no kit at $kit_dir"
    finish
fi
mkdir -p "$work_dir"

# Contents of the kit
expected="$work_dir/expected.txt"
for macro in $released sky130_sram_1kbyte_1rw1r_8x1024_8; do
    printf '%s\n' "gds/$macro.gds" "lef/$macro.lef" "lib/${macro}_TT_1p8V_25C.lib" \
        "spice/$macro.spice" "verilog/$macro.v"
done | sort > "$expected"
(cd "$kit_dir" && find . -type f ! -name MANIFEST | sed 's|^\./||' | sort) > "$work_dir/found.txt"
if diff -u "$expected" "$work_dir/found.txt"; then
    pass "the kit holds exactly the views of the two released macros"
else
    fail "the kit's files differ from the release"
fi

if grep -rlq -e 32x512 -e "$withdrawn" "$kit_dir"; then
    fail "a view in the kit names the withdrawn macro: $(grep -rl -e 32x512 "$kit_dir" | head -3)"
else
    pass "no view in the kit names the withdrawn macro"
fi

if (cd "$kit_dir" && sha256sum --quiet -c MANIFEST); then
    pass "the views match the manifest"
else
    fail "the views differ from the manifest"
fi

# Run-time fixes
for lib in "$kit_dir"/lib/*.lib; do
    name="$(basename "$lib")"
    if grep -Eq 'max_transition[[:space:]]*:[[:space:]]*0\.04' "$lib"; then
        fail "$name still limits its pins to 0.04 ns"
    elif ! grep -q 'bus(addr0)' "$lib"; then
        fail "$name has no address bus"
    else
        pass "$name has no 0.04 ns pin limit"
    fi
done
for lef in "$kit_dir"/lef/*.lef; do
    name="$(basename "$lef")"
    missing=$(awk '
        /^[[:space:]]*PIN / { pin = $2; input = 0; area = 0 }
        /DIRECTION[[:space:]]+INPUT/ { input = 1 }
        /ANTENNAGATEAREA 0\.06 ;/ { area = 1 }
        /^[[:space:]]*END / && $2 == pin { if (input && !area) print pin; pins += input }
        END { if (!pins) print "(no input pins)" }
    ' "$lef")
    if [[ -n $missing ]]; then
        fail "$name lacks an antenna gate area on: $(echo $missing | head -c 200)"
    else
        pass "$name gives every input pin an antenna gate area"
    fi
done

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
