#!/bin/sh
# Stricter antenna check of a GDS. The kit's antenna deck takes a net as
# protected once a diode joins it at any metal, so a gate that a lower metal
# exposes before the diode's metal is reached can pass. This copy of the deck
# counts a diode only at the metal levels where it is already joined. The
# deck is derived from the kit's at run time and written to the output folder.
# usage: antenna_strict.sh GDS TOPCELL OUT_DIR [THREADS]
set -eu
gds=$1
top=$2
out=$3
threads=${4:-4}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

[ -f "$gds" ] || { echo "antenna_strict: no GDS at $gds"; exit 1; }
[ -f "$decks/antenna.drc" ] || { echo "antenna_strict: no antenna deck in the kit"; exit 1; }
mkdir -p "$out"

# the deck takes paths from the input's folder
gds=$(realpath "$gds")
out=$(realpath "$out")
rm -f "$out/antenna.lyrdb" "$out/summary.txt"

# the three edits; each must take, or the deck is not the stricter one
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|  script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc"
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  grep -qF "$pattern" "$out/strict.drc" || { echo "antenna_strict: the deck no longer matches the edit for: $pattern"; exit 1; }
done

klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/klayout.log" 2>&1 || {
  tail -n 20 "$out/klayout.log"; echo "antenna_strict: the deck did not finish"; exit 1; }

status=0
python3 "$(dirname "$0")/summary.py" "$out/antenna.lyrdb" > "$out/summary.txt" || status=$?
cat "$out/summary.txt"
exit $status
