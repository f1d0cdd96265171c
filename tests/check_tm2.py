import os
import sys

import klayout.db as db

# the kit's TM2.bR
SPACING_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0

# purposes that are TopMetal2 metal; LEFOBS and NAME are not
METAL_PURPOSES = {"NET", "SPNET", "PIN", "LEFPIN", "VIA", "FILL"}


def layer_map_file():
    return os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")


def metal_layers(map_file, name="TopMetal2"):
    layers = set()
    with open(map_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[0] != name:
                continue
            purposes = set(fields[1].split(","))
            if purposes & METAL_PURPOSES:
                layers.add((int(fields[2]), int(fields[3])))
    if not layers:
        raise RuntimeError(f"no {name} layer in {map_file}")
    return sorted(layers)


def check(gds_file, top_name=None):
    layers = metal_layers(layer_map_file())
    print("TopMetal2 layers from the kit's map: " + ", ".join(f"{number}/{datatype}" for number, datatype in layers))

    layout = db.Layout()
    layout.read(gds_file)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise RuntimeError(f"no cell {top_name} in {gds_file}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise RuntimeError(f"{len(tops)} top cells in {gds_file}; name one with CHECK_TM2_TOP")
        top = tops[0]
    dbu = layout.dbu
    print(f"top cell {top.name}, database unit {dbu} um")

    metal = db.Region()
    shapes = 0
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        shapes += region.count()
        metal += region
    print(f"FIGURE tm2_shapes {shapes}")
    if shapes == 0:
        print("TopMetal2 spacing (TM2.bR): PASS, the layout has no TopMetal2 shapes, so there is no spacing to check")
        return 0

    metal.merge()
    half_width = int(round(WIDTH_UM / 2 / dbu))
    spacing = int(round(SPACING_UM / dbu))
    # Opening by half the width keeps the parts wider than 5 um. A line of exactly 5 um vanishes, as the rule wants.
    wide = metal.sized(-half_width).sized(half_width) & metal
    print(f"merged TopMetal2 polygons {metal.count()}, of which {wide.count()} wide parts")

    # Each wide part is measured against every other polygon, so a notch inside one polygon is not counted here.
    found = {}
    for polygon in metal.each():
        own = db.Region(polygon)
        own_wide = wide & own
        if own_wide.is_empty():
            continue
        window = db.Region(polygon.bbox().enlarged(spacing, spacing))
        others = (metal & window) - own
        if others.is_empty():
            continue
        pairs = own_wide.separation_check(others, spacing, False, db.Metrics.Projection, None,
                                          int(round(RUN_UM / dbu)) + 1, None)
        for pair in pairs.each():
            box = pair.bbox()
            key = (box.left, box.bottom, box.right, box.top)
            found[key] = pair

    violations = sorted(found)
    print(f"FIGURE tm2_br_violations {len(violations)}")
    for left, bottom, right, top_edge in violations[:50]:
        pair = found[(left, bottom, right, top_edge)]
        run = max(pair.first.length(), pair.second.length()) * dbu
        print(f"  TM2.bR at ({left * dbu:.3f}, {bottom * dbu:.3f}) to ({right * dbu:.3f}, {top_edge * dbu:.3f}) um, "
              f"space {pair.distance() * dbu:.3f} um, edge {run:.3f} um")
    if len(violations) > 50:
        print(f"  and {len(violations) - 50} more")
    if violations:
        print("TopMetal2 spacing (TM2.bR): FAIL")
        return 1
    print("TopMetal2 spacing (TM2.bR): PASS")
    return 0


def main():
    gds_file = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("CHECK_TM2_GDS", "build/vendace/final/6_final.gds")
    print(f"checking {gds_file}")
    try:
        if not os.path.isfile(gds_file):
            raise RuntimeError(f"no file {gds_file}")
        return check(gds_file, os.environ.get("CHECK_TM2_TOP"))
    except Exception as error:
        print(f"TopMetal2 spacing (TM2.bR): FAIL, the check could not run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
