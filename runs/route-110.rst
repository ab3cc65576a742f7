Routing of the 110 MHz grade (route-110)
========================================

The routing stages of the grade ran on the tree of run cts-110 with the
released scripts (``make grade110-fill``): global routing with its repair
rounds, detailed routing with antenna and timing repair, the sign-off ECO and
the filler cells. The read-to-write paths of the moment SRAMs stay free of
hold cells in every hold repair of these stages (``flow/hold_free.tcl``).
No setting of the routing stages differs from the 100 MHz part's.

.. list-table:: Routing stages of the grade, worst over both corners
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Faults
   * - Global route, first
     - +0.333
     - -0.066
     - 0 congested gcell edges
   * - Global route, after repair (4 rounds kept)
     - +0.333
     - +0.100
     - routability check passes, 0 antenna nets
   * - Detailed route, extracted, before repair
     - +0.268
     - +0.078
     - 0 router violations
   * - Detailed route, corner extraction, after repair
     - +0.233
     - -0.040
     - 0 router, antenna and wiring faults
   * - Sign-off ECO (377 and 70 nets routed again)
     - +0.233
     - +0.093
     - 0 router, antenna and wiring faults
   * - Filler cells (167,151)
     - as the ECO
     - as the ECO
     - 0 router violations after fill

The global route's tightest spot asks for 119% of the easy fill at (2476.8,
1670.4) um, on the east side of the moment SRAMs, and no part of the die asks
for over 100%. The report port has +3.39 ns of setup and +3.96 ns of hold at
global route (``9_groute.func.timing``).

On the filled layout (``make grade110-check-area``, ``grade110-check-clock``,
``grade110-check-test-pins``, each with ``CHECK_STAGE`` at ``12_fill``):

.. list-table:: Project checks on the grade's filled layout
   :header-rows: 1

   * - Check
     - Result
   * - Hold buffers
     - 1.78% of the standard cell area (1,534 cells), limit 8%
   * - Utilization
     - 53.4%, target 53% within one point
   * - Clock insertion at slow
     - 3.116 ns at most (a late map collar flop), limit 3.5 ns
   * - Skew at slow, rising and falling edge
     - 0.266 and 0.265 ns, limit 0.6 ns
   * - Late branches of the map collars
     - 44 sinks 0.427 ns after the others at slow and 0.195 ns at fast,
       spread 0.165 ns
   * - Reach of ``scan_en`` and ``test_mode``
     - 12.09 and 11.01 ns, rule 40 ns

The clock check's late-branch verdict was seen to fail on a bad input: run
on the 1.0 layout with the grade's settings, where the collars have no late
branch, it read 0.000 ns against the planned 0.4 ns and failed.
