#!/usr/bin/env bash
# Strict antenna check of a layout
# The kit's deck counts a diode or driver on a net from Metal1 up, even when
# only a higher metal joins it, and it passes a gate whose net has any diode.
# The copy written here counts a diode only on the layers that join it, and
# the layout is read with the macros' own wires and gates.
set -euo pipefail

gds=${1:?usage: run.sh GDS [TOP] [WORK]}
top=${2:-fsa}
work=${3:-build/antenna/$(basename "$(dirname "$gds")")}
threads=${ANTENNA_THREADS:-4}
decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
root=$(cd "$(dirname "$0")/../.." && pwd)

for file in "$gds" "$decks/antenna.drc"; do
  [ -f "$file" ] || { echo "antenna: $file not found"; exit 1; }
done
mkdir -p "$work"
work=$(cd "$work" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")

# Write the strict deck from the kit's deck
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$work/strict.drc"
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$decks'"; do
  grep -qF "$pattern" "$work/strict.drc" || { echo "antenna: the kit's deck has changed, '$pattern' not written"; exit 1; }
done

# Run it
echo "antenna: $gds, top cell $top, $threads threads, log $work/antenna.log"
rm -f "$work/antenna.lyrdb"
start=$(date +%s)
klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$work/antenna.lyrdb" \
  -rd threads="$threads" > "$work/antenna.log" 2>&1 || { tail -20 "$work/antenna.log"; echo "antenna: klayout failed"; exit 1; }
echo "antenna: deck ran in $(( $(date +%s) - start )) s"

# Judge the markers
python3 "$root/tests/antenna/markers.py" "$work/antenna.lyrdb" "$top"
