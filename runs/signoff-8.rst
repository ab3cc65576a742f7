Sign-off of release 1.3, both parts (signoff-8)
================================================

The two layouts of release 1.3 (runs/layout-13.rst) were signed off with
``--record`` on the working tree, one after the other on the schedule of
``make signoff``: ``make signoff-13-100 SIGNOFF_CORES=14
R13_SIGNOFF_ARGS=--record`` from 13:04, and ``make signoff-13-110`` with the
same arguments from 13:47, once the first had passed its LVS step. The build
folder held the layouts that ``make r13-build`` had made from the content of
commit 1fa7bb1; the sign-offs ran at commits 192212f and 2d2890a, which
change no file that a stage reads. A clean checkout of 192212f, built with
an empty HOME, gave the same final DEFs (sha256 ``d35fdb48...`` at 100 MHz
and ``ffbfc57f...`` at 110 MHz).

Memory in use peaked at 38,642 MiB of 48,327 MiB, with the second sign-off
beside the first one's rule deck and a CI run.

100 MHz
-------

The sign-off ended at about 14:10 with::

  PASS  lvs          30 of 30 items passed, 2552 s
  PASS  drc          3 of 3 items passed, 3960 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS serles_btk_13: 30 passed; not applicable: frozen, levels, faults, record

and make with ``signoff-1.3: sign-off run and project checks done``. The
figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, hold (worst mode and corner)
     - +0.240 ns (``u_moment1`` read to ``u_moment2`` write, func, capture
       and bist at slow), +0.098 ns (fast); shift +1.770 ns and +0.111 ns
   * - Clock (sign-off)
     - latency 2.833 ns, skew 0.477 ns
   * - Clock (project check, slow)
     - insertion 2.875 ns, skew 0.420 ns over the 8,050 to 8,650 sinks of the
       rising edge and 0.376 ns over the 29 of the falling edge, every mode
   * - Hold buffers, utilization
     - 1.51% (1,324 cells), 53.0%
   * - Coverage, mutants
     - 99.27% of lines, 98.05% of branches; 29 of 30, 15 of 20 in control
       logic, survivors 9, 94, 96, 100, 104 and 110 as in release 1.1
   * - Bench, gate level
     - 17 of 17 runs, 1,000 pixels a kcycle, report latency 177 cycles;
       24 of 24 runs on the synthesized and final netlists
   * - Power, IR drop
     - 37.07 mW in the workload; at 1.25 times the heavier load 0.33% (VDD)
       and 0.32% (VSS)
   * - ``scan_en``, ``test_mode`` reach
     - 9.45 ns, 11.14 ns against 40 ns
   * - Scan, BIST, four states
     - chains of 2,160, 2,160, 2,160 and 2,159 flops, shift and capture after
       1, 2 and 3 edges clean; netlist BIST clean, a stuck bit and inverted
       data flagged; no control output unknown after reset
   * - Equivalence
     - pass; 257 of 28,847 compare points rest on 20,000 random cycles
   * - Pads, views
     - the pad list equals ``doc/pads.rst``; views checked

110 MHz
-------

The sign-off ended at about 15:00 with::

  PASS  lvs          30 of 30 items passed, 2620 s
  PASS  drc          3 of 3 items passed, 4127 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS serles_btk_110_13: 30 passed; not applicable: frozen, levels, faults, record

and make with ``signoff-1.3-110: sign-off run and project checks done``. The
clock check was not run again there: make found its results from 13:03, made
by ``make r13-110-check-clock`` on the same layout, up to date. It was run
again at 15:06 after removing them, and printed the same lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, hold (worst mode and corner)
     - +0.118 ns (``u_moment1`` read to ``u_moment2`` write, func, capture
       and bist at slow), +0.100 ns (fast); shift +1.459 ns and +0.103 ns
   * - Planned paths (own timing script on the sign-off database)
     - setup at slow: map read +0.456 ns, moment update +0.118 ns, map BIST
       compare +0.179 ns; hold at fast on the same paths 2.48, 1.44 and
       2.42 ns
   * - Clock (sign-off)
     - latency 2.712 ns, skew 0.518 ns
   * - Clock (project check, slow)
     - insertion 2.801 ns, skew 0.446 ns over every sink of the rising edge,
       the 44 below the map collars' late gates included, and 0.349 ns over
       the 29 of the falling edge; 0.236 ns and 0.177 ns at fast
   * - Hold buffers, utilization
     - 1.65% (1,412 cells), 53.3%
   * - Coverage, mutants
     - as at 100 MHz: 99.27% of lines, 98.05% of branches; 29 of 30, 15 of 20,
       the same survivors
   * - Bench, gate level
     - 17 of 17 runs at 9.091 ns, 1,000 pixels a kcycle, report latency 177
       cycles; 24 of 24 runs on the synthesized and final netlists
   * - Power, IR drop
     - 38.51 mW in the workload; at 1.25 times the heavier load 0.36% (VDD)
       and 0.33% (VSS)
   * - ``scan_en``, ``test_mode`` reach
     - 8.05 ns, 11.24 ns against 40 ns
   * - Scan, BIST, four states
     - the same chains, shift and capture after 1, 2 and 3 edges clean;
       netlist BIST clean, a stuck bit and inverted data flagged; no control
       output unknown after reset
   * - Equivalence
     - pass; 135 of 28,847 compare points rest on 20,000 random cycles
   * - Pads, views
     - the pad list equals ``doc/pads.rst``; views checked

Not checked
-----------

The equivalence check holds ``scan_en`` at 0, so only ``+test=scanen`` and
the scan simulations cover the scan-enable wiring. The run used the working
tree, not a fresh clone; the clean rebuild above gave the same final DEFs,
and the release runs (runs/release-1.3.rst) ran from a clean checkout.
