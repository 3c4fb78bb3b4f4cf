# Spare group marks for the layout pictures

import re

import klayout.db as db

GROUP = re.compile(r"^spare_(\w+?)_(\d+)_")


def macro_sizes(lef_paths):
    """Width and height (um) of every macro in the LEF files."""
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def spare_groups(top, sizes):
    """Bounding box of each spare group among the top cell's instances."""
    groups = {}
    for instance in top.each_inst():
        match = GROUP.match(instance.property("name") or "")
        if not match:
            continue
        width, height = sizes[instance.cell.name]
        box = instance.dcplx_trans * db.DBox(0, 0, width, height)
        key = "%s_%s" % match.groups()
        groups[key] = groups[key] + box if key in groups else box
    return groups


def mark_groups(top, layer, groups, pixel, pixels=5):
    """Draw each group as a box at least the given number of pixels wide."""
    least = pixels * pixel
    for box in groups.values():
        grow_x = max(0.0, (least - box.width()) / 2)
        grow_y = max(0.0, (least - box.height()) / 2)
        top.shapes(layer).insert(box.enlarged(grow_x, grow_y))
