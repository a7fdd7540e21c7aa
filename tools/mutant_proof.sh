#!/usr/bin/env bash
# Mutant equivalence proof
set -uo pipefail

usage() {
  echo "usage: tools/mutant_proof.sh [--expect-difference] [--view PATCH] [--reset PORT] [--hold PORT]" >&2
  echo "                               LEVEL UNIT PATCH FOLDER" >&2
  echo "  proves UNIT of designs/LEVEL.json with PATCH applied equal to the UNIT without it;" >&2
  echo "  a view patch is applied to both sides first; with a reset port both sides start from its reset;" >&2
  echo "  a held port stays at 0, as scan_en does in functional mode" >&2
  exit 2
}

expect=equivalent
view_file=
reset_words=()
held=()
while [[ ${1:-} == --* ]]; do
  case $1 in
    --expect-difference) expect=different; shift ;;
    --view) view_file=$(realpath "$2"); shift 2 ;;
    --reset) reset_words=(reset="$2"); shift 2 ;;
    --hold) held+=("$2: 0"); shift 2 ;;
    *) usage ;;
  esac
done
[[ $# -eq 4 ]] || usage
level=$1
unit=$2
patch_file=$(realpath "$3")
folder=$4
threads=${THREADS:-2}
root=$(pwd)
platform=$(realpath -m "$root/build/platform/asap7")

fail() {
  echo "mutant proof FAIL: $1"
  exit 1
}

[[ -f designs/$level.json ]] || fail "no designs/$level.json (run from the project root)"
[[ -f $patch_file ]] || fail "no patch $3"
[[ -d $platform/lib/NLDM ]] || fail "no run-time copy of the kit in $platform (make technology)"

# Take the level's RTL list, with the clock gate as synthesis maps it
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "designs/$level.json")
sources=("${sources[@]/rtl\/lib\/bci_clock_gate.sv/flow/synthesis/bci_clock_gate.sv}")

libraries=()
for vt in LVT RVT SLVT; do
  libraries+=("$platform"/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_SS_nldm_211120.lib.gz)
  libraries+=("$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libraries+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libraries+=("$platform/lib/NLDM/fakeram_256x64.lib")
for library in "${libraries[@]}"; do
  [[ -f $library ]] || fail "missing library $library"
done
library_flags=()
for library in "${libraries[@]}"; do
  library_flags+=(--lib "$library")
done

# Copy the RTL twice, apply the view to both and the mutant to one
echo "mutant proof: $unit of $level with $3, in $folder"
rm -rf "$folder"
mkdir -p "$folder/design" "$folder/mutated" "$folder/in"
folder=$(realpath "$folder")
for copy in design mutated; do
  for source in "${sources[@]}"; do
    mkdir -p "$folder/$copy/$(dirname "$source")"
    cp "$source" "$folder/$copy/$source"
  done
  if [[ -n $view_file ]]; then
    patch -p1 -d "$folder/$copy" --no-backup-if-mismatch < "$view_file" >> "$folder/patch.log" 2>&1 \
      || { cat "$folder/patch.log"; fail "the view patch does not apply"; }
  fi
done
patch -p1 -d "$folder/mutated" --no-backup-if-mismatch < "$patch_file" >> "$folder/patch.log" 2>&1 \
  || { cat "$folder/patch.log"; fail "the patch does not apply"; }
if diff -rq "$folder/mutated/rtl" "$folder/design/rtl" > /dev/null 2>&1; then
  fail "the patch changes nothing"
fi

# Write the reference of the unit
echo "mutant proof: reference of $unit, log in $folder/reference.log"
( cd "$folder/design" && gatesyn ref --top "$unit" "${library_flags[@]}" -o "$folder/in/reference.v" \
    --findings "$folder/in/findings.txt" "${sources[@]}" ) > "$folder/reference.log" 2>&1 \
  || { tail -20 "$folder/reference.log"; fail "no reference"; }

# Synthesize the mutated unit
echo "mutant proof: synthesis of the mutated $unit, log in $folder/synthesis.log"
( cd "$folder/mutated" && gatesyn --top "$unit" "${library_flags[@]}" --threads "$threads" \
    --same-polarity -o "$folder/in/netlist.v" "${sources[@]}" ) > "$folder/synthesis.log" 2>&1 \
  || { tail -20 "$folder/synthesis.log"; fail "no netlist of the mutated unit"; }

# Write the job and run the proof
libraries_list=$(IFS=,; echo "${libraries[*]}")
tclsh tools/mutant_job.tcl top="$unit" clocks=clk threads="$threads" findings="$folder/in/findings.txt" \
  libraries="$libraries_list" "${reset_words[@]}" \
  ${held:+constants="$(IFS=,; echo "${held[*]}")"} > "$folder/job.yaml" || fail "no job file"
echo "mutant proof: eqcheck, log in $folder/eqcheck.out"
start=$SECONDS
( cd "$folder" && eqcheck --config job.yaml > eqcheck.out 2>&1 )
status=$?
grep -E 'Verdict' "$folder/eqcheck.out" || tail -5 "$folder/eqcheck.out"
echo "mutant proof: eqcheck exit $status after $((SECONDS - start)) s"

# Judge the exit: 0 equivalent, 1 a difference, anything else no answer
case "$expect:$status" in
  equivalent:0) echo "mutant proof PASS: the mutant of $unit is equivalent" ;;
  different:1) echo "mutant proof PASS: the difference is found, as expected for this patch" ;;
  equivalent:1) fail "the mutant of $unit differs from the design" ;;
  different:0) fail "a patch that must differ was proved equivalent" ;;
  *) fail "no answer (eqcheck exit $status)" ;;
esac
