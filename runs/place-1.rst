First placement of the full chip
================================

The whole chip (RTL at 3f6ba13, N_TRACKS = 4) went through synthesis, the
floorplan, the scan flop swap, the power grid, global placement and scan
stitching with ``make place``, then ``make timing``, ``make check``, ``make
equiv``, ``make early`` and ``make scan``. The whole sequence took 92 s on 8
threads.

The core was sized at 53% from the synthesized area (2,168 x 2,170 um, die
2,850 um). After placement and repair_design the utilization is 57.0%, because
scan flops and repair buffers came in after the core was sized.

.. list-table:: Placed timing, slow corner, ideal clocks
   :header-rows: 1

   * - Mode
     - WNS (ns)
     - TNS (ns)
   * - func
     - -0.211
     - -0.447
   * - capture
     - -0.211
     - -0.447
   * - bist
     - -0.211
     - -0.447
   * - shift
     - +0.087
     - 0

The worst func path is the moment read-modify-write, from ``u_moment1`` A_DOUT
through the saturating add back to A_DIN. It is within the 0.5 ns allowed at
this stage, so no RTL change was made for it. No hold repair has run, and the
hold figure of -0.53 ns is from ideal clocks.

An earlier scan shift simulation on this flow failed on chain 0 from
``u_core.u_test_ctrl.u_pix_reset`` onwards (937 of 2,385 bits wrong in the
flush): the pixel path reset bit is a scan flop and cleared the reset
synchronizer during shift. With the reset bypassed in test mode (commit
3f6ba13) the simulation passes::

  scan: flush chain 0: 2123 bits, 0 wrong
  scan: unload after 3 capture edges chain 3: 2122 bits, 0 wrong
  scan: PASS

The equivalence check of the stitched netlist against the RTL, with scan_en
held at 0, ended ``EQUIVALENT (exit 0)``. ``signoff run --early`` on the placed
DEF gave SIGNOFF PARTIAL with sdc, constrained and exceptions passing in every
mode. Not run: clock tree, routing, hold repair, IR drop.
