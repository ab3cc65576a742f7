Release 1.0
===========

Release 1.0 of Serles-BTK is the layout of signoff-3 at commit d6599cc. In the
clone of signoff-3, brought to d6599cc (the commits after acdf788 change the
testbench, the documents and scripts that the layout does not read, so make
rebuilt no stage), ``make signoff SIGNOFF_ARGS=--release`` ran the sign-off
command with the release bars and the project's checks again. The sign-off
command ended with::

  PASS  drc          3 of 3 items passed, 1794 s
  PASS  lvs          30 of 30 items passed, 2382 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS serles_btk: 30 passed; not applicable: lock, frozen, levels, faults

and make with ``signoff: sign-off run and project checks done``. The record
check found every figure of ``runs/signoff.csv`` (written by signoff-3) again.
``lock`` is not applicable because the clone has no locked originals beside
it to compare with (the committed limits are the locked ones), ``frozen``
because the configuration freezes nothing, ``levels`` because no macro is a
hardened block, and ``faults`` because no planted fault is listed for the
run. Nothing is listed in ``signoff/pending``.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, hold (worst mode and corner)
     - +0.433 ns, +0.084 ns
   * - Coverage
     - 99.27% of lines, 98.05% of branches
   * - Mutants
     - 29 of 30, 15 of 20 in control logic
   * - Bench
     - 16 of 16 runs, 71 s
   * - Workload power, IR drop at the load
     - 36.3 mW, 0.26%
   * - Clock skew (sign-off)
     - 0.341 ns
   * - Utilization, die
     - 52.9%, 2,940 um square
   * - DRC, LVS
     - pass, 0 violations

The project's checks repeated the figures of signoff-3: hold buffers 1.03%,
utilization 52.9%, IR drop at 1.25 times 0.32% (VDD) and 0.31% (VSS), every
core supply pad over 10% of its rail, scan, BIST and four-state runs on the
final netlist passing, signal layers on Metal1 to Metal5, and the views
reading back.

Known weaknesses that the release goes out with are listed in
``doc/integration.rst`` (Open and unchecked) and ``runs/mutants-2.rst``: the
timing models cover the functional mode only, the IOVDD rail was not analysed
for drop, and four mutant survivors (9, 94, 96, 110) are explained but neither
caught nor proved harmless.
