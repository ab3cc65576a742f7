Layouts of release 1.4 (layout-14)
==================================

Release 1.4 takes the filled databases of both 1.3 parts and runs one stage
on each (``flow/pad_cuts.tcl``). ``make r13-build`` rebuilt the 1.3 layouts
on this machine from commit 00c9597, and their hand-off views came out equal
to the committed ones in ``views/1.3`` and ``views/1.3-110``. The stage, the
GDS and the views of 1.4 were then built from the working tree of commit
33b796b. The sign-offs are signoff-10 (runs/signoff-10.rst).

Strap cuts on the VDD pads
--------------------------

Each core supply pad's strap (``flow/grid.tcl``) was cut to every pad pin on
the other top metal. On the VDD pad, whose ``vdd`` pin has shapes on
TopMetal1 and TopMetal2 joined by the pad's own TopVia2 cuts, the strap's
cuts at a 1.96 um pitch fell among the pad's. Where two cuts overlap they
merge into one wider shape (TV2.a), and where they nearly meet their space is
under 1.06 um (TV2.b). Sign-off's DRC takes the kit's pads as black boxes
and reads no cut inside them, so none of this showed there. The kit's VDD
pad checked alone has no TV2 marker.

The stage removes every strap cut inside a pad where the strap lies on a pin
of its own layer, since the pad joins its layers there itself:

.. code-block:: text

  pad cuts: u_pad_vdd_east_north 48 taken off, 0 kept
  pad cuts: u_pad_vdd_west 64 taken off, 0 kept
  pad cuts: u_pad_vss_west 0 taken off, 90 kept
  pad cuts: 312 strap cuts taken off pad pins that the pad joins itself, 225 kept on pads, 10 supply pads

Both parts gave the same counts. The VSS pads keep their cuts, because their
``vss`` pin on the core side is on TopMetal1 alone and the pad has no
TopVia2 there; the strap on TopMetal2 reaches the pin only through them.

Sign-off's frozen check, run alone on the 100 MHz part with the 1.3 DEF as
its start, passed 22 of 22 items, with changes only on the VDD net
(TopMetal1, TopVia2 and TopMetal2, the cuts and their enclosures). Its
first run, with the VDD net not yet excepted, failed on exactly those layers
and counted one net as rerouted, so the plan's bound on rerouted nets is one
(the VDD net). The views built from the 1.4 stage are byte for byte those of
1.3 in both parts.

Pad ring DRC
------------

``flow/check_pad_drc.py`` takes the pad ring out of the final GDS as four
strips from the die edge to the core edge, each with every cell that reaches
into it whole and the top cell's own shapes cut at the core edge, and runs
the kit's ``run_drc.py`` with its main and maximal decks (density left to
the whole die). The kit's cells that the strips hold are checked once alone,
and a marker that a cell shows alone (``Pad.kR``, TopVia2 under the bond
pad's opening) is counted but not judged. So are ``Seal.l`` and ``Seal.n``,
which need the whole seal ring, and the recommended ``Pad.d1R`` and
``Pad.fR`` spacings between the platform's bond pad and the kit's I/O cell,
which sign-off also notes as the kit's. Markers within 2 um of a strip's cut
edge are left out; that band lies in the core, where sign-off judges it.

On the 1.3 GDS of the 100 MHz part (``make r13-100-pad-drc``, 4 threads, 19
minutes), with the markers at the five VDD pads:

.. code-block:: text

  pad drc: south strip (0.0, 0.0, 2940.0, 340.2) um, 392 markers
  pad drc: north strip (0.0, 2600.64, 2940.0, 2940.0) um, 392 markers
  pad drc: west strip (0.0, 0.0, 341.28, 2940.0) um, 340 markers
  pad drc: east strip (2599.2, 0.0, 2940.0, 2940.0) um, 350 markers
  pad drc: TV2.a: 546 markers, at south (1333.550, 288.320); south (1343.530, 288.320); south (1341.550, 288.320)
  pad drc: TV2.b: 928 markers, at south (1336.590, 288.320); south (1338.550, 288.320); south (1344.450, 288.345)
  pad drc: FAIL, 1474 markers of 2 rules in the pad ring

On the 1.4 GDS (``make r14-100-pad-drc``, 8 threads, 21 minutes while the
sign-off ran beside it):

.. code-block:: text

  pad drc: south strip (0.0, 0.0, 2940.0, 340.2) um, 0 markers
  pad drc: north strip (0.0, 2600.64, 2940.0, 2940.0) um, 0 markers
  pad drc: west strip (0.0, 0.0, 341.28, 2940.0) um, 0 markers
  pad drc: east strip (2599.2, 0.0, 2940.0, 2940.0) um, 0 markers
  pad drc: 3015 markers along the strips' cut edges left out
  pad drc: pass, no marker of the kit's main or maximal deck in the pad ring

A first version that cut the kit's cells at the strip edges gave thousands of
markers in the cut cells (width and enclosure of cut vias, contact bars),
which is why the strips now hold whole cells.

Bench cases
-----------

Both cases run at the end of ``+test=tracks``. In the first, GATE is 0xFF00
and a beacon moving from row 2 to row 21 gives track 0 a velocity toward
larger y. The track coasts through 12 empty 8 x 8 windows until its
prediction is 68,341 (bit 17 clear, bit 16 set), and a beacon in row 21 then
lies 62,966 from it, inside the gate. With the residual's sign taken from
bit 16 the distance saturates at 65,535, above the gate, and the spot starts
a second track. In the second, four beacons come first in the spot stream
and 48 single pixels below them make it about 50 cycles long; in three
windows a ``TRACK_CLEAR`` write ends 40, 55 and 70 core cycles after the
window's last pixel, while spots are still being associated. The clear must
wait for the report, so that window reports four followed tracks and the
next starts four new ones. With ``window_open`` dropping between spots the
clear acts in the middle of the stream, and the later spots start new
tracks. The bench checks that each write's last edge is where it was aimed
and ends before the report begins, and that the prediction lies in 65,536 to
131,071, so neither case passes by missing its condition.

.. list-table:: Runs of the sign-off command's bench check (Verilator)
   :header-rows: 1

   * - RTL
     - 1.3 bench, 10 ns
     - 1.4 bench, 10 ns
     - 1.4 bench, 9.091 ns
   * - 1.3
     - 12 of 12 pass
     - 12 of 12 pass
     - 12 of 12 pass
   * - residual sign from bit 16
     - 12 of 12 pass
     - ``tracks`` fails: report of window 53 differs
     - ``tracks`` fails
   * - ``window_open`` cleared without ``tr_done``
     - 12 of 12 pass
     - ``tracks`` fails: report of window 55 differs
     - ``tracks`` fails

``tracks`` also passed with seeds 2 to 7 in the simulator at both periods,
and each fault failed at every seed. The run grew from 1.97 to 2.28 ms of
simulated time. The twelve runs took 42 s together in the sign-off command
on a loaded machine, which it notes as over its 40 s guide; the 1.3 bench
took 45 to 51 s on the same machine.

Weaknesses
----------

- The clear case rests on the measured latency from the last pixel to the
  first spot. The earliest clear has about 14 cycles before the first spot;
  a longer pixel-to-spot path would make the unmodified design fail the case,
  and a shorter one could let the clear land during the report, where the
  ``window_open`` fault stays hidden.
- The prediction case covers only a prediction past 65,535. A prediction
  below -65,536 shows the fault only with GATE at 65,535, and the same fault
  in the x residual is not tested.
- The pad ring DRC judges the ring and the pads. The 2 um band along the core
  edge and the core are left to sign-off, which reads no cut inside a kit
  cell there either, but no kit pad lies in the core.
