Sign-off of 1.0, 1.1 and the 110 MHz grade from a clean checkout (signoff-6)
=============================================================================

``make signoff GRADE110_SIGNOFF_ARGS=--record`` started at 14:44 in a fresh
clone of commit 769dee1 with an empty build folder and an empty HOME, on 15
cores and 48 GB. It built release 1.0 and the 110 MHz grade from the RTL to
the filled GDS side by side, then the 1.1 ECO on the 1.0 database and the
views of all three, in 28 minutes (to 15:12). This is the first clean build
of the grade with the fixed scan swap (08ba773) and the tree stage's fanout
fix (56045d1).

The 1.0 final DEF has the released sha256::

  released-def: sha256 8533d90f6008a2d15e4f29cec7f443278936ed7b757e23fa9fcbbe876c29907e of build/serles_btk/layout/12_fill.def
  released-def: pass, the DEF of release 1.0

How the sign-offs ran
---------------------

The recipe of that commit runs the three sign-offs one after another with 14
cores each. The sign-off of 1.0 started at 15:12. By 16:09 (3,426 s) 28 of its
groups had passed, the layout-versus-schematic check included, and from then
on it ran only the rule deck, a single thread, with 14 GB resident. At that
rate the three one after another would have ended after the session's time,
so the remaining sign-offs were started by hand as the recipe's own make
targets, in the same clone and build:

- 16:35, ``make signoff-110 SIGNOFF_CORES=8 GRADE110_SIGNOFF_ARGS=--record``;
- 16:37, ``make signoff-eco1 SIGNOFF_CORES=7``, by a script meant to stop make
  signoff once it reached the 1.1 sign-off. The script matched make's own
  command line instead and stopped make signoff at once, so the 1.0 sign-off
  was killed in its rule deck after 85 minutes, with no verdict.

The first sign-off of the grade then failed one item only::

  FAIL  gatesim      24 of 25 items passed, 1362 s
        fail pending/*: nothing fails under the pending row serles_btk_110:gatesim: remove the row

Every gate-level run passed, ``+test=scanen`` on the final netlist included,
and the row of ``tb/pending`` that listed that run as open failed because
nothing failed under it. The row was removed (commit f0af1c8, which touches
only ``tb/pending``; the clone also took a951812, a change of
``doc/spec.rst``), that sign-off was stopped at 17:03, and it ran again from
17:04 with the same command. The sign-off of 1.0 was started again with 14
cores when that of 1.1 had ended (18:52).

Release 1.1
-----------

``signoff/serles_btk_eco1.toml`` with 7 cores, 16:37 to 18:49::

  PASS  lvs          30 of 30 items passed, 4445 s
  PASS  mutants      2 of 2 items passed, 4482 s
  PASS  drc          3 of 3 items passed, 7913 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS serles_btk_eco1: 32 passed; not applicable: levels, faults

and make with ``signoff-eco1: sign-off run and project checks done`` (18:52).
The project's checks read as in signoff-4: clock insertion 2.672 ns and skew
0.361 ns at slow, hold buffers 1.03%, utilization 52.9%, ``scan_en`` 11.06 ns
and ``test_mode`` 12.04 ns against the rule of 40 ns, scan, netlist BIST,
four states, IR drop, pad currents and views passing.

Release 1.2, the 110 MHz grade
------------------------------

``signoff/serles_btk_110.toml`` with 8 cores and ``--record``, 17:04 to
19:06::

  PASS  gatesim      24 of 24 items passed, 1620 s
  PASS  lvs          30 of 30 items passed, 4138 s
  PASS  drc          3 of 3 items passed, 7294 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS serles_btk_110: 30 passed; not applicable: frozen, levels, faults, record

and make with ``signoff-110: sign-off run and project checks done`` (19:13).
``record`` is not applicable in a run that records; the run rewrote the
grade's rows of ``runs/signoff.csv`` (commit be97610). The gate-level group
ended 27 minutes into the run, where in signoff-5 it ended after 105 with
time-outs. The workload runs of the final netlist took 110 to 289 s each
(from the times of their logs), against 1,171 to 1,369 s on the layout of
signoff-5 (runs/gatesim-110.rst), so the tenfold slowdown of that netlist
is not seen on this one. Which of the changes between the two layouts
removed it was not established, so the cause given in the comment on
``patience`` in ``signoff/serles_btk_110.toml`` (lockup latches after wide
cones) is unconfirmed. ``patience = 3`` and its comment stay as they are
until the release run, so that the release is judged by the configuration
that signed the grade off.

.. list-table:: Sign-off figures of the grade (signoff-6)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, worst mode and corner
     - +0.318 ns at slow, ``u_moment1`` ``A_DOUT[55]`` to ``u_moment2``
       ``A_DIN[11]`` in func, capture and bist
   * - Hold, worst mode and corner
     - +0.092 ns at fast, ``u_core.u_spot_filter.line_word[10]`` to the line
       buffer's ``A_DIN[26]``
   * - Shift setup and hold
     - +1.730 ns at slow, +0.102 ns at fast
   * - Planned paths, worst of func, capture and bist, at slow (setup) and
       fast (hold)
     - map read (paths into ``map_word_q``) +0.607 and +0.136 ns; moment
       update (into the moment SRAMs' ``A_DIN``) +0.318 and +0.131 ns; map
       BIST compare (into the map collars' ``mismatch``) +0.359 and +0.176 ns
   * - Report port at slow and fast (func)
     - setup +3.07 and +3.87 ns, hold +3.91 and +4.05 ns
   * - Power, workload window
     - 38.45 mW, 34.46 mW without the pads
   * - Static IR drop at the load
     - 0.280% (3.35 mV)
   * - Clock (sign-off)
     - latest arrival 2.773 ns, clock_skew_ns 0.720 (with the late collar
       branches), port skew 0.222 ns
   * - Mutants, coverage
     - 29 of 30 and 15 of 20 caught; 99.27% of lines, 98.05% of branches
   * - Cells, utilization
     - 54,854 synthesized, 66,077 placed; 53.2%
   * - DRC, LVS, router
     - 0 violations, pass, 0 violations

The slacks come from the sign-off command's timing tables
(``timing/MODE/CORNER/sta.tsv`` in its output), taking the worst path into
each group of endpoints named above.

.. list-table:: Project checks of the grade in signoff-6
   :header-rows: 1

   * - Check
     - Result
   * - Clock insertion, skew (slow, every mode)
     - 3.041 ns at most, skew 0.323 ns rising and 0.391 ns falling; late
       branches (44 sinks) 0.471 ns after the other sinks at slow, 0.215 ns
       at fast
   * - Hold buffers, utilization
     - 1.63% (1,423 cells; 1,248 on functional paths, 165 on shift paths,
       10 on capture paths), 53.2%
   * - Signal layers
     - 66,676 routed signal nets on Metal1 to Metal5, 52 port pins above
       them on bond pads
   * - Test pins
     - ``scan_en`` 7.68 ns, ``test_mode`` 10.40 ns, rule 40 ns
   * - Scan shift, 1 to 3 capture edges
     - pass on every chain
   * - Netlist BIST
     - clean 0x000, stuck bit in ``u_moment2`` 0x200, inverted 0x7FF
   * - Four states after reset
     - no control output unknown
   * - IR drop at 1.25 times
     - workload 0.35% (VDD) and 0.33% (VSS), shift 0.30% and 0.28%
   * - Pad currents
     - 11.9 to 26.6% of its rail on each core supply pad
   * - Pad list
     - equal to ``doc/pads.rst``
   * - Views
     - pass

``scan_en`` now reaches its loads 4.4 ns sooner than on the layout of
signoff-5, since the scan flops take the buffered, ``test_mode``-qualified
enable instead of the pin's own net.

Release 1.0
-----------

The first sign-off of 1.0 passed these groups before it was killed in its
rule deck: lock, rebuilt, design, size, structure, placement, antenna,
bench, grid, equiv, coverage, parasitics, electrical, slack, crossings,
corners, macros, exceptions, clocks, constrained, sdc, gatesim, routing,
power, ir, mutants, rtl and lvs (``frozen`` not applicable). Its drc group
and its project checks did not run. The second sign-off of 1.0, with 14
cores from 18:52, ended at 20:40::

  PASS  lvs          30 of 30 items passed, 3478 s
  PASS  drc          3 of 3 items passed, 6179 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS serles_btk: 31 passed; not applicable: frozen, levels, faults

Its project checks then ran on the same layout and all passed; make
ended with ``signoff-1.0: sign-off run and project checks done`` and status
0:

- clock, each mode at slow and fast: insertion 2.672 ns at slow (1.284 ns
  at fast) against 3.5 ns, skew 0.361 ns at slow (0.262 ns at fast)
  against 0.6 ns, 8,078 sinks (8,678 in shift and capture), each on a
  buffer or inverter;
- area: hold buffers 1.03% (limit 8%), utilization 52.9% (53 +- 1);
- layers: 64,830 routed signal nets on Metal1 to Metal5, the 52 port pins
  above Metal5 on their bond pads;
- test pins: ``scan_en`` 10.94 ns and ``test_mode`` 12.02 ns at their
  latest loads, against the 40 ns rule;
- scan: chains of 2,160, 2,160, 2,159 and 2,159 flops, 0 bits wrong in
  the flush and after 1, 2 and 3 capture edges;
- netlist BIST: clean 0x000, planted fault 0x200, inverted data 0x7ff, as
  expected;
- four-state run: PASS;
- IR drop: 0.32% on VDD and 0.31% on VSS at 1.25 times the heavier load,
  against 2%; pad currents: every core supply pad carries at least 10% of
  its rail;
- pad list: 70 pads on their planned sides, equal to ``doc/pads.rst``;
- views: abstract and timing models at slow, typical and fast pass their
  check.

Memory and time
---------------

Free memory was logged once a minute. One sign-off with 14 cores peaked at
24.4 GB, during its LVS step; the sign-off command itself holds about 9.5 GB
from its first half hour to its end, and the rule deck 4 GB more. The 1.1
sign-off with 7 cores and the grade's with 8, started 27 minutes apart,
peaked together at 44.7 GB of the 47 GB, when the first was at the end of
its LVS step and the second in its own; once both were in their rule decks
they held 29 GB. Each rule deck took 100 to 110 minutes of one thread while
another sign-off ran (2 h 12 min for 1.1 and 2 h 2 min for the grade, end
to end).

Changes after this run
----------------------

- ``make signoff`` starts each sign-off, with 14 cores, once the one before
  it has passed its LVS step (``flow/signoff_schedule.sh``, commit f0b2305),
  so two overlap only while the earlier one is in its rule deck and no two
  are in their heavy part together. By the step times above the three then
  take about 1 h + 1 h + 2 h after the 28 minutes of builds, where one after
  another they take about six hours. This schedule has not yet run from a
  clean checkout. With a stand-in for make that failed the 1.1 target, it
  started the next target after the 1.0 stand-in printed its LVS line, ran
  all three, named 1.1 as failed and exited with status 1.
- ``tb/pending`` is removed: nothing is open.

Not run
-------

The release run of 1.2 (``signoff run signoff/serles_btk_110.toml
--release``), which waits for all three configurations to end SIGNOFF PASS
from one clean checkout.
