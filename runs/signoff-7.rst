Sign-off of 1.0, 1.1 and the 110 MHz grade by one make signoff (signoff-7)
=========================================================================

``make signoff`` started at 21:57 in a fresh clone of commit f9e12f1 with an
empty build folder and an empty HOME, on 15 cores and 48 GB, with the
sign-off schedule of commit f0b2305 (``flow/signoff_schedule.sh``). This is
the first run of that schedule from a clean checkout, and the first time the
three sign-offs ran from one ``make signoff``: signoff-6 ran them as the
separate make targets. Commits after f9e12f1 change records, documents and a
comment in the grade's sign-off configuration only.

Builds
------

``signoff-builds`` built release 1.0 and the grade from the RTL to the
filled GDS side by side, then the 1.1 ECO on the 1.0 database and the views
of all three, from 21:57 to 22:21 (24 minutes). The 1.0 final DEF has the
released sha256::

  released-def: sha256 8533d90f6008a2d15e4f29cec7f443278936ed7b757e23fa9fcbbe876c29907e of build/serles_btk/layout/12_fill.def
  released-def: pass, the DEF of release 1.0

Schedule
--------

Each sign-off ran with 14 cores and started once the one before it had
passed its LVS step::

  signoff_schedule: 22:21 1.0 (make signoff-1.0 SIGNOFF_CORES=14), log in build/serles_btk/signoff-schedule/1.0.log
  signoff_schedule: 23:07 1.1 (make signoff-eco1 SIGNOFF_CORES=14), log in build/serles_btk/signoff-schedule/1.1.log
  signoff_schedule: 00:05 1.2 (make signoff-110 SIGNOFF_CORES=14), log in build/serles_btk/signoff-schedule/1.2.log

Memory in use was logged once a minute (``free -m``); the highest was
39,190 MiB of 48,327 MiB (23:50, the end of the 1.0 rule deck beside the 1.1
LVS step).

Release 1.0
-----------

From 22:21, ended at about 23:52 with::

  PASS  lvs          30 of 30 items passed, 2738 s
  PASS  drc          3 of 3 items passed, 5453 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS serles_btk: 31 passed; not applicable: frozen, levels, faults

and make with ``signoff-1.0: sign-off run and project checks done``. Every
project check passed, with the figures of signoff-6: clock insertion
2.672 ns and skew 0.361 ns at slow in every mode; hold buffers 1.03%,
utilization 52.9%; signal layers; ``scan_en`` 10.94 ns and ``test_mode``
12.02 ns against the 40 ns rule; scan after 1, 2 and 3 capture edges;
netlist BIST clean, planted fault and inverted data; four states; IR drop
0.32% (VDD) and 0.31% (VSS); pad currents; the pad list equal to
``doc/pads.rst``; views.

Release 1.1
-----------

From 23:07, ended at about 00:44 with::

  PASS  frozen       6 of 6 items passed, 547 s
  PASS  lvs          30 of 30 items passed, 3454 s
  PASS  drc          3 of 3 items passed, 5824 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS serles_btk_eco1: 32 passed; not applicable: levels, faults

and make with ``signoff-eco1: sign-off run and project checks done``. Every
project check passed, with the figures of signoff-6: clock as 1.0; hold
buffers 1.03%, utilization 52.9%; signal layers; ``scan_en`` 11.06 ns and
``test_mode`` 12.04 ns; scan, netlist BIST, four states; IR drop 0.32% and
0.31%; pad currents; the pad list unchanged; views.

Release 1.2, the 110 MHz grade
------------------------------

From 00:05, ended at about 01:48 with::

  PASS  bench        17 of 17 items passed, 152 s
  PASS  gatesim      24 of 24 items passed, 768 s
  PASS  lvs          30 of 30 items passed, 3495 s
  PASS  drc          3 of 3 items passed, 6188 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS serles_btk_110: 31 passed; not applicable: frozen, levels, faults

and make with ``signoff-110: sign-off run and project checks done``. The
run was made without ``--record``, so the record check compared every
figure with the rows that signoff-6 wrote and found them again: setup
+0.318 ns, hold +0.092 ns, 38.45 mW. The filled DEF has the sha256 of
signoff-6 and release 1.2 (b618f0a9...2744e7); the GDS's sha256 differs
from that build's. Every project check passed, with the figures of
signoff-6:

- clock: insertion 3.041 ns and skew 0.323 ns at slow in every mode
  (1.371 and 0.313 ns at fast); the 44 map-collar sinks 0.471 ns late at
  slow, against 0.400 ns planned;
- area: hold buffers 1.63% (1,423 cells), utilization 53.2%;
- signal layers on Metal1 to Metal5;
- ``scan_en`` 7.68 ns and ``test_mode`` 10.40 ns against the 40 ns rule;
- scan after 1, 2 and 3 capture edges; netlist BIST clean, planted fault and
  inverted data; four states;
- IR drop 0.35% (VDD) and 0.33% (VSS) at 1.25 times the heavier load;
  pad currents;
- the pad list equals ``doc/pads.rst``; views.

Result
------

The schedule ended with::

  signoff_schedule: 1.2 ended with status 0
  signoff_schedule: all passed

and make with status 0 at 01:51:59: ``make signoff`` from a clean checkout
took 3 h 55 min on 15 cores, against about six hours one after another.
All three configurations ended SIGNOFF PASS and every project check passed.
The rule decks took 91, 97 and 103 minutes of one thread each, from early in
their runs, and set the pace: each sign-off's other checks ended 46 to 58
minutes after its start.
