#!/usr/bin/env bash
# Memory release: the installed SRAM macro library less the withdrawn 512x32 macro
set -euo pipefail

source_dir="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_sram_macros"
kit_dir="${1:-build/kit}"
withdrawn_macro=sky130_sram_2kbyte_1rw1r_32x512_8

fail() { echo "memory release: $*" >&2; exit 1; }

[[ -d $source_dir ]] || fail "no SRAM library at $source_dir"
[[ -f $source_dir/mag/$withdrawn_macro.mag ]] || fail "no magic view of $withdrawn_macro, so its subcells can't be found"

# Installed files
mapfile -t installed < <(cd "$source_dir" && find . -mindepth 1 ! -type d -printf '%P\n' | LC_ALL=C sort)
(( ${#installed[@]} > 0 )) || fail "nothing installed under $source_dir"
for path in "${installed[@]}"; do
    [[ -f $source_dir/$path && ! -L $source_dir/$path ]] || fail "$path is not a plain file"
done

# Magic cells below the given top cells, through their "use" lines
cells_under() {
    awk -v tops="$*" '
        FNR == 1 { cell = FILENAME; sub(/.*\//, "", cell); sub(/\.mag$/, "", cell); known[cell] = 1 }
        $1 == "use" && !((cell, $2) in used) { used[cell, $2] = 1; uses[cell] = uses[cell] " " $2 }
        END {
            count = split(tops, stack, " ")
            while (count > 0) {
                cell = stack[count--]
                if (cell in seen) continue
                if (!(cell in known)) { print "mag/" cell ".mag is used but not installed" > "/dev/stderr"; missing = 1; continue }
                seen[cell] = 1
                n = split(uses[cell], children, " ")
                for (i = 1; i <= n; i++) stack[++count] = children[i]
            }
            for (cell in seen) print cell
            exit missing
        }
    ' "$source_dir"/mag/*.mag | LC_ALL=C sort
}

# Withdrawn files
# A file is withdrawn when its name holds the macro's name (every view folder, and most
# of its magic subcells), or when it is a magic cell that only the macro's layout uses.
# The second kind are the sky130_fd_bd_sram cells under their plain names, which point
# their GDS_FILE at the withdrawn GDS; the other macros use their own numbered copies.
# A cell that a released macro also uses stays in the release.
mapfile -t other_tops < <(cd "$source_dir/mag" && ls | sed -n 's/\.mag$//p' \
    | grep -Fxf <(cd "$source_dir/lef" && ls | sed -n 's/\.lef$//p') | grep -Fxv "$withdrawn_macro")
(( ${#other_tops[@]} > 0 )) || fail "no released macro has a magic view"
withdrawn_tree=$(cells_under "$withdrawn_macro") || fail "the magic hierarchy of $withdrawn_macro is incomplete"
released_tree=$(cells_under "${other_tops[@]}") || fail "the magic hierarchy of ${other_tops[*]} is incomplete"
declare -A withdrawn_cell
while read -r cell; do
    withdrawn_cell[$cell]=1
done < <(LC_ALL=C comm -23 <(echo "$withdrawn_tree") <(echo "$released_tree"))

released=()
withdrawn=()
for path in "${installed[@]}"; do
    name=$(basename "$path")
    if [[ $name == *"$withdrawn_macro"* ]]; then
        withdrawn+=("$path")
    elif [[ $path == mag/*.mag && -n ${withdrawn_cell[${name%.mag}]:-} ]]; then
        withdrawn+=("$path")
    else
        released+=("$path")
    fi
done

# A released file that still names the macro would lead a tool back to it.
leaks=$(cd "$source_dir" && printf '%s\0' "${released[@]}" | xargs -0 grep -lF "$withdrawn_macro" || true)
[[ -z $leaks ]] || fail "released files name $withdrawn_macro: $(echo $leaks | head -c 300)"

# Release, byte for byte, in the library's folders
mkdir -p "$(dirname "$kit_dir")"
staging="$(realpath "$(dirname "$kit_dir")")/.kit.$$"
rm -rf "$staging"
mkdir "$staging"
trap 'rm -rf "$staging"' EXIT
(cd "$source_dir" && cp --parents -t "$staging" "${released[@]}")

(cd "$staging" && sha256sum "${released[@]}") > "$staging/MANIFEST"
(cd "$source_dir" && sha256sum "${withdrawn[@]}") > "$staging/WITHDRAWN"

rm -rf "$kit_dir"
mv "$staging" "$kit_dir"
trap - EXIT

kinds=$(printf '%s\n' "${withdrawn[@]}" | cut -d/ -f1 | uniq -c | awk '{ printf "%s%s %d", sep, $2, $1; sep = ", " }')
echo "memory release: ${#released[@]} files released and ${#withdrawn[@]} withdrawn ($kinds) in $kit_dir"
