# TopMetal2 check
#
# TopMetal2 is left to the chip, so the block's GDS must hold no shape on it.
# Where shapes are found, the kit's wide-line spacing (5 um between lines
# over 5 um wide that run side by side for over 50 um) is measured as well.
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main(path):
    print(f"topmetal2: reading {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        print("topmetal2: FAIL, the GDS has no top cell")
        return 1

    # Collect every TopMetal2 shape of the drawing layer, flattened
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        print("topmetal2: PASS, no TopMetal2 layer in the GDS")
        return 0
    region = db.Region(top.begin_shapes_rec(layer))
    region.merge()
    count = region.count()
    print(f"topmetal2: {count} merged shapes on TopMetal2")

    # Measure the wide-line spacing between shapes over 5 um wide
    dbu = layout.dbu
    wide = region.sized(-int(WIDE_UM / 2 / dbu)).sized(int(WIDE_UM / 2 / dbu)) & region
    pairs = wide.space_check(int(SPACE_UM / dbu), False, db.Metrics.Projection, None, int(RUN_UM / dbu))
    print(f"topmetal2: {pairs.count()} places where wide lines run side by side closer than {SPACE_UM} um")

    # Judge
    if count == 0 and pairs.count() == 0:
        print("topmetal2: PASS")
        return 0
    print("topmetal2: FAIL, TopMetal2 must stay empty for the chip")
    return 1


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: check_topmetal2.py GDS")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
