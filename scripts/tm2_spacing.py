#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines (the kit's recommended rule TM2.bR) on a GDS."""

import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: tm2_spacing.py GDS")
    path = sys.argv[1]

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"tm2_spacing: FAIL, {path} unreadable: {error}")
        return 1
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"tm2_spacing: FAIL, {path} has {len(tops)} top cells")
        return 1
    top = tops[0]
    dbu = layout.dbu

    # every TopMetal2 shape of the hierarchy, merged
    index = layout.find_layer(*TOP_METAL2)
    metal = db.Region()
    if index is not None:
        metal = db.Region(top.begin_shapes_rec(index))
        metal.merge()

    # parts wider than 5 um survive an opening by half that width
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half)

    # pairs closer than 5 um over a run of more than 50 um, one side on a wide part
    pairs = metal.space_check(int(round(SPACE_UM / dbu)), False, db.Metrics.Projection, None,
                              int(round(RUN_UM / dbu)) + 1, None)
    violations = []
    for pair in pairs.each():
        near_wide = False
        for edge in (pair.first, pair.second):
            probe = db.Region(edge.bbox().enlarged(1, 1))
            if not probe.interacting(wide).is_empty():
                near_wide = True
        if near_wide:
            violations.append(pair)

    print(f"tm2_spacing: {metal.count()} TopMetal2 shapes, {wide.count()} wider than {WIDE_UM} um, "
          f"{len(violations)} pairs under {SPACE_UM} um over more than {RUN_UM} um")
    for pair in violations[:20]:
        box = pair.bbox()
        print(f"  at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f}) um, "
              f"{pair.distance() * dbu:.2f} um apart")
    if violations:
        print(f"tm2_spacing: FAIL on {path}")
        return 1
    print(f"tm2_spacing: PASS on {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
