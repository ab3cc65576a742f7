Sign-off of 1.0, 1.1 and the 110 MHz grade from a clean checkout (signoff-5)
=============================================================================

``make signoff GRADE110_SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit 2ab8f8c with an empty build folder and an empty HOME, on 15 cores. It
built release 1.0 and the 110 MHz grade from the RTL to the filled GDS side
by side, then the 1.1 ECO on the 1.0 database and the views of all three
(32 minutes, 09:50 to 10:22), and then ran the three sign-offs and the
project's checks side by side with five cores each. The make run ended after
3 h 11 min with exit status 2.

The 1.0 final DEF has the released sha256::

  released-def: sha256 8533d90f6008a2d15e4f29cec7f443278936ed7b757e23fa9fcbbe876c29907e of build/serles_btk/layout/12_fill.def
  released-def: pass, the DEF of release 1.0

Release 1.2, the 110 MHz grade
------------------------------

The sign-off command ended with::

  PASS  mutants      2 of 2 items passed, 7780 s
  FAIL  gatesim      12 of 24 items passed, 6316 s
        fail final/test=workload: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
  PASS  drc          3 of 3 items passed, 8861 s
  SIGNOFF FAIL serles_btk_110 (not signed off): 29 passed; failed: gatesim; not applicable: frozen, levels, faults, record

Every other check passed: lock, design, bench, coverage, mutants, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna,
power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, rebuilt and goals. The gate-level bench passed every
run on the synthesized netlist. On the final netlist the workload run found
no verdict within the command's 20 minutes from any start, and the runs
queued behind it were not started; the SPI run passed from two starts before
that.

The final netlist of the grade simulates about ten times slower than the
others: 10 us of simulated time a second in the SPI run, against 116 for the
1.0 final netlist and about 110 for the grade's synthesized one, so the
workload's 12.2 ms need about 20 minutes. The simulator's build of it has
194 functions in its active region where the 1.0 build has 20. The scan
stitching of the grade ends group segments on flops such as
``u_core.u_readout.acc_high[173]``, whose inputs are wide adder cones, and the
lockup latch after each segment is modelled sensitive to its data input, so
those flops and their cones are evaluated in the active region at every clock
event. The netlist itself is proved equal to the synthesized one (equiv, 8643
of 8643 register next states) and to the RTL (``make grade110-equiv``).
The grade's configuration now sets ``patience = 3``, which gives the
simulations 60 minutes; the gate-level check was run again with it on the
same layout (below).

The project's checks on the grade's layout all passed:

.. list-table:: Project checks of the grade in signoff-5
   :header-rows: 1

   * - Check
     - Result
   * - Clock insertion, skew (slow, every mode)
     - 3.116 ns at most, skew 0.266 ns rising and 0.265 ns falling; late
       branches 0.427 to 0.428 ns after the other sinks at slow, 0.195 to
       0.196 ns at fast
   * - Hold buffers, utilization
     - 1.78% (1,534 cells), 53.4%
   * - Signal layers
     - 67,433 routed signal nets on Metal1 to Metal5, 52 port pins above
       them on bond pads
   * - Test pins
     - ``scan_en`` 12.09 ns, ``test_mode`` 11.01 ns, rule 40 ns
   * - Scan shift, 1 to 3 capture edges
     - pass on every chain
   * - Netlist BIST
     - clean 0x000, stuck bit in ``u_moment2`` 0x200, inverted 0x7FF
   * - Four states after reset
     - no control output unknown
   * - IR drop at 1.25 times
     - workload 0.35% (VDD) and 0.33% (VSS), shift 0.31% and 0.30%
   * - Pad currents
     - 11.8 to 26.7% of its rail on each core supply pad
   * - Pad list
     - equal to ``doc/pads.rst``
   * - Views
     - pass

.. list-table:: Sign-off figures of the grade (signoff-5)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, worst mode and corner
     - +0.239 ns at slow, ``u_map1`` ``A_DOUT[25]`` to
       ``u_map1_collar.mismatch[3]`` in func, capture and bist
   * - Hold, worst mode and corner
     - +0.092 ns at fast
   * - Shift setup at slow
     - +1.809 ns
   * - Planned paths at slow (setup) and fast (hold)
     - map read +0.463 and +0.119 ns, moment update +0.345 and +0.151 ns,
       map BIST compare +0.239 and +0.148 ns
   * - Report port at slow and fast
     - setup +3.13 and +3.89 ns, hold +3.69 and +3.98 ns
   * - Power, workload window
     - 38.76 mW, 34.77 mW without the pads
   * - Static IR drop at the load
     - 0.281% (VDD), 0.266% (VSS)
   * - Mutants, coverage
     - 29 of 30 and 15 of 20 caught; 99.27% of lines, 98.05% of branches
   * - Cells
     - 54,854 synthesized, 66,839 placed

The run wrote the 16 rows of ``serles_btk_110`` in ``runs/signoff.csv``.

Releases 1.0 and 1.1
--------------------

Three sign-offs side by side took more than the machine's 48 GB. The kernel
stopped the sign-off command of 1.1 about 40 minutes into its run and that of
1.0 about 35 minutes later, each with 9 to 10 GB resident::

  Out of memory: Killed process 24465 (python3) total-vm:14987012kB, anon-rss:10005328kB
  Out of memory: Killed process 25020 (python3) total-vm:13713916kB, anon-rss:8678592kB

No check of theirs had failed before that, but neither wrote a verdict. Make
then ran their project checks, which all passed except those that read the
sign-off report (``ir-shift`` for both and ``pad-currents`` for 1.1). The
sign-off of the grade went on alone and is the one above.

Afterwards, on the same build and commit, ``signoff run`` of the 1.0 and 1.1
configurations with ``--only lock,rebuilt,sdc,exceptions,constrained,slack,
electrical,clocks,crossings`` and five cores each passed all nine groups for
both (SIGNOFF PARTIAL, 9 passed), so their constraints and configurations
read as before.

Changes after this run
----------------------

- ``make signoff`` runs the three sign-offs one after another with 14 cores
  each, after building the layouts as before.
- The grade's configuration sets ``patience = 3`` for the gate-level runs of
  its final netlist.

Not run
-------

The whole sign-off of 1.0 and 1.1 at this commit, and release 1.2, which
needs a clean run in which all three end SIGNOFF PASS.
