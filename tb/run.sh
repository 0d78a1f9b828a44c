#!/usr/bin/env bash
# Build the testbench with Verilator and run every bench run
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${TB_WORK:-build/tb}
mkdir -p "$work"

# runs, one plusargs entry each
runs=(
  "+test=workload"
  "+test=fill_rate +in_period_ns=5"
  "+test=reset_in +in_period_ns=5"
  "+test=reset_nand"
  "+test=reset_cfg"
  "+test=reset_core"
  "+test=core_planes"
  "+test=r1_flush"
  "+test=r2_short"
  "+test=r3_records"
  "+test=stress +seed=10"
  "+test=loading_die"
)
period_ns=${PERIOD_NS:-8.695}

# pick the runs named on the command line
if [ $# -gt 0 ]; then
  selected=()
  for name in "$@"; do
    for entry in "${runs[@]}"; do
      case "$entry" in
        "+test=$name"|"+test=$name "*) selected+=("$entry") ;;
      esac
    done
  done
  runs=("${selected[@]}")
fi

# collect the design files
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(rtl/*.v)
if [ ! -f rtl/fsa.v ]; then
  echo "rtl/fsa.v not found, building against a port-only stub"
  sources=("$work/fsa_stub.v")
fi

# Model the clock gate cell in plain Verilog: the kit's model takes its
# delayed clock from a specify block that Verilator ignores.
cat > "$work/sg13g2_slgcp_1.v" <<'EOF'
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

echo "building the testbench"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
  --top-module fsa_tb -Itb -Mdir "$work/obj" -j "$(nproc)" \
  tb/fsa_tb.sv "${sources[@]}" "$work/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; echo "build failed"; exit 1; }

# run each entry and keep its log
failed=0
total_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$work/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$work/obj/Vfsa_tb" $entry "+period_ns=$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  figures=$(grep '^FIGURE' "$log" | tr '\n' ' ' || true)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|ERROR" "$log"; then
    printf "%-40s pass  %6.2f s  %s\n" "$name" "$seconds" "$figures"
  else
    printf "%-40s FAIL  %6.2f s  %s\n" "$name" "$seconds" "$(grep -m1 'ERROR\|BENCH FAIL' "$log" || echo "$last")"
    failed=$((failed + 1))
  fi
done
printf "all runs: %.2f s, %d failed\n" "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[ "$failed" -eq 0 ]
