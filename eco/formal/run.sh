#!/usr/bin/env bash
# Link proof between configuration and stripe_seq
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-build/eco1/src/rtl}
work=${FORMAL_WORK:-$root/build/eco1/formal}
jobs=${FORMAL_JOBS:-4}
tasks=${FORMAL_TASKS:-"arm record last_row start_row cover"}

# Check the tools and the RTL folder
fail() {
  echo "link proof: $*"
  echo "LINK PROOF FAIL"
  exit 1
}

command -v sby > /dev/null || fail "sby not found"
command -v yosys > /dev/null || fail "yosys not found"
command -v yices-smt2 > /dev/null || fail "yices-smt2 not found"
command -v yosys-abc > /dev/null || fail "yosys-abc not found"
case $rtl in
  /*) ;;
  *) rtl=$root/$rtl ;;
esac
[ -f "$rtl/fsa.v" ] || fail "no fsa.v in $rtl"
[ "$jobs" -le 4 ] || fail "FORMAL_JOBS is $jobs, at most 4 are allowed"
rtl=$(cd "$rtl" && pwd)
mkdir -p "$work"
cd "$root/eco/formal"
export LINK_RTL=$rtl
echo "link proof: RTL from $rtl"
echo "link proof: work in $work"
failed=0

# Name each failed assertion or unreached cover with its source line
# Only counterexamples from the initial state carry a step. Induction failures
# without one are not shown.
report_lines() {
  grep -oE "(failed assertion|^SBY.*summary: +link_proof\._witness_).* at link_proof\.sv:[0-9]+[^ ]*( step [0-9]+)?" "$1" \
    | while read -r line; do
        number=$(echo "$line" | sed -E 's/.*link_proof\.sv:([0-9]+).*/\1/')
        text=$(sed -n "${number}p" link_proof.sv | sed -E 's/^ +//')
        case $line in
          "failed assertion"*step*)
            step=$(echo "$line" | grep -oE "[0-9]+$")
            echo "link proof:   line $number fails at step $step ($((step + 1)) steps): $text"
            ;;
          "failed assertion"*) ;;
          *)
            echo "link proof:   line $number never reached: $text"
            ;;
        esac
      done | sort -u
}

# Run each task alone
# A proof task runs k-induction and PDR side by side and ends at the first
# verdict. Anything but PASS fails: a counterexample is reported with its
# failing steps, and an undecided proof or a time-out with the depth that the
# bounded check reached.
for task in $tasks; do
  echo "link proof: $task running"
  start=$(date +%s)
  sby -f -j "$jobs" --prefix "$work/link_proof" link_proof.sby "$task" > "$work/link_proof_$task.log" 2>&1 || true
  seconds=$(( $(date +%s) - start ))
  task_dir=$work/link_proof_$task
  log=$task_dir/logfile.txt
  status=$(head -n 1 "$task_dir/status" 2>/dev/null | cut -d' ' -f1)
  status=${status:-ERROR}

  case $status in
    PASS)
      if grep -q "successful proof by k-induction" "$log"; then
        how="proved by k-induction"
      elif grep -q "abc pdr) returned PASS" "$log"; then
        how="proved by PDR"
      else
        how="all cover statements reached"
      fi
      echo "link proof: $task PASS, $how, $seconds s"
      ;;
    FAIL)
      echo "link proof: $task FAIL, $seconds s"
      report_lines "$log"
      grep -E "summary: counterexample trace( \[basecase\])?:" "$log" \
        | sed -E "s#.*trace( \[basecase\])?: #link proof:   trace #" || true
      failed=$((failed + 1))
      ;;
    *)
      depth=$(grep -oE "engine_0(\.basecase)?: ##.*Checking [a-z ]+ in step [0-9]+" "$log" \
        | grep -oE "[0-9]+$" | tail -n 1 || true)
      echo "link proof: $task FAIL, $status after $seconds s, bounded check reached step ${depth:-none} without a proof"
      grep -E "ERROR|rror:" "$log" "$work/link_proof_$task.log" 2>/dev/null | head -n 5 | sed 's/^/link proof:   /' || true
      failed=$((failed + 1))
      ;;
  esac
done

# Report the verdict
if [ "$failed" -ne 0 ]; then
  echo "LINK PROOF FAIL: $failed of $(echo $tasks | wc -w) tasks failed"
  exit 1
fi
echo "LINK PROOF PASS"
