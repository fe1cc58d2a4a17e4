#!/usr/bin/env python3
"""Bad input for scripts/metal_area_at.py: a cell puv_quadrant holding only the Metal4 wire piece
at (1022.30, 2.79) to (1022.50, 3.36), without the Via3 and Via4 landing that it joins in the
routed quadrant. Its 0.114 um2 is under the 0.144 um2 minimum, so the check must fail on it.

Usage: $PYTHON_EXE tests/cases/metal_area_isolated.py OUT.gds
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("puv_quadrant")
cell.shapes(layout.layer(50, 0)).insert(db.DBox(1022.30, 2.79, 1022.50, 3.36))
layout.write(sys.argv[1])
