# ==========================================================================
# metal_splice.py : rerouted nets spliced into the edited DEF
# ==========================================================================

import sys


def net_entries(lines):
    """Start and end line of every entry of the NETS section, by name."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if text == "END NETS":
            break
        if not inside:
            continue
        if start is None and text.startswith("- "):
            start = number
            name = text.split()[1]
        if start is not None and text.endswith(";"):
            entries[name] = (start, number)
            start = None
    return entries


edited_path, routed_path, names_path, out_path = sys.argv[1:5]
edited = open(edited_path).read().split("\n")
routed = open(routed_path).read().split("\n")
names = [name for name in open(names_path).read().split("\n") if name]

edited_entries = net_entries(edited)
routed_entries = net_entries(routed)
if not edited_entries or not routed_entries:
    sys.exit("metal_splice: no NETS section read")

# Entries are replaced from the end, so that earlier line numbers hold.
replacements = []
for name in names:
    if name not in edited_entries:
        sys.exit(f"metal_splice: net {name} is not in {edited_path}")
    if name not in routed_entries:
        sys.exit(f"metal_splice: net {name} is not a routed net of {routed_path}")
    start, end = routed_entries[name]
    entry = routed[start:end + 1]
    if not any("ROUTED" in line for line in entry):
        sys.exit(f"metal_splice: net {name} has no wiring in {routed_path}")
    replacements.append((edited_entries[name], entry))

for (start, end), entry in sorted(replacements, reverse=True):
    edited[start:end + 1] = entry

with open(out_path + ".tmp", "w") as out:
    out.write("\n".join(edited))
print(f"metal_splice: {len(replacements)} nets spliced into {out_path}")
