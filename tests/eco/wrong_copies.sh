#!/usr/bin/env bash
# Wrong copies of functional change 1 against the testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
src=${ECO1_SRC:-build/eco1/src}
work=${WRONG_WORK:-build/eco1/wrong}
cases=$root/tests/cases/eco1_wrong
copies_at_once=${COPIES:-1}

# The bench build takes its job count from nproc, which follows OMP_NUM_THREADS
export OMP_NUM_THREADS=${JOBS:-2}

if [ ! -f "$src/applied" ]; then
  echo "wrong copies: no patched sources in $src, run make eco-sources first"
  exit 1
fi
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Each row gives the copy, its runs, the plusargs added to them, and the errors
# that they must print, separated by semicolons. A row of the patched copy with
# plusargs sets a bench limit beyond its reach, so it too must fail. A higher
# error limit lets a run reach a part that a check of every cycle would stop.
table=$(cat <<'EOF'
patched                     | all                                |              | -
patched                     | core_planes                        | +rounds=3    | did not place a START_ROW write on both sides; did not place stripe B's first command
patched                     | r3_records                         | +pulse_ns=30 | before its assertion edge
link_release_early          | reset_cfg                          |              | START_ROW write 2 answered 00, expected 10
link_release_late           | reset_cfg                          |              | START_ROW write 3 answered 10, expected 00; offered during the clk_cfg reset handshaken
link_follows_cfg_only       | reset_cfg                          |              | with the core reset held after the clk_cfg reset not refused; START_ROW after a write refused with both resets
capture_two_stages          | core_planes reset_core             |              | after an edge with the core reset not asserted; seq_sts_ready fell; expected from the assertion edge; not the worst case of 6
capture_four_stages         | core_planes reset_core r3_records  |              | not 0 after an edge with the core reset asserted; South outputs not 0 after an edge; 6 allowed; pulse: outputs cleared
capture_async_assert        | core_planes r3_records             |              | after an edge with the core reset not asserted; pulse: outputs cleared -
release_reset_scheme        | core_planes r3_records             |              | North output changed; South output changed
capture_synchronous         | r3_records                         |              | outputs never cleared; STATUS after the pulse
north_async_clear           | core_planes loading_die            |              | seq_sts_ready fell
south_async_clear           | r3_records                         |              | clk_cfg pulse: outputs cleared 0.000 ns
start_row_in_link_reset     | reset_cfg core_planes reset_core   |              | START_ROW after a write during the core reset; START_ROW after the reset; START_ROW after a write refused during the core reset
slverr_missing              | reset_cfg reset_core r3_records    |              | answered 00, expected 10; START_ROW write during the core reset not refused; met the held link but was not refused
slverr_every_write          | reset_cfg                          |              | write of 004 handshaken
start_row_refused_late      | reset_cfg                          |              | START_ROW write 3 answered 10, expected 00
write_stalled_in_link_reset | reset_cfg                          |              | not handshaken at the wanted edge
write_ready_in_reset        | reset_cfg                          |              | South outputs not 0 after an edge with the clk_cfg reset asserted
arm_kept_cfg_reset          | reset_cfg                          |              | STATUS.row_armed after the reset
record_toggle_cfg_only      | core_planes                        |              | STATUS record count after the core reset
last_row_toggle_cfg_only    | core_planes                        |              | after the core reset, expected row
last_row_kept_cfg_reset     | reset_cfg                          |              | after the clk_cfg reset with stripe B's first command
status_ready_in_reset       | loading_die                        |              | not 0 after an edge with the core reset asserted
status_ready_waits_for_arm  | loading_die                        | +max_errors=100000000 | held across the core reset not taken after it; statuses taken for 2 offered
ingest_block_late           | reset_core                         |              | 6 allowed; expected from the assertion edge
EOF
)

# list the run entries of the bench
mapfile -t entries < <(sed -n '/^runs=(/,/^)/p' "$src/tb/run.sh" | grep '"' | tr -d '"' | sed 's/^ *//')

# Build one copy, run it and print its line
check_copy() {
  local number=$1 copy=$2 runs=$3 plusargs=$4 patterns=$5
  local dir=$work/$number-$copy
  local status=0 result expected first missing entry name log pattern
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$src/rtl" "$src/tb" "$src/tests" "$dir/"

  # apply the deliberate bug
  if [ "$copy" != patched ] && ! patch -p1 -s -d "$dir" < "$cases/$copy.patch" > "$dir/patch.log" 2>&1; then
    printf "%-28s %-34s %-13s %-9s %-7s %s\n" "$copy" "$runs" "$plusargs" fail ERROR "patch does not apply"
    return 1
  fi

  # build the bench alone, then run each named entry
  if ! TB_WORK=$dir/build bash "$dir/tb/run.sh" build-only > "$dir/build.log" 2>&1; then
    printf "%-28s %-34s %-13s %-9s %-7s %s\n" "$copy" "$runs" "$plusargs" fail ERROR "bench does not build"
    return 1
  fi
  : > "$dir/errors.log"
  for entry in "${entries[@]}"; do
    name=${entry#+test=}
    name=${name%% *}
    if [ "$runs" != all ] && [[ " $runs " != *" $name "* ]]; then
      continue
    fi
    log=$dir/build/$name.log
    # shellcheck disable=SC2086
    (cd "$dir" && timeout 600 build/obj/Vfsa_tb $entry $plusargs +max_errors=1000 +period_ns=8.695 > "$log" 2>&1) || true
    if [ "$(grep -v '^- ' "$log" | tail -1)" != "BENCH PASS" ] || grep -q '^ERROR' "$log"; then
      status=1
    fi
    grep -h '^ERROR\|^BENCH FAIL' "$log" >> "$dir/errors.log" || true
  done
  first=$(head -1 "$dir/errors.log" | cut -c1-120)

  # judge the copy
  if [ "$copy" = patched ] && [ -z "$plusargs" ]; then
    expected=pass
    result=pass
    [ $status -eq 0 ] || result=FAIL
  else
    expected=fail
    result=fail
    missing=""
    IFS=';' read -r -a wanted <<< "$patterns"
    for pattern in "${wanted[@]}"; do
      pattern=$(echo "$pattern" | sed "s/^ *//; s/ *$//")
      if ! grep -q -F -- "$pattern" "$dir/errors.log"; then
        missing="$missing [$pattern]"
      fi
    done
    if [ $status -eq 0 ]; then
      result=PASSED
    elif [ -n "$missing" ]; then
      result=OTHER
      first="missing$missing; first: $first"
    fi
  fi
  printf "%-28s %-34s %-13s %-9s %-7s %s\n" "$copy" "$runs" "${plusargs:--}" "$expected" "$result" "$first"
  [ "$result" = "$expected" ]
}

# pick the copies named on the command line
wanted_copies=" $* "
printf "%-28s %-34s %-13s %-9s %-7s %s\n" "copy" "runs" "plusargs" "expected" "result" "first error, or what is missing"
failed=0
number=0
running=0
while IFS='|' read -r copy runs plusargs patterns; do
  copy=$(echo "$copy" | xargs)
  runs=$(echo "$runs" | xargs)
  plusargs=$(echo "$plusargs" | xargs)
  number=$((number + 1))
  if [ $# -gt 0 ] && [[ $wanted_copies != *" $copy "* ]]; then
    continue
  fi
  if [ $running -ge "$copies_at_once" ]; then
    wait -n || failed=$((failed + 1))
    running=$((running - 1))
  fi
  check_copy "$number" "$copy" "$runs" "$plusargs" "$patterns" &
  running=$((running + 1))
done <<< "$table"
while [ $running -gt 0 ]; do
  wait -n || failed=$((failed + 1))
  running=$((running - 1))
done

if [ $failed -gt 0 ]; then
  echo "wrong copies: $failed not as expected"
  exit 1
fi
echo "wrong copies: all as expected"
