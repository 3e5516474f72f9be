#!/usr/bin/env python3
"""Writes a GDS whose top cell holds two Metal1 shapes 0.10 um apart, under the kit's M1.b spacing of
0.18 um, as a bad input for the Metal1 deck run of make decap-after-route."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(sys.argv[2])
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.Box(0, 0, 2000, 1000))
top.shapes(metal1).insert(db.Box(2100, 0, 4000, 1000))
layout.write(sys.argv[1])
