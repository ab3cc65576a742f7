ECO 1: scan_en qualified with test_mode (release 1.1)
=====================================================

Release 1.1 adds one and2 cell after the ``scan_en`` pad, so that ``scan_en``
acts only while ``test_mode`` is high (design review finding H1). The plan in
``eco/eco1/README.rst`` was written before the stage ran through make, and
the goals of ``signoff/serles_btk_eco1.toml`` were bounded from it. The
figures below are from signoff-4, ``make signoff`` from a clean checkout of
commit 0b83330, which rebuilt 1.0, ran the ECO on it and signed off both
layouts (runs/signoff-4.rst). A first run of the same stage and sign-off on the
working tree of commit bb9d53f gave the same layout and figures.

The 1.0 database
----------------

The test-mode reset constraint moved to a file of its own with its new reason
(commit 6fe57eb). Its commands are unchanged, and the 1.0 database rebuilt
from it is the released one byte for byte: every stage's ``.odb`` from
``1_floorplan`` to ``12_fill`` compared equal with the release build, and the
final DEF has sha256 ``8533d90f...29907e`` in both.

The stage
---------

``flow/eco1.tcl`` read ``12_fill.odb`` and printed::

  eco1: scan_en pad drives 1 loads on _000691_, test_mode pad drives _000742_
  eco1: gate in place of FILLER_597_2463 (sg13g2_fill_8) at 1523.52 2596.86
  eco1: 3 nets to route again: _000691_, _000742_, eco1_scan_en
  eco1: 0 router violations, 0 antenna violations, 0 wiring faults

The incremental global and detailed routes took under a minute, found no
antenna violation, and the refill placed one filler in the two free sites.
The new wires are on the top core row under the two pads (``doc/img/eco1.png``,
``make eco1-picture``).

.. list-table:: Frozen figures against the plan
   :header-rows: 1

   * - Figure
     - Planned (goal)
     - Measured
   * - Cells added
     - 2
     - 1 (the gate; the check counts no filler)
   * - Cells removed
     - 1
     - 0 (the filler it gave way to is not counted)
   * - Cells moved, resized
     - 0
     - 0
   * - Nets rerouted
     - 3
     - 3
   * - Ports, pins, pin order, outline, placement, clock tree
     - unchanged
     - 0 changes each

Timing, power and drop
----------------------

Worst setup and hold slack in ns, with extracted parasitics, by sign-off. Each
cell gives setup / hold, and 1.0 and 1.1 are equal to the picosecond in every
mode and corner, because ``test_mode`` and ``scan_en`` are held by case
analysis in every mode and no timed path runs through the gate.

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow
     - Typical
     - Fast
   * - func
     - +0.433 / +0.217
     - +2.828 / +0.138
     - +3.496 / +0.084
   * - shift
     - +2.236 / +0.284
     - +3.308 / +0.172
     - +3.884 / +0.094
   * - capture
     - +0.433 / +0.217
     - +3.308 / +0.138
     - +3.884 / +0.084
   * - bist
     - +0.433 / +0.217
     - +2.828 / +0.138
     - +3.496 / +0.084

.. list-table:: Power and IR drop, both releases
   :header-rows: 1

   * - Load
     - Power without pads
     - VDD drop x 1.25
     - VSS drop x 1.25
   * - Workload (sign-off)
     - 32.62 mW (36.26 mW with the pads)
     - 3.86 mV, 0.32%
     - 3.77 mV, 0.31%
   * - Shift (``make ir-shift``)
     - 29.71 mW (43.00 mW with the pads)
     - 3.62 mV, 0.30%
     - 3.30 mV, 0.28%

The shift figures of 1.0 in signoff-3 were 29.72 mW and 43.01 mW; the drops
are the same. Every core supply pad carries 11.5 to 27.2% of its rail in both
layouts.

The stage also measured the latest arrival of ``scan_en`` at any load, with
the test inputs free, at the slow corner: 10.941 ns before and 11.056 ns
after, at an SRAM's ``A_MEN``. Both pins are static within a mode, so this is
the time the tester leaves between changing ``scan_en`` and the next mode's
first edge. The interface specification gives the figure but no rule for it.
The gate's pins see edges of 0.04 to 0.19 ns, and sign-off's electrical check
passes.

Bench, equivalence and tests
----------------------------

The run ``+test=scanen`` runs traffic with ``scan_en`` high from before the
reset (maps loaded, three 32 x 16 windows of 24 to 32 spots, records, table
and registers checked against the model), then toggles ``scan_en`` every 3 to
7 cycles through map and table writes and three more windows. On the 1.0 RTL
(the bench patch alone, ``signoff run ... --only design,bench``) it failed
once, as it must::

  FAIL  bench        16 of 17 items passed, 45 s
        fail run/test=scanen: BENCH FAIL, after: ERROR 31215.0 ns scanen:
        BIST pins done 0 fail 1 without a BIST run

On 1.0, ``scan_en`` opens the test enable of the BIST sequencer's clock gate,
and the sequencer leaves idle and runs a March test by itself; with that check
taken out in a scratch copy, the run also saw the maps and records read as 0
and the reports never arrive. On 1.1 it ends ``run scanen: 6 windows, 6
reports, no errors`` in about 1 s of Verilator. Sign-off's gatesim passes all
12 runs on the resynthesized netlist and on the ECO's final netlist (24 of
24).

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the 1.1 layout
   * - Equivalence with the resynthesized 1.1 RTL, RTL check
     - pass (scan held off, as in 1.0)
   * - Mutants
     - 29 of 30, 15 of 20 in control logic, the same survivors as 1.0 (9, 94,
       96, 100, 104, 110)
   * - Coverage
     - 99.27% of lines, 98.05% of branches
   * - Clock (``make check-clock``)
     - insertion 2.31 to 2.67 ns at slow, skew 0.361 ns (rising) and 0.276 ns
       (falling); sign-off skew 0.341 ns, port skew 0.128 ns
   * - Hold buffers, utilization
     - 927 cells, 1.03%; 52.9%
   * - Signal layers
     - 64,831 routed nets on Metal1 to Metal5 (one more than 1.0)
   * - Scan shift
     - every chain after 1, 2 and 3 capture edges, 0 wrong bits
   * - Netlist BIST
     - clean, planted stuck bit and inverted data pass
   * - Four states after reset
     - pass
   * - Pad list
     - equal to ``doc/pads.rst``
   * - DRC, LVS
     - pass, 0 violations

``make check-clock`` times the tree with wires estimated from placement, and
on the ECO's database it read about 0.1 ns less insertion than on 1.0 (2.41
to 2.79 ns, skew 0.354 and 0.353 ns), although the tree and its wires are
unchanged and sign-off's clock figures from extracted parasitics are equal in
both. The cause is a setting that the database stores: the ECO stage sources
the routing scripts' layer rule, which keeps clock nets on Metal4 and Metal5,
and the estimate takes its clock wire resistance and capacitance from the
clock layers that the database names, while ``12_fill`` was written with
Metal2 to Metal5 for clocks. The same check, with only the clock layers of
the ECO's database set back to Metal2 to Metal5 in a scratch copy, gave the
1.0 figures to the picosecond (func, slow: 2.406 to 2.786 ns, skew 0.354 and
0.353 ns). The estimate is a check of the project's; on both layouts it
passes with room (limits 3.5 ns and 0.6 ns).

Mutant 110 (``~scan_en`` stuck at 1 in an SRAM wrapper) was explained in
runs/mutants-2.rst as living only in the state that 1.0 forbade (``scan_en``
high, ``test_mode`` low). In 1.1 that state gives the core a low scan enable,
so the mutant now lives only in shift, where no functional test reaches the
SRAMs; it stays a listed survivor.

Checks of the project's own
---------------------------

``flow/eco_sources.py`` was seen to fail on a bad input: a copy of the RTL
patch with one context line changed stopped with ``does not apply cleanly``
and a reject file, and the RTL patch given twice stopped the same way. The
pad list comparison (``make eco1-pads``) failed on a copy of ``doc/pads.rst``
with one pad renamed (``differ: byte 7343, line 371``). The comparison that
keeps the die, run by hand on a copy of ``12_fill.def`` with its DIEAREA moved
by 10 units, stopped with ``eco1: the die moved``. It would pass two DEFs that
both lack a DIEAREA line; the flow writes one into every DEF.

Not done
--------

The ECO's scan enable reach of 11.1 ns is longer than one ``clk`` period, as
1.0's was; no tester rule for it was added.
