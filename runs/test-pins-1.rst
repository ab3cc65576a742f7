Reach of scan_en and test_mode (test-pins-1)
============================================

``scan_en`` takes about 11 ns from its pin to its last load, longer than a
``clk`` period, so the interface specification gives the tester a rule for
both test pins: they change only while ``clk`` is stopped, at least 40 ns
after the last edge and 40 ns before the next one. ``make check-test-pins``
(``flow/check_test_pins.tcl``) measures that reach on a saved stage and fails
above the rule. We ran it on the final layouts of releases 1.0 and 1.1, on
the working tree of commit aa31968.

How it measures
---------------

The check reads the stage with the functional constraints and extracts it at
sign-off's corners, as the timing after the tree does. Every mode holds both
pins by case analysis, so the check frees them, and each edge of each pin
starts from a virtual clock of its own with an input delay of 0. The loads
of a pin are found by walking the netlist from its port through
combinational cells. The walk ends at the inputs of registers, latches,
clock gates and SRAMs, and at output ports. At every load the check reads the
latest arrival at the slow corner from the rising and from the falling edge
of the pin. The figures include the board driver that the constraints put at
every input (sg13g2_buf_8) and the 5% late derate.

The check fails when a pin reaches no load, when a net of its fanout has no
routed wires or no extracted parasitics, when a load has no arrival from
either edge of the pin, when an arrival is over 40 ns, and when the database
cannot be read. The load counts agree with the scan stage of 1.0
(``scan: 8638 flops swapped, 2 kept plain``). Every scan flop's ``SCE`` and
the two plain flops' ``D`` make the 8640 register pins of ``scan_en``.

Results
-------

Both runs were ``make -f Makefile -f flow/test_pins.mk check-test-pins
CHECK_STAGE=<stage> THREADS=4``, which is ``make check-test-pins`` once the
Makefile includes ``flow/test_pins.mk``. Each took about 20 s and wrote
``<stage>.test_pins.log``. On ``build/serles_btk_eco1/layout/13_eco1``::

  test-pins: scan_en reaches 8747 loads: 26 SRAM pins to 11.06 ns, 81 clock gate pins to 8.61 ns, 8640 register pins to 9.73 ns
  test-pins: scan_en latest 11.06 ns at u_core.u_map0.g_1024x64.u_macro/A_MEN (pin falling), rising 9.53 ns, falling 11.06 ns, rule 40.0 ns
  test-pins: test_mode reaches 10790 loads: 26 SRAM pins to 11.09 ns, 106 clock gate pins to 8.65 ns, 4 output port pins to 12.04 ns, 10654 register pins to 9.77 ns
  test-pins: test_mode latest 12.04 ns at scan_out[0] (pin rising), rising 12.04 ns, falling 12.01 ns, rule 40.0 ns
  test-pins: pass

.. list-table:: Latest arrival from the pin, slow corner, extracted
   :header-rows: 1

   * - Layout
     - Pin
     - Loads
     - Pin rising (ns)
     - Pin falling (ns)
     - Latest load
     - Latest core load (ns)
   * - 1.0 (``serles_btk/layout/12_fill``)
     - ``scan_en``
     - 8747
     - 9.37
     - 10.94
     - ``u_map0`` SRAM ``A_MEN``
     - 10.94
   * - 1.0
     - ``test_mode``
     - 2051
     - 12.02
     - 11.99
     - ``scan_out[0]``
     - 7.09 (a flop's ``RESET_B``)
   * - 1.1 (``serles_btk_eco1/layout/13_eco1``)
     - ``scan_en``
     - 8747
     - 9.53
     - 11.06
     - ``u_map0`` SRAM ``A_MEN``
     - 11.06
   * - 1.1
     - ``test_mode``
     - 10790
     - 12.04
     - 12.01
     - ``scan_out[0]``
     - 11.09 (``u_map0`` SRAM ``A_MEN``)

Both layouts pass, with the latest load at 12.04 ns against 40 ns. The
``scan_en`` figures are those of the interface specification (10.9 ns in 1.0
and 11.1 ns in 1.1), and the ECO stage printed the same reach at the map SRAM's
``A_MEN`` by another route (10.941 and 11.056 ns, the worst unconstrained path
from the port). In 1.0 ``test_mode`` reaches the ``RESET_B`` pins of 2014
flops, the enables of 29 clock gates, the clock pins of the pixel and SPI
gate copies, two plain flops and the four ``scan_out`` ports. In 1.1 it also
reaches every ``scan_en`` load through the and2 gate after the pad, so it
has 10790 loads, and its last core load is the same SRAM enable, 0.03 ns
behind ``scan_en``. For both pins the latest load of all is ``scan_out[0]``,
through the output pad into the 5 pF board load of the constraints.

A bad input
-----------

A scratch script read ``12_fill.odb``, took out the 1569 buffers and
inverters of the ``scan_en`` tree, moved its 8728 leaf pins onto the pad's
net ``_000691_``, routed that net again (0 violations) and wrote
``/tmp/testpins/flat_scan_en.odb``, so that the pad drives every load.
``make -f Makefile -f flow/test_pins.mk check-test-pins
CHECK_STAGE=/tmp/testpins/flat_scan_en THREADS=4`` then failed with exit
status 2::

  test-pins: scan_en reaches 8747 loads: 26 SRAM pins to 212.99 ns, 81 clock gate pins to 138.86 ns, 8640 register pins to 138.05 ns
  test-pins: scan_en latest 212.99 ns at u_core.u_bgtable.g_256x32.u_macro/A_MEN (pin falling), rising 212.98 ns, falling 212.99 ns, rule 40.0 ns
  test-pins: FAIL scan_en 212.99 ns over 40.0 ns

It also failed on three other inputs. A copy with the pad's output cut from
its only load ended ``test-pins: FAIL scan_en has no load``. A stage that
does not exist ended ``test-pins: FAIL cannot read the database
/tmp/testpins/none.odb``. The placed but unrouted ``7_stitch.odb`` of 1.0, run
by hand with the log in ``/tmp``, ended ``test-pins: FAIL scan_en nets without
wires, test_mode nets without wires`` (1678 of 1679 and 568 of 573 nets). A
first version of the check without the wire test passed that layout at
4.05 ns, which is why the test was added.

Not checked
-----------

The 110 MHz grade has no routed layout yet, so it was not measured. Only the
slow corner and the latest arrival are read. The side of the rule that asks
for 40 ns after the last ``clk`` edge rests on the clock insertion, which
``make check-clock`` measures (3.5 ns at most), and the check adds no setup
time of a load to its arrival. The check reads the functional constraints,
which also hold the BIST enable at 0. A scratch run with that enable freed as
well gave the same figures on both layouts to 0.01 ns.
