#!/usr/bin/env python3
"""Summary of the strict antenna deck's report on a GDS (make antenna-strict-top).

The strict deck is the kit's antenna deck with no credit for a driver's diffusion and none for
diodes of 0.16 um2 or less, made at run time by the sed line that sign-off's closing notes give
('signoff help closing', the ihp-sg13g2 part). A quadrant's driver that reaches its pin only
through a higher metal does not protect the metal below, and the kit's deck counts it all the
same; this copy shows such gates. It counts no driver at all, so a gate behind a driver that
joins it on a lower metal is flagged too, and the notes allow ratios up to 220 against the
limit of 200 on this copy.

Reads the report (.lyrdb), groups the markers of each category into gates (markers within 2 um
of each other), and prints every gate over the limit with its largest ratio. Fails (exit 1)
when a gate stands over BAR (220), when the report has no antenna category, or when a marker's
values can't be read.

    python3 antenna_strict.py REPORT.lyrdb [BAR]
"""
import sys

import klayout.rdb as rdb

LIMIT = 200.0


def ratios(item):
    """Every float value of a marker."""
    found = []
    for value in item.each_value():
        text = str(value)
        if text.startswith("float:"):
            found.append(float(text.split(":", 1)[1]))
    return found


def box_of(item):
    for value in item.each_value():
        text = str(value)
        if text.startswith("polygon:") or text.startswith("box:"):
            coords = text.split("(", 1)[1].rstrip(")").replace(";", ",").split(",")
            xs = [float(c) for c in coords[0::2]]
            ys = [float(c) for c in coords[1::2]]
            return min(xs), min(ys), max(xs), max(ys)
    return None


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    bar = float(sys.argv[2]) if len(sys.argv) == 3 else 220.0
    db = rdb.ReportDatabase("")
    db.load(sys.argv[1])
    categories = [c for c in db.each_category() if c.name().startswith("Ant.")]
    if not categories:
        print("antenna-strict: no antenna category in the report")
        return 1
    gates = []
    errors = 0
    for category in categories:
        for item in db.each_item_per_category(category.rdb_id()):
            box = box_of(item)
            values = ratios(item)
            if box is None or not values:
                errors += 1
                continue
            worst = max(values)
            for gate in gates:
                if gate["category"] == category.name() and \
                        box[0] < gate["box"][2] + 2 and gate["box"][0] < box[2] + 2 and \
                        box[1] < gate["box"][3] + 2 and gate["box"][1] < box[3] + 2:
                    gate["box"] = (min(box[0], gate["box"][0]), min(box[1], gate["box"][1]),
                                   max(box[2], gate["box"][2]), max(box[3], gate["box"][3]))
                    gate["ratio"] = max(gate["ratio"], worst)
                    gate["markers"] += 1
                    break
            else:
                gates.append({"category": category.name(), "box": box, "ratio": worst, "markers": 1})
    print(f"antenna-strict: {len(categories)} categories, "
          f"{sum(g['markers'] for g in gates)} markers in {len(gates)} gate groups")
    # one line a place: a gate shows in every category above its layer (cumulative ratios), and
    # a cell's gates lie within 2 um of each other
    places = []
    for gate in gates:
        box = gate["box"]
        for place in places:
            other = place["box"]
            if box[0] < other[2] + 2 and other[0] < box[2] + 2 and box[1] < other[3] + 2 and other[1] < box[3] + 2:
                place["box"] = (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))
                place["ratio"] = max(place["ratio"], gate["ratio"])
                place["categories"].add(gate["category"])
                break
        else:
            places.append({"box": box, "ratio": gate["ratio"], "categories": {gate["category"]}})
    over_bar = 0
    for place in sorted(places, key=lambda p: -p["ratio"]):
        x, y = place["box"][0], place["box"][1]
        flag = "over the bar" if place["ratio"] > bar else "within the bar"
        print(f"  gate at ({x:.1f}, {y:.1f}) um: ratio {place['ratio']:.1f} against {LIMIT:.0f}, "
              f"{flag} ({bar:.0f}); {', '.join(sorted(place['categories']))}")
        if place["ratio"] > bar:
            over_bar += 1
    if errors:
        print(f"antenna-strict: FAIL, {errors} markers without a box or values")
        return 1
    if over_bar:
        print(f"antenna-strict: FAIL, {over_bar} gates over {bar:.0f}")
        return 1
    print(f"antenna-strict: PASS, {len(places)} gates over {LIMIT:.0f}, none over {bar:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
