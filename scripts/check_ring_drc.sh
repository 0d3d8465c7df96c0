#!/bin/bash
# Pad ring DRC with the kit's decks
set -uo pipefail
cd "$(dirname "$0")/.."

gds=${1:?usage: check_ring_drc.sh GDS WORK}
work=${2:?usage: check_ring_drc.sh GDS WORK}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
platform=$FLOW_HOME/platforms/ihp-sg13g2
python=${PYTHON_EXE:-python3}

fail() {
  echo "ring_drc: FAIL $*"
  exit 1
}

# Give the decks absolute paths, since they place the report beside the input
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
[ -f "$gds" ] || fail "no GDS at $gds"
gds=$(realpath "$gds")

# Cut the ring out of the layout
# Sign-off takes the kit's pads as black boxes and reads no cut layer inside them, so the pads'
# own contacts and vias, and what they meet at each abutment, are judged here on the ring alone.
echo "ring_drc: cutting the pad ring out of $gds"
klayout -b -r scripts/ring_cut.py -rd input="$gds" -rd output="$work/ring.gds" \
  -rd kit_views="$platform/gds/sg13g2_io.gds $platform/gds/bondpad_70x70.gds" \
  > "$work/ring_cut.log" 2>&1 || fail "the ring cut stopped ($(tail -n 1 "$work/ring_cut.log"))"
top=$(sed -n 's/^ring_cut: wrote .*, top cell //p' "$work/ring_cut.log")
[ -n "$top" ] || fail "the ring cut wrote no top cell"

# Run the main and the maximal deck side by side, each in one thread
# Both run with the kit's defaults, recommended rules and grid checks included. With threads=0 a
# deck runs every rule in its main thread: KLayout 0.30.8 crashed once with signal 11 in a worker
# thread of its deep-mode local processor at four threads. On the ring a deck took 300 to 320 s
# in one thread against 240 to 290 s in four, with the same markers.
declare -A pids
for deck in main maximal; do
  if [ $deck = main ]; then
    file=$decks/ihp-sg13g2.drc
  else
    file=$decks/rule_decks/sg13g2_maximal.drc
  fi
  [ -f "$file" ] || fail "no deck at $file"
  echo "ring_drc: running the kit's $deck deck on $top in one thread"
  klayout -b -r "$file" -rd input="$work/ring.gds" -rd topcell="$top" -rd report="$work/$deck.lyrdb" \
    -rd log="$work/$deck.log" -rd run_mode=deep -rd threads=0 > "$work/$deck.out" 2>&1 &
  pids[$deck]=$!
done
start=$(date +%s)
for deck in main maximal; do
  wait "${pids[$deck]}" || fail "the $deck deck stopped ($(tail -n 1 "$work/$deck.out"))"
  grep -q "completed in" "$work/$deck.out" || fail "the $deck deck did not report its end"
  ! grep -q "^ERROR" "$work/$deck.out" || fail "the $deck deck reported $(grep -m1 '^ERROR' "$work/$deck.out")"
  echo "ring_drc: $deck deck done after $(( $(date +%s) - start )) s"
done

# Count the markers of every rule
# Three kinds are noted and not counted, each the kit's own: Pad.fR, where the kit's bond pad meets its
# I/O cell, which sign-off also notes without counting; the recommended pad rules Pad.d1R and Pad.kR
# inside the kit's bond pad cells; and grid markers on shapes inside the kit's I/O cells. A marker of
# any other rule counts wherever the deck reports it, inside a kit cell too, since a deck can report an
# abutment inside the cell whose instances all meet the same neighbour.
$python - "$work" "$platform/gds/sg13g2_io.gds" "$platform/gds/bondpad_70x70.gds" <<'PYTHON'
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

work = sys.argv[1]


def cell_names(library):
    layout = db.Layout()
    layout.read(library)
    return {cell.name for cell in layout.each_cell()}


io_cells = cell_names(sys.argv[2])
bond_pad_cells = cell_names(sys.argv[3])
if not io_cells or not bond_pad_cells:
    print("ring_drc: FAIL no cell names read from the kit's I/O views")
    sys.exit(1)


def noted(rule, cell):
    if rule.startswith("Pad.fR"):
        return "bond pad against I/O cell"
    if rule in ("Pad.d1R", "Pad.kR") and cell in bond_pad_cells:
        return f"inside the kit's {cell}"
    if rule.endswith("_Offgrid") and cell in io_cells:
        return f"inside the kit's {cell}"
    return None


total = 0
for deck in ("main", "maximal"):
    try:
        root = tree.parse(f"{work}/{deck}.lyrdb").getroot()
    except (OSError, tree.ParseError) as error:
        print(f"ring_drc: FAIL cannot read the {deck} deck's report ({error})")
        sys.exit(1)
    items = root.find("items")
    categories = root.find("categories")
    if items is None or categories is None or len(categories) == 0:
        print(f"ring_drc: FAIL the {deck} deck's report has no items or rules")
        sys.exit(1)
    counted = {}
    notes = {}
    places = {}
    for item in items:
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "").split(":")[0]
        if not rule or not cell:
            print(f"ring_drc: FAIL a marker of the {deck} deck has no rule or cell")
            sys.exit(1)
        reason = noted(rule, cell)
        if reason:
            key = (rule, reason)
            notes[key] = notes.get(key, 0) + 1
        else:
            counted[rule] = counted.get(rule, 0) + 1
            values = item.find("values")
            if values is not None and len(values) and len(places.setdefault(rule, [])) < 3:
                places[rule].append(f"{cell} {values[0].text.split(':', 1)[-1].strip()}")
    print(f"ring_drc: {deck} deck, {len(categories)} rules, {sum(counted.values())} markers counted, "
          f"{sum(notes.values())} noted")
    for (rule, where), count in sorted(notes.items()):
        print(f"ring_drc:   note: {rule} {count} {where}")
    for rule in sorted(counted):
        print(f"ring_drc:   {rule}: {counted[rule]} at {'; '.join(places.get(rule, []))}")
    total += sum(counted.values())
if total:
    print(f"ring_drc: FAIL {total} markers in the pad ring")
    sys.exit(1)
print("ring_drc: PASS no counted marker of either deck in the pad ring")
PYTHON
