# Layer XOR of two GDS files of the block: B0 may differ from A0 on metal and via layers only

import os
import sys
import time
import xml.etree.ElementTree as tree

import klayout.db as db

LAYER_PROPERTIES = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/sg13g2.lyp")
METALS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}
THREADS = 8
TILE_UM = 200.0


# layer names of the kit, such as Activ.drawing for 1/0
def layer_names():
    try:
        root = tree.parse(LAYER_PROPERTIES).getroot()
    except (OSError, tree.ParseError) as error:
        raise SystemExit(f"layer_xor: cannot read the layer names: {error}")
    names = {}
    for entry in root.iter("properties"):
        source, label = entry.findtext("source"), entry.findtext("name")
        if source and label and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            names[(int(layer), int(datatype))] = label
    return names


NAMES = layer_names()


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise SystemExit(f"layer_xor: cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"layer_xor: {path} has {len(tops)} top cells")
    return layout, tops[0]


def layers(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((i, layout.get_info(i)) for i in layout.layer_indexes())}


def name(key):
    return f"{NAMES.get(key, 'unnamed')} {key[0]}/{key[1]}"


def is_metal(key):
    return NAMES.get(key, "").split(".")[0] in METALS


def xor(first, second, key):
    (layout_a, top_a, layers_a), (layout_b, top_b, layers_b) = first, second
    # a layer missing on one side is compared with an empty one
    empty_a = layers_a.get(key, layout_a.layer())
    empty_b = layers_b.get(key, layout_b.layer())
    difference = db.Region()
    tiles = db.TilingProcessor()
    tiles.input("a", layout_a, top_a.cell_index(), empty_a)
    tiles.input("b", layout_b, top_b.cell_index(), empty_b)
    tiles.output("out", difference)
    tiles.tile_size(TILE_UM, TILE_UM)
    tiles.threads = THREADS
    tiles.dbu = layout_a.dbu
    tiles.queue("_output(out, a ^ b)")
    tiles.execute(f"xor {name(key)}")
    difference.merge()
    return difference


def main(path_a, path_b):
    start = time.time()
    layout_a, top_a = load(path_a)
    layout_b, top_b = load(path_b)
    if top_a.name != top_b.name or abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise SystemExit(f"layer_xor: top cells {top_a.name} and {top_b.name}, "
                         f"units {layout_a.dbu} and {layout_b.dbu}")
    layers_a, layers_b = layers(layout_a), layers(layout_b)
    keys = sorted(set(layers_a) | set(layers_b))
    if not keys:
        raise SystemExit("layer_xor: no layers")

    first = (layout_a, top_a, layers_a)
    second = (layout_b, top_b, layers_b)
    failed = []
    print(f"{'layer':28} {'kind':6} {'shapes':>8} {'area um2':>12}  box of the difference (um)")
    for key in keys:
        difference = xor(first, second, key)
        kind = "metal" if is_metal(key) else "base"
        count = difference.count()
        area = difference.area() * layout_a.dbu ** 2
        box = difference.bbox().to_dtype(layout_a.dbu) if count else ""
        print(f"{name(key):28} {kind:6} {count:8d} {area:12.3f}  {box}")
        if count and kind == "base":
            failed.append(name(key))

    print(f"layer_xor: {len(keys)} layers of {path_a} and {path_b} compared in {time.time() - start:.0f} s")
    if failed:
        print(f"layer_xor: FAIL, {len(failed)} layers besides metal and via differ: {', '.join(failed)}")
        return 1
    print("layer_xor: PASS, only metal and via layers differ")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: layer_xor.py A.gds B.gds")
    sys.exit(main(sys.argv[1], sys.argv[2]))
