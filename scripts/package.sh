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
platform=${PACKAGE_PLATFORM:-$build/platform/asap7}
shell=${LAYOUT_SHELL:-openroad}
command -v "$shell" > /dev/null || { echo "package: FAIL, no shell '$shell' on the path"; exit 1; }
[[ -d $platform/lib/NLDM ]] || { echo "package: FAIL, no kit copy in $platform"; exit 1; }
logs=$out/logs
mkdir -p "$logs"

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

# Make a run-time copy of the cell views without the clock gates' enable condition
# The timer reads the condition on the CLK to GCLK arc of ICGx cells against the case analysis and
# stops the clock of every gated register in the shift mode, although SE is held at 1 there. The
# mean clock arrival of that mode would then leave the gated registers out.
cells=$logs/cells
rm -rf "$cells"
mkdir -p "$cells"
for file in "$platform"/lib/NLDM/*; do
  case $(basename "$file") in
    asap7sc7p5t_SEQ_*.lib) grep -v 'when : "(ENA) + (!ENA \* SE)";' "$file" > "$cells/$(basename "$file")" ;;
    *) ln -s "$(realpath "$file")" "$cells/$(basename "$file")" ;;
  esac
done

# Write the session that extracts a level's parasitics or writes its constraints
# The parasitics are extracted from the final DEF by OpenROAD with the kit's rules and via
# resistances, as sign-off extracts them. The router's own extraction of the same layout gave 9%
# more capacitance (92.4 against 84.8 pF at the top) and 12 ps less setup slack at SS.
views_tcl=$logs/package_views.tcl
cat > "$views_tcl" << 'EOF'
# Package views of one level
set level $::env(PACKAGE_LEVEL)
set platform $::env(PACKAGE_PLATFORM)
set corner $::env(PACKAGE_CORNER)
set cells $::env(PACKAGE_CELLS)
set code [dict get {slow SS typical TT fast FF} $corner]

# Read the cells of this corner
suppress_msg 1212
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $cells/asap7sc7p5t_${group}_${flavour}_${code}_nldm_*.lib*]] 0]
  }
}
read_liberty $cells/fakeram_256x64.lib
if {$level eq "goldeye_bci"} {
  read_liberty $::env(PACKAGE_SLICE_VIEW)
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
if {$level eq "goldeye_bci"} {
  read_lef $::env(PACKAGE_SLICE_LEF)
}

# Extract the routed layout
if {$::env(PACKAGE_STEP) eq "extract"} {
  read_def $::env(PACKAGE_DEF)
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(PACKAGE_SPEF)
  puts "package: $level parasitics extracted"
  exit
}

# Resolve the constraints of one mode and corner against the extracted layout
# The port budgets count from the mean clock arrival of this corner, so each corner names its
# own reference register.
read_verilog $::env(PACKAGE_NETLIST)
link_design $level
read_spef $::env(PACKAGE_SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(PACKAGE_MODE)
set ::SIGNOFF_CORNER $code
cd $::env(PACKAGE_REPOSITORY)
source flow/constraints/$level.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(PACKAGE_SDC)

# Drop the library from every set_driving_cell, so that each corner's cells resolve it
set stream [open $::env(PACKAGE_SDC)]
set text [read $stream]
close $stream
regsub -all -- {-library \S+ } $text {} text
set stream [open $::env(PACKAGE_SDC) w]
puts -nonewline $stream $text
close $stream
set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
puts "package: $level $::env(PACKAGE_MODE) $corner constraints, [llength $references] reference registers"
EOF

# Run one views session: level, step, corner, mode, then variables for the session
views_session() {
  local level=$1 step=$2 corner=$3 mode=$4
  shift 4
  env -u PORT_SETUP_MARGIN -u PORT_HOLD_MARGIN PACKAGE_LEVEL="$level" PACKAGE_STEP="$step" \
    PACKAGE_CORNER="$corner" PACKAGE_MODE="$mode" PACKAGE_PLATFORM="$(realpath "$platform")" \
    PACKAGE_CELLS="$(realpath "$cells")" PACKAGE_REPOSITORY="$PWD" "$@" \
    "$shell" -threads 2 -no_splash -exit "$views_tcl" > "$logs/${level}_${step}_${mode}_$corner.log" 2>&1
}

# Extract a level and write its constraints for each mode and corner: level, folder, final folder
# Two sessions run at a time.
level_views() {
  local level=$1 folder=$2 final=$3
  local paths=(PACKAGE_DEF="$(realpath "$final/$level.def")" PACKAGE_SPEF="$(realpath "$folder")/$level.spef"
    PACKAGE_NETLIST="$(realpath "$final/$level.v")" PACKAGE_SLICE_LEF="$(realpath -m "$slice/bci_slice.lef")")
  [[ -s $final/$level.def ]] || fail "no file $final/$level.def"
  echo "package: $level: extracting $final/$level.def"
  views_session "$level" extract slow func "${paths[@]}" PACKAGE_SLICE_VIEW="$(realpath -m "$slice/views/bci_slice_slow.lib")" \
    || fail "the extraction of $level stopped, see $logs/${level}_extract_func_slow.log"
  [[ -s $folder/$level.spef ]] || fail "no parasitics written for $level"

  # Blank the extraction's date, so that the checksums repeat between builds of one commit
  sed -i '1,12s/^\*DATE .*/*DATE ""/' "$folder/$level.spef"
  local corner mode running=0 failed=0
  for corner in slow typical fast; do
    for mode in func shift; do
      views_session "$level" constrain "$corner" "$mode" "${paths[@]}" \
        PACKAGE_SLICE_VIEW="$(realpath -m "$slice/views/bci_slice_$corner.lib")" \
        PACKAGE_SDC="$(realpath "$folder")/${level}_${mode}_$corner.sdc" &
      running=$((running + 1))
      if [[ $running -eq 2 ]]; then
        wait -n || failed=1
        running=$((running - 1))
      fi
    done
  done
  while [[ $running -gt 0 ]]; do
    wait -n || failed=1
    running=$((running - 1))
  done
  grep -h '^package: ' "$logs/${level}"_constrain_*.log
  [[ $failed -eq 0 ]] || fail "a constraints session of $level stopped, see $logs"
  for corner in slow typical fast; do
    for mode in func shift; do
      [[ -s $folder/${level}_${mode}_$corner.sdc ]] || fail "no constraints written for $level $mode $corner"
      contents[$folder/${level}_${mode}_$corner.sdc]="constraints, $mode mode, $corner corner"
    done
  done
  contents[$folder/$level.spef]=$4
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
level_views bci_slice "$slice_out" "$slice" "parasitics of the routed slice, extracted from its DEF"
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
level_views goldeye_bci "$top_out" "$top" "parasitics of the routed top, slices excluded, extracted from its DEF"
add "$slice/bci_slice.lef" "$top_out" bci_slice.lef "abstract of the slice"
for corner in slow typical fast; do
  add "$slice/views/bci_slice_$corner.lib" "$top_out" "bci_slice_$corner.lib" "timing view of the slice at the $corner corner"
done
add "$slice_out/bci_slice.spef" "$top_out" bci_slice.spef "parasitics of one slice, for each of its eight instances"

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
