#!/bin/bash
# Antenna check of a GDS with a stricter copy of the kit's antenna deck, in which a gate counts as
# protected only by a diode of its own net, and never by a driver that only a higher metal joins.
# The kit's deck passes such nets. The copy is derived at run time into the work folder.
#   check_antenna.sh GDS TOPCELL WORKDIR [THREADS]
set -u
gds=$1 topcell=$2 work=$3 threads=${4:-4}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

mkdir -p "$work"
rm -f "$work/antenna.lyrdb" "$work/antenna.log"
if [ ! -s "$gds" ]; then
    echo "ANTENNA FAIL $topcell: no layout at $gds"
    exit 1
fi

# stricter deck: no protection from a diode seen across the whole net
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$work/antenna_strict.drc"
edits=$(diff "$decks/antenna.drc" "$work/antenna_strict.drc" | grep -c '^>')
if [ "$edits" -ne 4 ]; then
    echo "ANTENNA FAIL $topcell: the kit's deck changed, $edits of 4 edits applied"
    exit 1
fi

klayout -b -r "$work/antenna_strict.drc" -rd input="$gds" -rd topcell="$topcell" \
    -rd report="$work/antenna.lyrdb" -rd threads="$threads" > "$work/antenna.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$work/antenna.lyrdb" ]; then
    echo "ANTENNA FAIL $topcell: the deck stopped (exit $status), see $work/antenna.log"
    exit 1
fi

python3 - "$work/antenna.lyrdb" "$topcell" <<'PY'
import sys
import xml.etree.ElementTree as ET

report, topcell = sys.argv[1], sys.argv[2]
root = ET.parse(report).getroot()
rules = [c.findtext("name") for c in root.iter("category")]
if not any(r.startswith("Ant.b_") for r in rules):
    print(f"ANTENNA FAIL {topcell}: no cumulative ratio rules in the report")
    sys.exit(1)

counts = {}
for item in root.iter("item"):
    rule = item.findtext("category").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
for rule, count in sorted(counts.items()):
    print(f"{rule}: {count} markers")
total = sum(counts.values())
verdict = "PASS" if total == 0 else "FAIL"
print(f"ANTENNA {verdict} {topcell}: {total} markers over {len(rules)} rules")
sys.exit(0 if total == 0 else 1)
PY
