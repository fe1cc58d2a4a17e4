#!/usr/bin/env python3
"""Bad and good inputs for scripts/antenna_strict.py (make antenna-strict-fails).

Writes a report like the strict antenna deck's: one gate (six markers, as a sg13g2_buf_8's
fingers) in the Ant.b_Metal4 category at the given cumulative ratio, or, with 'none', a
report whose only category is not an antenna rule.

    python3 antenna_report.py OUT.lyrdb RATIO|none
"""
import sys

import klayout.db as db
import klayout.rdb as rdb

out, ratio = sys.argv[1], sys.argv[2]
report = rdb.ReportDatabase("strict antenna case")
cell = report.create_cell("puv_top")
if ratio == "none":
    category = report.create_category("M1.a")
    item = report.create_item(cell.rdb_id(), category.rdb_id())
    item.add_value(db.DPolygon(db.DBox(10.0, 10.0, 10.2, 10.2)))
else:
    category = report.create_category("Ant.b_Metal4")
    for finger in range(3):
        for row in range(2):
            x = 4400.64 + 0.51 * finger
            y = 1153.49 + 1.47 * row
            item = report.create_item(cell.rdb_id(), category.rdb_id())
            item.add_value(db.DPolygon(db.DBox(x, y, x + 0.13, y + 0.74)))
            for value in (0.0, 8.099, 1.143, 0.0498, float(ratio) - 8.1, float(ratio)):
                item.add_value(value)
report.save(out)
