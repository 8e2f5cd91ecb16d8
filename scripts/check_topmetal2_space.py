"""The kit's rule TM2.bR on a GDS: beside a TopMetal2 line wider than 5.0 um, over a parallel run of more than
50.0 um, TopMetal2 keeps 5.0 um of space (not checked inside IND regions).

The kit's deck, which the sign-off's DRC runs, measures this recommended rule as a separation between TopMetal2
and its wide part, which reports nothing between two wide lines, since each such line is a shape of both layers
(tests/cases/topmetal2_space_fault.py draws that case). So this measures every space under 5.0 um with a
projected run of more than 50.0 um between TopMetal2 edges, and keeps those with a wide line on either side.

    $PYTHON_EXE scripts/check_topmetal2_space.py GDS TOPCELL

Exit status: 0 with no marker, 1 with any, 2 when the GDS or its top cell cannot be read or holds no TopMetal2.
"""

import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
IND = (27, 0)
SPACE = 5.0
WIDTH = 5.0
RUN = 50.0


def cannot_run(message):
    print(f"check_topmetal2_space: cannot run: {message}")
    sys.exit(2)


def main():
    if len(sys.argv) != 3:
        cannot_run("usage: check_topmetal2_space.py GDS TOPCELL")
    path, name = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        cannot_run(f"{path}: {error}")
    top = layout.cell(name)
    if top is None:
        cannot_run(f"{path} has no cell {name}")
    dbu = layout.dbu

    def region(layer):
        index = layout.find_layer(*layer)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    metal = region(TOPMETAL2)
    metal.merge()
    if metal.is_empty():
        cannot_run(f"{name} holds no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]})")
    checked = metal - region(IND)
    # lines wider than WIDTH: what survives shrinking by half the width and growing back
    half = int(round(WIDTH / 2 / dbu))
    wide = checked.sized(-half).sized(half)

    # every space under SPACE between edges that face each other over a projected run of more than RUN
    spaces = checked.space_check(int(round(SPACE / dbu)), False, db.Metrics.Projection, None,
                                 int(round(RUN / dbu)) + 1, None)
    markers = []
    for pair in spaces.each():
        gap = db.Region(pair.polygon(0))
        if not gap.interacting(wide).is_empty():
            markers.append(pair)

    for pair in markers:
        box = pair.bbox()
        print(f"TM2.bR: space {pair.distance() * dbu:.2f} um over {pair.first.length() * dbu:.2f} um, "
              f"centre ({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f})")
    print(f"check_topmetal2_space: {metal.count()} TopMetal2 polygons, {wide.count()} wide parts, "
          f"{spaces.count()} spaces under {SPACE} um over runs of more than {RUN} um")
    if markers:
        print(f"check_topmetal2_space: fault: {len(markers)} markers of TM2.bR in {name}")
        sys.exit(1)
    print(f"check_topmetal2_space: clean: no marker of TM2.bR in {name}")


if __name__ == "__main__":
    main()
