Timing with the metal fill
==========================

The metal fill is drawn only into the GDS (``flow/metal_fill.py``), so neither
the flow nor the sign-off command extracts it, and their timing is that of the
layout without fill. ``make fill-timing`` times the final layout once with it:
it reads the fill boxes of Metal1 to Metal5 from the GDS, adds them to the
database as grounded metal on VSS, extracts at the sign-off corners as the
flow does (capacitance times 1.12 at slow and 0.88 at fast) and reports the
worst slack of every scene before and after. The chip's fill floats, and
grounded fill adds more capacitance, so the change is a bound.

The run was on the layout of commit feb802e, whose DEF has the same content as
that of signoff-3, with 1,419,632 fill boxes:

.. list-table:: Worst slack in ns, flow timing
   :header-rows: 1

   * - Scene
     - Setup without / with fill
     - Hold without / with fill
   * - func, capture, bist slow
     - 0.369 / 0.301
     - 0.228 / 0.254
   * - func, bist fast
     - 3.471 / 3.429
     - 0.086 / 0.090
   * - shift slow
     - 2.213 / 2.074
     - 0.281 / 0.283
   * - shift fast
     - 3.878 / 3.882
     - 0.094 / 0.097
   * - capture fast
     - 3.878 / 3.819
     - 0.086 / 0.090

The fill costs at most 0.068 ns of setup at the slow corner and gains a little
hold everywhere. Sign-off's setup slack of +0.433 ns (signoff-3) leaves room
for it, so the fill is not put into the database that sign-off extracts.
Without fill the flow's slow setup is 0.064 ns below sign-off's, the
difference of the two extractions.
