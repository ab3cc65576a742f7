First clock tree and routing
============================

``make route`` took the stitched placement (commit after 5fc8035) through the
clock tree, global routing and detailed routing in about 6.5 minutes on 8
threads.

The clock tree stage moves the six group gates to the centre of their loads,
places a trunk of four buf_16 along the channels from the corner pad to the
core centre and lets the tree builder build the region trees (fanout 8). It
also rebuilds the reset nets as trees: placement had left a chain of 457
buffers, 46 deep, which caused the recovery miss of place-2. After the tree the
SDC of every mode is read again with propagated clocks, and setup and then
hold (0.1 ns margin) are repaired at both corners.

.. list-table:: Timing by stage, slow for setup and fast for hold (ns)
   :header-rows: 1

   * - Stage
     - func, capture, bist WNS
     - TNS
     - Hold
     - Shift WNS
   * - 8_cts, placement estimate
     - +0.132
     - 0
     - +0.037
     - +2.031
   * - 9_groute
     - -0.913
     - -10.1
     - +0.100
     - +2.189
   * - 10_route, extracted
     - +0.028
     - 0
     - +0.101
     - +1.741

Global routing first overflowed with the layer adjustments that served other
IHP designs (0.65, 0.5, 0.15: about 6,700 edges; a flat 0.15: 1,900). The hot
spots were the channel between the two upper moment SRAMs, the 40 um channel
between the map column and the moments, and the west core edge. Only zero
adjustment on Metal2 to Metal5 routed, with two congested edges at SRAM pins
inside a macro's edge. Detailed routing then ended with::

  route: 0 router violations, 0 antenna violations, 0 wiring faults

The global-route misses are wire delays: moment read-modify-write paths, map
address and enable nets, and BIST collar compare flops placed about 800 um
from their SRAM. Post-route repair by sizing recovered them. Hold buffers are
1.06% of cell area (991 cells) and utilization is 57.7%, outside the 53 +- 3
point band of the area check.

The project's clock check on the routed database (parasitics estimated by
OpenROAD's extraction) gives an insertion of 2.17 to 2.71 ns for rising-edge
sinks from the clk pad cell and 0.547 ns of skew, with 3.49 ns at the latest
falling-edge lockup latch. Counted from the port with the 5% derate, the same
tree reads 3.35 to 3.93 ns, because the extracted bond pad metal (1.62 pF)
slows the board driver's edge by about 0.9 ns. Which of the two the insertion
target means is still open, and the full sign-off has not been run on this
layout. Not done yet: fill, seal ring, GDS, IR drop.

Sign-off timing on the routed DEF
---------------------------------

``signoff run --only slack,electrical,clocks`` on ``10_route.def`` (sign-off's
own extraction, 5 minutes) gave::

  FAIL  slack        72 of 75 items passed
        fail setup/func/slow_1p08V_125C: -0.23373 ns, u_core.u_map0.g_1024x64.u_macro/A_DOUT[37]
             to u_core.u_map0_collar.mismatch[4]; 7 of 18959 endpoints miss, by 0.7493 ns in all
  FAIL  electrical   13 of 37 items passed
        fail slew/func/slow_1p08V_125C: 32 pins over; worst u_pad_irq/pad 7.224 ns (at most 1.2)
        fail capacitance/func/slow_1p08V_125C: 36 pins over; worst u_pad_bist_done/pad 5000 fF
  PASS  clocks       32 of 32 items passed
  figures: setup_slack_ns=-0.23373 hold_slack_ns=0.075698 clock_latency_ns=2.575
           clock_skew_ns=0.648 port_skew_ns=0.488

Hold is met at every corner. The setup misses are the BIST collars' compare
flops of the map SRAMs, in func, capture and bist alike: the collar compares
the macro's data in the cycle after the read, and the placer spread the
compare logic away from the macro. The electrical misses are the board side of
the output pads, whose own Liberty limits lie below the 5 pF board load; they
need [[timing.macro_pin]] entries with the pads' table range. Sign-off's clock
skew of 0.648 ns is over the 0.6 ns target and differs from the project's
check (0.547 ns), which counts from the pad cell and per clock edge; the two
must be brought to one definition. The run needed the flow platform's LEFs in
the sign-off configuration ([platform]), since the pad ring uses its I/O and
bond pad views.
