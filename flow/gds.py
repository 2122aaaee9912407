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
    for number, box in shapes:
        tile.shapes(layer(number, 22)).insert(box)
    top.fill_region(area, tile.cell_index(), footprint, pya.Vector(footprint.width(), 0),
                    pya.Vector(0, footprint.height()), None, None, pya.Vector(0, 0))


def box(left, bottom, right, top):
    return pya.Box(int(left * micron), int(bottom * micron), int(right * micron), int(top * micron))


# Fill area: inside the seal ring and outside every cell, pad and bond pad. The kit's Activ and
# GatPoly fill takes hours on a die this size, so both are filled here in tiles.
micron = int(round(1 / chip.dbu))
seal = region(39, 0)
inside = seal.holes()
if inside.is_empty():
    sys.exit("no opening inside the seal ring (EdgeSeal 39/0)")

# The seal ring draws Activ right at its inner edge, so fill keeps 3 um from it (AFil.c1, GFil.d).
inside = inside.sized(-3 * micron)

# Activ and GatPoly side by side, 1.5 um clear of cell outlines. The cells leave GatPoly near 13%
# of the die, under the 15% that GFil.g asks, and Activ near 30%, so each pattern holds both:
# Activ 5 x 4.6 um, 1.1 um gap (GFil.d), GatPoly 5 x 4.8 um, 1.1 um gap, on a 5.6 um row pitch
# (AFil.b, GFil.c).
front_area = inside - cells.sized(int(1.5 * micron))
tile_fill("activ_poly_fill", front_area, [(1, box(0, 0, 5.0, 4.6)), (5, box(6.1, 0, 11.1, 4.8))],
          box(0, 0, 12.2, 5.6))

# Metal1 squares 0.42 um clear of other Metal1 (MFil.c), ahead of the kit's fill on the other metals
metal1_area = inside - cells.sized(1 * micron) - region(8, 0).sized(int(0.42 * micron))
tile_fill("metal1_fill", metal1_area, [(8, box(0, 0, 4.0, 4.0))], box(0, 0, 5.0, 5.0))

unfilled = os.path.join(build, "unfilled.gds")
chip.write(unfilled)

# metal fill from the kit
subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(scripts, "filler.py"),
                "-rd", f"output_file={gds_file}", "-rd", "no_activ", unfilled], check=True)

# global densities, for the record
chip = pya.Layout()
chip.read(gds_file)
top = chip.cell(design)
area = inside.area() + 0.0
for name, number in [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30),
                     ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]:
    drawn = region(number, 0) + region(number, 22)
    drawn.merge()
    print(f"density {name} {100 * (drawn & inside).area() / area:.1f}%")
