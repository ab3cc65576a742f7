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

Not done
--------

The grade's layout with the fix has not been through the sign-off command,
so its gate-level check, and every figure of signoff-5, rest on the layout
of 2ab8f8c. The scratch simulation ran on the placed netlist, not the final
one.
