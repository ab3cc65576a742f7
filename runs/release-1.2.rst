Release 1.2
===========

Release 1.2 of Serles-BTK is the 110 MHz grade: the function, pads and die
of release 1.1 with the core clock at 9.091 ns, on the grade's layout of
signoff-6 (runs/signoff-6.rst). In signoff-6, ``make signoff`` from a clean
checkout built 1.0 (with the released final DEF), the 1.1 ECO and the grade,
and all three ended SIGNOFF PASS with every project check passing, the
sign-offs run as the separate make targets on that one build. Its clone was
then brought to commit 8372fb1 (after 769dee1, f0af1c8 removed the stale
row of ``tb/pending``, and the grade's sign-off of signoff-6 ran there; the
later commits add records, documents, the rows of ``runs/signoff.csv`` that
signoff-6 wrote, and the schedule of ``make signoff``, none of which a build
stage reads), and::

  signoff run signoff/serles_btk_110.toml --release -j 14 --out build/serles_btk_110/release

ran on the same build, from 20:59 to 21:57 on 15 cores with nothing else
running. The sign-off command ended with::

  PASS  gatesim      24 of 24 items passed, 766 s
  PASS  mutants      2 of 2 items passed, 1310 s
  PASS  drc          3 of 3 items passed, 2608 s
  PASS  lvs          30 of 30 items passed, 3448 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS serles_btk_110: 31 passed; not applicable: frozen, levels, faults

The record check compared the figures with the ``serles_btk_110`` rows that
signoff-6 wrote (commit be97610). ``frozen`` is not applicable because the
grade is a new layout, not an ECO; ``levels`` because no macro is a hardened
block; ``faults`` because no planted fault is listed for the run. Nothing is
open: ``tb/pending`` is absent.

The inputs that the report names include the final GDS
(sha256 b9861c31...d3090f2) and the filled DEF
(sha256 b618f0a9...2744e7) of the grade, built in signoff-6.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, hold (worst mode and corner)
     - +0.318 ns (func, capture and bist at slow), +0.092 ns (func, capture
       and bist at fast); shift +1.730 ns setup, +0.102 ns hold
   * - Core clock, constraints
     - 9.091 ns; every ``set_max_delay`` 9.091 ns at most; 33 exceptions,
       3 of them multicycle paths
   * - Coverage
     - 99.27% of lines, 98.05% of branches
   * - Mutants
     - 29 of 30, 15 of 20 in control logic
   * - Bench
     - 17 of 17 runs at 9.091 ns, ``+test=scanen`` included; 1,000 pixels a
       kcycle, report latency 177 cycles; gatesim 24 of 24
   * - Workload power, IR drop at the load
     - 38.45 mW, 0.28%
   * - Clock insertion and skew (sign-off)
     - 2.773 ns, 0.720 ns (the map collars' branches are late by design;
       the project's check reads 0.323 ns without them, signoff-6)
   * - Utilization, die
     - 53.2%, 2,940 um square
   * - DRC, LVS
     - pass, 0 violations

The project's checks on the grade's layout ran in signoff-6 and were not run
again here, since the layout is the same build.

The release run preceded signoff-7, the first single ``make signoff`` from a
clean checkout (commit f9e12f1) that ran all three sign-offs: it ended SIGNOFF
PASS for 1.0, 1.1 and the grade with every project check passing, rebuilt
the grade's filled DEF with the same sha256 (b618f0a9...2744e7), and its
record check found every figure of the grade again. The release run was not
repeated on the build of signoff-7.

Known weaknesses that the release goes out with are those of 1.1
(runs/release-1.1.rst) and those listed under the grade in
``doc/integration.rst`` and ``doc/design_review.rst`` (R14 to R16): the
equivalence checks hold ``scan_en`` at 0, so only the ``+test=scanen`` bench
run guards the scan-enable wiring; 137 of 28,844 compare points of the RTL
check rest on random cycles; the sign-off command's clock skew includes the
deliberate late branches of the map collars; and the report port's slack,
3.07 ns setup and 3.91 ns hold at slow, is the board's skew bound.
