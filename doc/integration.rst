=============================
Serles-BTK integration notes
=============================

Serles-BTK is a beacon tracker in a 2,940 um square die of IHP SG13G2 with 70
pads. It takes pixels from the acquisition sensor on a forwarded pixel clock,
is controlled by a host over SPI, and sends one report of the beacon tracks per
window on a 16-bit port with a forwarded clock. These notes collect what a
board and system team needs to connect it. The behaviour at the pins is given
in full in the Serles-BTK interface specification, and the pad positions in its
pad list. Where a figure below differs from those documents, the documents
hold.

These notes describe releases 1.3 and 1.4, in the 100 MHz part and the
110 MHz grade. Release 1.4 is the 1.3 layout of each part with the TopVia2
cuts of the five VDD pad straps over the pads' own pins taken away, which
the kit's rules required; its pins, abstract and timing models are those of
1.3, and every 1.3 figure below holds for it (signoff-10 measured them
again). Both have the pads, pins, package and supplies of release 1.1, and a
1.3 or 1.4 part drops into a 1.1 or 1.2 board. Release 1.3 mends three faults of 1.1 and 1.2
that a board or host can meet:

* ``pix_lval`` high while ``pix_fval`` is low is ignored. On a 1.1 or 1.2
  part a ``pix_lval`` pulse in the blanking just before a frame, or a line
  already high when ``pix_fval`` rises, moved the window's rows or columns or
  lost the window, so such a board needs a sensor that holds ``pix_lval`` low
  between frames.
* A window that is dropped (``STATUS[3]``) and then aborted by ``PIX_RESET``
  or by the sensor sets ``STATUS[6]``, which 1.1 and 1.2 left clear.
* Every path between the two edges of ``clk`` is timed at 45 and at 55% duty,
  the range that ``clk`` allows. Releases 1.1 and 1.2 were timed at 50% only,
  so at the ends of the range those paths have up to 0.5 ns (0.455 ns at
  110 MHz) less slack than their sign-off gave.

Release 1.1 differs from 1.0 in one gate, which makes ``scan_en`` act only
while ``test_mode`` is high (see Test access). What differs for a board
between the 100 MHz part and the 110 MHz grade is given in The 110 MHz grade
below. Figures below name the run that measured them; where a run of release
1.1 gave one that a 1.3 run has not measured again, the note says so.


Supplies and power-up
=====================

.. list-table:: Supplies
   :header-rows: 1
   :widths: 14 22 20 44

   * - Rail
     - Pads
     - Voltage
     - Use
   * - VDD
     - 5 sg13g2_IOPadVdd
     - 1.2 V (1.08 to 1.32 V)
     - core logic, SRAMs and the core side of the pad cells
   * - VSS
     - 5 sg13g2_IOPadVss
     - 0 V
     - core ground
   * - IOVDD
     - 4 sg13g2_IOPadIOVdd
     - 3.3 V (3.0 to 3.6 V)
     - pad drivers and receivers
   * - IOVSS
     - 4 sg13g2_IOPadIOVss
     - 0 V
     - pad ground

The voltage ranges are those of the three sign-off corners: slow (1.08 V, 3.0
V, 125 C), typical (1.2 V, 3.3 V, 25 C) and fast (1.32 V, 3.6 V, -40 C). The
core supply pads sit on all four edges: one VDD and one VSS pad on the south,
west and north edges, and two of each on the east edge, at both ends of the
report pads. Each edge but the west also has IOVDD and IOVSS pads beside them.

The chip has no power-on reset. The board holds ``rst_n`` low while the
supplies come up, and releases it only once VDD and IOVDD are within range and
``clk`` and ``pix_clk`` run. From then on ``rst_n`` must stay low for at least
200 ns, which spans two edges of the slowest pixel clock (12.5 MHz) and the
core's synchronizers. Shorter pulses are not supported.

.. list-table:: After the release of ``rst_n``
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Time after ``rst_n`` rises
   * - core reset released (``rst_core_n``)
     - within three ``clk`` edges (30 ns)
   * - ``rpt_clk`` starts toggling
     - from the third ``clk`` edge at the latest
   * - first fall of ``spi_cs_n`` that is taken
     - 80 ns or more
   * - pixel side released
     - within three pixel clocks (240 ns at 12.5 MHz)

After the reset ``CTRL.RUN`` is 0, so the sensor port takes no frame until the
host has loaded the maps and the window over SPI and set ``RUN``. A frame is
taken with the new state if ``pix_fval`` rises at least 500 ns after the last
``spi_sck`` edge of that write. A typical bring-up is therefore: supplies, the
clocks, ``rst_n`` low for 200 ns or more, release, at least 80 ns, then the SPI
writes of the maps (space 1), ``WIN_COL``, ``WIN_ROW``, ``WIN_SIZE`` and
``CTRL`` with ``RUN`` = 1.


Clocks
======

.. list-table:: Clocks at the pins
   :header-rows: 1
   :widths: 14 10 36 40

   * - Pin
     - Dir
     - Frequency
     - Notes
   * - ``clk``
     - in
     - 100 MHz, duty cycle 45 to 55%
     - core clock. In shift the tester drives the 100 MHz test clock here.
   * - ``pix_clk``
     - in
     - 12.5 to 80 MHz
     - forwarded by the sensor, asynchronous to ``clk``
   * - ``spi_sck``
     - in
     - 25 MHz at most
     - low when idle, rises only while ``spi_cs_n`` is low (SPI mode 0)
   * - ``rpt_clk``
     - out
     - 50 MHz (``clk`` / 2)
     - forwarded report clock, held low during the chip reset

The three input clocks are asynchronous to each other, and every crossing is
handled inside the chip, so the board needs no phase relation between them.
The report latency grows with the pixel clock period and stays under 200 core
cycles down to 12.5 MHz.


Port timing
===========

All budgets are at the pins. The chip was closed against a load of 5 pF on
every output and, on every input, the drive of the kit's sg13g2_buf_8 cell,
which stands for the board's driver. The output pad cells' own Liberty limits
(about 0.7 pF for the 4 mA pads and 2.1 to 2.2 pF for the 16 mA pads) lie below that
load, but inside their delay tables, so sign-off times the pads from the
tables at 5 pF.

.. list-table:: Budgets
   :header-rows: 1
   :widths: 26 24 50

   * - Pins
     - Reference
     - Budget at the pins
   * - ``pix_data[11:0]``, ``pix_fval``, ``pix_lval``
     - ``pix_clk`` rising
     - The sensor changes them 0 to 5.0 ns after a rising edge and holds them
       until the next one.
   * - ``rpt_data[15:0]``, ``rpt_valid``
     - ``rpt_clk`` rising
     - The chip changes them 5 ns after a rising edge of ``rpt_clk`` (on the
       falling edge of ``clk``). They are valid at least 9 ns before the next
       rising edge and held at least 0 ns after it.
   * - ``spi_mosi``
     - ``spi_sck`` falling
     - The host changes it at most 14 ns after the falling edge, and the chip
       samples it on the rising edge.
   * - ``spi_miso``
     - ``spi_sck`` rising
     - Launched on the rising edge after the host's sample and valid 14 ns
       before the next rising edge (26 ns after the launch).
   * - ``spi_cs_n``
     - ``spi_sck``
     - 10 ns of setup to the first rising edge, 5 ns of hold after the last,
       40 ns high between frames.
   * - ``rst_n``, ``irq``, ``bist_done``, ``bist_fail``
     - none
     - Levels. ``irq`` and the BIST pins are read as levels by the host.

Data and clock of the report port leave through the same kind of pad
(sg13g2_IOPadOut16mA), and their flops sit beside the ``rpt_clk`` pad, so their
pad delays track. The
board should route ``rpt_data``, ``rpt_valid`` and ``rpt_clk`` with matched
lengths to keep that. ``spi_miso`` is driven only while ``spi_cs_n`` is low.

Sign-off times every port against these budgets with the 5% derates at each
corner, and with ``clk`` at 45 and at 55% duty. The slack that is left over
the budget on the final layout of the 100 MHz part of release 1.3 (signoff-8,
read from sign-off's database and parasitics) is the margin the board may
spend on skew between its traces and the chip's pins:

.. list-table:: Slack over the budgets at the pins (signoff-8, 100 MHz, func)
   :header-rows: 1
   :widths: 50 25 25

   * - Check
     - Slow corner
     - Fast corner
   * - setup of ``pix_data``, ``pix_fval``, ``pix_lval`` to ``pix_clk``
     - 4.02 ns
     - 5.88 ns
   * - hold of the same inputs
     - 0.72 ns
     - 0.29 ns
   * - setup of ``rpt_data`` and ``rpt_valid`` at ``rpt_clk``, into 5 pF
     - 3.99 ns
     - 4.77 ns
   * - hold of ``rpt_data`` and ``rpt_valid``, into 5 pF
     - 3.69 ns
     - 3.94 ns
   * - setup of ``spi_mosi`` to the rising ``spi_sck`` edge
     - 5.09 ns
     - 5.50 ns
   * - setup of ``spi_miso`` at the host, into 5 pF
     - 18.84 ns
     - 22.86 ns
   * - hold of ``spi_miso`` at the host, into 5 pF
     - 5.94 ns
     - 2.21 ns

The report flops launch on the falling edge of ``clk``, so the report port's
slack holds at both ends of the duty range; at 50% duty it would read 0.5 ns
more.

``make views-check`` prints the setup of ``pix_data[0]`` and the delay from
the falling ``clk`` edge to ``rpt_data[0]`` at every corner from the timing
models.


Supply currents and IR drop
===========================

The specification's limit is 2% static drop per rail at 1.25 times the heavier
of two loads, a dense window at an 80 MHz pixel clock and continuous shift at
50% toggle. At the load itself that is 1.6%, or 19.2 mV at 1.2 V.

.. list-table:: Currents and drop at the loads themselves (signoff-8, 100 MHz)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Rail
     - Workload current
     - Workload drop
     - Shift current
     - Shift drop
   * - VDD
     - 27.9 mA
     - 3.21 mV (0.27%)
     - 24.9 mA
     - 2.94 mV (0.25%)
   * - VSS
     - 27.9 mA
     - 3.11 mV (0.26%)
     - 24.9 mA
     - 2.64 mV (0.22%)

The currents are the core power without the pads over 1.2 V (33.4 mW in the
workload, 29.8 mW in shift). At 1.25 times the loads the worst drop is 0.33%,
against the limit of 2%. Each core supply pad carries 3.2 to 7.5 mA of the
workload, 11.6 to 26.7% of its rail (11.6 to 26.9% in 1.4, whose VDD straps
reach the VDD pads through the pads' own cuts, signoff-10), so no pad can be
left unbonded without moving that current to the others. The pad cells add 3.6 mW in the workload
and 13.1 mW in shift, drawn from IOVDD, which was not analysed for drop.

The workload figures are the sign-off run's, on the dense windows of the
testbench's workload at the typical corner. The shift figures come from
``make ir-shift`` at a toggle rate of 0.502.


Test access
===========

``test_mode`` and ``scan_en`` select the mode, and both are held static within
a mode. Memory BIST runs in the functional mode and is started over SPI. In
release 1.1 ``scan_en`` is ANDed with ``test_mode`` right after its pad, so
with ``test_mode`` low the chip is in func whatever ``scan_en`` does, and a
board may tie ``scan_en`` either way or leave it open. A 1.0 part has no such
gate: ``scan_en`` high with ``test_mode`` low disables the SRAMs, switches the
scan flops to their scan inputs and starts a memory BIST, so on 1.0 the board
must pull ``scan_en`` low.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - func
     - 0
     - 0
     - normal operation, and memory BIST
   * - shift
     - 1
     - 1
     - load and unload of the scan chains
   * - capture
     - 1
     - 0
     - capture edges between a load and an unload

``test_mode`` is set at least 10 cycles before the first shift. In test mode
the pixel and SPI logic run on ``clk`` and the resets come straight from
``rst_n``, so the tester holds ``rst_n`` high through shift and capture, and
pulses it only while ``clk`` is stopped, 20 ns clear of the ``clk`` edges on
both sides.

Scan chains
-----------

The core has four chains of the kit's scan flops. Each chain runs through the
four clock groups in the order G3, G2, G1, G0 from ``scan_in`` to ``scan_out``,
with a lockup latch at each of its three group crossings. The latches hold no
bit of their own, so a chain's length is its flop count.

.. list-table:: Chains
   :header-rows: 1
   :widths: 16 20 20 44

   * - Chain
     - Input
     - Output
     - Flops
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 2,160
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 2,160
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 2,160
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 2,159

A chain holds 610 flops of G3, 147 of G2, 510 of G1 and 892 or 893 of G0,
so the longest chain is 2,160 flops. These are the chains of release 1.3, in
both parts. In releases 1.0 to 1.2, with one flop fewer, chain 2 held 2,159
flops.

Shift
-----

In shift the tester drives a 100 MHz test clock on ``clk``. A phase counter
opens one group gate in each ``clk`` cycle, so each group shifts at 25 MHz, 10
ns after the group before it. The first rising edge of ``clk`` after
``scan_en`` rises is phase 0, and group g shifts on the edge of phase g.

* A shift is a multiple of four ``clk`` cycles, and a load or unload of L bits
  takes 4 L cycles (8,640 cycles, or 86.4 us, for L = 2,160).
* Chain i takes ``scan_in[i]`` on the falling edge of ``clk`` in phase 3, so
  the tester changes ``scan_in`` just after the rising edge of phase 0.
* ``scan_out[i]`` changes after the rising edge of phase 0 and is strobed in
  phase 3.
* The SRAMs are disabled while ``scan_en`` is high.

Capture
-------

With ``scan_en`` low every flop takes each ``clk`` edge, and any number of
capture edges may come between a load and an unload. The phase counter is held
at 0 outside shift, so every unload starts with group 0.

Memory BIST
-----------

BIST runs March C- on all 11 SRAMs at once, and the host starts it over SPI.
A frame begins with a 16-bit header (bit 15 is 1 for a read, bits 14:13 the
space, bits 12:0 the address). A write of one register then takes a 32-bit
word (48 clocks in all), and a read has 8 turnaround clocks before the word
(56 clocks).

1. Write ``CTRL`` (space 0, index 0x01) with 0 to clear ``RUN``. Header 0x0001,
   data 0x0000_0000.
2. Read ``STATUS`` (index 0x0E, header 0x800E) until bit 0 is 0.
3. Write ``CTRL`` with ``BIST_START`` = 1 and ``RUN`` = 0. Header 0x0001, data
   0x0000_0004, or 0x0000_0024 to run with ``BIST_INVERT``.
4. ``bist_done`` falls when the start is taken and rises again at most 10,248
   cycles later (about 102.5 us at 100 MHz). ``irq`` follows it if
   ``IRQ_MASK[1]`` is set.
5. ``bist_fail`` high means that at least one macro failed, and it may rise
   before ``bist_done``. ``BIST_RESULT`` (index 0x12, header 0x8012) gives the
   flag of each macro: bits 3:0 the maps, 4 the line buffer, 5 the background
   table, 6 the label RAM and 10:7 the moment SRAMs.

A run with ``BIST_INVERT`` = 1 must fail on every macro and read 0x7FF, which
checks the compare path. After BIST every word of every SRAM holds 0, so the
host reloads the maps and the background table before the next window.


Hand-off views
==============

``make views`` builds the views from the final layout into
``build/serles_btk/views/``, after ``make gds``. It takes about a minute.

.. list-table:: Views
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``serles_btk.gds``
     - the final GDS with seal ring and metal fill
   * - ``serles_btk.lef``
     - abstract of the die with every pin on its bond pad (TopMetal2). Metal1
       to TopMetal1 are blocked over the whole die, and TopMetal2 inside the
       ring of bond pads.
   * - ``serles_btk_slow_1p08V_125C.lib``,
       ``serles_btk_typ_1p20V_25C.lib``,
       ``serles_btk_fast_1p32V_m40C.lib``
     - timing model of the chip at each corner, in the functional mode
   * - ``serles_btk.v``
     - netlist without the filler, spacer, corner and bond pad cells
   * - ``serles_btk.pg.v``
     - the same with supply pins, keeping the bond pads
   * - ``serles_btk_<corner>.spef``
     - parasitics at the three corners
   * - ``serles_btk_<mode>.sdc``
     - the constraints of func, shift, capture and bist, each in one flat file

The SPEF files are extracted from the final DEF as sign-off extracts it, with
the kit's extraction rules and cut resistances. The slow corner is maximum RC
and the fast one minimum RC. Both are the typical extraction with the
capacitance scaled by 1.12 and 0.88 and the resistance kept, as in sign-off.
On the layout of signoff-1 the three files equal sign-off's own, line for line,
apart from the date.

Each timing model is written in a session with only its corner's libraries
loaded, from the flat functional constraints without their
``set_driving_cell`` lines, and with that corner's parasitics. The standard
cell Liberty is the one that sign-off reads. Two things matter when the models
are used:

* Time a board or a top with propagated clocks. With ideal clocks the timer
  takes the model's clock tree delay (``max_clock_tree_path``) off every arc,
  and the clock-to-output delays then read about 3.6 ns short at slow.
* Each arc appears twice. The group with ``sdf_cond : "1'b1"`` holds the early
  delays, the other the late ones.

The flat SDC files are written from the layout on propagated clocks. Read with
the SPEF of a corner, the sign-off libraries and the final DEF, they give the
same worst setup and hold slack as the sign-off run in every mode at the slow
and fast corners.

The LEF and the three Liberty files are also committed in ``views/``
(``make views-commit`` copies them), and the sign-off run compares them with
the built ones. Those of release 1.1 are built by ``make eco1-views`` into
``build/serles_btk_eco1/views/`` and committed in ``views/1.1``. They equal
the 1.0 files byte for byte, because the new gate sits between two pins that
the functional mode holds constant, and the abstract's pins are unchanged.
Those of release 1.3 are built by ``make r13-views-commit`` into
``build/serles_btk_13/views/`` and ``build/serles_btk_110_13/views/`` and
committed in ``views/1.3`` and ``views/1.3-110``; they time ``clk`` at 45 to
55% duty. A rebuild from the same database gives identical files, so they
compare equal until the layout changes. Release 1.4 builds its views into
``build/serles_btk_14/views/`` and ``build/serles_btk_110_14/views/``
(``make r14-build``), and they equal those of 1.3 byte for byte, so its
sign-off compares them with ``views/1.3`` and ``views/1.3-110``. ``make views-check`` reads the LEF
and the models back in a board netlist that holds one chip. It checks that the
abstract is a block with every signal pin reachable on its bond pad, that each
model has exactly the abstract's signal pins, and that each has a setup arc on
the pixel port and a clock-to-output arc on the report port.


The 110 MHz grade
=================

The 110 MHz grade (release 1.2, and the grade of release 1.3) is the same
chip in the same die and package with the same 70 pads in the same order, so
it drops into a board of the 100 MHz part. Its core clock may run at up to
110 MHz (9.091 ns) in the functional and BIST modes, and the tester's capture
clock at the same rate. Shift keeps the 100 MHz test clock, and the sensor
and host clocks keep their limits. Function, registers, supplies and the pin
list are those of the 100 MHz part of the same release. The figures below are
those of release 1.3 (signoff-8, read from sign-off's database and
parasitics, with ``clk`` at 45 to 55% duty).

.. list-table:: What differs from the 100 MHz part
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 100 MHz part
     - 110 MHz grade
   * - ``clk``
     - up to 100 MHz
     - up to 110 MHz
   * - ``rpt_clk``
     - 50 MHz
     - 55 MHz (18.182 ns)
   * - Report data change after ``rpt_clk`` rises
     - 5 ns
     - 4.545 ns
   * - First report word after the window's last pixel (dense 256 x 64
       window, 80 MHz pixel clock)
     - 177 cycles, 1.77 us
     - 177 cycles, 1.61 us
   * - Setup slack of ``rpt_data`` and ``rpt_valid``, slow and fast
     - 3.99 and 4.77 ns
     - 2.72 and 3.46 ns
   * - Hold slack of ``rpt_data`` and ``rpt_valid``, slow and fast
     - 3.69 and 3.94 ns
     - 3.25 and 3.52 ns

The report port budget at the pins stays as it is: the data are valid at
least 9 ns before the next rising edge of ``rpt_clk`` and held at least 0 ns
after it, because the receiver on the board is the same. The shorter period
leaves less slack over that budget, so a board that spends more than 2.7 ns
of skew between ``rpt_clk`` and its data against setup, or more than 3.2 ns
against hold, works with a 100 MHz part and fails with a 110 MHz one. Boards
that take both grades must keep within the grade's figures.

.. list-table:: Slack over the budgets at the pins of the grade (signoff-8, func)
   :header-rows: 1
   :widths: 50 25 25

   * - Check
     - Slow corner
     - Fast corner
   * - setup of ``pix_data``, ``pix_fval``, ``pix_lval`` to ``pix_clk``
     - 4.58 ns
     - 6.12 ns
   * - hold of the same inputs
     - 0.88 ns
     - 0.36 ns
   * - setup of ``rpt_data`` and ``rpt_valid`` at ``rpt_clk``, into 5 pF
     - 2.72 ns
     - 3.46 ns
   * - hold of ``rpt_data`` and ``rpt_valid``, into 5 pF
     - 3.25 ns
     - 3.52 ns
   * - setup of ``spi_mosi`` to the rising ``spi_sck`` edge
     - 5.10 ns
     - 5.52 ns
   * - setup of ``spi_miso`` at the host, into 5 pF
     - 19.14 ns
     - 22.97 ns
   * - hold of ``spi_miso`` at the host, into 5 pF
     - 5.70 ns
     - 2.11 ns

The grade's hand-off views of release 1.3 are built by ``make
r13-views-commit`` and committed in ``views/1.3-110``, those of release 1.2
by ``make grade110-views`` in ``views/1.2``. Its timing models are written
at the grade's core period.

The grade clocks the 44 compare flops of the four map BIST collars late on
purpose, so that the map read reaches them within 9.091 ns: 0.27 ns late in
release 1.3, which keeps the core clock skew at 0.446 ns over every sink
(0.518 ns by sign-off's figure), within the 0.6 ns of the specification.
Release 1.2 clocked them 0.47 ns late, and its skew over every sink was
0.720 ns by sign-off's figure, which misses that limit.

The test pins follow the rule of the interface specification in every
release: ``scan_en`` and ``test_mode`` change only while ``clk`` is stopped,
at least 40 ns after the last edge and before the next one. On the 1.3
layouts ``scan_en`` reaches its last load 9.45 ns (100 MHz) and 8.05 ns
(grade) after the pin at the slow corner, and ``test_mode`` 11.14 ns and
11.24 ns (signoff-8).


Open and unchecked
==================

* The timing models cover the functional mode only. The model writer leaves out
  exceptions with ``-to`` (the bound and the hold exception on ``irq``,
  ``bist_done`` and ``bist_fail``, and the false path from ``spi_cs_n`` to
  ``spi_miso``), so the models are tighter there than the chip.
* In the models ``voltage_map`` gives IOVDD the core voltage of the corner, and
  the area is the sum of the cells and macros, not the die.
* Any rule of the kit's pad cells on the order of VDD and IOVDD at power-up
  has not been checked.
* The IOVDD and IOVSS rails were not analysed for drop.
* The port slacks, chains, supply currents and drops above are those of the
  1.3 layouts (signoff-8). Other figures, the SPI frame timing and the
  reset sequence among them, come from the specification or from signoff-3 on
  the 1.0 layout and were not measured again on 1.3.
* The pin slacks of release 1.3 were read by a timing script of our own on
  sign-off's database and parasitics, since the sign-off command reports only
  the worst path of each check. The grade's IR drop is given in the record of
  signoff-8.
