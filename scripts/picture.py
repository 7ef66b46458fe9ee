#!/usr/bin/env python3
"""Picture of a placed or routed DEF: macros, and standard cells coloured by unit."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("gen_lane", 0x2E86DE), ("u_peak", 0xE74C3C), ("u_phase", 0xF39C12), ("u_bcast", 0x8E44AD),
    ("u_rdmux", 0x16A085), ("gen_bank", 0x27AE60), ("u_store", 0xD35400), ("u_diff", 0xC0392B),
    ("u_fft_rx", 0xF1C40F), ("u_pattern", 0x1ABC9C), ("u_cfg", 0x7F8C8D), ("u_loop", 0xE84393),
    ("u_cdc", 0x00CEC9), ("spare_", 0xFFFFFF), ("scan_", 0xFDCB6E),
    ("clkbuf_", 0xFF00FF), ("hold", 0xFFFF00),
]
OTHER = 0x636E72
MARKED = 0x00FF66
MACRO = 0xB8E994


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main(def_path, png_path, image_width, window=None, marked=()):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    sizes = lef_sizes([os.path.join(platform, "sg13g2_stdcell.lef")] +
                      [os.path.join(sram, name) for name in os.listdir(sram) if name.startswith(("RM_IHPSG13_1P_512x", "RM_IHPSG13_1P_1024x"))])

    text = open(def_path).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / unit for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)(?:.|\n)*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("psync")
    layers = {}
    for color in [c for _, c in UNITS] + [OTHER, MACRO, MARKED, 0x000000]:
        layers[color] = layout.layer(db.LayerInfo(len(layers) + 1, 0))
    outline = layers[0x000000]
    x0, y0, x1, y1 = die
    for edge in (db.DBox(x0, y0, x1, y0 + 2), db.DBox(x0, y1 - 2, x1, y1),
                 db.DBox(x0, y0, x0 + 2, y1), db.DBox(x1 - 2, y0, x1, y1)):
        top.shapes(outline).insert(edge)

    for match in pattern.finditer(components):
        name, master, x, y, orient = match.groups()
        if master not in sizes or master.startswith("sg13g2_fill"):
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x0, y0 = int(x) / unit, int(y) / unit
        if master.startswith("RM_"):
            color = MACRO
        elif name.lstrip("\\") in marked:
            color = MARKED
        else:
            color = next((c for prefix, c in UNITS if name.lstrip("\\").startswith(prefix)), OTHER)
        grow = 4 if color == MARKED else 0
        top.shapes(layers[color]).insert(db.DBox(x0 - grow, y0 - grow, x0 + width + grow, y0 + height + grow))

    view = lay.LayoutView()
    view.set_config("background-color", "#101418")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for color, index in layers.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(index).layer}/0"
        props.fill_color = color
        if color == 0x000000:
            color = 0xFFFFFF
            props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 0 if color != MACRO else 2
        view.insert_layer(view.end_layers(), props)
    box = window or (die[0] - 20, die[1] - 20, die[2] + 20, die[3] + 20)
    view.zoom_box(db.DBox(*box))
    view.save_image(png_path, image_width, int(image_width * (box[3] - box[1]) / (box[2] - box[0])))


# DEF PNG [WIDTH [x0,y0,x1,y1 [FILE]]]: a window in um, and a file whose first words
# name cells to draw in green, such as the spares that an ECO took
if __name__ == "__main__":
    arguments = sys.argv[1:]
    window = tuple(float(v) for v in arguments[3].split(",")) if len(arguments) > 3 else None
    marked = {line.split()[0] for line in open(arguments[4]) if line.strip()} if len(arguments) > 4 else set()
    main(arguments[0], arguments[1], int(arguments[2]) if len(arguments) > 2 else 2400, window, marked)
