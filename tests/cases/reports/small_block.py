# Small ASAP7 databases for the utilization and SLVT share cases

import os
import sys

import odb

LEF_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
SITE = "asap7sc7p5t"
UNITS = 1000
ROW_HEIGHT = 0.27


def um(value):
    return int(round(value * UNITS))


class SmallBlock:
    """A block of the given name and core, with rows and unplaced cells, written as one database."""

    def __init__(self, name, width, height):
        self.database = odb.dbDatabase.create()
        for lef in LEFS:
            odb.read_lef(self.database, os.path.join(LEF_DIR, lef))
        tech = self.database.getTech()
        self.site = next(lib.findSite(SITE) for lib in self.database.getLibs() if lib.findSite(SITE))
        self.own = odb.dbLib.create(self.database, "case_cells", tech)
        chip = odb.dbChip.create(self.database, tech)
        self.block = odb.dbBlock.create(chip, name)
        self.block.setDefUnits(UNITS)
        self.block.setDieArea(odb.Rect(0, 0, um(width), um(height)))
        self.block.setCoreArea(odb.Rect(0, 0, um(width), um(height)))
        self.width, self.height = width, height
        self.serial = 0

    def rows(self, left=0.0, right=None):
        """Rows over the whole core height, from left to right in um."""
        right = self.width if right is None else right
        sites = int(round((right - left) * UNITS)) // self.site.getWidth()
        for index in range(int(round(self.height / ROW_HEIGHT))):
            odb.dbRow.create(self.block, f"row_{um(left)}_{index}", self.site, um(left), um(index * ROW_HEIGHT),
                             "R0" if index % 2 == 0 else "MX", "HORIZONTAL", sites, self.site.getWidth())

    def cells(self, master_name, number):
        master = self.database.findMaster(master_name)
        if master is None:
            raise SystemExit(f"no master {master_name}")
        for _ in range(number):
            self.serial += 1
            odb.dbInst.create(self.block, master, f"_{self.serial}_")

    def area_of(self, master_name):
        master = self.database.findMaster(master_name)
        return master.getWidth() * master.getHeight() / UNITS / UNITS

    def cells_for(self, master_name, area):
        """As many cells of one master as come nearest the given area in um2."""
        self.cells(master_name, int(round(area / self.area_of(master_name))))

    def own_master(self, name, kind, width, height):
        master = odb.dbMaster.create(self.own, name)
        master.setType(kind)
        master.setWidth(um(width))
        master.setHeight(um(height))
        master.setFrozen()
        return master

    def macro(self, name, master, x, y):
        instance = odb.dbInst.create(self.block, master, name)
        instance.setLocation(um(x), um(y))
        instance.setPlacementStatus("FIRM")

    def write(self, path):
        odb.write_db(self.database, path)


def output(suffix=""):
    """Database path for this case, from the prefix that the runner passes."""
    return f"{sys.argv[1]}{suffix}.odb"
