"""Reads the strict antenna deck's report database and judges it.

    python check_antenna_gds.py REPORT.lyrdb SUMMARY.rpt NAME [DEF LEF...]

Every item of every category is a failure. The deck must have written each
of its categories, or it did not run to its end, which fails too; so does an
item whose category or values can't be read. NAME labels the output lines.
With the layout's DEF and the LEFs of its cells, each gate is named by the
instance that holds it.
"""

import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

# The ratio that each cumulative category tests.
RATIO = {}
for metal, total in zip(METALS, METAL_SUMS):
    RATIO["Ant.b_" + metal] = total
    RATIO["Ant.e_" + metal] = total
for via, total in zip(VIAS, VIA_SUMS):
    RATIO["Ant.d_" + via] = total
    RATIO["Ant.f_" + via] = total
CATEGORIES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + sorted(RATIO)

VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


def centre(text):
    points = [tuple(float(v) for v in point.split(",")) for point in text.split(";")]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_instances(def_path, lef_paths):
    """Bounding boxes in um of the DEF's placed instances, from LEF sizes."""
    sizes = {}
    for lef in lef_paths:
        master = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
    boxes = []
    units = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x = int(match.group(3)) / units
                    y = int(match.group(4)) / units
                    boxes.append((x, y, x + width, y + height, match.group(1), match.group(2)))
    if units is None or not boxes:
        raise ValueError("no placed instances read from %s" % def_path)
    return boxes


def holder(boxes, x, y):
    for x1, y1, x2, y2, instance, master in boxes:
        if x1 <= x <= x2 and y1 <= y <= y2:
            return " in %s (%s)" % (instance, master)
    return " in no instance of the DEF"


def main(argv):
    if len(argv) < 3 or len(argv) == 4:
        sys.exit(__doc__)
    report, summary, name = argv[:3]
    boxes = read_instances(argv[3], argv[4:]) if len(argv) > 3 else None
    lines = []
    failed = False

    def fail(text):
        nonlocal failed
        failed = True
        lines.append("FAIL %s: %s" % (name, text))

    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail("report database %s can't be read: %s" % (report, error))
        root = None

    if root is not None:
        found = [c.findtext("name") for c in root.iter("category")]
        missing = [c for c in CATEGORIES if c not in found]
        if missing:
            fail("the deck wrote no category %s, so it did not run to its end" % ", ".join(missing))
        items = root.find("items")
        items = [] if items is None else list(items)
        worst = {}
        for item in items:
            category = (item.findtext("category") or "").strip("'")
            cell = item.findtext("cell") or "?"
            values = {}
            where = None
            for value in item.iter("value"):
                text = (value.text or "").strip()
                match = VALUE.match(text)
                if match:
                    values[match.group(1)] = float(match.group(2))
                    continue
                match = POLYGON.match(text)
                if match:
                    where = centre(match.group(1))
            if category not in CATEGORIES or where is None:
                fail("unread item: category %r in cell %s" % (category, cell))
                continue
            ratio = values.get(RATIO.get(category, ""))
            if category in RATIO and ratio is None:
                fail("item of %s in cell %s has no value %s" % (category, cell, RATIO[category]))
                continue
            key = (cell, where)
            worst.setdefault(key, []).append((category, ratio))
        for (cell, (x, y)), hits in sorted(worst.items()):
            first = hits[0]
            figure = "" if first[1] is None else ", ratio %.1f" % first[1]
            place = holder(boxes, x, y) if boxes is not None and cell == root.findtext("top-cell") else ""
            fail("gate at (%.3f, %.3f) um in cell %s%s: %s%s (%d categories)" % (x, y, cell, place, first[0], figure, len(hits)))
        if not failed:
            lines.append("PASS %s: no antenna item in %d categories" % (name, len(CATEGORIES)))
        else:
            lines.append("%s: %d items at %d gates" % (name, len(items), len(worst)))

    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
