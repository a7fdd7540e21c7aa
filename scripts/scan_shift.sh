#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [--out DIR] [--full | --faults] LEVEL NETLIST [NETLIST ...]" >&2
  echo "  LEVEL is the module of the level (bci_slice or goldeye_bci); give the netlist of every" >&2
  echo "  hardened partition that it instantiates after its own" >&2
  exit 2
}

out=
full=
faults=
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --full) full=1; shift ;;
    --faults) faults=1; shift ;;
    *) usage ;;
  esac
done
[[ $# -ge 2 ]] || usage
level=$1
shift
netlists=("$@")
out=${out:-build/scan/$level}

# Run the check on faulty copies of the level's netlist, each of which must fail for its reason
# The first fault cuts the first scan input pin in the netlist, which the chain tracer must
# reject. The second ties the first scan enable pin low, which only the simulation can see.
if [[ -n $faults ]]; then
  fault_out=${out%/}_faults
  rm -rf "$fault_out"
  mkdir -p "$fault_out"
  if [[ ! -f ${netlists[0]} ]]; then
    echo "scan shift faults $level: missing file ${netlists[0]}"
    echo "scan shift faults $level: FAIL"
    exit 1
  fi
  original=$fault_out/${level}_original.v
  cp "${netlists[0]}" "$original"
  caught=0
  for fault in cut_scan_input scan_enable_low; do
    copy=$fault_out/${level}_$fault.v
    case $fault in
      cut_scan_input)
        sed -E '0,/^ *\.SI\(/s/^( *)\.SI\([^)]*\)/\1.SI()/' "$original" > "$copy"
        expected="the chains do not trace" ;;
      scan_enable_low)
        sed -E "0,/^ *\\.SE\\(/s/^( *)\\.SE\\([^)]*\\)/\\1.SE(1'b0)/" "$original" > "$copy"
        expected="SCAN SHIFT FAIL" ;;
    esac
    changed=$(diff "$original" "$copy" | grep -c '^>')
    log=$fault_out/$fault.log
    echo "scan shift faults $level: $fault, $changed line changed, log in $log"
    "$0" --out "$fault_out/$fault" "$level" "$copy" "${netlists[@]:1}" > "$log" 2>&1
    status=$?
    grep -m 3 -E "FAIL" "$log"
    if [[ $changed -eq 1 && $status -ne 0 ]] && grep -q "$expected" "$log"; then
      echo "scan shift faults $level: $fault caught"
      caught=$((caught + 1))
    else
      echo "scan shift faults $level: $fault NOT caught (exit status $status)"
    fi
  done
  if [[ $caught -eq 2 ]]; then
    echo "scan shift faults $level: PASS, 2 of 2 faults caught"
    exit 0
  fi
  echo "scan shift faults $level: FAIL, $caught of 2 faults caught"
  exit 1
fi
cells=build/platform/asap7/verilog/stdcell
seeds=(1 2)
build_seconds=600
run_seconds=300
start=$SECONDS

finish() {
  echo "scan shift $level: $1, $((SECONDS - start)) s"
  [[ $1 == PASS* ]] && exit 0
  exit 1
}

# Check the inputs
kit_models=("$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/empty.v" tb/scan/scan_cells.v)
for file in "${netlists[@]}" "${kit_models[@]}" tb/models/fakeram_256x64.v tb/scan/scan_shift_tb.sv; do
  if [[ ! -f $file ]]; then
    echo "scan shift $level: missing file $file"
    finish FAIL
  fi
done
rm -rf "$out"
mkdir -p "$out/models" "$out/netlists"

# Take a copy of the netlists, so a flow run that rewrites them cannot change them mid-check
copies=()
for file in "${netlists[@]}"; do
  copy=$out/netlists/$(printf '%02d' ${#copies[@]})_$(basename "$file")
  cp "$file" "$copy"
  copies+=("$copy")
done
netlists=("${copies[@]}")

# Copy the cell models for each threshold flavour
# The kit ships models under the regular-threshold names only, and the low and super-low
# flavours have the same functions, so each copy only renames the modules.
models=()
for file in "${kit_models[@]}"; do
  for flavour in R L SL; do
    copy=$out/models/$(basename "$file" .v)_$flavour.v
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$copy"
    models+=("$copy")
  done
done

# Find the chains in the netlists
echo "scan shift $level: finding the chains in ${netlists[*]}"
arguments=(--top "$level" --out "$out" --clock clk --clock reg_clk --reset rst_n --reset reg_rst_n)
for file in "${netlists[@]}"; do
  arguments+=(--netlist "$file")
done
for file in "${models[@]}" tb/models/fakeram_256x64.v; do
  arguments+=(--model "$file")
done
[[ -n $full ]] && arguments+=(--full)
if ! timeout 300 python3 scripts/scan_chains.py "${arguments[@]}"; then
  finish "FAIL, the chains do not trace"
fi

# Simulate the shift cones, or the whole netlists with their SRAM model
if [[ -n $full ]]; then
  sources=("${models[@]}" tb/models/fakeram_256x64.v "${netlists[@]}")
else
  sources=("${models[@]}")
  for file in "$out"/*_shift.v; do
    sources+=("$file")
  done
fi

# Build the bench
echo "scan shift $level: building the bench, log in $out/build.log"
timeout "$build_seconds" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal \
  --x-assign unique --x-initial unique --threads 1 --build-jobs 2 \
  --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift -I"$out" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$out/scan_shift.vlt" "${sources[@]}" "$out/scan_shift_dut.sv" tb/scan/scan_shift_tb.sv \
  > "$out/build.log" 2>&1
status=$?
if [[ $status -ne 0 ]]; then
  grep -m 10 -E "%Error|error:" "$out/build.log"
  [[ $status -eq 124 ]] && echo "scan shift $level: build timed out after $build_seconds s"
  finish "FAIL, the bench did not build"
fi
echo "scan shift $level: built in $((SECONDS - start)) s"

# Shift from two random start states
# The simulator has no unknown value, so each run starts every flop and latch at random, and a
# chain bit that depends on the start state mismatches in one run or the other.
failed=0
for seed in "${seeds[@]}"; do
  log=$out/seed_$seed.log
  echo "scan shift $level: run with seed $seed, log in $log"
  timeout "$run_seconds" "$out/obj/scan_shift" +verilator+rand+reset+2 "+verilator+seed+$seed" \
    > "$log" 2>&1
  status=$?
  grep "^scan shift: chain [0-9]*: " "$log"
  verdict=$(grep -E "^SCAN SHIFT (PASS|FAIL)" "$log" | tail -1)
  [[ $status -eq 124 ]] && echo "scan shift $level: seed $seed timed out after $run_seconds s"
  echo "scan shift $level: seed $seed: exit status $status, ${verdict:-no verdict}"
  if [[ $status -ne 0 || $verdict != "SCAN SHIFT PASS"* ]]; then
    failed=$((failed + 1))
    grep -m 10 "^scan shift: chain [0-9]*, cycle" "$log"
  fi
done

if [[ $failed -ne 0 ]]; then
  finish "FAIL, $failed of ${#seeds[@]} runs failed"
fi
finish "PASS, $(wc -l < "$out/chains.txt") chains in ${#seeds[@]} runs"
