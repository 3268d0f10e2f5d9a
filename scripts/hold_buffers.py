import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db

LIMIT = 8.0

# Hold repair names its buffers holdN. Delay cells are counted wherever they stand, because
# nothing else in the flow places them.
HOLD_NAME = re.compile(r"hold\d+$")
DELAY_MASTER = "sg13g2_dlygate"

given = {"double_column": os.environ.get("COLUMN_DEF"), "viburnum": os.environ.get("TOP_DEF")}
levels = os.environ.get("LEVELS", "double_column viburnum").split()
failed = []
for level in levels:
    path = given[level]
    try:
        path = path or layout_db.latest_def(level, ["final", "route", "cts"])
        block = layout_db.read(level, path)
    except layout_db.Missing as error:
        print(f"{level}: {error}")
        failed.append(level)
        continue

    cells = [i for i in block.getInsts() if layout_db.is_logic(i)]
    hold = [i for i in cells if HOLD_NAME.match(i.getName()) or i.getMaster().getName().startswith(DELAY_MASTER)]
    cell_area = sum(layout_db.area(block, i) for i in cells)
    hold_area = sum(layout_db.area(block, i) for i in hold)
    if cell_area == 0:
        print(f"{level}: {layout_db.stamp(path)} holds no standard cells")
        failed.append(level)
        continue

    share = 100.0 * hold_area / cell_area
    print(f"{level}: {layout_db.stamp(path)}")
    print(f"  {len(hold)} hold cells, {hold_area:.0f} um2 of {cell_area:.0f} um2 in {len(cells)} cells: {share:.2f} %")
    if share > LIMIT:
        failed.append(level)

if failed:
    print(f"FAIL hold buffers: {', '.join(failed)} over {LIMIT:.0f} % or not measured")
    sys.exit(1)
print("PASS hold buffers")
