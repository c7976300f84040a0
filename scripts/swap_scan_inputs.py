#!/usr/bin/env python3
# ==========================================================================
# swap_scan_inputs.py : netlist copy with two scan inputs exchanged
# ==========================================================================

"""usage: swap_scan_inputs.py NETLIST CHAIN_FILE CHAIN FIRST_POSITION SECOND_POSITION OUTPUT"""

import csv
import re
import sys


def instance_at(chain_file, chain, position):
    with open(chain_file) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if (int(row["chain"]) == chain and int(row["position"]) == position
                    and row["cell"].startswith("sg13g2_sdf")):
                return row["instance"].replace("\\", "")
    sys.exit(f"chain {chain} has no flip-flop at position {position}")


def scan_input(text, instance):
    # write_verilog escapes a name with special characters and ends it with
    # a space
    name = re.escape("\\" + instance + " ") if re.search(r"[^\w]", instance) else re.escape(instance) + r"\s"
    header = re.search(r"^ sg13g2_sdf\w+ " + name + r"\s*\(", text, re.M)
    if not header:
        sys.exit(f"no instance {instance} in the netlist")
    end = text.index(");", header.end())
    pin = re.compile(r"\.SCD\((\\\S+ |[^()]*?)\)").search(text, header.end(), end)
    if not pin:
        sys.exit(f"{instance} has no SCD connection")
    return pin.start(1), pin.end(1), pin.group(1)


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    netlist, chain_file, chain, first, second, output = sys.argv[1:]
    text = open(netlist).read()

    spans = []
    for position in (int(first), int(second)):
        instance = instance_at(chain_file, int(chain), position)
        spans.append(scan_input(text, instance) + (instance,))

    (start_a, end_a, net_a, name_a), (start_b, end_b, net_b, name_b) = sorted(spans)
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    open(output, "w").write(text)
    print(f"chain {chain}: SCD of {name_a} is now {net_b.strip()}, of {name_b} {net_a.strip()}")


if __name__ == "__main__":
    main()
