#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${BUILD_DIR:-$root/build/own/bist}
top_netlist=${BIST_TOP_NETLIST:-$root/build/signoff/sge_top/layout/final.v}
slice_netlist=${BIST_SLICE_NETLIST:-$root/build/signoff/sge_slice/layout/final.v}
fault=${BIST_FAULT:-u_slice2.g_bank[5].u_bank/u_mem}
library=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
models=("$root/models/fakeregfile_128x64.v" "$root/models/fakeram7_64x256.v")
mkdir -p "$work"
cd "$work" || exit 1
rm -f cells.v cells.log build.log clean.log fault.log

# INPUTS
echo "top netlist:   $top_netlist"
echo "slice netlist: $slice_netlist"
for file in "$top_netlist" "$slice_netlist" "${models[@]}" "$root/tests/bist_final.sv"; do
  if [ ! -s "$file" ]; then
    echo "FAIL missing or empty: $file"
    echo "FAIL BIST on the final netlists"
    exit 1
  fi
done
if ! grep -q '^module sge_top' "$top_netlist" || ! grep -q '^module sge_slice' "$slice_netlist"; then
  echo "FAIL the netlists do not hold sge_top and sge_slice"
  echo "FAIL BIST on the final netlists"
  exit 1
fi
slices=$(grep -cE '^ *sge_slice u_slice[0-3] ' "$top_netlist")
if [ "$slices" -ne 4 ]; then
  echo "FAIL the top netlist has $slices slice instances, not 4"
  echo "FAIL BIST on the final netlists"
  exit 1
fi

# CELL MODELS
# Written by Yosys from the typical Liberty of every Vt, as for the scan
# shift check. The clock gate's model is in the bench.
cells=$(grep -hoE '^ *[A-Za-z0-9]+_ASAP7_75t_(L|R|SL) ' "$top_netlist" "$slice_netlist" | sort -u | grep -v '^ *ICG' | tr -d ' ' | tr '\n' ' ')
read_cells=""
for file in "$library"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_*.lib*; do
  read_cells+="read_liberty -ignore_miss_func $file; "
done
if ! TMPDIR=/tmp yosys -q -l cells.log -p "$read_cells select -none; select -add $cells; write_verilog -selected -noattr cells.v" > /dev/null 2>&1; then
  tail -n 20 cells.log
  echo "FAIL Yosys could not write the cell models"
  echo "FAIL BIST on the final netlists"
  exit 1
fi
missing=0
for cell in $cells; do
  if ! grep -q "^module $cell(" cells.v; then
    echo "no model for $cell"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "FAIL cells without a model"
  echo "FAIL BIST on the final netlists"
  exit 1
fi

# BUILD
started=$SECONDS
if ! timeout 720 verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module bist_final_tb -Mdir obj -o Vbist_final_tb \
    "$root/tests/bist_final.sv" "$top_netlist" "$slice_netlist" cells.v "${models[@]}" > build.log 2>&1; then
  grep -E '%Error' build.log | head -n 40
  tail -n 5 build.log
  echo "FAIL the bench does not build (or took over 720 s)"
  echo "FAIL BIST on the final netlists"
  exit 1
fi
echo "built in $((SECONDS - started)) s"

# RUNS
# Flip-flops and memories start from random values. The second run selects
# one macro for a stuck bit, and the bench expects that macro alone to fail.
status=0
run() {
  local name=$1
  shift
  local begun=$EPOCHREALTIME
  timeout 300 ./obj/Vbist_final_tb +verilator+rand+reset+2 +verilator+seed+7 "$@" > "$name.log" 2>&1
  local code=$?
  echo "=== $name run: exit $code, $(awk "BEGIN { printf \"%.2f\", $EPOCHREALTIME - $begun }") s"
  grep -E '^(IDCODE|CYCLES|STATUS|MACROS|SIMULATED|ERROR)' "$name.log"
  [ "$code" -eq 124 ] && echo "FAIL $name run timed out after 300 s"
  if [ "$code" -ne 0 ] || ! grep -qx 'BIST PASS' "$name.log"; then
    tail -n 5 "$name.log"
    echo "FAIL $name run"
    status=1
  fi
}
run clean
run fault "+mem_fault=$fault"

# The model prints one line for each instance that it selects.
selected=$(grep -c 'reads stuck at 1' fault.log)
grep 'reads stuck at 1' fault.log
if [ "$selected" -ne 1 ] || grep -q 'reads stuck at 1' clean.log; then
  echo "FAIL the fault run selected $selected macros, the clean run $(grep -c 'reads stuck at 1' clean.log)"
  status=1
fi

# RESULTS BY MACRO
echo "=== results by macro: status bit, macro, clean run, fault run"
clean_rows=$(grep -c '^MACRO ' clean.log)
fault_rows=$(grep -c '^MACRO ' fault.log)
if [ "$clean_rows" -ne 35 ] || [ "$fault_rows" -ne 35 ]; then
  echo "FAIL $clean_rows and $fault_rows macro results, not 35 in each run"
  status=1
fi
paste <(grep '^MACRO ' clean.log) <(grep '^MACRO ' fault.log) |
  awk '{ printf "%3s  %-12s  clean %s %-5s  fault %s %s\n", $2, $3, $4, $7, $11, $14 }'

if [ "$status" -ne 0 ]; then
  echo "FAIL BIST on the final netlists"
else
  echo "PASS BIST on the final netlists"
fi
exit "$status"
