Gate-level testbench on the grade's final netlist (gatesim-110)
===============================================================

In signoff-5 the gate-level check of the 110 MHz grade found no verdict for
the workload run of the final netlist within the sign-off command's 20
minutes, and left the runs behind it unstarted. With ``patience = 3`` in the
grade's configuration (commit c4ab236) we ran the check alone on the same
layout, the working build of commit 2ab8f8c, whose final DEF is the one of
signoff-5::

  signoff run signoff/serles_btk_110.toml --only gatesim -j 6 --out /tmp/x110/so/gatesim

Every workload run now ended in time, in 1,171 to 1,369 s at 9 to 10 us of
simulated time a second::

  run.test=workload.seed1.log: BENCH PASS - Verilator: $finish at 12ms; walltime 1170.925 s; speed 10.423 us/s

But the check failed on one run that signoff-5 had never reached::

  FAIL  gatesim      23 of 24 items passed, 2900 s
        fail final/test=scanen: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 2740.0 ns scanen: space 0 address 0000 reads 00000000, model 42544b01

Cause
-----

``+test=scanen`` drives traffic with ``scan_en`` high and ``test_mode`` low,
which release 1.1 must ignore. The synthesized netlist passes it, and the
final netlist does not. The layout's scan swap (``flow/scan_swap.tcl``)
connected every scan flop's ``SCE`` to the net of the ``scan_en`` pad. In
release 1.0 that net is the core's scan enable. In release 1.1 the core's
scan enable is that pin ANDed with ``test_mode``; the 1.1 ECO moved the
flops' loads onto the gate's output, but the grade is built from the 1.1 RTL
by the released stages, so its flops kept the raw pin. The equivalence
checks hold ``scan_en`` at 0 and cannot see the difference.

Fix
---

The swap now takes the net at the root of the buffers in front of the
functional clock gates' test enables, which is the core's scan enable in
every release (commit 08ba773)::

  scan: scan enable on net _000691_      (1.0: the scan_en pad's net)
  scan: scan enable on net _006086_      (grade: the AND of scan_en and test_mode)

make rebuilt the 1.0 final DEF with the released sha256 (8533d90f...29907e),
so 1.0 is unchanged. A scratch simulation of ``+test=scanen`` at 9.091 ns,
run with the simulator of the make include on a file list of the kit's cell
and SRAM models like the netlist BIST's, gave::

  final netlist of signoff-5 (2ab8f8c):  ERROR 511451.8 ns scanen: space 2 address 0017 reads 00000000, model 0000a185 ... BENCH FAIL
  placed netlist with the fix (08ba773): run scanen: 6 windows, 6 reports, no errors, BENCH PASS

The floorplan and scan check (``make check``, also run by CI) took the
scan_en pad's net and its buffers as the only right scan enable, and so had
passed the grade's placed layout with its flops on the raw pin. It now takes
the net that the functional clock gates' test enables come from, through
buffers and inverters (commit 7277899)::

  1.0, placed:                          check: pass every scan flop enabled by scan_en (0 not)
  grade, placed with the fixed swap:    check: pass every scan flop enabled by scan_en (0 not)
  grade, placed layout of signoff-5:    check: FAIL every scan flop enabled by scan_en (8638 not)

Rebuild of the grade with the fix
---------------------------------

make rebuilt the grade from the scan swap on at commit 08ba773 (working
build, ``make grade110-gds grade110-views grade110-timing``). The scan enable
net now carries 8,640 more loads, so placement and repair differ a little
from run place-110:

.. list-table:: The grade before and after the fixed swap, own extraction
   :header-rows: 1

   * - Stage
     - Layout of signoff-5
     - Layout with the fix
   * - Legalization, netlist cells (mean, max)
     - 2.5 um, 128 um
     - 2.4 um, 177 um
   * - Legalization, added buffers (max)
     - 328 um
     - 383 um
   * - Placed func WNS, core paths
     - +0.165 ns
     - +0.124 ns
   * - Placed shift WNS (test-mode reset before its tree)
     - -0.429 ns
     - -1.111 ns
   * - Global route after repair, setup and hold
     - +0.333, +0.100 ns
     - +0.366, +0.100 ns
   * - Sign-off ECO, setup and hold
     - +0.233, +0.093 ns
     - +0.264, +0.101 ns
   * - Late collar branches at slow
     - 0.449 to 0.471 ns
     - 0.471 ns
   * - Router violations after fill
     - 0
     - 0

The same scratch simulation on the final netlist of the rebuilt layout
(``12_fill.v``) ended ``run scanen: 6 windows, 6 reports, no errors`` and
``BENCH PASS``.

``signoff run --only slack,electrical`` on that layout then failed the
fanout limit in every mode and corner (``clkbuf_leaf_4__000677_/X 9 (at
most 8)``): the tree stage lifts each lockup latch up its branch to the net
whose arrival fits best, and three latches of group 2 went onto one leaf
with five sinks. The lift now passes over a net with 8 loads (commit
56045d1), and make rebuilt the released 1.0 DEF (8533d90f...29907e) with it.
Rebuilt once more, the grade's ECO stage ends at +0.290 ns setup and
+0.093 ns hold, and ``signoff run --only electrical,slack`` passed both
groups (37 and 75 items): setup +0.318 ns, hold +0.092 ns, shift setup
+1.730 ns. Its views and picture are committed.

Not done
--------

The rebuilt layout has been through only the slack and electrical groups of
the sign-off command, and not through the project's sign-off checks, so
every other figure of signoff-5 rests on the layout of 2ab8f8c, and the grade
is not signed off.
