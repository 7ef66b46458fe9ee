# GDS of the routed block: the DEF with the kit's cell and SRAM layouts

import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
SRAM = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram")
# the SRAM masters; a level with other memories names its own in MACRO_MASTERS
MACROS = os.environ.get("MACRO_MASTERS", "").split() or \
    ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]
VIA_LAYERS = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0), "TopVia1": (125, 0)}


def defined_vias(def_path):
    with open(def_path) as stream:
        text = stream.read()
    start = text.find("\nVIAS ")
    return text[start:text.index("\nEND VIAS", start)] if start >= 0 else ""


def main(def_path, gds_path):
    # The technology's LEF paths count from the DEF's folder, so they are given whole here;
    # with relative ones the signal vias are lost with only a warning.
    tech = db.Technology()
    tech.load(os.path.join(PLATFORM, "sg13g2.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.join(PLATFORM, "lef/sg13g2_tech.lef"),
                        os.path.join(PLATFORM, "lef/sg13g2_stdcell.lef")] + \
                       [os.path.join(SRAM, "lef", name + ".lef") for name in MACROS]
    config.map_file = os.path.join(PLATFORM, "sg13g2.map")
    config.read_lef_with_def = False
    # cells stay empty here and take their layouts from the GDS files below
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    for path in [os.path.join(PLATFORM, "gds/sg13g2_stdcell.gds")] + \
                [os.path.join(SRAM, "gds", name + ".gds") for name in MACROS]:
        layout.read(path)

    # the libraries' unused cells
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Every master that the DEF places needs a layout. A few cells inside the SRAMs' own
    # GDS are empty there and stay so.
    placed = {layout.cell(inst.cell_index).name for inst in top.each_inst()}
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_ghost_cell() or (cell.name in placed and cell.is_empty()))
    if empty:
        raise SystemExit(f"merge_gds: {len(empty)} cells have no layout, such as {empty[:5]}")
    if len(layout.top_cells()) != 1:
        raise SystemExit(f"merge_gds: {len(layout.top_cells())} top cells")

    # Vias come in as cells of their own (VIA_ in the technology). Those of the router are
    # the technology LEF's, and the grid's are defined in the DEF; count the router's cuts.
    grid_vias = set(re.findall(r"^\s*- (\S+)", defined_vias(def_path), re.M))
    counts = dict.fromkeys(VIA_LAYERS, 0)
    for inst in top.each_inst():
        cell = layout.cell(inst.cell_index)
        if not cell.name.startswith("VIA_") or cell.name[4:] in grid_vias:
            continue
        for name, (layer, datatype) in VIA_LAYERS.items():
            index = layout.find_layer(layer, datatype)
            if index is not None:
                counts[name] += cell.shapes(index).size() * inst.size()
    missing = [name for name in ("Via1", "Via2", "Via3", "Via4") if counts[name] == 0]
    if missing:
        raise SystemExit(f"merge_gds: the routing has no cuts on {missing}")

    layout.write(gds_path)
    print(f"merge_gds: {top.name} written to {gds_path}, via cuts " +
          ", ".join(f"{name} {count}" for name, count in counts.items()) + " from the router")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
