First layouts of the gated netlist
==================================

These runs took the RTL with the functional clock gates, the floorplan sized
for 53%, the straps of all ten core supply pads and the corner extraction
through the whole flow for the first time (``make gds`` at 8 threads, about
12 minutes a run on this machine). Each was judged with ``make check-area``
and with ``signoff run --only slack,electrical,clocks`` on its filled DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Utilization
     - Hold buffers
     - Sign-off setup / hold (ns)
     - clock_skew_ns
     - port_skew_ns
   * - A
     - commit 6b5267c as it stood
     - 52.0%
     - 870 (0.99%)
     - +0.382 / +0.081
     - 0.621
     - 0.450
   * - B
     - latches moved up their branches, left in place
     - 53.6%
     - 2,741 (3.62%)
     - not run
     - not run
     - not run
   * - C
     - latches beside their new driver
     - 52.9%
     - 984 (1.17%)
     - +0.372 / +0.088
     - 0.681
     - 0.457
   * - F
     - report inverter lifted too (commit feb802e)
     - 52.9%
     - 927 (1.03%)
     - +0.433 / +0.084
     - 0.341
     - 0.128

Runs D and E stopped in the tree stage and are described below.

Utilization
-----------

Run A kept the growth factor of 1.33 that was measured on signoff-2, where hold
buffers were 6% of the cell area. With the corner extraction the ECO adds far
fewer, and the synthesized cells grew only 1.27 times (842,127 to 1,071,176
um2), which put utilization at 52.0%, on the edge of the band. The core is now
sized with 1.27: 2,258 um a side and a 2,940 um die (8.64 mm2 against the goal
of 9.0 mm2), 52.9% after the ECO in runs C and F.

Global routing of run F found one gcell edge over its adjusted capacity in the
first route (vertical, 12 tracks against 11, at 2239, 821 um), and none once
the repair rounds had rerouted. Detailed routing and the ECO ended with 0
router violations, 0 antenna violations and 0 wiring faults.

Clock skew
----------

In run A sign-off's ``clock_skew_ns`` read 0.621 ns, at the slow corner in
func, capture and bist:

::

  earliest  u_core.u_test_ctrl.phase[0]$_DFF_PN0_/CLK   2.535 ns
  latest    scan_lockup_2_g1/GATE_N                     3.156 ns

The rising-edge registers spread over 2.535 to 2.847 ns. The sinks after them
were all opened by the falling edge of ``clk``: the twelve lockup latches
(3.096 to 3.156 ns) and the 17 report flops behind their inverter (3.082 to
3.085 ns). The clock path to the latch shows why::

  u_pad_clk/p2c (sg13g2_IOPadIn)   rise 0.179 ns   fall 0.796 ns

The pad's falling delay is 0.68 ns at the least load in its own tables at the
slow corner, and the tree builder balances rising arrivals only. No choice of
load on the pad removes that, so the falling-edge sinks have to be fed from
earlier in their branches.

Run B moved each latch up its branch to the net whose falling arrival came
nearest the rising arrival at its leaf, but left it where it was. Its wire
then loaded upper nets with up to 0.54 pF, and one buffer of group 1
(``clkbuf_2_0_0__000680_``) took 1.04 ns. The SRAMs and readout flops below it
were clocked a nanosecond late, and hold repair added 2,741 buffers.

Run C placed each moved latch beside its new driver. The latches then came
between 2.379 and 2.588 ns, but the report flops stayed at 3.06 ns, so the
spread grew to 0.681 ns. Its port skew, the report flops against the mean
arrival of 2.633 ns, was 0.426 ns against 0.5.

Run D took as target the mean rising arrival over all registers, but read the
arrivals with every mode loaded and got 14.86 ns from the shift phases. Run E
read them in func alone, but found no driver within 400 um of the report
inverter, which stays beside its flops and the ``rpt_clk`` pad. Both were
stopped after the tree stage.

Run F (the tree stage of commit feb802e) aims every falling-edge clock input
at the mean rising arrival of 2.649 ns in func. The latches land beside their
new drivers, and the report inverter is fed from ``clknet_2_0_0__000653_``
through a buf_16 placed beside that net's driver, which puts the report flops
at 2.736 ns in the flow's own timing. In sign-off:

::

  clock_skew_ns  0.341   u_core.u_track_unit.g_slot[0].u_assoc.u_filter.g_axis[1].accumulator[12]  2.465
                         u_core.u_moments.add_replace                                            2.806
  port_skew_ns   0.128
  clock_slew_ps  73.9

The spread over the sinks of each clock, from the sign-off timing of run F:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow
     - Typical
     - Fast
   * - func, capture, bist (clk)
     - 0.341
     - 0.245
     - 0.190
   * - shift (worst group)
     - 0.283 (G1)
     - 0.208 (G1)
     - 0.161 (G1)

Not checked here
----------------

These runs were judged on timing, clocks, area and routing only. Power, IR
drop, DRC, LVS and the simulations on the netlist were left to the whole
sign-off run of the same commit.
