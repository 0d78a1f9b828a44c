#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${XCHECK_WORK:-build/xcheck}
mkdir -p "$work"
: "${PDK_ROOT:=/opt/pdk}"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
rtl=${XCHECK_RTL:-$files}
design=${XCHECK_RTL:-the RTL}

# Build with the kit's cell and memory models
# Icarus reports each edge-sensitive ifnone path of the cells as unsupported.
# The check runs without specify delays, so only those lines are dropped.
echo "xcheck: building $design"
iverilog -g2012 -DFUNCTIONAL -o "$work/xcheck.vvp" \
  tests/xcheck/fsa_xcheck_tb.v $rtl \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  2>&1 | { grep -v "sorry: ifnone with an edge-sensitive path is not supported" || true; }

# Run and read the verdict
echo "xcheck: running"
vvp -n "$work/xcheck.vvp" | tee "$work/xcheck.log"
grep -q "^XCHECK PASS" "$work/xcheck.log"
