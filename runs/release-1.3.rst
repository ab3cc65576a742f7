Release 1.3
===========

Release 1.3 of Serles-BTK is the pair of new layouts of runs/layout-13.rst:
the 100 MHz part and the 110 MHz grade with the RTL and testbench patches of
``eco/r13`` and ``clk`` timed at 45 to 55% duty. Both were signed off with
every project check passing in signoff-8 (runs/signoff-8.rst), which
recorded their figures in ``runs/signoff.csv``.

The release runs used a fresh clone with an empty HOME, whose ``make
r13-build`` had rebuilt both layouts from commit 192212f with the same final
DEFs as signoff-8 (sha256 ``d35fdb48...`` and ``ffbfc57f...``). The clone was
then brought to the commit named below, which adds the recorded figures and
documents but no file that a stage reads, and each configuration was run
with the release bars, the second once the first had passed its LVS step::

  signoff run signoff/serles_btk_13.toml --release -j 14 --out build/serles_btk_13/release
  signoff run signoff/serles_btk_110_13.toml --release -j 14 --out build/serles_btk_110_13/release

100 MHz
-------

From 14:31 at commit a479439, with nothing else running but the end of
signoff-8's second sign-off, it ended at 15:16 with::

  PASS  gatesim      24 of 24 items passed, 738 s
  PASS  mutants      2 of 2 items passed, 975 s
  PASS  drc          3 of 3 items passed, 1784 s
  PASS  lvs          30 of 30 items passed, 2705 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS serles_btk_13: 31 passed; not applicable: frozen, levels, faults

The record check compared the figures with the ``serles_btk_13`` rows that
signoff-8 wrote, and every figure of the run equals signoff-8's: setup
+0.240 ns, hold +0.098 ns, 37.07 mW, 52,975 synthesized cells. ``frozen`` is
not applicable because each part of 1.3 is a new layout, not an ECO;
``levels`` because no macro is a hardened block; ``faults`` because no
planted fault is listed.

110 MHz
-------

From 15:16 at commit a86143b, once the first had passed its LVS step, and
beside a CI run and the builds of another clean checkout, it ended at 16:03
with::

  PASS  gatesim      24 of 24 items passed, 712 s
  PASS  mutants      2 of 2 items passed, 1192 s
  PASS  drc          3 of 3 items passed, 1916 s
  PASS  lvs          30 of 30 items passed, 2821 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS serles_btk_110_13: 31 passed; not applicable: frozen, levels, faults

The record check compared the figures with the ``serles_btk_110_13`` rows of
signoff-8, and every figure equals signoff-8's: setup +0.118 ns, hold
+0.100 ns, 38.51 mW, 54,738 synthesized cells.

Nothing is open: ``tb/pending`` is absent. The final GDS files of the clone
differ in their sha256 from those of signoff-8's build, though the DEFs are
equal, as for the earlier releases; both builds' GDS passed DRC and LVS.
