Release 1.1: scan_en inert outside test mode
============================================

In release 1.0 the ``scan_en`` pin acts on its own: it disables every SRAM,
switches the scan flops to their scan inputs and opens the clock gates' test
enables, whatever ``test_mode`` does. The interface specification therefore
required ``scan_en`` low whenever ``test_mode`` is low. A review of the 1.0
hand-off found that a board which leaves ``scan_en`` floating or pulled high,
or a tester that raises it before ``test_mode``, stops the chip in functional
operation without any error, while a board team expects a test pin to have no
effect outside test mode. Release 1.1 qualifies ``scan_en`` with
``test_mode`` once, right after the ``scan_en`` pad, so that every load of the
core's scan enable sees it low while ``test_mode`` is low. Shift, capture and
BIST behave exactly as in 1.0.

The change is an ECO on the signed-off 1.0 database. The released RTL,
testbench, constraints and layout scripts stay as they are, and ``make``
still builds the 1.0 database from them.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rtl.patch``
     - the RTL change in ``rtl/serles_btk.sv``
   * - ``tb.patch``
     - the testbench run ``+test=scanen`` and its entry in ``design.json``
   * - ``flow/eco1.tcl``
     - the layout change on the 1.0 database
   * - ``flow/eco1.mk``
     - the patched copy, its synthesis, the ECO stage, GDS, views and checks
   * - ``signoff/serles_btk_eco1.toml``
     - the ECO's sign-off configuration

``make eco1-sources`` copies the released RTL, testbench and model to
``build/serles_btk_eco1/src`` and applies both patches there.
``make eco1-synth`` synthesizes the patched RTL, and ``make eco1`` runs the
ECO stage and writes its DEF, netlist and GDS.

Plan
----

This plan was written before the ECO stage was run through ``make``, and the
goals in ``signoff/serles_btk_eco1.toml`` are bounded from it.

Start database. The stage reads ``12_fill``, the filled database that 1.0
signed off, so that the start of the ``[frozen]`` comparison is exactly the
released layout. Starting before fill would make every filler of 1.0 a new
cell of the ECO.

Cells. One ``sg13g2_and2_2`` (``eco1_scan_en_qual``) is added in the top core
row right under the ``scan_en`` pad's core pin, in the sites of the nearest
filler to the right of the cells already there. In the 1.0 layout that is
the 8-site filler ``FILLER_597_2463`` at (1523.52, 2596.86), beside the
inverter that the pad drives today. The gate takes 6 sites, and the 2 sites
left are filled again with one filler. No start cell moves or changes size.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
   * - Cells added
     - 2 (the gate and one 2-site filler)
   * - Cells removed
     - 1 (``FILLER_597_2463``)
   * - Cells moved, resized
     - 0
   * - Nets rerouted
     - 3

Nets. Three nets lose their wires and are routed again, incrementally from
their global routes: the pad net of ``scan_en`` (pad output to the gate's A
input), the pad net of ``test_mode``, which gains the gate's B input 80 um
east of its pad, and the new net ``eco1_scan_en`` from the gate to the
inverter at the root of the scan enable tree. The router keeps every other
wire and moves one only to make way. The new wires run under 100 um, so no
antenna diode is expected, and the stage repairs antennas only if the check
finds one.

Timing. The gate adds its delay to the scan enable tree and a short wire to
the ``test_mode`` tree. In every mode both inputs are held by case analysis
(func and bist 0 and 0, shift 1 and 1, capture 1 and 0), so no timed path
runs through the gate, and setup and hold in shift and capture, where both
pins are now on the scan enable's path, stay as in 1.0. Both pins are static
within a mode (interface specification, Test pins), so the gate's delay,
about 0.12 ns at the slow corner, only adds to the time that ``scan_en``
takes to reach its last load when the tester changes mode. The stage prints
that reach before and after the change. The gate's edges and loads are
judged by sign-off's electrical check, and the stage prints them too.

Repair. The stage repairs nothing unless the change needs it: the timing
before and after is printed, and the stage fails on any router, antenna or
wiring fault.
