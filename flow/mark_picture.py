#!/usr/bin/env python3
"""Picture of a layout's cells with a list of them marked"""

import re
import sys

import klayout.db as db
import klayout.lay as lay


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main():
    if len(sys.argv) < 5:
        raise SystemExit("usage: mark_picture.py DEF MARKED_LIST PNG LEF...")
    def_path, marked_path, png_path, *lefs = sys.argv[1:]
    sizes = macro_sizes(lefs)
    with open(marked_path) as listed:
        marked = {line.strip().replace("\\", "") for line in listed if line.strip()}

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("die", "base", "sram", "new"), 1)}

    # Draw every placed component, fill and taps left out
    units = 1000.0
    found = 0
    in_components = False
    with open(def_path) as layout_def:
        for line in layout_def:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                top.shapes(layers["die"]).insert(db.DBox(numbers[0] / units, numbers[1] / units,
                                                         numbers[2] / units, numbers[3] / units))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master.startswith(("FILLER", "DECAP", "TAPCELL")):
                    continue
                if master not in sizes:
                    raise SystemExit(f"FAIL  no size for {master}")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x0, y0 = float(x) / units, float(y) / units
                bare = name.replace("\\", "")
                kind = "new" if bare in marked else ("sram" if master.startswith("fakeram") else "base")
                found += kind == "new"
                top.shapes(layers[kind]).insert(db.DBox(x0, y0, x0 + width, y0 + height))
    if found != len(marked):
        raise SystemExit(f"FAIL  {len(marked) - found} of {len(marked)} marked cells are not in {def_path}")

    # Render the die at a fixed size, the marked cells over the rest
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "layout"
    colours = {"die": 0x000000, "base": 0xc0c0c0, "sram": 0x6a8caf, "new": 0xd01010}
    for kind in ("die", "sram", "base", "new"):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(kind) + 1}/0@{index + 1}"
        properties.fill_color = colours[kind]
        properties.frame_color = colours[kind]
        properties.dither_pattern = 1 if kind == "die" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 1200, 1200)
    print(f"mark picture: {found} marked cells in {png_path}")


if __name__ == "__main__":
    main()
