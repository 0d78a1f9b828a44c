#!/bin/bash
# Scan shift simulation

set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "scan: FAIL $*"
  exit 1
}

work=${SCAN_WORK:-build/scan_sim}
results=${RESULTS:-build/flow/results/ihp-sg13g2/fsa/base}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
mkdir -p "$work"
start=$SECONDS

for tool in yosys verilator python3 openroad; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -f "$liberty" ] || fail "no Liberty at $liberty"

# Take the given netlist, or the newest one of the flow
netlist=${1:-}
if [ -z "$netlist" ]; then
  netlist=$(ls -t $results/6_final.v $results/5_route.v $results/4_cts.v $results/3_place.v \
    $results/6_final.odb $results/5_route.odb $results/4_cts.odb $results/3_place.odb 2>/dev/null | head -1 || true)
fi
[ -n "$netlist" ] && [ -f "$netlist" ] || fail "no netlist (${netlist:-none found in $results})"
echo "scan: netlist $netlist"

# Write a database out as a netlist first
if [[ $netlist == *.odb ]]; then
  echo "scan: writing the netlist of $netlist"
  echo "read_db $netlist; write_verilog $work/netlist.v" > $work/write_netlist.tcl
  openroad -exit -no_splash $work/write_netlist.tcl > $work/write_netlist.log 2>&1 \
    || fail "openroad could not write $netlist, see $work/write_netlist.log"
  netlist=$work/netlist.v
fi

# Trace the chains
python3 tests/scan/scan_chains.py trace --netlist "$netlist" --liberty "$liberty" --work $work

# Build the cell models, with stubs for the macros
# read_liberty leaves out the clock gates, whose model is the project's own.
echo "scan: building the simulation"
stubs=""
for macro in $(python3 -c "import json; print(' '.join(json.load(open('$work/chains.json'))['macros']))"); do
  macro_lib=$kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
  [ -f "$macro_lib" ] || fail "no Liberty for $macro"
  stubs="$stubs read_liberty -lib $macro_lib;"
done
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
  || fail "yosys could not model the cells"
echo "// macros" > $work/macros.v
if [ -n "$stubs" ]; then
  yosys -q -p "$stubs write_verilog -noattr -blackboxes $work/macros.v" || fail "yosys could not stub the macros"
fi
# Start every flop at 0, which the check expects ahead of the pattern
rm -rf $work/obj
timeout 1200 verilator --binary --timing -j 0 --top-module scan_tb -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --x-initial 0 --x-assign 0 -CFLAGS -O1 -Mdir $work/obj \
  $work/cells.v $work/macros.v tests/scan/sg13g2_slgcp_1.v "$netlist" tests/scan/scan_tb.v \
  > $work/verilator.log 2>&1 || { tail -20 $work/verilator.log; fail "verilator could not build the simulation"; }
echo "scan: built in $((SECONDS - start)) s"

cycles=$(python3 -c "import json; print(max(c['length'] for c in json.load(open('$work/chains.json'))['chains']) + 16)")

# Shift with every reset port high
timeout 600 $work/obj/Vscan_tb +verilator+quiet +cycles=$cycles +samples=$work/samples.txt
python3 tests/scan/scan_chains.py check --work $work --samples $work/samples.txt

# Shift with rst_core_n low, where every clk_core chain must miss
# The check is expected to fail here, so its result is inverted.
echo "scan: shifting again with rst_core_n low"
timeout 600 $work/obj/Vscan_tb +verilator+quiet +cycles=$cycles +samples=$work/samples_reset.txt +core_reset_low
if python3 tests/scan/scan_chains.py check --work $work --samples $work/samples_reset.txt \
  > $work/check_reset.log; then
  cat $work/check_reset.log
  fail "the check passed with rst_core_n low"
fi
cat $work/check_reset.log
core_chains=$(python3 -c "import json; print(sum(c['clock'] == 'clk_core' for c in json.load(open('$work/chains.json'))['chains']))")
core_misses=$(grep -c "on clk_core MISS" $work/check_reset.log || true)
[ "$core_misses" -eq "$core_chains" ] || fail "$core_misses of $core_chains clk_core chains missed with rst_core_n low"
echo "scan: all $core_chains clk_core chains miss with rst_core_n low, as they must"

# Trace a copy with one scan input cut, which must fail
echo "scan: tracing a copy with one scan input cut"
mkdir -p $work/cut
python3 tests/scan/scan_chains.py cut --netlist "$netlist" --work $work --output $work/cut/netlist.v
if python3 tests/scan/scan_chains.py trace --netlist $work/cut/netlist.v --liberty "$liberty" --work $work/cut \
  > $work/cut/trace.log; then
  fail "the trace passed with a scan input cut"
fi
grep "FAIL\|reaches" $work/cut/trace.log | head -4
grep -q "chain 0: .* reaches no scan input" $work/cut/trace.log || fail "the cut scan input was not found"
echo "scan: the cut scan input is found"

echo "scan: PASS in $((SECONDS - start)) s"
