Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_CORES=12`` ran in a fresh clone of commit b5d8b26 with
an empty build folder. It built the chip from the RTL to the GDS in about 14
minutes and ran the whole sign-off and the project's checks in another 52, 66
minutes in all on 15 cores (DRC 3,289 s and LVS 1,641 s of it).

A first attempt at commit 9086d85 stopped at the global route stage: this
layout's first route overflows nowhere, so the router wrote no congestion
report, and the stage tried to read one. The working build folder had hidden
this with an old report of an earlier layout. The stage now removes the
report before routing (b5d8b26).

The clean build reproduced the working layout bit for bit: 1_floorplan to
9_groute and 12_fill have the same content as the layouts of signoff-1, and
the record check found every figure of ``runs/signoff.csv`` again::

  OPEN  routing      5 of 6 items passed, 660 s
  PASS  drc          3 of 3 items passed, 3289 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF OPEN serles_btk (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The one open item is the ``tool:`` row for the routing check's top layer
(signoff-1). Of the project's checks only utilization failed (59.0% against
53 +- 3), as listed in ``signoff/pending``; clock insertion and skew, hold
share, layers, scan shift, netlist BIST, four states, shift IR drop and the
pad list passed with the figures of signoff-1.
