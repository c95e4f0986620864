import math
import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(__file__))
import plan

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/platform.tcl")

# READ
for lef in [tcl("set tech_lef")] + tcl("set cell_lefs").split() + tcl("set macro_lefs").split():
    tech.readLef(lef)
design.readVerilog(os.environ["SYNTH_NETLIST"])
design.link(os.environ["DESIGN_TOP"])
block = design.getBlock()

# AREAS
dbu = block.getDbUnitsPerMicron()
cell_area = macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu ** 2
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area

# SIDE OF THE BOUNDING SQUARE
# The notch edges and the outer edges must fall on row boundaries, so the half side steps by one row height
# from twice the core margin, and the first step that brings utilization to the target or below is taken.
needed = (cell_area + macro_area) / plan.UTILIZATION
steps = math.ceil((math.sqrt(needed / 0.75) / 2 - 2 * plan.CORE_MARGIN) / plan.ROW_HEIGHT) - 2
while True:
    side = round(2 * (2 * plan.CORE_MARGIN + steps * plan.ROW_HEIGHT), 3)
    core_area = plan.polygon_area(plan.outline(side))
    if core_area >= needed:
        break
    steps += 1

# OUTLINE
# OpenROAD takes the L as a polygon for the die and the core, so the notch needs no blockage.
die = " ".join(f"{x:.3f} {y:.3f}" for point in plan.outline(side, 0.0) for x, y in [point])
core = " ".join(f"{x:.3f} {y:.3f}" for point in plan.outline(side) for x, y in [point])
tcl(f"initialize_floorplan -die_area {{{die}}} -core_area {{{core}}} -site {tcl('set site')}")
tcl(f"source {tcl('set platform_dir')}/openRoad/make_tracks.tcl")

# WRITE
out_dir = os.environ["STAGE_DIR"]
design.writeDb(f"{out_dir}/floorplan.odb")
utilization = (cell_area + macro_area) / core_area
with open(f"{out_dir}/report.txt", "w") as report:
    report.write(f"side S um             {side:.3f}\n")
    report.write(f"die area um2          {plan.polygon_area(plan.outline(side, 0.0)):.1f}\n")
    report.write(f"core area um2         {core_area:.1f}\n")
    report.write(f"cell area um2         {cell_area:.1f}\n")
    report.write(f"macro area um2        {macro_area:.1f}\n")
    report.write(f"utilization           {100 * utilization:.2f}%\n")
    report.write(f"rows                  {len(block.getRows())}\n")
print(open(f"{out_dir}/report.txt").read())
