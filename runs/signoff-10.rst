Sign-off of release 1.4 (signoff-10)
====================================

``make signoff SIGNOFF_ARGS=--record`` ran in the working tree of commit
33b796b on 15 cores and 48 GB. Its first step, ``make r14-build``, found the
1.3 layouts, the 1.4 stages, their GDS and views already built from the same
files (layout-14), and went on to the two sign-offs on the schedule of
``flow/signoff_schedule.sh``. Each sign-off is followed by the project's
checks on the 1.4 stage, the pad ring check among them. A clean checkout of
commit 16830e4 rebuilt both final DEFs with the same content (sha256
``b8a4e166...`` for the 100 MHz part and ``9212b15f...`` for the grade).

Schedule
--------

::

  signoff_schedule: 07:03 1.4 (make signoff-14-100 SIGNOFF_CORES=14), log in build/serles_btk/signoff-schedule/1.4.log
  signoff_schedule: 07:44 1.4-110 (make signoff-14-110 SIGNOFF_CORES=14), log in build/serles_btk/signoff-schedule/1.4-110.log

The 100 MHz part ended at 08:28 and the grade at 09:07, 2 h 4 min after the
first sign-off began, the pad ring check (about 20 minutes a part) included.
Memory in use reached 36 GB while the first rule deck ran beside the second
sign-off's heavy steps.

100 MHz
-------

::

  PASS  frozen       22 of 22 items passed, 315 s
  PASS  lvs          30 of 30 items passed, 2427 s
  PASS  drc          3 of 3 items passed, 3401 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       2 of 2 items passed, 151 s
  SIGNOFF PASS serles_btk_14: 32 passed; not applicable: levels, record

The faults check planted both faults of ``eco/r14/faults`` in copies of the
project, and the bench failed each in ``+test=tracks`` ("report of window 55
differs" for ``window_open``, "report of window 53 differs" for the residual
sign). The frozen check allowed one change on each of TopMetal1, TopVia2 and
TopMetal2, all on the VDD net; the goals counted 0 cells added, removed,
moved or resized and 1 net wired anew. Setup +0.240 ns, hold +0.098 ns,
clock skew 0.477 ns by sign-off, 37.07 mW, mutants 29 of 30 and 15 of 20,
coverage 99.27% of lines and 98.05% of branches: the figures of signoff-8
on 1.3.

The project's checks all passed: the pad ring check with no marker in any
strip; clock insertion 2.875 ns and skew 0.420 ns at slow; hold buffers
1.51%, utilization 53.0%; signal layers; ``scan_en`` and ``test_mode`` under
the 40 ns rule; scan, netlist BIST and four states; IR drop 0.33% (VDD) and
0.32% (VSS) at 1.25 times the workload; the pad list; views.

The supply pads' currents moved a little against 1.3, since the VDD straps
now reach their pads through the pads' own cuts::

  pad_currents: VDD u_pad_vdd_north             3.784 mA   13.6 % ok
  pad_currents: VDD u_pad_vdd_south             7.502 mA   26.9 % ok
  pad_currents: VSS u_pad_vss_north             3.231 mA   11.6 % ok
  pad_currents: pass, every core supply pad carries at least 10 % of its rail

110 MHz
-------

::

  PASS  frozen       22 of 22 items passed, 375 s
  PASS  lvs          30 of 30 items passed, 2759 s
  PASS  drc          3 of 3 items passed, 3681 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       2 of 2 items passed, 180 s
  SIGNOFF PASS serles_btk_110_14: 32 passed; not applicable: levels, record

Setup +0.118 ns, hold +0.100 ns, skew 0.518 ns by sign-off, 38.51 mW, the
figures of 1.3. The project's checks all passed: the pad ring check with no
marker; clock skew 0.446 ns over every sink at slow, the 44 below the late
gates included; hold buffers 1.65%, utilization 53.3%; IR drop 0.36% (VDD)
and 0.33% (VSS); scan, BIST, four states, pad list and views.

Not checked
-----------

The record check had no earlier figures of these two configurations and was
not applicable; this run wrote them. The layouts were built ahead of the run
in the same tree, not by ``make signoff`` itself. The pad ring check leaves
out markers within 2 um of the core edge and the seal ring's Seal.l and
Seal.n rules, and counts without judging the bond pad's recommended Pad.d1R
and Pad.fR spacings to its I/O cell (layout-14).
