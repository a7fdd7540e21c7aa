#!/usr/bin/env bash
# Hand-off package of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 BUILD_DIR OUT_DIR" >&2
  exit 2
}

[[ $# -eq 2 ]] || usage
build=$1
out=$2
python=${PYTHON_EXE:-python3}

fail() {
  echo "package: FAIL, $*"
  exit 1
}

# Name the commit the views were built from
commit=$(git rev-parse HEAD 2> /dev/null) || fail "no git commit to name"
if [[ -n $(git status --porcelain --untracked-files=no) ]]; then
  commit="$commit (with uncommitted changes)"
  echo "package: note: the checkout has uncommitted changes"
fi

# Copy one built file under a package name: source, package folder, name, content
# Each package keeps a list of what it holds for the manifest.
declare -A contents
add() {
  local source=$1 folder=$2 name=$3 content=$4
  [[ -s $source ]] || fail "no file $source"
  cp "$source" "$folder/$name" || fail "cannot copy $source"
  contents[$folder/$name]=$content
}

# Write the manifest and the checksum list of one package: folder, level
seal() {
  local folder=$1 level=$2
  local manifest=$folder/manifest.txt
  {
    echo "Hand-off package of $level, written by scripts/package.sh (make package)"
    echo "commit: $commit"
    echo "kit views read with it: ASAP7 standard cells (RVT, LVT, SLVT; SS, TT, FF) and fakeram_256x64"
    echo
    printf '%-30s %12s  %-64s  %s\n' file bytes sha256 content
    local file
    for file in $(printf '%s\n' "${!contents[@]}" | grep "^$folder/" | sort); do
      printf '%-30s %12s  %-64s  %s\n' "$(basename "$file")" "$(stat -c %s "$file")" \
        "$(sha256sum "$file" | cut -d' ' -f1)" "${contents[$file]}"
    done
  } > "$manifest"
  (cd "$folder" && sha256sum $(ls | grep -v '^SHA256SUMS$' | sort) > SHA256SUMS) \
    || fail "cannot write the checksums of $folder"
  (cd "$folder" && sha256sum --quiet --strict -c SHA256SUMS) || fail "checksums of $folder do not match"
  echo "package: $level: $(($(wc -l < "$folder/SHA256SUMS") - 1)) files and manifest.txt in $folder"
}

# Package the slice
slice=$build/bci_slice/final
slice_out=$out/bci_slice
rm -rf "$slice_out"
mkdir -p "$slice_out"
echo "package: bci_slice from $slice"
add "$slice/bci_slice.gds" "$slice_out" bci_slice.gds "layout with the kit's cells; the SRAMs are their LEF abstracts"
add "$slice/bci_slice.lef" "$slice_out" bci_slice.lef "abstract: pins, supply pins, obstructions"
for corner in slow typical fast; do
  add "$slice/views/bci_slice_$corner.lib" "$slice_out" "bci_slice_$corner.lib" \
    "timing view at the $corner corner, both modes (scan_en free)"
done
add "$slice/bci_slice.v" "$slice_out" bci_slice.v "routed netlist without taps and fill"
add "$slice/bci_slice.spef" "$slice_out" bci_slice.spef "parasitics of the routed slice"
add "$slice/bci_slice_func.sdc" "$slice_out" bci_slice_func.sdc "constraints, functional mode"
add "$slice/bci_slice_shift.sdc" "$slice_out" bci_slice_shift.sdc "constraints, scan shift mode"
seal "$slice_out" bci_slice

# Package the top
top=$build/goldeye_bci/final
top_out=$out/goldeye_bci
rm -rf "$top_out"
mkdir -p "$top_out"
echo "package: goldeye_bci from $top"
add "$top/goldeye_bci.gds" "$top_out" goldeye_bci.gds "layout merged with the eight slices' layout and the kit's cells"
add "$top/goldeye_bci.lef" "$top_out" goldeye_bci.lef "abstract: pins, supply pins, obstructions"
for corner in slow typical fast; do
  add "$top/views/goldeye_bci_$corner.lib" "$top_out" "goldeye_bci_$corner.lib" \
    "timing view of the block at the $corner corner, both modes (scan_en free)"
done
add "$top/goldeye_bci.v" "$top_out" goldeye_bci_top.v "routed top netlist, bci_slice as a cell of its views"
add "$top/goldeye_bci.spef" "$top_out" goldeye_bci.spef "parasitics of the routed top, slices excluded"
add "$top/goldeye_bci_func.sdc" "$top_out" goldeye_bci_func.sdc "constraints, functional mode"
add "$top/goldeye_bci_shift.sdc" "$top_out" goldeye_bci_shift.sdc "constraints, scan shift mode"
add "$slice/bci_slice.lef" "$top_out" bci_slice.lef "abstract of the slice"
for corner in slow typical fast; do
  add "$slice/views/bci_slice_$corner.lib" "$top_out" "bci_slice_$corner.lib" "timing view of the slice at the $corner corner"
done
add "$slice/bci_slice.spef" "$top_out" bci_slice.spef "parasitics of one slice, for each of its eight instances"

# Write the block netlist with the slice as a module
# Both netlists are flat, so a module defined twice would mean a name clash between them.
block=$top_out/goldeye_bci.v
cat "$top/goldeye_bci.v" "$slice/bci_slice.v" > "$block"
modules=$(grep -hE '^module ' "$block" | awk '{print $2}' | sort)
[[ $(echo "$modules" | tr '\n' ' ') == "bci_slice goldeye_bci " ]] \
  || fail "block netlist defines modules '$(echo $modules)', wanted bci_slice and goldeye_bci"
contents[$block]="block netlist, goldeye_bci with bci_slice as a module"
seal "$top_out" goldeye_bci

# Check that the top's layout holds the slices' layout
"$python" - "$top_out/goldeye_bci.gds" << 'EOF' || fail "the top's GDS does not hold the slices' layout"
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("goldeye_bci")
slice_cell = layout.cell("bci_slice")
if top is None or slice_cell is None:
    sys.exit("package: goldeye_bci or bci_slice missing from the GDS")
placed = sum(1 for instance in top.each_inst() if instance.cell_index == slice_cell.cell_index())
cells = sum(1 for _ in slice_cell.each_inst())
print(f"package: goldeye_bci.gds places bci_slice {placed} times, each with {cells} instances")
if placed != 8 or cells < 1000:
    sys.exit(1)
EOF

echo "package: PASS, both levels in $out, commit $commit"
