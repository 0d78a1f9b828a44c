#!/bin/bash
# Check the Murphi models with rumur
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MURPHI_BUILD:-$root/build/murphi}
limit=300

# Check tools
command -v rumur >/dev/null || { echo "FAIL: rumur not found (apt-get install rumur)"; exit 1; }
command -v gcc >/dev/null || { echo "FAIL: gcc not found"; exit 1; }
mkdir -p "$out"

for model in stripe parity_pipe; do
  echo "== $model: generating verifier"
  rumur --deadlock-detection stuck --output "$out/$model.c" "$here/$model.m"

  echo "== $model: compiling"
  gcc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread

  # Run with a time limit, since a run past the limit is no pass
  echo "== $model: checking (limit ${limit} s, log $out/$model.log)"
  start=$(date +%s)
  status=0
  timeout "$limit" "$out/$model" > "$out/$model.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  if [ "$status" -eq 124 ]; then
    echo "FAIL: $model ran past ${limit} s"
    exit 1
  fi
  grep -A2 "State Space Explored" "$out/$model.log" | tail -1 | sed "s/^[[:space:]]*/   /"
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/$model.log"; then
    grep -m1 -A2 "error trace for" "$out/$model.log" || tail -5 "$out/$model.log"
    echo "FAIL: $model (${seconds} s)"
    exit 1
  fi
  echo "PASS: $model (${seconds} s)"
done
