import json
import sys
from pathlib import Path

import klayout.db as db

gds, figures_json = sys.argv[1], sys.argv[2]
if not Path(gds).is_file():
    print(f"FAIL missing input {gds}")
    sys.exit(1)
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
counts = {}
for inst in top.each_inst():
    name = layout.cell(inst.cell_index).name
    counts[name] = counts.get(name, 0) + inst.size()
decap = sum(number for name, number in counts.items() if "__decap_" in name)
fill = sum(number for name, number in counts.items() if "__fill_" in name)
taps = sum(number for name, number in counts.items() if "__tapvpwrvgnd_" in name)
print(f"gds {top.name}: {decap} decap, {fill} fill and {taps} tap cells")
figures = json.load(open(figures_json)) if Path(figures_json).is_file() else {}
if "decap_cells" not in figures:
    print(f"FAIL no decap count of the database in {figures_json}")
    sys.exit(1)
expected = figures["decap_cells"]
if decap != expected:
    print(f"FAIL the GDS holds {decap} decap cells, the database {expected}")
    sys.exit(1)
print("PASS gds figures")
