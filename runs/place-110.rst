Placement of the 110 MHz grade (place-110)
==========================================

The grade starts from the released floorplan: the same core and die, the same
pads and the same macro places (``make grade110-place``, then
``make grade110-timing`` for the placed timing of every mode at the slow
corner, ideal clocks, estimated wires, scan stitched, with the clock gates,
OCV and uncertainty). Two runs decided it.

First run
---------

The first run had the halos blocked before global placement, the map words
captured beside their SRAMs and the 1.0 synthesis script run at 9.091 ns, but
the moment SRAMs turned as in 1.0 and setup repair without pin swaps. Placed
func WNS was -0.877 ns (TNS -5.79 ns)::

  unit: u_moment2     -0.877  u_core.u_moment2.g_256x64.u_macro/A_DIN[0]
  unit: ports         -0.703  rpt_data[8]
  unit: u_readout     -0.503  u_core.u_readout.acc_high[136]$_DFF_P_/D

The worst path ran from ``u_moment1`` ``A_DOUT[37]`` to ``u_moment2``
``A_DIN[0]``, with 4.9 ns of cells and wire after the SRAM's 5.5 ns, and
three cells driving 0.05 to 0.11 pF with 0.5 to 0.9 ns edges. Record bits 101
to 140 are one sum (the second moment in x), and bits 64k to 64k + 63 sit in
``u_moment<k>``, so the sum's carry runs from bit 37 of ``u_moment1`` to bit
12 of ``u_moment2``. In 1.0 every moment SRAM has bit 0 at its west end
(R0 and MX), ``u_moment1`` faces the lower channel and ``u_moment2`` the upper
one. The carry therefore left the east half of the lower channel and went
round the stack to the west end of the upper channel, about 950 um. The
readout's accumulator adds the same fields and missed on the same crossing.

Fixes
-----

- ``u_moment1`` and ``u_moment3`` are mirrored in x (``MY``,
  ``macro_orientations`` in ``flow/grade110.tcl``). The three sums that cross
  SRAMs (bits 39 to 70, 101 to 140 and 177 to 214) then meet at one end of
  the stack: 0 to 1 at the east end of the lower channel, 1 to 2 round the
  west end of the middle pair, 2 to 3 at the east end of the upper channel.
  The pins still face their channels and no macro is turned by a quarter;
  the floorplan check takes an ``MY`` upper SRAM as the other side of a
  channel.
- Setup repair may swap pins and rebuild logic cones
  (``setup_repair_options``). The equivalence check proves the placed
  netlist equal to the RTL (``make grade110-equiv``, EQUIVALENT).

Second run
----------

.. list-table:: Placed timing of the grade, slow corner, ideal clocks
   :header-rows: 1

   * - Mode
     - WNS first run (ns)
     - WNS second run (ns)
     - TNS second run (ns)
   * - func
     - -0.877
     - -0.682
     - -0.682
   * - bist
     - -0.877
     - -0.682
     - -0.682
   * - capture
     - -0.877
     - -0.429
     - -9.045
   * - shift
     - +1.312
     - -0.429
     - -9.045

Every path inside the core meets in the second run, the worst by +0.165 ns at
the map collars' flags (1.8% of the period). Two kinds of path miss, and both
are artefacts of timing before the tree:

- ``rpt_data[8]`` (-0.682 ns in func and bist). The report port is timed
  against the forwarded ``rpt_clk`` at its pin, and with ideal clocks the
  forwarded clock has no insertion, while the data path counts its launch
  flop, the scan wire on its output and the 3.6 ns pad. Once the tree is
  built the port has +3.39 ns (run route-110, global route).
- The test-mode reset into the labeler's table flops (-0.429 ns in shift and
  capture, against the 9.091 ns bound). The placement repairs leave long
  buffer chains on the reset nets; the tree stage takes them out and buffers
  each net again as a tree, after which shift has +1.081 ns (run cts-110).

So the placed figure is within 5% of the period (0.455 ns) for the core's
paths, and not for these two, which the tree stage settles. The target of 5%
before the tree is therefore met only in that sense.

Legalization
------------

The halos are placement blockages before global placement (11 blockages).
The legalization after the repairs then moved the netlist's own cells, and
the buffers that timing-driven placement and the repairs added, as follows
(``6_place.log``)::

  place: legalization moved 50989 netlist cells by 2.5 um on average and 128.0 um at most (_075381_), 2 over 50 um
  place: legalization moved 12159 added cells by 4.7 um on average and 328.3 um at most (rebuffer13646), 90 over 50 um

The 397 um of 1.0 was the largest move over all cells. In the grade the
netlist's cells move 2.5 um on average and two of them over 50 um. Every cell
moved further than 130 um is a buffer that timing-driven placement put on a
long net, and the largest move ended in the channel of ``u_map2`` and
``u_map3`` (rebuffer13646, 328 um, at 550.6, 1591.4 um). Where each buffer
stood before legalization was not recorded. A trial with the placer's own buffering turned off
(``-keep_resize_below_overflow 0``, not kept) moved the netlist's cells up to
234 um instead (43 over 50 um, all of them gates of the netlist), with
placed func slack +0.13 ns, so the buffering was kept. The
aim of tens of microns is met on average, not at the maximum.
