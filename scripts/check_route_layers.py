# ==========================================================================
# check_route_layers.py : signal wiring on Metal1 to Metal5 only, from a DEF
# ==========================================================================

# Usage: python3 scripts/check_route_layers.py build/flow/final.def
#
# Reads the regular NETS section, where every routed segment names its layer,
# and fails on a signal or clock segment above Metal5. The supply grid is in
# SPECIALNETS and may use TopMetal1; TopMetal2 is checked in the GDS.

import re
import sys

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
LAYER = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)")

in_nets = False
segments = 0
high = {}
with open(sys.argv[1]) as definition:
    for line in definition:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            in_nets = False
            continue
        if not in_nets:
            continue
        for layer in LAYER.findall(line):
            segments += 1
            if layer not in ALLOWED:
                high[layer] = high.get(layer, 0) + 1

if not segments:
    print(f"no routed segment found in {sys.argv[1]}")
    sys.exit(1)
print(f"routed segments in {sys.argv[1]}: {segments}")
for layer, count in sorted(high.items()):
    print(f"  {count} segments on {layer}")
if high:
    print("routing-layer check failed")
    sys.exit(1)
print("routing-layer check passed")
