Sign-off of release 1.3 by one make signoff (signoff-9)
=======================================================

``make signoff`` ran in a fresh clone of commit a86143b with an empty build
folder and an empty HOME, on 15 cores and 48 GB. Its first step, ``make
r13-build``, had been made in the same clone from 15:20 to 15:37 (17 minutes,
beside the grade's release run), so ``make signoff`` found both layouts up
to date and went straight to the two sign-offs, on the schedule of
``flow/signoff_schedule.sh``. The final DEFs equal those of signoff-8 and of
the release runs (sha256 ``d35fdb48...`` and ``ffbfc57f...``). Commits after
a86143b change records and documents, the README and the list of phony
targets only.

Schedule
--------

::

  signoff_schedule: 16:04 1.3 (make signoff-13-100 SIGNOFF_CORES=14), log in build/serles_btk/signoff-schedule/1.3.log
  signoff_schedule: 16:43 1.3-110 (make signoff-13-110 SIGNOFF_CORES=14), log in build/serles_btk/signoff-schedule/1.3-110.log

Memory in use peaked at 37,381 (17:07, the first rule deck beside the second sign-off's
heavy steps) MiB.

100 MHz
-------

From 16:04, ended at about 17:13 with::

  PASS  lvs          30 of 30 items passed, 2330 s
  PASS  drc          3 of 3 items passed, 3897 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS serles_btk_13: 31 passed; not applicable: frozen, levels, faults

and make with ``signoff-1.3: sign-off run and project checks done``. The
record check found the figures of signoff-8 again, and every project check
passed with the figures of signoff-8: clock insertion 2.875 ns and skew
0.420 ns at slow; hold buffers 1.51%, utilization 53.0%; signal layers;
``scan_en`` 9.45 ns and ``test_mode`` 11.14 ns against the 40 ns rule; scan
after 1, 2 and 3 capture edges; netlist BIST clean, a stuck bit and inverted
data; four states; IR drop 0.33% (VDD) and 0.32% (VSS); pad currents; the
pad list equal to ``doc/pads.rst``; views.

110 MHz
-------

From 16:43, ended at about 17:52 with::

  PASS  lvs          30 of 30 items passed, 2584 s
  PASS  drc          3 of 3 items passed, 4004 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS serles_btk_110_13: 31 passed; not applicable: frozen, levels, faults

and make with ``signoff-1.3-110: sign-off run and project checks done``,
then ``signoff_schedule: all passed`` at 17:52, 1 h 49 min after the
sign-offs began. Every project check passed with the figures of signoff-8,
the clock check run afresh this time: clock insertion 2.801 ns and skew
0.446 ns over every sink at slow, the 44 late ones included; hold buffers
1.65%, utilization 53.3%; signal layers; ``scan_en`` 8.05 ns and
``test_mode`` 11.24 ns; scan, netlist BIST and four states; IR drop 0.36%
(VDD) and 0.33% (VSS); pad currents; the pad list; views.

Not checked
-----------

The builds were made by ``make r13-build`` ahead of ``make signoff`` in the
same clone, not by ``make signoff`` itself, which found them up to date.
