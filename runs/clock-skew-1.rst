Sign-off clock skew figure
==========================

Sign-off's ``clock_skew_ns`` read 0.976 ns in signoff-2, where the project's
clock check read at most 0.31 ns. The figure is the spread of clock arrival
over every sink of one clock in one mode and corner, from the ``sink`` rows
of the timing run (``timing/<mode>/<corner>/sta.tsv``). It is the core clock
in func, capture and bist at the slow corner:

.. list-table:: clk sinks, slow corner, signoff-2
   :header-rows: 1

   * - Mode
     - Earliest sink
     - Latest sink
     - Spread (ns)
   * - func, capture, bist
     - ``u_core.u_test_ctrl.phase[1]`` CLK, 2.370 ns
     - ``u_core.u_correction.cp_row[5]`` CLK, 3.346 ns
     - 0.976
   * - shift, group 0
     - ``u_core.u_background.working_sum_p[12]`` CLK, 2.508 ns
     - ``u_core.u_correction.cp_row[5]`` CLK, 3.346 ns
     - 0.838
   * - shift, group 3
     - ``u_core.u_track_unit.u_divider.stage_payload[7][10]`` CLK, 2.374 ns
     - ``scan_lockup_1_g3`` GATE_N, 3.090 ns
     - 0.716

So it is a core clock skew in modes that the 0.6 ns target covers. Two kinds
of sink make it:

- The shift phase counter (two flops) hangs on the clock above the group
  gates and so arrives a gate's delay early.
- The four correction flops whose shared leaf net detoured round the map2
  macro were given a buffer of their own by the ECO stage, which put them
  about 0.75 ns after the median. The same holds for the lockup latches in
  shift.

The project's check measures each edge from the clk pad without the OCV
derates, and in shift each group from its own edge, which is why it read
0.31 ns.

On the new floorplan (runs/floorplan-1.rst, signoff-2 netlist) the flow's
timing at global route put the phase counter at 2.339 ns against 2.319 to
2.574 ns for the rising-edge group registers at the slow corner, with no
detour, and the falling-edge report flops at 2.894 to 2.915 ns. Sign-off has
not yet been run on that layout, so the figure there is not known.
