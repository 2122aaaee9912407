import os
import re
import subprocess
import sys

import pya

build = os.environ["FLOW_BUILD"]
platform = os.environ["PLATFORM_DIR"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
scripts = os.path.join(kit, "libs.tech/klayout/tech/scripts")
design = os.environ["DESIGN"]
def_file = os.environ["LAYOUT_DEF"]
gds_file = os.environ["LAYOUT_GDS"]

# DEF with absolute LEF paths, since the technology's own paths count from the DEF's folder and
# a DEF read from elsewhere would lose its vias with only a warning
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef/sg13g2_tech.lef"),
    os.path.join(platform, "lef/sg13g2_stdcell.lef"),
    os.path.join(platform, "lef/sg13g2_io.lef"),
    os.path.join(platform, "lef/bondpad_70x70.lef"),
    os.path.join(os.environ["SRAM_DIR"], "lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# cell views from the kit, in place of the LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in [
    os.path.join(kit, "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"),
    os.path.join(kit, "libs.ref/sg13g2_io/gds/sg13g2_io.gds"),
    os.path.join(kit, "libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds"),
    os.path.join(platform, "gds/bondpad_70x70.gds"),
]:
    layout.read(path)

chip = pya.Layout()
chip.dbu = layout.dbu
top = chip.create_cell(design)
top.copy_tree(layout.cell(design))

# The SRAM's bit-cell kit holds a few cells that are empty by design.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in chip.each_cell() if cell.is_empty() and not allowed_empty.match(cell.name)]
orphans = [cell.name for cell in chip.each_cell() if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0]
if empty or orphans:
    sys.exit(f"cells without layout: {empty[:10]}, orphan cells: {orphans[:10]}")

# seal ring from the kit's generator, over the whole die
# The generator's width runs along y and its height along x, so the die's sides are passed swapped.
die = top.bbox()
seal_file = os.path.join(build, "sealring.gds")
subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(scripts, "sealring.py"),
                "-rd", f"width={die.height() * chip.dbu}", "-rd", f"height={die.width() * chip.dbu}",
                "-rd", f"offset_x={die.left * chip.dbu}", "-rd", f"offset_y={die.bottom * chip.dbu}",
                "-rd", f"output={seal_file}"], check=True)
cells = pya.Region()
for instance in top.each_inst():
    cells.insert(instance.bbox())
cells.merge()
before = set(cell.cell_index() for cell in chip.top_cells())
chip.read(seal_file)
for cell in chip.top_cells():
    if cell.cell_index() not in before:
        top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))
if top.bbox() != die:
    sys.exit(f"seal ring {top.bbox()} does not match the die {die}")


def layer(number, datatype):
    return chip.layer(number, datatype)


def region(number, datatype):
    shapes = pya.Region(top.begin_shapes_rec(layer(number, datatype)))
    shapes.merge()
    return shapes


def tile_fill(name, area, shapes, footprint):
    tile = chip.create_cell(name)
    for number, shape in shapes:
        tile.shapes(layer(number, 22)).insert(shape)
    remaining = pya.Region()
    top.fill_region(area, tile.cell_index(), footprint, pya.Vector(footprint.width(), 0),
                    pya.Vector(0, footprint.height()), None, remaining, pya.Vector(0, 0))
    return area - remaining


def box(left, bottom, right, top):
    return pya.Box(int(left * micron), int(bottom * micron), int(right * micron), int(top * micron))


def sized(distance, shapes):
    return shapes.sized(int(round(distance * micron)))


# Fill area: inside the seal ring and outside every cell, pad and bond pad. The kit's Activ and
# GatPoly fill takes hours on a die this size, so both are filled here in tiles.
micron = int(round(1 / chip.dbu))
seal = region(39, 0)
inside = seal.holes()
if inside.is_empty():
    sys.exit("no opening inside the seal ring (EdgeSeal 39/0)")

# The seal ring draws Activ, pSD and every metal right at its inner edge. Fill keeps 5 um from it,
# the seal ring's own 4.9 um clearance for drawn Activ (Seal.b).
inside = sized(-5, inside)

# front-end keep-outs, from the shapes next to the open area only
open_area = inside - cells
near = sized(2, open_area)


def near_shapes(distance, layers):
    shapes = pya.Region()
    for number, datatype in layers:
        shapes += pya.Region(pya.RecursiveShapeIterator(chip, top, layer(number, datatype), near, True))
    shapes.merge()
    return sized(distance, shapes)


activ_area = (open_area - near_shapes(1.1, [(5, 0), (6, 0)]) - near_shapes(0.42, [(1, 0)])
              - near_shapes(1.0, [(31, 0), (32, 0), (26, 0)]) - near_shapes(1.5, [(46, 21)])
              - near_shapes(0, [(1, 23)]))
poly_area = (open_area - near_shapes(1.1, [(1, 0), (5, 0), (6, 0), (14, 0), (7, 21), (28, 0), (31, 0), (32, 0),
                                           (26, 0)])
             - near_shapes(0, [(5, 23)]))

# Activ and GatPoly fill in three passes, each in what the earlier ones left
# The deck divides by the whole die, scribe included, where the cells give Activ 32.3% against
# 35% (AFil.g) and GatPoly 12.4% against 15% (GFil.g). Each shape sits 0.4 um inside its tile, so
# abutting tiles keep AFil.b and GFil.c. No rule spaces Activ fill from GatPoly fill short of an
# overlap (GFil.j), and the kit's own pattern leaves 0.1 um between them.
both = activ_area & poly_area
used = tile_fill("activ_poly_fill", both, [(1, box(0.4, 0.4, 5.4, 5.4)), (5, box(5.8, 0.4, 10.8, 5.4))],
                 box(0, 0, 11.2, 5.8))
activ_area -= used
activ_area -= tile_fill("activ_fill", activ_area, [(1, box(0.4, 0.4, 2.6, 2.6))], box(0, 0, 3.0, 3.0))
tile_fill("activ_fill_small", activ_area, [(1, box(0.4, 0.4, 1.4, 1.4))], box(0, 0, 1.8, 1.8))
poly_area -= used
poly_area -= sized(0.4, pya.Region(top.begin_shapes_rec(layer(1, 22))))
poly_area -= tile_fill("poly_fill", poly_area, [(5, box(0.4, 0.4, 3.4, 3.4))], box(0, 0, 3.8, 3.8))
tile_fill("poly_fill_small", poly_area, [(5, box(0.4, 0.4, 1.4, 1.4))], box(0, 0, 1.8, 1.8))

# Metal1 squares 0.42 um clear of other Metal1 (MFil.c), ahead of the kit's fill on the other metals
metal1_area = inside - sized(1, cells) - sized(0.42, region(8, 0))
tile_fill("metal1_fill", metal1_area, [(8, box(0, 0, 4.0, 4.0))], box(0, 0, 5.0, 5.0))

# Metal2 to Metal5 fill between the routes inside the pad ring
# The kit's squares on a 2.5 to 3 um grid find little room between routes, which left these layers
# near 15% over the logic and under the 25% of MFil.h. The free space is cut on a 5 um grid into
# pieces of at most 4.5 um (MFil.a2), and whatever is narrower than 1 um is dropped (MFil.a1). The
# clearance to the routes is above the 0.42 um of MFil.c to limit coupling, and was chosen to give
# each layer about 30% in its emptiest window. Metal5 with the kit's fill alone came to 23 to 27% in
# the windows over the middle of the core, so it takes the same fill as Metal4.
blocks = pya.Region()
pads = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("RM_", "bondpad")):
        blocks.insert(instance.bbox())
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")):
        pads.insert(instance.bbox())
pads.merge()
routing_area = pads.holes() - sized(1, blocks)
frame = routing_area.bbox()
if frame.empty():
    sys.exit("no opening inside the pad ring")
pitch = 5 * micron
cuts = pya.Region()
for x in range(frame.left // pitch * pitch, frame.right + pitch, pitch):
    cuts.insert(pya.Box(x - pitch // 20, frame.bottom - pitch, x + pitch // 20, frame.top + pitch))
for y in range(frame.bottom // pitch * pitch, frame.top + pitch, pitch):
    cuts.insert(pya.Box(frame.left - pitch, y - pitch // 20, frame.right + pitch, y + pitch // 20))
cuts.merge()

# Tiles of 100 um start on the cut grid, so every tile edge runs along the middle of a cut.
tile = 100
origin = [frame.left // (tile * micron) * tile, frame.bottom // (tile * micron) * tile]
for number, clearance in [(10, 0.6), (30, 0.8), (50, 1.8), (67, 1.8)]:
    fill = pya.Region()
    tiles = pya.TilingProcessor()
    tiles.dbu = chip.dbu
    tiles.threads = 4
    tiles.tile_origin(*origin)
    tiles.tile_size(tile, tile)
    tiles.tiles((frame.right - origin[0] * micron) // (tile * micron) + 1,
                (frame.top - origin[1] * micron) // (tile * micron) + 1)
    tiles.tile_border(5, 5)
    tiles.input("metal", chip, top.cell_index(), layer(number, 0))
    tiles.input("pins", chip, top.cell_index(), layer(number, 2))
    tiles.input("nofill", chip, top.cell_index(), layer(number, 23))
    tiles.input("trans", chip, top.cell_index(), layer(26, 0))
    tiles.input("area", routing_area)
    tiles.input("cuts", cuts)
    tiles.output("fill", fill)
    half = micron // 2
    tiles.queue(f"""
        var free = (area & _tile.sized({5 * micron})) - (metal + pins).sized({int(clearance * micron)}) - nofill
                   - trans.sized({micron}) - cuts;
        _output(fill, free.sized(-{half}).sized({half}) & _tile)
    """)
    tiles.execute(f"fill layer {number}")

    # Where two obstacles meet at a corner, a piece can keep a diagonal neck under 1 um, or come
    # closer than 0.42 um to the next one (MFil.a1, MFil.b). Such pieces are dropped whole.
    narrow = fill.width_check(micron, False, pya.Region.Euclidian).polygons(1)
    close = fill.space_check(int(0.42 * micron), False, pya.Region.Euclidian).polygons(1)
    fill -= fill.interacting(narrow + close)
    top.shapes(layer(number, 22)).insert(fill)

unfilled = os.path.join(build, "unfilled.gds")
chip.write(unfilled)

# metal fill from the kit
subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(scripts, "filler.py"),
                "-rd", f"output_file={gds_file}", "-rd", "no_activ", unfilled], check=True)


# global densities over the whole die, as the kit's deck counts them
class Area(pya.TileOutputReceiver):
    total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


chip = pya.Layout()
chip.read(gds_file)
top = chip.cell(design)
die = top.dbbox()
for name, number in [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30),
                     ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]:
    tiles = pya.TilingProcessor()
    tiles.threads = 4
    tiles.tile_size(200, 200)
    tiles.frame = die
    tiles.input("drawn", chip, top.cell_index(), layer(number, 0))
    tiles.input("fill", chip, top.cell_index(), layer(number, 22))
    area = Area()
    tiles.output("area", area)
    tiles.queue("_output(area, ((drawn + fill) & _tile).area)")
    tiles.execute(f"density {name}")
    print(f"density {name} {100 * area.total * chip.dbu ** 2 / die.area():.2f}%")
