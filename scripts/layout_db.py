import os
import time

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.abspath(os.environ.get("BUILD", os.path.join(ROOT, "build")))
PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The top reads the double column's abstract that its own flow used.
LEFS = {
    "double_column": [os.path.join(ROOT, "views", "pixel_frontend.lef")],
    "viburnum": [
        os.path.join(PLATFORM_LEF, "sg13g2_io.lef"),
        os.path.join(PLATFORM_LEF, "bondpad_70x70.lef"),
        os.path.join(KIT, "sg13g2_sram", "lef", f"{SRAM}.lef"),
        os.environ.get("DOUBLE_COLUMN_LEF", os.path.join(BUILD, "viburnum", "views", "double_column.lef")),
    ],
}
STAGES = ["final", "route", "cts", "place"]


class Missing(Exception):
    pass


def stamp(path):
    return f"{os.path.relpath(path, ROOT)} ({time.strftime('%Y-%m-%d %H:%M', time.localtime(os.path.getmtime(path)))})"


# The newest stage wins, so a database left over from an earlier run is never read.
def latest_def(level, stages=STAGES):
    found = [os.path.join(BUILD, level, f"{stage}.def") for stage in stages]
    found = [path for path in found if os.path.isfile(path)]
    if not found:
        raise Missing(f"no {' or '.join(s + '.def' for s in stages)} in {os.path.join(BUILD, level)}")
    newest = max(found, key=os.path.getmtime)
    placed = os.path.join(BUILD, level, "place.def")
    if os.path.isfile(placed) and os.path.getmtime(placed) > os.path.getmtime(newest):
        raise Missing(f"{newest} is older than {placed}, so its stage has not run on this placement")
    return newest


def read(level, path):
    lefs = [os.path.join(PLATFORM_LEF, "sg13g2_tech.lef"), os.path.join(PLATFORM_LEF, "sg13g2_stdcell.lef")]
    lefs += LEFS[level]
    for lef in lefs + [path]:
        if not os.path.isfile(lef):
            raise Missing(f"{lef} is missing")
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), path)
    if chip is None:
        raise Missing(f"{path} could not be read")
    return chip.getBlock()


def microns2(block, width, height):
    unit = block.getDbUnitsPerMicron()
    return width * height / unit / unit


def area(block, inst):
    master = inst.getMaster()
    return microns2(block, master.getWidth(), master.getHeight())


# Logic cells count, fill and decap don't.
def is_logic(inst):
    master = inst.getMaster()
    name = master.getName()
    return (master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL")
            and not master.isFiller() and not name.startswith(("sg13g2_fill_", "sg13g2_decap_")))
