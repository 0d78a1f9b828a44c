#!/usr/bin/env bash
# Strict antenna check on three small cases
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=${1:-$root/build/antenna/cases}
export ANTENNA_THREADS=${ANTENNA_THREADS:-2}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
start=$(date +%s)
failures=0

command -v klayout >/dev/null || { echo "antenna selftest: klayout is not installed"; exit 1; }
mkdir -p "$cases"
cases=$(cd "$cases" && pwd)

# Write the cases from the kit's macro and diode cell
echo "antenna selftest: writing the cases into $cases"
rm -f "$cases/antenna_bad.gds" "$cases/antenna_good.gds" "$cases/antenna_late.gds"
klayout -b -r "$root/tests/cases/antenna_cases.py" -rd output="$cases" ||
  { echo "antenna selftest: the cases were not written"; exit 1; }
for name in antenna_bad antenna_good antenna_late; do
  [ -f "$cases/$name.gds" ] || { echo "antenna selftest: $cases/$name.gds not written"; exit 1; }
done

# Check the pin without a diode, which must fail on Metal4
echo "antenna selftest: bad case, no diode, must fail with Ant.b_Metal4"
if bash "$root/tests/antenna/run.sh" "$cases/antenna_bad.gds" antenna_bad "$cases/bad" | tee "$cases/bad.log"; then
  echo "antenna selftest: bad case passed, expected a failure"
  failures=$((failures + 1))
elif ! grep -q '^antenna: FAIL' "$cases/bad.log" || ! grep -q '^antenna: Ant.b_Metal4: [1-9][0-9]* markers' "$cases/bad.log"; then
  echo "antenna selftest: bad case failed without an Ant.b_Metal4 marker"
  failures=$((failures + 1))
else
  echo "antenna selftest: bad case failed with Ant.b_Metal4, as expected"
fi

# Check the same pin with the diode joined on Metal1 and Metal2, which must pass
echo "antenna selftest: good case, diode sg13g2_antennanp at the pin, must pass"
if bash "$root/tests/antenna/run.sh" "$cases/antenna_good.gds" antenna_good "$cases/good" | tee "$cases/good.log" &&
   grep -q '^antenna: pass' "$cases/good.log"; then
  echo "antenna selftest: good case passed, as expected"
else
  echo "antenna selftest: good case failed, expected a pass"
  failures=$((failures + 1))
fi

# Check a Metal3 run whose diode is joined only on Metal4, which must fail on Metal3
# The kit's own deck passes this case, because it counts the diode on every layer.
echo "antenna selftest: late case, diode joined only on Metal4, must fail with Ant.b_Metal3"
if bash "$root/tests/antenna/run.sh" "$cases/antenna_late.gds" antenna_late "$cases/late" | tee "$cases/late.log"; then
  echo "antenna selftest: late case passed, expected a failure"
  failures=$((failures + 1))
elif ! grep -q '^antenna: FAIL' "$cases/late.log" || ! grep -q '^antenna: Ant.b_Metal3: [1-9][0-9]* markers' "$cases/late.log"; then
  echo "antenna selftest: late case failed without an Ant.b_Metal3 marker"
  failures=$((failures + 1))
else
  echo "antenna selftest: late case failed with Ant.b_Metal3, as expected"
fi

echo "antenna selftest: $((3 - failures)) passed, $failures failed in $(( $(date +%s) - start )) s"
[ "$failures" -eq 0 ]
