# A copy of a GDS with one standard cell moved by one site, as a bad input for the layer XOR

import sys

import klayout.db as db

MASTER = "sg13g2_inv_1"
SITE_UM = 0.48


def main(source, target):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    master = layout.cell_by_name(MASTER)
    placed = sorted(((inst.trans.disp.x, inst.trans.disp.y, inst) for inst in top.each_inst()
                     if inst.cell_index == master), key=lambda entry: entry[:2])
    if not placed:
        raise SystemExit(f"move_cell_gds: no {MASTER} in {source}")
    x, y, inst = placed[0]
    inst.transform(db.Trans(round(SITE_UM / layout.dbu), 0))
    layout.write(target)
    print(f"move_cell_gds: {MASTER} at {x * layout.dbu:.2f} {y * layout.dbu:.2f} um moved {SITE_UM} um east, written to {target}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
