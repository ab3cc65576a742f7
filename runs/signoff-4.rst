Sign-off of release 1.0 rebuilt and of the release 1.1 ECO
===========================================================

``make signoff SIGNOFF_CORES=12 ECO1_SIGNOFF_ARGS=--record`` ran in a fresh
clone of commit 0b83330 with an empty build folder and an empty HOME, on 15
cores (8 threads for the flow, 12 for the sign-off command). It built release
1.0 from the RTL to the filled GDS and its views (about 20 minutes), signed
it off with ``signoff/serles_btk.toml`` and ran the project's checks on it,
then built the ECO of release 1.1 on the 1.0 database (a few minutes, with
its resynthesis, GDS and views), signed it off with
``signoff/serles_btk_eco1.toml`` with ``--record`` and ran the project's
checks on the 1.1 layout. The whole run took about 4 h 30 min, most of it in
the DRC deck (7,063 s for 1.0 and 6,990 s for 1.1, one thread each).

The final DEF of 1.0 has sha256 ``8533d90f...29907e``, the one of the
released layout: the 1.0 database was rebuilt with the same content after the
test-mode reset constraint moved to a file of its own.

Release 1.0
-----------

The sign-off command ended with::

  PASS  lvs          30 of 30 items passed, 3937 s
  PASS  drc          3 of 3 items passed, 7063 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS serles_btk: 31 passed; not applicable: frozen, levels, faults

and make with ``signoff-1.0: sign-off run and project checks done``. The
record check found every figure of ``runs/signoff.csv`` again, the exception
count of 33 included (runs/eco-1.rst, The 1.0 database). ``lock`` passed
against the locked limits.

Release 1.1
-----------

The sign-off command ended with::

  PASS  bench        17 of 17 items passed, 237 s
  PASS  frozen       6 of 6 items passed, 620 s
  PASS  gatesim      24 of 24 items passed, 980 s
  PASS  lvs          30 of 30 items passed, 3908 s
  PASS  drc          3 of 3 items passed, 6990 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS serles_btk_eco1: 31 passed; not applicable: levels, faults, record

and make with ``signoff-eco1: sign-off run and project checks done``.
``record`` is not applicable in a run that writes the record: this run wrote
the 16 rows of ``serles_btk_eco1`` in ``runs/signoff.csv`` (commit a006e4e).
The goals and the frozen table:

.. list-table::
   :header-rows: 1

   * - Item
     - Bound
     - Measured
   * - cells_added
     - at most 2
     - 1
   * - cells_removed
     - at most 1
     - 0
   * - cells_moved, cells_resized
     - 0
     - 0
   * - nets_rerouted
     - at most 3
     - 3
   * - ports, pins, pin_order, outline, placement, clock_tree
     - unchanged from ``12_fill.def``
     - 0 changes each

Timing
------

Worst setup / hold slack in ns over every path group, with extracted
parasitics and 5% derates. The two layouts gave the same figures in every
mode and corner, to the picosecond:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow (1.08 V, 125 C)
     - Typical (1.2 V, 25 C)
     - Fast (1.32 V, -40 C)
   * - func
     - +0.433 / +0.217
     - +2.828 / +0.138
     - +3.496 / +0.084
   * - shift
     - +2.236 / +0.284
     - +3.309 / +0.172
     - +3.884 / +0.094
   * - capture
     - +0.433 / +0.217
     - +3.309 / +0.138
     - +3.884 / +0.084
   * - bist
     - +0.433 / +0.217
     - +2.828 / +0.138
     - +3.496 / +0.084

Clock skew (sign-off) 0.341 ns, port skew 0.128 ns and worst clock-pin slew
73.9 ps at typical, on both.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Synthesized cells
     - 52,908
     - 52,811 (the patched RTL synthesized again, for equivalence and
       gatesim only)
   * - Placed cells, utilization
     - 64,235, 52.9%
     - 64,236, 52.9%
   * - Wire, vias
     - 4,410,637 um, 517,726
     - 4,410,721 um, 517,733
   * - Workload power (typical)
     - 36.26 mW
     - 36.26 mW
   * - IR drop, workload (sign-off)
     - 3.09 mV, 0.26%
     - 3.09 mV, 0.26%
   * - IR drop at 1.25 times, workload / shift (``make ir-shift``)
     - VDD 0.32% / 0.30%, VSS 0.31% / 0.28%
     - VDD 0.32% / 0.30%, VSS 0.31% / 0.28%
   * - Shift power
     - 29.72 mW
     - 29.71 mW
   * - Core supply pads (``make pad-currents``)
     - 11.5 to 27.2% of the rail each
     - 11.5 to 27.2% of the rail each
   * - Mutants
     - 29 of 30, 15 of 20 in control logic
     - 29 of 30, 15 of 20 in control logic
   * - Coverage
     - 99.27% of lines, 98.05% of branches
     - 99.27% of lines, 98.05% of branches
   * - Bench
     - 16 of 16 runs
     - 17 of 17 runs (``+test=scanen`` added)
   * - Hold buffers
     - 927 cells, 1.03%
     - 927 cells, 1.03%
   * - Signal layers
     - 64,830 nets on Metal1 to Metal5
     - 64,831 nets on Metal1 to Metal5
   * - Scan shift after 1, 2 and 3 capture edges
     - 0 wrong bits
     - 0 wrong bits
   * - Netlist BIST: clean, stuck bit, inverted data
     - 0x000, 0x200, 0x7ff: pass
     - 0x000, 0x200, 0x7ff: pass
   * - Four states after reset
     - pass
     - pass
   * - ``make check-clock``, func, slow
     - insertion 2.41 to 2.79 ns, skew 0.354 ns
     - insertion 2.31 to 2.67 ns, skew 0.361 ns (see below)
   * - DRC, LVS
     - pass, 0 violations
     - pass, 0 violations

The project's clock check estimates wires from placement and took the clock
layers from the database, which the ECO stage stores as Metal4 and Metal5;
with them set back to Metal2 to Metal5 it gave the 1.0 figures on the 1.1
database (runs/eco-1.rst, Bench, equivalence and tests).

The 1.1 run also compared the committed views in ``views/1.1`` with the
built ones (``rebuilt``, 4 of 4), found the pad list equal to
``doc/pads.rst`` (``eco1: the pad list is unchanged``) and read the views
back (``check: pass``).
