#!/usr/bin/env bash
# Asynchronous FIFO reset runs over clock ratios, power-up orders and seeds
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/afifo
mkdir -p "$work"
afifo=${AFIFO:-rtl/afifo.v}
failures=0

# Run each configuration with the RTL synchronizer, then with late resolution
for sync in rtl/sync_bit.v tests/afifo/sync_bit_late.v; do
  for config in "7300 10900 0 1" "10900 7300 1 2" "10000 8695 2 3" "8695 10000 0 4" \
                "3100 10000 1 5" "10000 3100 2 6" "9999 10001 0 7"; do
    set -- $config
    iverilog -g2005 -P afifo_reset_tb.WR_PERIOD="$1" -P afifo_reset_tb.RD_PERIOD="$2" \
      -P afifo_reset_tb.POWER_ORDER="$3" -P afifo_reset_tb.SEED="$4" \
      -o "$work/afifo.vvp" tests/afifo/afifo_reset_tb.v "$afifo" "$sync"
    result=$(vvp -n "$work/afifo.vvp" | grep -E "PASS|FAIL" | tail -1 || true)
    echo "afifo: $(basename "$sync" .v), write $1 ps, read $2 ps, order $3, seed $4: ${result:-no verdict}"
    case "$result" in
      PASS*) ;;
      *) failures=$((failures + 1)) ;;
    esac
  done
done

echo "afifo: $failures runs failed"
[ "$failures" -eq 0 ]
