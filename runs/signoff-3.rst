Sign-off of the final layout
============================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit acdf788
with an empty build folder, on 15 cores (8 threads for the flow, 13 for the
sign-off command). It built the chip from the RTL to the filled GDS in about
25 minutes, then ran the whole sign-off and the project's checks. The sign-off
command ended with::

  PASS  lvs          30 of 30 items passed, 2565 s
  PASS  drc          3 of 3 items passed, 4183 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS serles_btk: 29 passed; not applicable: lock, frozen, levels, faults, record

and every project check passed (``signoff: sign-off run and project checks
done``). Its figures were written to ``runs/signoff.csv`` (commit f41814b). The
layout is the one of run F in route-3: the DEF of this build has the same
content as that run's. A first attempt, with ``--release --record`` together,
built the same layout and passed every project check that does not read the
sign-off run, but the command refuses the pair (``CI and releases compare
figures with the record; write it in a run of your own``), so the record was
written in this run and the release in the next.

Timing
------

Worst slack in ns over every path group, with extracted parasitics at each
corner (maximum RC at slow, minimum at fast) and 5% derates. No path fails, so
the total negative slack is 0 in every mode and corner.

.. list-table:: Setup / hold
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

Clocks
------

From the clk pad, by ``make check-clock`` (insertion and skew of one edge,
without derates) and by sign-off (``clock_skew_ns``, the spread over every
sink of a clock with derates):

.. list-table::
   :header-rows: 1

   * - Mode
     - Insertion, slow
     - Insertion, fast
     - Skew, slow (check / sign-off)
     - Skew, fast (check / sign-off)
   * - func, capture, bist
     - 2.41 to 2.79 ns
     - 1.07 to 1.35 ns
     - 0.354 / 0.341 ns
     - 0.275 / 0.190 ns
   * - shift
     - 2.41 to 2.79 ns
     - 1.07 to 1.35 ns
     - 0.354 / 0.283 ns (G1)
     - 0.275 / 0.161 ns (G1)

Port skew (report flops against the mean clock arrival) is 0.128 ns and the
worst clock-pin slew at typical 73.9 ps.

Power and IR drop
-----------------

The workload is the dense windows of ``+test=workload`` at an 80 MHz pixel
clock, at the typical corner (sign-off's power and ir checks). Shift is
continuous shift at a toggle rate of 0.502 (``make ir-shift``). The drop is
the worst over the rail, and the limit is 2% of 1.2 V at 1.25 times the load.

.. list-table::
   :header-rows: 1

   * - Load
     - Power, without pads
     - VDD drop x 1.25
     - VSS drop x 1.25
   * - Workload
     - 32.62 mW (36.26 mW with the pads)
     - 3.86 mV, 0.32%
     - 3.77 mV, 0.31%
   * - Shift
     - 29.72 mW (43.01 mW with the pads)
     - 3.62 mV, 0.30%
     - 3.30 mV, 0.28%

Against signoff-1 (no functional clock gates, a 2,176 um core and the old
grid), the workload fell from 59.1 to 32.6 mW without the pads and its VDD drop
from 6.46 to 3.09 mV. Shift moved from 32.4 to 29.7 mW, since the gates are
open in shift. The clock network takes 7.6 mW of the workload's 36.3 mW, the
flops 15.1 mW and the SRAMs 8.4 mW.

Each core supply pad carries current (``make pad-currents``, workload):

.. list-table::
   :header-rows: 1

   * - Pad
     - VDD
     - VSS
   * - south
     - 7.39 mA, 27.2%
     - 6.60 mA, 24.3%
   * - west
     - 6.23 mA, 22.9%
     - 6.75 mA, 24.8%
   * - north
     - 3.65 mA, 13.4%
     - 3.13 mA, 11.5%
   * - east, north end
     - 4.25 mA, 15.6%
     - 4.38 mA, 16.1%
   * - east, south end
     - 5.66 mA, 20.8%
     - 6.33 mA, 23.3%
   * - total
     - 27.19 mA
     - 27.19 mA

Area and layout
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 2,940 um square (8.64 mm2), core 2,258 x 2,260 um
   * - Utilization after the ECO
     - 52.9% (cells 1.067 mm2, macros 1.632 mm2)
   * - Hold buffers
     - 927 cells, 1.03% of the cell area (shift 0.12%, capture 0.01%,
       functional 0.91% by ``make hold-report``)
   * - Cells
     - 52,908 synthesized, 64,235 placed
   * - Wire
     - 4.41 m on Metal2 to Metal5, 0 router violations
   * - DRC, LVS
     - pass in the kit's decks, 0 violations
   * - Signal layers
     - ``make check-layers``: 64,830 routed nets on Metal1 to Metal5, 52 port
       pins above them on bond pads

Simulations of the final netlist
--------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Scan shift (``make scan``)
     - chains of 2,160, 2,160, 2,159 and 2,159 flops; load, flush and unload
       with 0 wrong bits, after 1, 2 and 3 capture edges
   * - Memory BIST (``make bist-sim``)
     - pass on a clean run, on a planted stuck bit and on inverted data
   * - Four states after reset (``make xcheck``)
     - pass, no control output unknown
   * - Bench on the synthesized and final netlists (sign-off gatesim)
     - 22 of 22 pass

Bench, coverage and mutants
---------------------------

At acdf788 the bench passed 16 of 16 runs, coverage was 99.04% of lines and
97.75% of branches, and mutants 29 of 30 and 15 of 20 in control logic. The
testbench changed after that commit (the tracks run reaches the position
clamps, runs/mutants-2.rst).
