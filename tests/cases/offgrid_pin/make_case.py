# ============================================================================
# make_case.py  GDS with one off-grid metal1 pin inside the cluster
# ============================================================================
#
# klayout -zz -rd gds=GOOD -rd out=BAD -r tests/cases/offgrid_pin/make_case.py
#
# Adds a 0.6 um metal1 pin square, 1 nm off the 5 nm grid, to the cluster
# cell, so that the off-grid check must fail on the copy.

import sys

import klayout.db as db

source = globals().get("gds")
target = globals().get("out")
if not source or not target:
    sys.exit("make_case: gds and out must be given with -rd")

layout = db.Layout()
layout.read(source)
cluster = layout.cell("acq_cluster")
if cluster is None:
    sys.exit("make_case: no acq_cluster cell in " + source)

pin_layer = layout.layer(8, 2)
offset = int(round(0.001 / layout.dbu))
side = int(round(0.6 / layout.dbu))
corner = int(round(100.0 / layout.dbu)) + offset
cluster.shapes(pin_layer).insert(db.Box(corner, corner, corner + side, corner + side))
layout.write(target)
