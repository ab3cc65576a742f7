Release 1.1
===========

Release 1.1 of Serles-BTK is the layout of the ECO in signoff-4: release 1.0
with one and2 cell under the ``scan_en`` pad (runs/eco-1.rst). After
signoff-4 had ended SIGNOFF PASS for both configurations with every project
check passing, its clone was brought to commit 7329ad3 (the commits after
0b83330 add records and documents, which no stage reads, and the rows of
``runs/signoff.csv`` that signoff-4 wrote), and::

  signoff run signoff/serles_btk_eco1.toml --release -j 14 --out build/serles_btk_eco1/release

ran on the same build. The sign-off command ended with::

  PASS  frozen       6 of 6 items passed, 435 s
  PASS  drc          3 of 3 items passed, 2570 s
  PASS  lvs          30 of 30 items passed, 3717 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS serles_btk_eco1: 32 passed; not applicable: levels, faults

in about 62 minutes.

The record check compared the figures with the ``serles_btk_eco1`` rows that
signoff-4 wrote. ``levels`` is not applicable because no macro is a
hardened block, and ``faults`` because no planted fault is listed for the
run. Nothing is listed in ``signoff/pending``.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, hold (worst mode and corner)
     - +0.433 ns, +0.084 ns; every mode and corner as in signoff-4
   * - Frozen against 1.0; goals
     - 0 changes in ports, pins, pin order, outline, placement and clock tree; 1 cell added, 0 removed, moved or resized, 3 nets rerouted
   * - Coverage
     - 99.27% of lines, 98.05% of branches
   * - Mutants
     - 29 of 30, 15 of 20 in control logic
   * - Bench
     - 17 of 17 runs, ``+test=scanen`` included; gatesim 24 of 24
   * - Workload power, IR drop at the load
     - 36.3 mW, 0.26%
   * - Clock skew (sign-off)
     - 0.341 ns
   * - Utilization, die
     - 52.9%, 2,940 um square
   * - DRC, LVS
     - pass, 0 violations

The project's checks on the 1.1 layout ran in signoff-4 and were not run
again here, since the layout is the same build.

Known weaknesses that the release goes out with are those of 1.0
(``doc/integration.rst``, Open and unchecked, and ``runs/mutants-2.rst``),
and, from the ECO: the specification gives the tester no settling time for
``scan_en``, which reaches its last load 11.1 ns after it changes; mutant 110
now lives only in shift; and the project's placement-estimate clock check
reads the clock layers stored in the database (runs/eco-1.rst).
