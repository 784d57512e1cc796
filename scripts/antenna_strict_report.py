"""Read the strict antenna deck's report and list its markers.

antenna_strict_report.py REPORT.lyrdb MARKERS.txt

Writes one line a marker to MARKERS.txt: the rule, the marker's centre in
um and any values that KLayout stored with it. Prints the count of each
rule. Exits 0 with no marker, 1 with markers, 2 when the report cannot be
read or lacks the deck's rules.
"""

import re
import sys
import xml.etree.ElementTree as ElementTree

# Rules that every run of the deck writes, with or without markers
EXPECTED = ["Ant.a", "Ant.b_Metal1", "Ant.b_Metal3", "Ant.b_TopMetal2", "Ant.d_Via1", "Ant.i"]


def centre(text):
    """Centre (um) of the points in a 'polygon: (x,y;x,y;...)' value."""
    points = re.findall(r"(-?[0-9.]+),(-?[0-9.]+)", text)
    if not points:
        return None
    xs = [float(x) for x, _ in points]
    ys = [float(y) for _, y in points]
    return (min(xs) + max(xs)) / 2.0, (min(ys) + max(ys)) / 2.0


def main():
    if len(sys.argv) != 3:
        print("usage: antenna_strict_report.py REPORT.lyrdb MARKERS.txt")
        return 2
    report, markers = sys.argv[1], sys.argv[2]
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna-strict: cannot read {report}: {error}")
        return 2

    names = [node.findtext("name", "").strip("'") for node in root.iter("category")]
    missing = [rule for rule in EXPECTED if rule not in names]
    if missing:
        print(f"antenna-strict: the report lacks the rules {', '.join(missing)}")
        return 2

    counts = {}
    lines = []
    items = root.find("items")
    for item in [] if items is None else items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = [(value.text or "").strip() for value in item.iter("value")]
        where = None
        others = []
        for value in values:
            point = centre(value) if value.startswith(("polygon", "box", "edge")) else None
            if point is not None and where is None:
                where = point
            else:
                others.append(value)
        if where is None:
            print(f"antenna-strict: a marker of {rule} has no shape")
            return 2
        counts[rule] = counts.get(rule, 0) + 1
        lines.append(f"{rule} at ({where[0]:.2f}, {where[1]:.2f}) um {' '.join(others)}".rstrip())

    with open(markers, "w") as channel:
        channel.write("# Strict antenna deck: rule, marker centre, values\n")
        for line in lines:
            channel.write(line + "\n")
    for rule in sorted(counts):
        print(f"antenna-strict: {rule}: {counts[rule]} markers")
    for line in lines[:20]:
        print(f"antenna-strict:   {line}")
    total = sum(counts.values())
    print(f"antenna-strict: {total} markers in {len(names)} rules")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
