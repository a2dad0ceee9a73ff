import json
import os
import pathlib
import re
import subprocess
import sys

import klayout.db as db

build = pathlib.Path(os.environ["BUILD_DIR"])
design = json.load(open(os.environ.get("DESIGN_JSON", "design.json")))
top_name = design["top"]
kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
reference = kit / "libs.ref"
platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
kit_scripts = kit / "libs.tech/klayout/tech/scripts"
stage = os.environ.get("GDS_FROM", "final")

lefs = [
    reference / "sg13g2_stdcell/lef/sg13g2_tech.lef",
    reference / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    reference / "sg13g2_io/lef/sg13g2_io.lef",
    platform / "lef/bondpad_70x70.lef",
] + [reference / f"sg13g2_sram/lef/{name}.lef" for name in design["macros"]]
cell_streams = [
    reference / "sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    reference / "sg13g2_io/gds/sg13g2_io.gds",
    platform / "gds/bondpad_70x70.gds",
] + [reference / f"sg13g2_sram/gds/{name}.gds" for name in design["macros"]]

# Activ and GatPoly fill, with the kit's pattern except for a closer GatPoly pitch, which the global
# GatPoly minimum of 15% needs
activ_size = 3.4
activ_pitch = 5.0
poly_width = 5.0
poly_length = 1.4
poly_pitch_x = 6.0
poly_pitch_y = 2.5
# keep-out around every cell, above AFil.i (1.5 um from a PWell block edge), the widest rule to a cell's layers
cell_keepout = 1.5
layer_activ_fill = (1, 22)
layer_poly_fill = (5, 22)
layer_seal = (39, 0)
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")


def run(command):
    print("gds:", " ".join(str(part) for part in command), flush=True)
    subprocess.run([str(part) for part in command], check=True)


# stream the DEF with the kit's cell layouts
# the LEF files are named here with full paths, because a technology file would look for them next to
# the DEF and leave out the vias of any DEF streamed from another folder, with only a warning.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = str(platform / "sg13g2.map")
lefdef.lef_files = [str(path) for path in lefs]
lefdef.read_lef_with_def = False
lefdef.dbu = 0.001
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(str(build / f"{stage}.def"), options)
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_streams:
    layout.read(str(path))

streamed = build / "stream.gds"
stream_layout = db.Layout()
stream_layout.dbu = layout.dbu
stream_top = stream_layout.create_cell(top_name)
stream_top.copy_tree(top)

# the SRAM layouts place some bit-cell frames that are empty by design
empty = [cell.name for cell in stream_layout.each_cell()
         if cell.is_empty() and cell.name != top_name and not placeholder.match(cell.name)]
if empty:
    sys.exit(f"gds: no layout for {', '.join(sorted(empty))}")
orphans = [cell.name for cell in stream_layout.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"gds: orphan cells {', '.join(orphans)}")
stream_layout.write(str(streamed))
die = stream_top.bbox()
print(f"gds: {streamed} streamed, die {die.width() * layout.dbu:.1f} x {die.height() * layout.dbu:.1f} um", flush=True)

# seal ring and metal fill by the kit's scripts
os.environ.update(PDK="ihp-sg13g2", KLAYOUT_PATH=str(kit / "libs.tech/klayout"))
sealed = build / "sealed.gds"
run(["klayout", "-n", "sg13g2", "-zz", "-r", kit_scripts / "sealring.py",
     "-rd", f"width={die.width() * layout.dbu}", "-rd", f"height={die.height() * layout.dbu}",
     "-rd", f"input={streamed}", "-rd", f"output={sealed}"])

# Metal and TopMetal fill by the kit's macros. The kit's Activ and GatPoly step runs for over half an
# hour at this size, so it is left out and done below in one pass over the free area. The kit's metal
# macro steps its fill squares 1.5 um (Metal1, Metal2) or 2 um apart, which left Metal2, Metal4 and
# Metal5 under their 25% window coverage (M2Fil.h to M5Fil.h) over the dense logic; 0.5 um on every
# layer lifted the global Metal4 and Metal5 density over its 60% (M4.k, M5.k) and still left one Metal2
# window at 24.4%. A copy of the macro with these distances by layer (the rules' minimum fill space is
# 0.42 um) is written here at run time.
kit_macros = kit / "libs.tech/klayout/tech/macros"
metal_fill_distance = {1: 1.5, 2: 0.42, 3: 2.0, 4: 1.0, 5: 1.0}
metal_macro_text = (kit_macros / "sg13g2_filler_Metal.lym").read_text()
count = 0
for level, distance in metal_fill_distance.items():
    metal_macro_text, found = re.subn(rf"('distance_m{level}' => )[0-9.]+", rf"\g<1>{distance}", metal_macro_text)
    count += found
if count != 5:
    sys.exit(f"gds: found {count} of the 5 fill distances in the kit's metal fill macro")
metal_macro = build / "metal_fill.lym"
metal_macro.write_text(metal_macro_text)
metal_filled = build / "metal_filled.gds"
run(["klayout", "-n", "sg13g2", "-zz", "-r", pathlib.Path(__file__).parent / "run_fill_macro.py",
     "-rd", f"macros={metal_macro},{kit_macros / 'sg13g2_filler_TopMetal.lym'}",
     "-rd", f"output_file={metal_filled}", sealed])

# Activ and GatPoly fill
layout = db.Layout()
layout.read(str(metal_filled))
top = layout.cell(top_name)
dbu = layout.dbu

seal = db.Region(top.begin_shapes_rec(layout.layer(*layer_seal)))
if seal.is_empty():
    sys.exit("gds: no seal ring in the layout")
# GatPoly fill keeps 1.1 um from the seal ring's Activ and GatPoly (GFil.d), in its chamfered corners too
seal_keepout = 2.0
inside = seal.holes().merged().sized(-int(seal_keepout / dbu))

cells = db.Region()
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith(("sg13g2_", "RM_IHPSG13_", "bondpad_")):
        cells.insert(instance.bbox())
free = inside - cells.merged().sized(int(cell_keepout / dbu))

activ_pattern = layout.create_cell("activ_fill")
activ_margin = (activ_pitch - activ_size) / 2
activ_pattern.shapes(layout.layer(*layer_activ_fill)).insert(
    db.DBox(activ_margin, activ_margin, activ_margin + activ_size, activ_margin + activ_size))
poly_pattern = layout.create_cell("poly_fill")
poly_margin_x = (poly_pitch_x - poly_width) / 2
poly_margin_y = (poly_pitch_y - poly_length) / 2
poly_pattern.shapes(layout.layer(*layer_poly_fill)).insert(
    db.DBox(poly_margin_x, poly_margin_y, poly_margin_x + poly_width, poly_margin_y + poly_length))

top.fill_region(free, activ_pattern.cell_index(), db.Box(0, 0, int(activ_pitch / dbu), int(activ_pitch / dbu)),
                db.Point(0, 0))
top.fill_region(free, poly_pattern.cell_index(), db.Box(0, 0, int(poly_pitch_x / dbu), int(poly_pitch_y / dbu)),
                db.Point(0, 0))
print(f"gds: Activ and GatPoly fill over {free.area() * dbu * dbu / 1e6:.2f} mm2", flush=True)

# a second Metal2 fill pass on a grid offset by half a step from the macro's. At the rules' minimum fill
# space the macro left the 800 um window over the densest logic at 24.92% Metal2 (M2Fil.h wants 25%),
# because its squares sit on one grid and the gaps between routes rarely line up with it. Squares of the
# macro's small size go wherever they keep metal2_fill_space from Metal2, its fill and the macro's other
# keep-outs (TRANS by 1 um, the no-fill and slit layers).
metal2_fill_size = 1.0
metal2_fill_space = 0.42
layer_metal2 = (10, 0)
layer_metal2_fill = (10, 22)
layer_metal2_blocks = [(10, 23), (10, 24)]
layer_trans = (26, 0)
metal2 = db.Region(top.begin_shapes_rec(layout.layer(*layer_metal2)))
metal2 += db.Region(top.begin_shapes_rec(layout.layer(*layer_metal2_fill)))
blocked = metal2.sized(int(metal2_fill_space / dbu))
trans = db.Region(top.begin_shapes_rec(layout.layer(*layer_trans)))
blocked += trans.sized(int(1.0 / dbu))
for block_layer in layer_metal2_blocks:
    blocked += db.Region(top.begin_shapes_rec(layout.layer(*block_layer)))
free_metal2 = inside - blocked.merged()
metal2_pattern = layout.create_cell("metal2_fill_offset")
metal2_pattern.shapes(layout.layer(*layer_metal2_fill)).insert(db.DBox(0, 0, metal2_fill_size, metal2_fill_size))
metal2_step = int((metal2_fill_size + metal2_fill_space) / dbu)
top.fill_region(free_metal2, metal2_pattern.cell_index(), db.Box(0, 0, metal2_step, metal2_step),
                db.Point(metal2_step // 2, metal2_step // 2))
added = sum(1 for instance in top.each_inst() if instance.cell_index == metal2_pattern.cell_index())
print(f"gds: second Metal2 fill pass, {added} squares of {metal2_fill_size} um", flush=True)

layout.write(str(build / f"{stage}.gds"))
print(f"gds: {build / (stage + '.gds')} written", flush=True)
