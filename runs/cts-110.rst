Clock tree of the 110 MHz grade (cts-110)
=========================================

The tree stage of the grade (``make grade110-cts``) runs ``flow/cts.tcl`` with
the settings of ``flow/grade110.tcl`` on the placement of run place-110. Two
runs decided the stage. The first kept hold repair off the moment SRAMs'
read-to-write paths only during hold repair itself. The second also took off
the hold cells that setup repair had put there, and built the map collars'
compare clock late. Both runs started from the same placement, at the
settings of commit 08e6e9f less the late clock (first run) and with all of
them (second run).

First run
---------

After the tree and before repair the worst setup slack was -0.326 ns and the
worst hold slack -1.464 ns (a sensor input at fast). After repair, setup was
-0.046 ns (TNS -0.132 ns) on the estimated wires, with the map collars'
compare flags last::

  u_core.u_map1_collar.mismatch[3]$_DFF_PN0_/D   slack -0.122 (setup repair's last row)

The moment update itself met, but not as planned. Its worst path still carried
two delay cells on the net into ``A_DIN``::

  u_core.u_moment2.g_256x64.u_macro/A_DOUT[28]    5.476    8.359
  ...
  rebuffer8851/X (sg13g2_buf_1)                   0.172   11.256
  hold20136/X (sg13g2_dlygate4sd3_1)              0.590   11.845
  hold20137/X (sg13g2_dlygate4sd3_1)              0.626   12.472
  u_core.u_moment2.g_256x64.u_macro/A_DIN[31]             12.472
  slack (MET)                                              0.065

The report before hold repair showed the same two cells, so setup repair had
put them there, not hold repair. The layout tool's setup repair pads hold
where its own changes broke it (tools/README.rst), and the nets of the free
paths were held only around the hold repair. That is 1.2 ns of the 9.091 ns
on the path that the plan most needs.

Fixes
-----

- ``flow/hold_free.tcl`` gained ``drop_hold_cells_on_free_paths``: after setup
  repair, every ``hold<N>`` cell whose input lies on a read-to-write path of
  the moment SRAMs is removed, and the hold repair that follows runs with the
  nets of those paths held. It took 17 cells off.
- The map collars' gated compare clock is built late (``late_clock_gates`` in
  ``flow/grade110.tcl``, "Late clock branches" in ``flow/cts.tcl``), because
  the compare path of 7.7 ns derated access and three cells has nothing left
  at 9.091 ns (design review R14). Buffers go in at each gate's output until
  its loads see the clock 0.4 ns later at slow::

    cts: u_core.u_map0_collar.u_gate_compare.u_cell 0.470 ns later through 5 buffers
    cts: u_core.u_map1_collar.u_gate_compare.u_cell 0.449 ns later through 5 buffers
    cts: u_core.u_map2_collar.u_gate_compare.u_cell 0.470 ns later through 5 buffers
    cts: u_core.u_map3_collar.u_gate_compare.u_cell 0.471 ns later through 5 buffers

Second run
----------

The worst path into the moment SRAMs' ``A_DIN`` now has no delay cell, and its
hold is met on the branch from the readout's accumulator::

  Startpoint: u_core.u_moment1.g_256x64.u_macro          (setup, slow)
  slack (MET)                                              0.433
  Startpoint: u_core.u_readout.acc_high[62]$_DFF_P_       (hold, fast)
  hold18062/X (sg13g2_dlygate4sd3_1) ...
  slack (MET)                                              0.111

.. list-table:: Tree stage of the grade, estimated wires
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup before repair (ns)
     - -0.326
     - -0.325
   * - Setup after repair (ns)
     - -0.046
     - +0.275
   * - Hold after repair (ns)
     - +0.101
     - +0.101
   * - Tree timing func, capture, bist (ns)
     - -0.082
     - +0.235
   * - Tree timing shift (ns)
     - +0.692
     - +1.081
   * - Worst moment read-to-write setup (ns)
     - +0.065, with 1.2 ns of delay cells
     - +0.433, none

The tree timing lines are ``make grade110-cts`` reports
(``8_cts.MODE.timing``), worst over both corners. The late branches add
0.45 to 0.47 ns to 44 sinks, which the project's clock check measures apart
from the others (``make check-clock``, late branches).
