First static IR drop, workload and scan shift
=============================================

We took the routed database of run route-1 and solved both rails at the
typical corner (1.2 V, 25 C) for two loads: the dense windows of the bench's
``+test=workload`` run, and continuous scan shift of random data
(``make ir-shift``). Each rail is fed only at its block pins, which lie on the
five core supply bond pads, so the current crosses the pad cells' supply rails
and their straps to the core ring before it reaches the mesh.

The workload's whole run is about 12.2 ms, of which the first 10.8 ms load the
dark and gain maps over SPI. Averaged over the whole run the chip draws
54.6 mW, but over windows 2 to 4 (11,070,000 to 11,776,000 ns), where dense
spots stream at 80 MHz, it draws 62.7 mW, and the macros go from 1.0 to
8.4 mW. The sign-off power check is therefore given that window.

The shift simulation fills the four chains (2,156 or 2,157 flops each) and
then dumps 256 shifts::

  shift: 2208512 flop shifts, 1108333 toggles, rate 0.502, 0 flops stuck
  shift: PASS

Results
-------

Static drop is linear in current, so the drop at each load's own power is
scaled by 1.25 and held to 2% of 1.2 V (24 mV). The pads' own power is left out
of the solve, as the sign-off check does.

.. list-table:: Power without the pads, worst drop and its place
   :header-rows: 1

   * - Load
     - Power (mW)
     - VDD (mV)
     - VSS (mV)
     - x 1.25, worst rail
     - Worst VDD place (um)
   * - Workload, sign-off check
     - 59.1
     - 6.46
     - 5.09
     - 8.07 mV, 0.67%
     - _061748_ (1996, 1153)
   * - Workload, ``make ir-shift``
     - 44.6
     - 5.58
     - 4.54
     - 6.98 mV, 0.58%
     - clkbuf_4_1_0__000655_ (1646, 850)
   * - Shift, ``make ir-shift``
     - 32.4
     - 4.20
     - 3.44
     - 5.25 mV, 0.44%
     - load_slew20811 (1168, 1410)

::

  ir: pass VDD, 6.98 mV (0.58%) against 24.0 mV (2.00% of 1.20 V)
  ir: pass VSS, 5.67 mV (0.47%) against 24.0 mV (2.00% of 1.20 V)

Both rails pass with a wide margin, and the workload is the heavier load. The
worst VSS place of the workload is the same clock buffer in both solvers
(clkbuf_6_48__f__000653_ at 1244, 1670).

The layout tool puts the workload at 49.1 mW with the pads, against the sign-off
check's 62.7 mW. The difference is almost all in the scan flops, whose clock
pin has conditional internal power (sdfrbpq_1 in u_spi_slave: 2.15 uW against
3.25 uW with the same activity), so the sign-off figure is the one to quote.
In shift the clock pins behind the group gates take their activity from the
clocks instead of the dump (7.5e7 transitions per second against the 5e7 of a
25 MHz clock), which overstates the shift clock power.

Feeds
-----

With the whole-run workload activity and the pads' power included, a feed at
every node of TopMetal2 gives 1.16 mV on VDD against 4.77 mV from the pads, so
only the pad feed is meaningful. With the pads' power left out, feeding from
the west and east pads alone gives 4.70 mV against 4.53 mV from all five, and
the south and north pads alone give 10.5 mV. The grid has no strap from the
pad ring to the core ring on the south and north edges, and on the west and
east edges a 20 um VSS strap sits where each VDD pad's own strap would be. So
the current of every VDD pad, and of the south and north VSS pads, runs along
the pad ring to the straps of nearby pads and fillers. The drop does not need
it, but straps at the supply pads of every edge would make all five pads
count.

Change after this run
---------------------

The layout tool's own solve of the workload read sign-off's activity table,
a file of the sign-off command's own folder, and the two solvers disagreed by
22% on the same activity. ``make ir-shift`` now takes the workload's drop on
each rail from the ``ir`` items of the sign-off report
(``flow/ir_workload.py``) and solves only the shift load itself, so the
``make ir-shift`` workload row above is not produced any more.

Checks on bad input
-------------------

Each of these made ``ir-shift`` or its parts fail:

- the limit scaled down (``IR_DROP_PCT=0.4``): ``ir: FAIL VDD, 6.98 mV (0.58%)
  against 6.0 mV (0.50% of 1.20 V)``, exit 2 from make
- no workload activity (the check as first written); with the workload from
  the sign-off report, a report without the ``ir`` check gives
  ``ir: FAIL, no power and ir checks in ...``
- a missing VCD: ``ir: FAIL, no .../none.vcd``
- the dump read under the wrong scope: ``ir: FAIL, shift activity covers 3.5%
  of the pins``
- no workload result beside the shift one: ``ir: FAIL, no result of the
  workload load``
- a window of no shifts: ``shift: ... rate nan, 8627 flops stuck``,
  ``shift: FAIL``

Not checked
-----------

Current density is not judged. The dump comes from a simulation without cell
delays, so glitch power is missing in both loads. The pad ring is modelled by
the pad cells' pin shapes, and the bond wires and package are ideal. The figures of this record are those of the route-1 database; the final
layout's are in the sign-off record.
