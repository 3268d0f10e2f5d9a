import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db

TARGET = 56.0
TOLERANCE = 2.0


def fail(message):
    print(f"FAIL utilization: {message}")
    sys.exit(1)


try:
    column_def = os.environ.get("COLUMN_DEF") or layout_db.latest_def("double_column")
    top_def = os.environ.get("TOP_DEF") or layout_db.latest_def("viburnum")
    column = layout_db.read("double_column", column_def)
    top = layout_db.read("viburnum", top_def)
except layout_db.Missing as error:
    fail(str(error))
print(f"utilization from {layout_db.stamp(column_def)} and {layout_db.stamp(top_def)}")

# DOUBLE COLUMN
column_cells = [i for i in column.getInsts() if layout_db.is_logic(i)]
frontends = [i for i in column.getInsts() if i.getMaster().getName() == "pixel_frontend"]
column_cell_area = sum(layout_db.area(column, i) for i in column_cells)
frontend_area = sum(layout_db.area(column, i) for i in frontends)

# TOP
top_cells = [i for i in top.getInsts() if layout_db.is_logic(i)]
srams = [i for i in top.getInsts() if i.getMaster().getName() == layout_db.SRAM]
copies = [i for i in top.getInsts() if i.getMaster().getName() == "double_column"]
top_cell_area = sum(layout_db.area(top, i) for i in top_cells)
sram_area = sum(layout_db.area(top, i) for i in srams)
# Rows beside the matrix and the SRAM row are cut for fill, so the core is the
# outline of the remaining rows together with the macros that stand in it.
core = top.getCoreArea()
edges = [(core.xMin(), core.yMin(), core.xMax(), core.yMax())]
for block in copies + srams:
    outline = block.getBBox()
    edges.append((outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax()))
core = layout_db.odb.Rect(min(e[0] for e in edges), min(e[1] for e in edges),
                          max(e[2] for e in edges), max(e[3] for e in edges))
core_area = layout_db.microns2(top, core.dx(), core.dy())
if not (column_cells and frontends and top_cells and srams and copies) or core_area == 0:
    fail("a level holds no cells, front ends, SRAMs or double columns")

# FLAT FIGURE
parts = [
    (f"double column cells ({len(column_cells)} x {len(copies)})", column_cell_area * len(copies)),
    (f"front ends ({len(frontends)} x {len(copies)})", frontend_area * len(copies)),
    (f"top cells ({len(top_cells)})", top_cell_area),
    (f"SRAMs ({len(srams)})", sram_area),
]
total = sum(value for _, value in parts)
figure = 100.0 * total / core_area
for name, value in parts:
    print(f"  {name:36s} {value:12.0f} um2  {100.0 * value / core_area:5.1f} %")
print(f"  {'sum':36s} {total:12.0f} um2")
print(f"  {'top core':36s} {core_area:12.0f} um2  ({core.dx() / 1000:.1f} x {core.dy() / 1000:.1f} um)")
print(f"flat utilization {figure:.1f} %, target {TARGET:.0f} +- {TOLERANCE:.0f} %")
if abs(figure - TARGET) > TOLERANCE:
    fail(f"{figure:.1f} % is outside {TARGET:.0f} +- {TOLERANCE:.0f} %")
print("PASS utilization")
