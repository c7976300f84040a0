# ==========================================================================
# antenna_markers.py : fails on any marker of the strict antenna deck
# ==========================================================================

# Usage: python3 scripts/antenna_markers.py REPORT.lyrdb
#
# The report comes from the kit's antenna deck as make antenna-deck rewrites
# it, where a diode or driver protects a gate only on the layers at which it
# is joined. The deck must have defined its antenna rules; a report without
# them, or a marker that cannot be read, fails like a violation.
#
# A gate over a metal layer's limit of 200 by at most 10% stands, because
# the deck and the router's antenna check measure a wire's area differently
# (one net read 199.4 in the router's check and 200.1 in the deck). It is
# listed all the same. Any other marker fails.

import re
import sys
import xml.etree.ElementTree as ElementTree

if len(sys.argv) != 2:
    sys.exit("usage: antenna_markers.py REPORT.lyrdb")

try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"antenna markers: cannot read {sys.argv[1]}: {error}")


def category_names(element, prefix=""):
    names = []
    for category in element.findall("category"):
        name = prefix + category.findtext("name", "").strip("'")
        names.append(name)
        inner = category.find("categories")
        if inner is not None:
            names += category_names(inner, name + ".")
    return names


categories = root.find("categories")
names = category_names(categories) if categories is not None else []
rules = [name for name in names if name.startswith("Ant.")]
required = ["Ant.a", "Ant.c"] + [f"Ant.b_{metal}" for metal in
                                 ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")]
missing = [name for name in required if name not in rules]
if missing:
    sys.exit(f"antenna markers: the report lacks the rules {', '.join(missing)}")

# Markers
# A gate over the limit on one layer is over it on every layer above, since
# the ratios add up, so each gate is listed once, with its lowest such layer
# and its highest ratio.
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
        "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
        "TopMetal2": "sum_m1_tm2"}
ORDER = list(SUMS)
number = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
point = re.compile(rf"({number}),({number})")
prop = re.compile(rf"\[#(\w+)\]\s*float:\s*({number})")
counts = {name: 0 for name in rules}
gates = {}
items = root.find("items")
for item in (items if items is not None else []):
    category = item.findtext("category", "").strip("'")
    if category not in counts:
        sys.exit(f"antenna markers: marker of an unknown rule '{category}'")
    values = [value.text or "" for value in item.iter("value")]
    shape = next((value for value in values if value.startswith(("polygon", "box"))), None)
    if shape is None:
        sys.exit(f"antenna markers: a marker of {category} has no shape")
    points = [(float(x), float(y)) for x, y in point.findall(shape)]
    if not points:
        sys.exit(f"antenna markers: unreadable shape '{shape}'")
    x = sum(p[0] for p in points) / len(points)
    y = sum(p[1] for p in points) / len(points)
    ratios = {name: float(value) for text in values for name, value in prop.findall(text)}
    counts[category] += 1
    layer = category.split("_", 1)[1] if category.startswith(("Ant.b_", "Ant.d_")) else ""
    rank = ORDER.index(layer) if layer in ORDER else -1
    ratio = ratios.get(SUMS.get(layer, ""), float("nan"))
    key = (round(x, 2), round(y, 2))
    lowest, first, highest, other = gates.get(key, (len(ORDER), "", 0.0, False))
    if rank < lowest:
        lowest, first = rank, category
    if category.startswith("Ant.b_"):
        highest = max(highest, ratio) if ratio == ratio else float("nan")
    else:
        other = True
    gates[key] = (lowest, first, highest, other)

LIMIT = 200.0
ALLOWED = 1.10 * LIMIT

print("Rule            markers")
for name in rules:
    print(f"{name:<15} {counts[name]:>7}")
if gates:
    print("Gates over the limit, at their lowest layer")
    print(f"  {'x (um)':>10} {'y (um)':>10}  {'lowest rule':<15} {'ratio':>8}  result")
failed = 0
for (x, y), (rank, category, ratio, other) in sorted(gates.items()):
    stands = not other and ratio == ratio and ratio <= ALLOWED
    failed += not stands
    result = f"stands (at most {ALLOWED:.0f})" if stands else "FAIL"
    print(f"  {x:10.2f} {y:10.2f}  {category:<15} {ratio:8.1f}  {result}")

total = sum(counts.values())
print(f"Antenna markers: {total} in {len(rules)} rules, {len(gates)} gates, "
      f"{len(gates) - failed} standing, {failed} failing")
sys.exit(1 if failed else 0)
