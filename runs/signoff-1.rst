First whole sign-off run
========================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10`` ran the sign-off
command on the filled GDS with seal ring (commit 0408b21, layout 12_fill) in
all four modes, func, shift, capture and bist, at the slow, typical and fast
corners with parasitics extracted by the command itself, and then the
project's own checks on the same layout. It took 68 minutes, of which the DRC
deck took 66 and LVS 34, side by side with the other checks.

The command passed 28 checks and failed one item::

  FAIL  routing      5 of 6 items passed, 686 s
        fail top_layer: 52 nets above Metal5: bist_done on TopMetal2 at 2203.000 2755.000 um,
             bist_fail on TopMetal2 at 2283.000 2755.000 um, clk on TopMetal2 at 360.000 105.000 um ...
  PASS  drc          3 of 3 items passed, 3969 s
  PASS  lvs          30 of 30 items passed, 2065 s
  figures: setup_slack_ns=0.023212 hold_slack_ns=0.004619 power_mw=63.248 ...
  SIGNOFF FAIL serles_btk (not signed off): 28 passed; failed: routing

The 52 nets are the chip's ports. Each one's only shape above Metal5 is its
port pin on the bond pad's TopMetal2, where the bond pad joins the pad cell,
and no signal wire or via of the layout leaves Metal1 to Metal5. A pad ring
can join its bond pads on no other layer, so the item stands in
``signoff/pending`` as a ``tool:`` row, and ``make check-layers`` checks the
wires and the pins in its place. The pending list was written after this run
started, so the run's verdict is FAIL rather than OPEN.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +0.023 ns
   * - Hold slack, worst mode and corner
     - +0.005 ns (shift, fast: ``scan_in[2]`` to the first flop of its chain)
   * - Power, dense windows of ``+test=workload``, typical
     - 63.2 mW (3.6 mW of it in the pads)
   * - Static drop at that power
     - 0.54% on VDD (6.51 mV), 0.42% on VSS; limit 1.6%
   * - Utilization
     - 59.0%
   * - Wire length
     - 5.22 m
   * - Coverage
     - 99.3% of lines, 98.2% of branches
   * - Mutants
     - 30 of 30, 16 of 20 in control logic (survivors 93, 96, 100, 106 as in
       mutants-1)
   * - Gate-level runs of the bench
     - 22 of 22 pass on the synthesized and the final netlist
   * - Clock latency, skew, port skew (sign-off's figures)
     - 2.63 ns, 0.98 ns, 0.49 ns

The project's checks on 12_fill:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-clock``, 4 modes at slow and fast
     - pass: insertion at most 2.94 ns (limit 3.5), skew at most 0.31 ns over
       the rising-edge sinks (limit 0.6), no clock transition limit in the SDC
   * - ``check-area``
     - hold buffers 6.04% of cell area (pass, limit 8%); utilization 59.0%
       against 53 +- 3 (FAIL)
   * - ``check-layers``
     - pass: 77,050 routed signal nets on Metal1 to Metal5, 52 port pins on
       their bond pads
   * - ``scan``
     - pass: every chain flushed, loads after 1, 2 and 3 capture edges exact
   * - ``bist-sim``
     - pass: BIST_RESULT 0x000 clean, 0x200 with a stuck read bit in u_moment2,
       0x7FF with BIST_INVERT
   * - ``xcheck``
     - pass: no control output unknown in or after reset
   * - ``ir-shift``
     - pass: workload 0.68% and shift 0.46% on VDD at 1.25 times, 0.53% and
       0.35% on VSS, against 2%
   * - ``pads``
     - pass: 70 pads on their planned sides

The run exposed a fault of ``make signoff`` itself: the clock, area and layer
checks ran in one make call, so the utilization failure skipped the layer
check, which was then run by hand (pass). They now run as separate steps.

Open after this run: the routing row above, utilization 59% against 53%
(route-2 gives the cause), and the sign-off skew figure of 0.98 ns, which has
no limit in the command and which we have not traced to its pins; the
project's own skew check reads 0.31 ns.
