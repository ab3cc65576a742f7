Runs
====

One row a run that decided something. Slack figures are at the slow corner
(1.08 V, 125 C) in func mode unless the row says otherwise; hold is the worst
hold slack. Placement rows use ideal clocks and estimated wires, so hold there
only shows that no repair has run yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - synth-n8
     - 99f7615
     - synthesis, N_TRACKS = 8
     - -1.95 (estimate)
     - -715
     - n/a
     - n/a
     - n/a
     - 0.93
     - ntracks.rst
   * - synth-n4
     - eec895d
     - synthesis, N_TRACKS = 4
     - -1.41 (estimate)
     - -78
     - n/a
     - n/a
     - n/a
     - 0.86
     - ntracks.rst
   * - place-1
     - 3f6ba13
     - global placement, scan stitched
     - -0.211
     - -0.447
     - -0.532 (no repair)
     - not routed
     - not routed
     - 0.86 (57.0% utilization)
     - place-1.rst
   * - place-2
     - 56567c9
     - global placement with setup repair, scan stitched
     - +0.314
     - 0
     - -0.555 (no repair)
     - not routed
     - not routed
     - 0.87 (56.9% utilization)
     - place-2.rst
   * - route-1
     - after 5fc8035
     - detailed routing
     - +0.028
     - 0
     - +0.101
     - 2 edges at SRAM pins
     - 0 router violations
     - 57.7% utilization
     - route-1.rst
   * - route-2
     - 6f0d657
     - detailed routing, sign-off ECO (11_eco)
     - +0.023 (sign-off)
     - 0
     - +0.005 (sign-off, shift)
     - none in the first route
     - 0 router violations
     - 1.17 (59.0% utilization)
     - route-2.rst
   * - ir-1
     - route-1 layout
     - static IR drop, workload and shift
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ir-1.rst
   * - signoff-1
     - 0408b21
     - whole sign-off on the filled GDS, every mode
     - +0.023 (sign-off)
     - 0
     - +0.005 (sign-off)
     - none in the first route
     - DRC and LVS pass
     - 1.17 (59.0% utilization)
     - signoff-1.rst
   * - signoff-2
     - b5d8b26
     - make signoff from a clean checkout
     - +0.023 (sign-off)
     - 0
     - +0.005 (sign-off)
     - none in the first route
     - DRC and LVS pass
     - 1.17 (59.0% utilization)
     - signoff-2.rst
   * - floorplan-old
     - 4538f96 with the old macro places
     - global route, 2,298 um core, signoff-2 netlist
     - -1.330 (flow)
     - not read
     - not read
     - 273 congested edges
     - not routed
     - not read
     - floorplan-1.rst
   * - floorplan-1
     - 4538f96
     - sign-off ECO (11_eco), signoff-2 netlist, new floorplan
     - +0.460 (flow)
     - 0
     - +0.184 (flow)
     - 3 edges over the adjusted capacity
     - 0 router violations
     - 1.15 (52.7% utilization)
     - floorplan-1.rst
   * - clock-skew-1
     - b5d8b26 (signoff-2 run)
     - trace of sign-off's clock_skew_ns
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clock-skew-1.rst
   * - route-3
     - 6b5267c to feb802e (runs A to F)
     - sign-off ECO and fill, gated netlist, lockup latches and report
       inverter lifted in their branches (run F)
     - +0.433 (sign-off)
     - 0
     - +0.084 (sign-off)
     - 1 congested edge in the first route, none after repair
     - 0 router violations
     - 1.07 (52.9% utilization)
     - route-3.rst
   * - signoff-3
     - acdf788
     - make signoff from a clean checkout, SIGNOFF PASS, figures recorded
     - +0.433 (sign-off)
     - 0
     - +0.084 (sign-off)
     - 1 congested edge in the first route, none after repair
     - DRC and LVS pass
     - 1.07 (52.9% utilization)
     - signoff-3.rst
   * - release-1.0
     - d6599cc
     - make signoff with the release bars, on the layout of signoff-3
     - +0.433 (sign-off)
     - 0
     - +0.084 (sign-off)
     - as signoff-3
     - DRC and LVS pass
     - 1.07 (52.9% utilization)
     - release-1.0.rst
   * - eco-1
     - bb9d53f (working tree), 0b83330 (signoff-4)
     - release 1.1: one and2 under the scan_en pad by a scripted ECO on
       12_fill, 3 nets routed again
     - +0.433 (sign-off)
     - 0
     - +0.084 (sign-off)
     - incremental route, no overflow
     - 0 router violations; DRC and LVS pass
     - 1.07 (52.9% utilization)
     - eco-1.rst
   * - signoff-4
     - 0b83330
     - make signoff from a clean checkout: 1.0 rebuilt and the 1.1 ECO, both
       SIGNOFF PASS, 1.1 figures recorded
     - +0.433 (sign-off, both)
     - 0
     - +0.084 (sign-off, both)
     - as signoff-3
     - DRC and LVS pass, both
     - 1.07 (52.9% utilization)
     - signoff-4.rst
   * - release-1.1
     - 7329ad3
     - signoff run of the ECO configuration with the release bars, on the
       layout of signoff-4
     - +0.433 (sign-off)
     - 0
     - +0.084 (sign-off)
     - as signoff-4
     - DRC and LVS pass
     - 1.07 (52.9% utilization)
     - release-1.1.rst
   * - clock-check-1
     - dcc445c
     - the project's clock check on the routing rule's clock layers, on the
       1.0 and 1.1 final layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clock-check-1.rst
   * - test-pins-1
     - 2f159d2
     - reach of ``scan_en`` and ``test_mode`` on the 1.0 and 1.1 final layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - test-pins-1.rst
   * - bench-110
     - 08e6e9f
     - every run of the 1.1 bench at 9.091 ns, and the power window
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench-110.rst
   * - place-110
     - 2ab8f8c
     - 110 MHz grade, global placement, scan stitched (second run)
     - -0.682 (report port at ideal clocks); core paths +0.165
     - -0.682
     - -0.584 (no repair)
     - not routed
     - not routed
     - 1.04 (52.3% utilization)
     - place-110.rst
   * - cts-110
     - 2ab8f8c
     - 110 MHz grade, clock tree and repair (second run)
     - +0.275
     - 0
     - +0.101
     - not routed
     - not routed
     - n/a
     - cts-110.rst
   * - route-110
     - 2ab8f8c
     - 110 MHz grade, detailed route, sign-off ECO and fill
     - +0.233 (own extraction)
     - 0
     - +0.093 (own extraction)
     - 0 congested gcell edges
     - 0 router violations
     - 1.09 (53.4% utilization)
     - route-110.rst
   * - signoff-5
     - 2ab8f8c
     - make signoff from a clean checkout: 1.0 rebuilt (released DEF), 1.1 and
       the 110 MHz grade; grade SIGNOFF FAIL on gatesim alone (time-out),
       1.0 and 1.1 stopped for lack of memory
     - +0.239 (grade, sign-off)
     - 0
     - +0.092 (grade, sign-off)
     - as route-110
     - DRC and LVS pass (grade)
     - 1.09 (53.4% utilization, grade)
     - signoff-5.rst
   * - gatesim-110
     - c4ab236
     - the grade's gate-level check alone on the layout of signoff-5, with
       ``patience = 3``: workload passes, ``+test=scanen`` fails (scan flops
       on the raw ``scan_en`` pin), fixed at 08ba773
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - gatesim-110.rst
   * - signoff-6
     - 769dee1 (grade at f0af1c8)
     - make signoff from a clean checkout, sign-offs run as the separate
       targets: 1.0 rebuilt (released DEF), 1.1 SIGNOFF PASS, grade SIGNOFF
       PASS with every project check; 1.0's first sign-off killed in its
       rule deck after 28 groups passed, the second SIGNOFF PASS with every
       project check
     - +0.318 (grade, sign-off)
     - 0
     - +0.092 (grade, sign-off)
     - none
     - DRC and LVS pass (1.1, grade)
     - 1.09 (53.2% utilization, grade)
     - signoff-6.rst
   * - release-1.2
     - 8372fb1
     - signoff run of the grade's configuration with the release bars, on
       the grade's layout of signoff-6
     - +0.318 (sign-off)
     - 0
     - +0.092 (sign-off)
     - as signoff-6
     - DRC and LVS pass
     - 1.09 (53.2% utilization)
     - release-1.2.rst
   * - signoff-7
     - f9e12f1
     - one make signoff from a clean checkout, the three sign-offs on the
       schedule of flow/signoff_schedule.sh: 1.0 (released DEF), 1.1 and the
       grade SIGNOFF PASS with every project check, in 3 h 55 min
     - +0.318 (grade, sign-off)
     - 0
     - +0.092 (grade, sign-off)
     - none
     - DRC and LVS pass (all three)
     - 1.09 (53.2% utilization, grade)
     - signoff-7.rst
   * - layout-13
     - 1fa7bb1
     - both layouts of release 1.3 built from the patched sources with clk
       at 45 to 55% duty; the grade first with its late compare clock at
       0.4 ns (sign-off skew 0.719 ns), then at 0.2 ns (0.518 ns); the new
       bench cases fail on the 1.1 RTL
     - +0.118 (grade, sign-off)
     - 0
     - +0.100 (grade, sign-off)
     - none
     - n/a
     - 1.09 (53.3% utilization, grade)
     - layout-13.rst
   * - signoff-8
     - 2d2890a
     - make signoff-13-100 and signoff-13-110 with --record on the working
       tree, on the schedule: both SIGNOFF PASS with 30 passed and every
       project check; a clean checkout rebuilt the same final DEFs
     - +0.240 (100 MHz), +0.118 (grade)
     - 0
     - +0.098 (100 MHz), +0.100 (grade)
     - none
     - DRC and LVS pass (both)
     - 1.07 (53.0%, 100 MHz), 1.09 (53.3%, grade)
     - signoff-8.rst
   * - release-1.3
     - a479439, a86143b
     - signoff run of both configurations of release 1.3 with the release
       bars, on a clean checkout's build of the layouts of signoff-8
     - as signoff-8
     - 0
     - as signoff-8
     - as signoff-8
     - DRC and LVS pass (both)
     - as signoff-8
     - release-1.3.rst
   * - signoff-9
     - a86143b
     - one make signoff from a clean checkout (layouts built ahead by make
       r13-build in the same clone): both parts of 1.3 SIGNOFF PASS with 31
       passed and every project check, in 1 h 49 min
     - +0.240 (100 MHz), +0.118 (grade)
     - 0
     - +0.098 (100 MHz), +0.100 (grade)
     - none
     - DRC and LVS pass (both)
     - 1.07 (53.0%, 100 MHz), 1.09 (53.3%, grade)
     - signoff-9.rst
   * - layout-14
     - 33b796b
     - the stage of release 1.4 on both filled 1.3 databases: 312 strap cuts
       taken off the VDD pads' own pins; the pad ring check fails on the 1.3
       GDS (546 TV2.a, 928 TV2.b) and passes on 1.4; the two track faults
       fail +test=tracks
     - as signoff-8
     - 0
     - as signoff-8
     - none
     - pad ring: 0 markers (1.4)
     - as signoff-8
     - layout-14.rst
   * - signoff-10
     - 33b796b
     - make signoff with --record on the working tree: both parts of 1.4
       SIGNOFF PASS with 32 passed and every project check, the pad ring
       check included, in 2 h 4 min
     - +0.240 (100 MHz), +0.118 (grade)
     - 0
     - +0.098 (100 MHz), +0.100 (grade)
     - none
     - DRC, LVS and pad ring pass (both)
     - 1.07 (53.0%, 100 MHz), 1.09 (53.3%, grade)
     - signoff-10.rst
   * - release-1.4
     - 16830e4, 68f7505
     - signoff run of both configurations of release 1.4 with the release
       bars, on a clean checkout's build of the layouts of signoff-10: both
       SIGNOFF PASS with 33 passed
     - as signoff-10
     - 0
     - as signoff-10
     - none
     - DRC and LVS pass (both)
     - as signoff-10
     - release-1.4.rst
