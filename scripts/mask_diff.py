# ==========================================================================
# mask_diff.py : layer-by-layer XOR of two GDS files
# ==========================================================================

# Usage: klayout -b -r scripts/mask_diff.py -rd old=OLD.gds -rd new=NEW.gds
#        -rd lyp=sg13g2.lyp -rd report=FILE [-rd threads=2]

import collections
import os
import re
import sys
import time
import xml.etree.ElementTree

import pya

start = time.time()
old_path = globals().get("old", "")
new_path = globals().get("new", "")
report_path = globals().get("report", "mask_diff.txt")
thread_count = int(globals().get("threads", "1"))

# Only these layers may change in a metal-only revision.
METAL_LAYERS = {
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
    "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2",
}
METAL_PURPOSES = {"drawing", "pin", "label", "text", "filler"}

lines = [f"Mask difference of {old_path or '(none)'} (old) and {new_path or '(none)'} (new)"]
failures = []


def finish():
    lines.append(f"Time: {time.time() - start:.1f} s")
    lines.append("")
    lines.extend(f"FAIL: {failure}" for failure in failures)
    lines.append("mask-diff: FAIL" if failures else "mask-diff: PASS")
    os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
    with open(report_path + ".tmp", "w") as file:
        file.write("\n".join(lines) + "\n")
    os.replace(report_path + ".tmp", report_path)
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

for label, path in (("old", old_path), ("new", new_path)):
    if not path or not os.path.isfile(path):
        failures.append(f"{label} GDS {path or '(none)'} not found")
if failures:
    finish()

names = {}
lyp = globals().get("lyp", "")
if lyp and os.path.isfile(lyp):
    for entry in xml.etree.ElementTree.parse(lyp).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if source and entry.findtext("name"):
            names.setdefault((int(source[1]), int(source[2])), entry.findtext("name"))
else:
    lines.append(f"Note: no layer properties file ({lyp or 'none given'}), so layers go by number")

layouts = {}
tops = {}
for label, path in (("old", old_path), ("new", new_path)):
    layout = pya.Layout()
    layout.read(path)
    layouts[label] = layout
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        failures.append(f"{label} GDS has {len(top_cells)} top cells: {' '.join(c.name for c in top_cells[:5])}")
    else:
        tops[label] = top_cells[0]
if failures:
    finish()

lines.append(f"Top cells: {tops['old'].name} (old), {tops['new'].name} (new)")
if tops["old"].name != tops["new"].name:
    failures.append(f"top cells differ: {tops['old'].name} and {tops['new'].name}")
if layouts["old"].dbu != layouts["new"].dbu:
    lines.append(f"Note: database units differ ({layouts['old'].dbu} and {layouts['new'].dbu} um)")

# --------------------------------------------------------------------------
# Flat shape and label counts
# --------------------------------------------------------------------------

# Counts come from each cell's own shapes times the cell's placements under
# the top cell, so that nothing is flattened to count.
def placements(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + count * instance.size()
    return counts


def layer_figures(layout, top):
    counts = placements(layout, top)
    figures = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes = 0
        labels = collections.Counter()
        for index, count in counts.items():
            cell_shapes = layout.cell(index).shapes(layer)
            shapes += count * cell_shapes.size()
            for text in cell_shapes.each(pya.Shapes.STexts):
                labels[text.text_string] += count
        if shapes:
            figures[(info.layer, info.datatype)] = (layer, shapes, labels)
    return figures


figures = {label: layer_figures(layouts[label], tops[label]) for label in ("old", "new")}

# --------------------------------------------------------------------------
# XOR by layer
# --------------------------------------------------------------------------

# Both files share one deep shape store, which keeps each hierarchy and
# compares them as flat layouts. Labels are compared twice, by position as
# 2 x 2 dbu boxes and by the count of each string.
store = pya.DeepShapeStore()
store.threads = thread_count

rows = []
changed = {}
for key in sorted(set(figures["old"]) | set(figures["new"])):
    layer_start = time.time()
    name = names.get(key, f"{key[0]}/{key[1]}")
    polygons = {}
    texts = {}
    shape_counts = {}
    label_counts = {}
    for label in ("old", "new"):
        if key in figures[label]:
            layer, count, labels = figures[label][key]
            shapes = tops[label].begin_shapes_rec(layer)
            polygons[label] = pya.Region(shapes, store)
            texts[label] = pya.Texts(shapes, store) if labels else pya.Texts()
        else:
            count, labels = 0, collections.Counter()
            polygons[label] = pya.Region()
            texts[label] = pya.Texts()
        shape_counts[label] = count
        label_counts[label] = labels

    xor = polygons["old"] ^ polygons["new"]
    area = xor.area() * layouts["old"].dbu ** 2
    moved_labels = not (texts["old"].polygons(1) ^ texts["new"].polygons(1)).is_empty()
    if not xor.is_empty():
        state = "yes"
    elif moved_labels or label_counts["old"] != label_counts["new"]:
        state = "labels"
    else:
        state = "no"

    rows.append((name, f"{key[0]}/{key[1]}", shape_counts["old"], shape_counts["new"], area, state,
                 time.time() - layer_start))
    if state != "no":
        mask = names.get((key[0], 0), name).split(".")[0]
        changed.setdefault(key[0], mask)
        layer_name, _, purpose = name.partition(".")
        if layer_name not in METAL_LAYERS or purpose not in METAL_PURPOSES:
            failures.append(f"{name} ({key[0]}/{key[1]}) differs, and only metal and via layers may change")

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

lines.append("")
lines.append(f"{'layer':<22} {'gds':>7} {'old shapes':>12} {'new shapes':>12} {'XOR area (um2)':>16} "
             f"{'differs':>8} {'time (s)':>9}")
for name, source, old_count, new_count, area, state, seconds in rows:
    lines.append(f"{name:<22} {source:>7} {old_count:>12,} {new_count:>12,} {area:>16.3f} {state:>8} {seconds:>9.1f}")

masks = {key[0] for key in set(figures["old"]) | set(figures["new"])}
lines.append("")
lines.append("A mask is one GDS layer number with every datatype on it (drawing, pin, text, filler and")
lines.append("the rest), named after its drawing layer. \"labels\" marks a layer whose texts alone differ.")
lines.append(f"Masks changed: {len(changed)} of {len(masks)}"
             + (f" ({', '.join(changed[number] for number in sorted(changed))})" if changed else ""))
finish()
