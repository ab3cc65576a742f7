Release 1.4
===========

Release 1.4 of Serles-BTK is the pair of layouts of runs/layout-14.rst: the
filled 1.3 databases of the 100 MHz part and of the 110 MHz grade, each with
the strap cuts over the VDD pads' own pins taken away, and the testbench with
the two track cases of ``eco/r14/tb.patch``. Both were signed off with every
project check passing in signoff-10 (runs/signoff-10.rst), which recorded
their figures in ``runs/signoff.csv``.

The release runs used a fresh clone of commit 16830e4 with an empty build
folder, whose ``make r14-build`` rebuilt the 1.3 layouts, the 1.4 stages,
their GDS and views with the same final DEFs as signoff-10 (sha256
``b8a4e166...`` and ``9212b15f...``), and each configuration was run with the
release bars, the second once the first had passed its LVS step. The clone
was brought to commit 68f7505, which adds the grade's recorded figures and no
file that a stage reads, before the second run::

  signoff run signoff/serles_btk_14.toml --release -j 14 --out build/serles_btk_14/signoff-release
  signoff run signoff/serles_btk_110_14.toml --release -j 14 --out build/serles_btk_110_14/signoff-release

100 MHz
-------

From 08:33 at commit 16830e4, beside the grade's sign-off of signoff-10, it
ended at 09:09 with::

  PASS  frozen       22 of 22 items passed, 353 s
  PASS  drc          3 of 3 items passed, 1402 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  lvs          30 of 30 items passed, 2155 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       2 of 2 items passed, 137 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS serles_btk_14: 33 passed; not applicable: levels

The record check found every figure of signoff-10 again: setup +0.240 ns,
hold +0.098 ns, 37.07 mW, 52,975 synthesized cells. ``levels`` is not
applicable because no macro is a hardened block.

110 MHz
-------

From 09:09 at commit 68f7505, beside the end of the first release run and
a CI run, it ended at 09:53 with::

  PASS  frozen       22 of 22 items passed, 377 s
  PASS  drc          3 of 3 items passed, 1429 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  lvs          30 of 30 items passed, 2480 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       2 of 2 items passed, 137 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS serles_btk_110_14: 33 passed; not applicable: levels

The record check found the figures of signoff-10 again: setup +0.118 ns,
hold +0.100 ns, 38.51 mW, 54,738 synthesized cells.

Not checked
-----------

With the release bars the sign-off command leaves out the kit's extra rules
on a design of this size. The pad ring check, which runs the kit's maximal
deck on the pads, ran in signoff-10, not in these runs; the project's other
checks ran there too.
