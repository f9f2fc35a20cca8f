"""Reads the strict antenna deck's report database and judges it.

    python check_antenna_gds.py REPORT.lyrdb SUMMARY.rpt NAME

Every item of every category is a failure. The deck must have written each
of its categories, or it did not run to its end, which fails too; so does an
item whose category or values can't be read. NAME labels the output lines.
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


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    report, summary, name = argv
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
            fail("gate at (%.3f, %.3f) um in cell %s: %s%s (%d categories)" % (x, y, cell, first[0], figure, len(hits)))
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
