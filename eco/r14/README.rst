Release 1.4: TopVia2 cuts on the VDD pads, and two bench cases
================================================================

Release 1.4 is release 1.3, in the 100 MHz part and in the 110 MHz grade,
with one layout fault mended and two cases added to the testbench. The RTL
and constraints are those of 1.3. Each part's layout is the filled 1.3
database with one scripted stage on it, so every cell, signal wire and clock
buffer of 1.3 stays where it was.

Pad strap cuts
--------------

Each core supply pad has a strap on a top metal from its core-side pins to its
rail's ring (``flow/grid.tcl``). The strap was cut down or up to every pad pin
on the other top metal. The kit's VDD pad already joins its ``vdd`` pins on
TopMetal1 and TopMetal2 with TopVia2 cuts of its own, and the strap's cuts fell
among them at another pitch. The merged cuts broke TV2.a (cut width) and the
gaps TV2.b (cut space) over all five VDD pads. Sign-off's DRC takes the kit's
pads as black boxes and reads no cut inside them, so it passed.

The stage ``flow/pad_cuts.tcl`` takes away each strap cut inside a pad where
the strap already lies on a pad pin of its own layer, because the pad joins
its two layers there itself. That removes 312 cuts in each part, all of them
on the VDD pads (40 to 80 a pad). The cuts onto the rings, and those onto the
VSS pads' TopMetal1 pins, where the pad has no TopMetal2 pin and no cut of its
own, stay. The sign-off's ``[frozen]`` table holds every cell, every other
net and every layer to the 1.3 layout, and allows changes on the VDD net
alone.

The fault is now caught by ``make r14-100-pad-drc`` and ``r14-110-pad-drc``
(``flow/check_pad_drc.py``), which run the kit's main and maximal rule decks on
the pad ring with the pads' own layout drawn in. On the 1.3 GDS of either part
(``make r13-100-pad-drc``) it fails with the TV2.a and TV2.b markers.

Bench cases
-----------

Two one-line faults of the track logic passed every run of the 1.3 bench,
though each is seen at the chip's ports:

* ``rtl/track_assoc.sv``, the residual ``dy`` taking bit 16 of the prediction
  as its sign (``faults/track_assoc_dy_sign.patch``)
* ``rtl/track_unit.sv``, the window summary closing the window in every cycle
  without a spot instead of at ``tr_done``, which lets a track clear fall
  inside a window (``faults/track_unit_window_open.patch``)

``tb.patch`` adds a case for each. The sign-off configurations of 1.4 plant
both faults in a copy of the project (``[[fault]]``), and the bench must fail
on each.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tb.patch``
     - the two bench cases, applied after the patches of releases 1.1 and 1.3
   * - ``faults/*.patch``
     - the two faults, for the sign-off's faults check
   * - ``flow/pad_cuts.tcl``
     - the stage on each filled 1.3 database
   * - ``flow/check_pad_drc.py``
     - the kit's rule decks on the pad ring
   * - ``flow/release14.mk``
     - the patched copies, both layouts, their views, sign-offs and CI
   * - ``signoff/serles_btk_14.toml``, ``signoff/serles_btk_110_14.toml``
     - the sign-off configurations, with the locked limits of each part
