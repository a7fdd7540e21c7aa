#!/usr/bin/env bash
# Sequential equivalence against a release
set -euo pipefail

unit=bci_barycentric_unit
release=61354b3
rtl=rtl
budget=1800
memory=$(( 11 * 1024 * 1024 ))
out=""

usage() {
  echo "usage: $0 [--unit bci_barycentric_unit|bci_slice] [--release COMMIT] [--rtl FOLDER]" \
    "[--budget SECONDS] [--out FOLDER]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --unit) unit=$2; shift 2 ;;
    --release) release=$2; shift 2 ;;
    --rtl) rtl=$2; shift 2 ;;
    --budget) budget=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) usage ;;
  esac
done

root=$(git rev-parse --show-toplevel)
cd "$root"
rtl=$(realpath "$rtl")
out=${out:-build/equiv_sequential/$unit}
rm -rf "$out"
mkdir -p "$out/release"
out=$(realpath "$out")
export TMPDIR=/tmp
export YOSYS_MAX_THREADS=4
started=$(date +%s)

verdict() {
  echo "equiv_sequential: $unit, release $release against $rtl: $1 ($(( $(date +%s) - started )) s)"
  case $1 in
    EQUIVALENT) exit 0 ;;
    *) exit 1 ;;
  esac
}

# List the RTL files of the unit
case $unit in
  bci_barycentric_unit)
    files="rtl/bci_pkg.sv rtl/fp/bci_fp32_add.sv rtl/fp/bci_fp32_mul.sv rtl/lib/bci_clock_gate.sv
      rtl/slice/bci_barycentric_pixels.sv rtl/slice/bci_reciprocal.sv rtl/slice/bci_barycentric_unit.sv"
    release_files=$files
    ;;
  bci_slice)
    slice_files() { python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'; }
    files=$(slice_files < designs/bci_slice.json)
    release_files=$(git show "$release:designs/bci_slice.json" | slice_files)
    ;;
  *) usage ;;
esac

# Take the release's files from git and the candidate's from the RTL folder
echo "equiv_sequential: reading release $release and $rtl into $out"
: > "$out/reference.f"
for file in $release_files; do
  mkdir -p "$out/release/$(dirname "$file")"
  git show "$release:$file" > "$out/release/$file" || verdict UNDECIDED
  echo "$out/release/$file" >> "$out/reference.f"
done
: > "$out/candidate.f"
for file in $files; do
  test -f "$rtl/${file#rtl/}" || { echo "equiv_sequential: missing $rtl/${file#rtl/}" >&2; verdict UNDECIDED; }
  echo "$rtl/${file#rtl/}" >> "$out/candidate.f"
done

# Build each bank from the model that holds its read data when idle
if [ "$unit" = bci_slice ]; then
  echo "$root/flow/equivalence/fakeram_256x64.v" | tee -a "$out/reference.f" >> "$out/candidate.f"
fi

# Compare the barycentric unit's data words only while their valid is high
# Every other output is compared in every cycle.
compare=all
if [ "$unit" = bci_barycentric_unit ]; then
  compare=$out/compare.v
  cat > "$compare" <<'EOF'
module equiv_miter (
  input          clk,
  input          rst_n,
  input          in_valid,
  input  [2:0]   in_entry,
  input  [12:0]  in_column,
  input  [12:0]  in_row,
  input  [3:0]   in_coverage,
  input  [287:0] in_planes,
  output         trigger
);

  wire         reference_pixel_valid;
  wire [2:0]   reference_pixel_entry;
  wire [1:0]   reference_pixel_index;
  wire [63:0]  reference_pixel_words;
  wire         reference_diff_valid;
  wire [2:0]   reference_diff_entry;
  wire [3:0]   reference_diff_coverage;
  wire [127:0] reference_diff_words;
  wire         candidate_pixel_valid;
  wire [2:0]   candidate_pixel_entry;
  wire [1:0]   candidate_pixel_index;
  wire [63:0]  candidate_pixel_words;
  wire         candidate_diff_valid;
  wire [2:0]   candidate_diff_entry;
  wire [3:0]   candidate_diff_coverage;
  wire [127:0] candidate_diff_words;

  reference u_reference (
    .clk (clk), .rst_n (rst_n), .in_valid (in_valid), .in_entry (in_entry),
    .in_column (in_column), .in_row (in_row), .in_coverage (in_coverage), .in_planes (in_planes),
    .pixel_valid (reference_pixel_valid), .pixel_entry (reference_pixel_entry),
    .pixel_index (reference_pixel_index), .pixel_b1 (reference_pixel_words[31:0]),
    .pixel_b2 (reference_pixel_words[63:32]), .diff_valid (reference_diff_valid),
    .diff_entry (reference_diff_entry), .diff_coverage (reference_diff_coverage),
    .diff_dxb1 (reference_diff_words[31:0]), .diff_dyb1 (reference_diff_words[63:32]),
    .diff_dxb2 (reference_diff_words[95:64]), .diff_dyb2 (reference_diff_words[127:96])
  );

  candidate u_candidate (
    .clk (clk), .rst_n (rst_n), .in_valid (in_valid), .in_entry (in_entry),
    .in_column (in_column), .in_row (in_row), .in_coverage (in_coverage), .in_planes (in_planes),
    .pixel_valid (candidate_pixel_valid), .pixel_entry (candidate_pixel_entry),
    .pixel_index (candidate_pixel_index), .pixel_b1 (candidate_pixel_words[31:0]),
    .pixel_b2 (candidate_pixel_words[63:32]), .diff_valid (candidate_diff_valid),
    .diff_entry (candidate_diff_entry), .diff_coverage (candidate_diff_coverage),
    .diff_dxb1 (candidate_diff_words[31:0]), .diff_dyb1 (candidate_diff_words[63:32]),
    .diff_dxb2 (candidate_diff_words[95:64]), .diff_dyb2 (candidate_diff_words[127:96])
  );

  assign trigger = reference_pixel_valid != candidate_pixel_valid
    || reference_pixel_entry != candidate_pixel_entry
    || reference_pixel_index != candidate_pixel_index
    || reference_diff_valid != candidate_diff_valid
    || reference_diff_entry != candidate_diff_entry
    || reference_diff_coverage != candidate_diff_coverage
    || reference_pixel_valid && reference_pixel_words != candidate_pixel_words
    || reference_diff_valid && reference_diff_words != candidate_diff_words;

endmodule
EOF
fi

# Compare the same outputs in the taint model
masks=none
if [ "$unit" = bci_barycentric_unit ]; then
  masks=pixel_b1:pixel_valid,pixel_b2:pixel_valid,diff_dxb1:diff_valid,diff_dyb1:diff_valid
  masks=$masks,diff_dxb2:diff_valid,diff_dyb2:diff_valid
fi

# Build the models as AIGs
echo "equiv_sequential: building the models of $unit (scan_en at 0, clock gates as enables)"
( ulimit -v $memory; timeout $budget yosys -q -l "$out/models.log" -p "tcl $root/scripts/equiv_sequential.tcl \
  unit=$unit reference=$out/reference.f candidate=$out/candidate.f compare=$compare masks=$masks \
  folder=$out" ) > /dev/null 2>&1 || { tail -5 "$out/models.log"; verdict UNDECIDED; }
grep '^equiv_sequential:' "$out/models.log" | uniq || true
sed -n 's/^End of script.*\(time: [0-9.]*s\).*\(MEM: .* peak\).*/equiv_sequential: models built, \1, \2/p' "$out/models.log"
for model in open taint gated; do
  test -s "$out/$model.aig" || verdict UNDECIDED
done

# Run one engine on one model and report its summary line, time and memory
# Every engine of yosys-abc used here runs on one thread.
engine() {
  echo "equiv_sequential: $3: yosys-abc $2 on $1.aig"
  ( ulimit -v $memory; timeout $(( budget + 60 )) /usr/bin/time -v yosys-abc -c \
    "read_aiger $out/$1.aig; print_stats; $2" ) > "$out/$3.log" 2>&1 || true
  grep -hE 'i/o =' "$out/$3.log" | sed 's/\x1b\[[0-9;]*m//g; s/  */ /g' |
    sed "s/^/equiv_sequential: $3: /" || true
  answer=$(grep -hE 'Networks are|was asserted in frame|Property proved|No output asserted|Reached timeout|Resource limit|UNDECIDED' \
    "$out/$3.log" | head -3 || true)
  echo "${answer:-stopped without an answer}" | sed "s/^/equiv_sequential: $3: /"
  grep -hE 'Elapsed \(wall clock\)|Maximum resident set size' "$out/$3.log" |
    sed "s/^\s*/equiv_sequential: $3: /" || true
}

# Prove the release equal to the candidate with every new gate open
# Gates that the release has stay as enables on both sides.
echo "equiv_sequential: open: release against the candidate with every new gate open, all outputs"
engine open "dprove -v" open
if grep -q 'Networks are NOT EQUIVALENT' "$out/open.log"; then
  verdict "NOT EQUIVALENT (with every new gate open)"
fi
grep -q 'Networks are equivalent' "$out/open.log" || verdict UNDECIDED

# Prove that no compared output of the gated candidate is ever tainted by a held register
echo "equiv_sequential: taint: no compared output may depend on a register held by a closed new gate," \
  "budget $budget s"
# Sequential cleanup and signal correspondence first take the slice's taint model from about
# 137,000 latches to 500, on which pdr decides in seconds; both keep every input.
engine taint "scleanup; scorr; pdr -T $budget; write_cex -n $out/taint.cex" taint
if grep -q 'Property proved' "$out/taint.log"; then
  verdict EQUIVALENT
fi
grep -q 'was asserted in frame' "$out/taint.log" || verdict UNDECIDED
frame=$(grep -hEo 'asserted in frame [0-9]+' "$out/taint.log" | tr -dc 0-9)
echo "equiv_sequential: taint reaches a compared output in cycle $frame" \
  "(counterexample of $(( frame + 1 )) cycles from the zero state)"

# Search for a real difference in that cycle only
# The taint model over-approximates, so its counterexample shows no difference by itself. The
# search runs release against the gated candidate with the control inputs of that counterexample
# and free data, and checks only its last cycle.
echo "equiv_sequential: gated: building the search of cycle $frame from the taint counterexample"
( ulimit -v $memory; timeout $budget yosys -q -l "$out/replay.log" -p "tcl $root/scripts/equiv_sequential.tcl \
  unit=$unit reference=$out/reference.f candidate=$out/candidate.f compare=$compare masks=$masks \
  folder=$out replay=$out/taint.cex" ) > /dev/null 2>&1 || { tail -5 "$out/replay.log"; verdict UNDECIDED; }
grep '^equiv_sequential:' "$out/replay.log" | uniq || true
test -s "$out/replay.aig" || verdict UNDECIDED
engine replay "bmc3 -S $frame -F $(( frame + 1 )) -T $budget -v" gated_search
if grep -q 'was asserted in frame' "$out/gated_search.log"; then
  depth=$(grep -hEo 'asserted in frame [0-9]+' "$out/gated_search.log" | tr -dc 0-9)
  echo "equiv_sequential: counterexample of $(( depth + 1 )) cycles from the zero state"
  verdict "NOT EQUIVALENT"
fi
# Search the whole gated miter from the zero state
# A taint can reach an output some cycles before the difference that it stands for, as where a
# bank holds read data that the store ignores while a lost write shows only later.
engine gated "bmc3 -F $(( frame + 32 )) -T $budget -v" gated_bounded
if grep -q 'was asserted in frame' "$out/gated_bounded.log"; then
  depth=$(grep -hEo 'asserted in frame [0-9]+' "$out/gated_bounded.log" | tr -dc 0-9)
  echo "equiv_sequential: counterexample of $(( depth + 1 )) cycles from the zero state"
  verdict "NOT EQUIVALENT"
fi
verdict "UNDECIDED (taint reaches a compared output in cycle $frame, no difference shown)"
