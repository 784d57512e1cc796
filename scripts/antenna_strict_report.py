"""Read the strict antenna deck's report and list its markers.

antenna_strict_report.py REPORT.lyrdb MARKERS.txt

The deck marks a gate once for each layer at which its cumulative ratio
is over the limit, so the markers are grouped by gate (the marker's
centre). Writes one line a gate to MARKERS.txt, highest ratio first: the
gate's centre in um, the first layer over the limit, the cumulative ratio
there and the highest cumulative ratio of the gate. Prints the count of
each rule and the gates. Exits 0 with no marker, 1 with markers, 2 when
the report cannot be read or lacks the deck's rules.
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
    gates = {}
    layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    items = root.find("items")
    for item in [] if items is None else items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = [(value.text or "").strip() for value in item.iter("value")]
        where = None
        ratios = {}
        for value in values:
            if value.startswith(("polygon", "box", "edge")):
                if where is None:
                    where = centre(value)
                continue
            match = re.match(r"\[#(\w+)\]\s+float:\s+(\S+)", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        if where is None:
            print(f"antenna-strict: a marker of {rule} has no shape")
            return 2
        counts[rule] = counts.get(rule, 0) + 1
        key = (round(where[0], 2), round(where[1], 2))
        gate = gates.setdefault(key, {"rules": [], "ratios": {}})
        gate["rules"].append(rule)
        gate["ratios"].update(ratios)

    lines = []
    for (x, y), gate in gates.items():
        ratios = gate["ratios"]
        cumulative = [ratios.get("m1_ratio")] + [ratios.get(f"sum_m1_{name}") for name in ("m2", "m3", "m4", "m5", "tm1", "tm2")]
        known = [value for value in cumulative if value is not None]
        highest = max(known) if known else float("nan")
        metal = [rule.split("_", 1)[1] for rule in gate["rules"] if rule.startswith("Ant.b_")]
        first = min(metal, key=layers.index) if metal else gate["rules"][0]
        at_first = cumulative[layers.index(first)] if first in layers else None
        first_text = f"{at_first:.1f}" if at_first is not None else "n/a"
        lines.append((highest, f"({x:.2f}, {y:.2f}) um: over from {first} at {first_text}, highest {highest:.1f}; rules {' '.join(sorted(gate['rules']))}"))
    lines.sort(key=lambda entry: -entry[0] if entry[0] == entry[0] else 0)

    with open(markers, "w") as channel:
        channel.write("# Strict antenna deck: gate centre, first layer over the limit, cumulative ratio there, highest ratio, rules\n")
        for _, line in lines:
            channel.write(line + "\n")
    for rule in sorted(counts):
        print(f"antenna-strict: {rule}: {counts[rule]} markers")
    for _, line in lines[:40]:
        print(f"antenna-strict:   {line}")
    total = sum(counts.values())
    print(f"antenna-strict: {total} markers on {len(gates)} gates, in {len(names)} rules")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
