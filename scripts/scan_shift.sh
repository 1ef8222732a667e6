#!/usr/bin/env bash
# Scan shift simulation through every chain
set -uo pipefail
cd "$(dirname "$0")/.." || exit 2

database=${1:-build/flow/6_final.odb}
case_file=${2:-}
name=$(basename "$database" .odb)
if [ -n "$case_file" ]; then
  name=$name.$(basename "$case_file" .tcl)
fi
work=${WORK:-build/reports/scan/$name}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM

fail() {
  echo "SCAN SHIFT FAIL: $1"
  exit 1
}

# Check the tools and inputs
for tool in openroad yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is missing"
done
[ -f "$database" ] || fail "missing database $database"
[ -z "$case_file" ] || [ -f "$case_file" ] || fail "missing case $case_file"
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# Trace the chains and write the netlist
# A CASE file is sourced on the loaded database, never saved.
echo "tracing the chains of $database"
DB=$database WORK=$work CASE=$case_file openroad -exit -no_init \
  scripts/scan_shift.tcl > "$work/trace.log" 2>&1
trace_status=$?
grep -E "^(applying|opened|swapped|chain|FAIL|Error|trace|[0-9]+ of)" "$work/trace.log"
if [ ! -s "$work/chain_table.svh" ] || [ ! -s "$work/fea.v" ]; then
  tail -20 "$work/trace.log"
  fail "the trace wrote no netlist"
fi

# Build cell models from the kit's Liberty
# Yosys leaves out the clock gate, whose model is the project's own.
echo "building cell models from $liberty"
commands=""
for library in "$liberty"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_TT_nldm_*.lib*; do
  [ -f "$library" ] || fail "missing Liberty $library"
  commands="$commands read_liberty -ignore_miss_func $library;"
done
if ! yosys -q -l "$work/cells.log" -p "$commands write_verilog -noattr $work/cells.v" > /dev/null 2>&1; then
  tail -20 "$work/cells.log"
  fail "yosys could not read the Liberty"
fi

# Compile
# Icarus keeps four states, so an open scan input shows as X.
echo "compiling the netlist with iverilog"
if ! iverilog -g2012 -s scan_shift_tb -I"$work" -o "$work/scan_shift.vvp" \
    "$work/cells.v" "$work/gates.v" sim/ICGx1_ASAP7_75t_L.sv sram/*.sv "$work/fea.v" \
    tests/scan/scan_shift_tb.sv > "$work/compile.log" 2>&1; then
  grep -v "warning" "$work/compile.log" | head -20
  fail "iverilog could not compile the netlist"
fi

# Shift
echo "shifting, $((SECONDS - start)) s so far"
vvp -n "$work/scan_shift.vvp" > "$work/sim.log" 2>&1
sim_status=$?
grep -vE "finish called" "$work/sim.log"
echo "wall time $((SECONDS - start)) s, logs in $work"

if [ $sim_status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$work/sim.log"; then
  exit 1
fi
if [ $trace_status -ne 0 ]; then
  fail "the trace failed"
fi
exit 0
