===================================
Serles-BTK interface specification
===================================

Serles-BTK has three working ports. The sensor port takes 12-bit pixels with
frame and line valid on a forwarded pixel clock. The report port sends one
report of the beacon tracks per processed window on 16 data lines with a
forwarded clock at half the core clock. The host controls the chip over an SPI
slave, through which it sets the window and the parameters, loads the maps,
reads the spots of the last window and starts memory BIST. Reset, an interrupt,
the scan pins and the BIST result pins complete the pin list. The design behind
these ports is given in the Serles-BTK specification.

A worked example: the host loads the dark and gain maps for a 64 x 32 window
(space 1), writes ``WIN_COL``, ``WIN_ROW`` and then ``WIN_SIZE`` = 0x307, and
sets ``CTRL.RUN``. From the next frame on, each frame gives one window, and each
window gives one report on the report port about 2 us after its last pixel.
Between reports the host can read the spot records of the last window
(space 2).


Pins
====

All timing is at the pins. A cycle is a core cycle of 10 ns.

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 15 6 19 13 17 30

   * - Port
     - Dir
     - Pad cell
     - Die edge
     - Clock, edge
     - Timing
   * - ``clk``
     - in
     - sg13g2_IOPadIn
     - south corner
     - core clock
     - 100 MHz, duty cycle 45 to 55%. In shift the same pin carries the 100
       MHz test clock.
   * - ``pix_clk``
     - in
     - sg13g2_IOPadIn
     - south corner
     - sensor clock
     - 12.5 to 80 MHz, asynchronous to ``clk``
   * - ``pix_fval``, ``pix_lval``, ``pix_data[5:0]``
     - in
     - sg13g2_IOPadIn
     - south
     - ``pix_clk`` rising
     - Change at most 5.0 ns after a rising edge and hold until the next
       (input delay 0 to 5.0 ns of 12.5 ns)
   * - ``pix_data[11:6]``
     - in
     - sg13g2_IOPadIn
     - west, south end
     - ``pix_clk`` rising
     - as above
   * - ``rpt_data[15:0]``, ``rpt_valid``
     - out
     - sg13g2_IOPadOut16mA
     - east centre
     - ``rpt_clk`` rising
     - Valid at least 9 ns before the rising edge of ``rpt_clk`` and held at
       least 0 ns after it (output delay 9 ns of 20 ns)
   * - ``rpt_clk``
     - out
     - sg13g2_IOPadOut16mA
     - east centre, in the middle of the report pads
     - from ``clk``
     - ``clk`` / 2, 50 MHz
   * - ``spi_sck``
     - in
     - sg13g2_IOPadIn
     - north
     - host clock
     - 25 MHz at most, low when idle, rises only while ``spi_cs_n`` is low
   * - ``spi_cs_n``
     - in
     - sg13g2_IOPadIn
     - north
     - asynchronous
     - Setup and hold to ``spi_sck`` as the frame timing in SPI port gives
   * - ``spi_mosi``
     - in
     - sg13g2_IOPadIn
     - north
     - sampled on ``spi_sck`` rising
     - Changes at most 14 ns after the falling edge of ``spi_sck`` (input delay
       0 to 14 ns of 40 ns)
   * - ``spi_miso``
     - out, tri-state
     - sg13g2_IOPadTriOut16mA, enabled while ``spi_cs_n`` is low
     - north
     - launched on ``spi_sck`` rising
     - Valid at most 26 ns after the rising edge that launches it (output delay
       14 ns of 40 ns before the next rising edge). It changes no earlier than
       about 2 ns after that edge at the fast corner (estimate), which bounds
       the master's hold.
   * - ``rst_n``
     - in
     - sg13g2_IOPadIn
     - north
     - asynchronous
     - Low for at least 200 ns
   * - ``irq``
     - out
     - sg13g2_IOPadOut4mA
     - north
     - ``clk``, level
     - Asynchronous to the host
   * - ``test_mode``, ``scan_en``
     - in
     - sg13g2_IOPadIn
     - north
     - ``clk``
     - Static in a mode, see Test pins
   * - ``scan_in[3:0]``
     - in
     - sg13g2_IOPadIn
     - north
     - ``clk`` falling, phase 3 of shift
     - see Test pins
   * - ``scan_out[3:0]``
     - out
     - sg13g2_IOPadOut4mA
     - north
     - ``clk`` rising, phase 0 of shift
     - see Test pins
   * - ``bist_done``, ``bist_fail``
     - out
     - sg13g2_IOPadOut4mA
     - north
     - ``clk``, level
     - see Memory BIST

The supply pads are five sg13g2_IOPadVdd and five sg13g2_IOPadVss for the core
and four each of sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss, placed as the
floorplan of the Serles-BTK specification gives.


Sensor port
===========

The port is single data rate. The chip takes ``pix_fval``, ``pix_lval`` and
``pix_data`` on each rising edge of ``pix_clk``. A frame is the time
``pix_fval`` is high. A line is a time ``pix_lval`` is high within a frame, and
each rising edge with both high carries one pixel. The frame ends at the first
rising edge with ``pix_fval`` low, whatever ``pix_lval`` does at that edge or
after it, and that edge carries no pixel. Sensor row ρ is the ρ-th line of the
frame and column κ the κ-th pixel of the line, both counted from 0.

The window is the pixels with ``WIN_ROW`` <= ρ < ``WIN_ROW`` + H and ``WIN_COL``
<= κ < ``WIN_COL`` + W, where W = 8 (``WIN_SIZE[4:0]`` + 1) and H = 8
(``WIN_SIZE[10:8]`` + 1). A frame gives at most one window. The port uses the
window committed by the last write of ``WIN_SIZE`` at the start of the frame
(see Registers for the timing).

The sensor must meet these rules:

* ``pix_lval`` is low for at least one pixel clock between lines.
* ``pix_fval`` is low for at least 16 pixel clocks between frames.
* Every line of a frame that holds window rows is at least ``WIN_COL`` + W
  pixels long. A shorter one aborts the window once it has begun (see below).

``WIN_COL`` and ``WIN_ROW`` range from 0 to 4095, and a window may reach past
sensor row or column 4095 (the port counts up to 8191).

A window begins with its first pixel. A frame that ends after that and before
the window's last pixel, or a window line that ends after that and before the
window's last column, aborts the window. The abort is seen when ``pix_fval``
or ``pix_lval`` falls. The window gives no report, ``STATUS[6]`` is set and ``PERF_PIXELS``
counts the pixels taken. A frame that ends before the window's first pixel gives
no window: no pixel enters the core and ``STATUS`` does not change. So does a
frame whose line of window row 0 ends before the window's first column. In both
cases the frame that follows is taken normally.

For example, take an 8 x 8 window. If ``pix_fval`` falls while ``pix_lval`` stays
high at the edge that would carry the window's first pixel, that edge carries
no pixel, so the window never begins and ``STATUS[6]`` stays 0. If the same
happens at the edge of window pixel 19 (row 2, column 3), the window is aborted
with 19 pixels taken.

The port takes a frame only when ``CTRL.RUN`` is 1, BIST is not running, the
pixel path is out of reset, and the port has seen ``pix_fval`` low since then.
A frame that is already running at that point is ignored whole.

The chip takes one pixel per core cycle and never stalls, so any pixel clock
up to 80 MHz is sustained over the window. The report latency is given under
Report port.

Spacing of windows
------------------

Window k+1 is processed only when its first interior pixel reaches the labeler
after window k's readout passes and report have ended. Let G be the time from
the pixel clock edge of window k's last pixel to that of window k+1's first
pixel, P_L the line period in pixel clocks (at least W + 1) and T_pix the pixel
clock period. For window k, let N be its label count, R its spot count, A the
active tracks in its report, and B the larger of 2 + 12 A and N + 2 R + 4.
Then:

* G >= (37 + N + B) x 10 ns - (2 P_L + 2) T_pix: window k+1 is processed.
* G < (26 + N + B) x 10 ns - (2 P_L + 2) T_pix: window k+1 is dropped.
* In between, either can happen.

Each SPI record read during window k's readout moves both bounds up by 10 ns.
A dropped window gives no report, counts as no window and sets ``STATUS[3]``.
Its pixels still enter the background statistics. In the worst case (N = R =
128) a 32-column window with lines of 33 pixel clocks at 80 MHz needs windows
4.68 us apart. Windows of 220 columns or more at 80 MHz, or of 40 columns or
more at 12.5 MHz, are processed at any spacing that the sensor rules allow.


Report port
===========

``rpt_clk`` is ``clk`` / 2. It is held low during the chip reset and toggles on
every rising edge of ``clk`` once the core's reset synchronizer has released,
two or three ``clk`` edges after ``rst_n`` rises. The receiver takes
``rpt_data`` and ``rpt_valid`` on the rising edge of ``rpt_clk``. The chip changes them 5 ns
after that edge (on the falling edge of ``clk``), so each word is stable around
the next rising edge.

One report is sent for each processed window, none for a dropped or aborted
one. A report is 2 + 6 A words, where A is the number of active tracks after the
window's update, sent on consecutive ``rpt_clk`` cycles with ``rpt_valid`` high.
Between reports ``rpt_valid`` is low for at least one ``rpt_clk`` cycle and
``rpt_data`` is 0. Word 0 comes at most 2 T_pix + 51 + N core cycles after the
pixel clock edge that carries the window's last pixel, measured to the
``rpt_clk`` edge at which the receiver takes it. Here N is the window's label
count and T_pix the pixel clock period in core cycles. This holds when no SPI
record read meets the readout, and each such read adds one cycle. At 80 MHz the
bound is 181.5 cycles for 128 labels, and 195 cycles at 12.5 MHz.

.. list-table:: Report words
   :header-rows: 1
   :widths: 14 86

   * - Word
     - Contents
   * - 0
     - [15:12] 0xB, [11:0] window number (processed windows since reset mod
       4096, this window included, 1 for the first window after reset)
   * - 1
     - [15] label overflow, [14] a spot of this window saturated, [13:12] 0,
       [11:8] active tracks, [7:0] spots (roots) of the window
   * - 2 + 6i
     - track i in slot order: [15:12] slot, [11] new, [10] coast, [9:8] 0, [7:4]
       misses, [3:0] 0
   * - 3 + 6i
     - x, clamp(x, 0, 65535) in 1/256 pixel
   * - 4 + 6i
     - y, clamp(y, 0, 65535) in 1/256 pixel
   * - 5 + 6i
     - vx, signed, 1/256 pixel per window
   * - 6 + 6i
     - vy, signed
   * - 7 + 6i
     - [15:13] 0, [12:0] count of the spot associated in this window, 0 when
       coasting

Positions are in window coordinates (column and row of the window, times 256).
A track reported with ``new`` = 1 started in this window. A track that became
inactive in this window's update is not listed.


SPI port
========

The SPI port is a mode 0 slave, MSB first. ``spi_sck`` is low while idle. The
chip samples ``spi_mosi`` on the rising edge and changes ``spi_miso`` just after
the rising edge, the edge after the master's sample, so the master samples each
bit one clock after the chip launches it. ``spi_miso`` is driven while
``spi_cs_n`` is low and high impedance while it is high. It is 0 whenever no data
bit is being sent.

A frame is the time ``spi_cs_n`` is low. The rising edges of ``spi_sck`` in a
frame are numbered from 1. Edges 1 to 16 carry the header:

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
   * - [15]
     - 1 read, 0 write
   * - [14:13]
     - space
   * - [12:0]
     - word address

In a write, 32-bit data words follow from edge 17. Each word is written when its
last bit is taken, and the address increases by one per word. In a read, edges
17 to 24 are turnaround clocks, at which the master samples 0. The chip launches bit
31 of word 0 on edge 24, so the master samples it on edge 25, and words follow
without a gap with the address increasing by one per word. Addresses wrap
modulo 8192 within the space. A word cut short by the end of the frame is
discarded, and a read has no side effect.

Each word written takes effect in the core at most 210 ns after the edge that
carries its last bit, and requests are carried out in the order of the frame.
Raising ``spi_cs_n`` at the least hold after the last edge of a write does not
lose it.

.. list-table:: Frame timing
   :header-rows: 1
   :widths: 60 40

   * - Rule
     - Least time
   * - ``spi_cs_n`` fall to the first rising edge of ``spi_sck`` (setup)
     - 10 ns
   * - last rising edge of ``spi_sck`` to ``spi_cs_n`` rise (hold)
     - 5 ns
   * - ``spi_cs_n`` high between frames
     - 40 ns
   * - ``rst_n`` rise to the first fall of ``spi_cs_n``
     - 80 ns
   * - ``spi_sck`` period
     - 40 ns

All times are at the pins. Header bit 15 on ``spi_mosi`` must meet the same
setup to edge 1 as every later bit meets to its own edge. ``spi_sck`` may fall
before or after the rise of ``spi_cs_n``.

The setup and the hold come from the way the frame logic is reset. While
``spi_cs_n`` is high, the bit counter, the header state and the shift registers
are held in an asynchronous reset, and the fall of ``spi_cs_n`` releases them
directly, because ``spi_sck`` does not run between frames and a synchronizer on
it would never clock. The path from the ``spi_cs_n`` pin to those reset pins,
with the flops' recovery time, is timed to 10 ns at every corner. We take no
credit for the delay of the SPI clock tree, so a setup of 10 ns has the logic
out of reset before edge 1 reaches it.

At the end of a write, the last edge posts the word, and the bit counter tells
the request flops that this edge ends a word. The rise of ``spi_cs_n`` must
therefore reach the counter's reset only after that edge has reached the
flops. The edge needs the insertion delay of the SPI clock tree, which in test
mode is part of the core clock tree and is built to the same 3.5 ns limit, and
we take no credit for the delay of the ``spi_cs_n`` path. A hold of 5 ns covers
the tree and the flops' hold time. The posted request, its address and its data
are held in flops that ``spi_cs_n`` does not reset. Only the chip reset clears
them, through the wake-up steps on the core clock after ``rst_n`` rises, so the
rise of ``spi_cs_n`` cannot cancel a write whose last edge was taken.

A frame that began before the chip reset ended is ignored, and ``spi_miso`` is
0 during it. The port takes frames again once ``spi_cs_n`` has been high for 40
ns.


Address spaces
==============

.. list-table:: Spaces
   :header-rows: 1
   :widths: 8 16 36 10 30

   * - Space
     - Contents
     - Address
     - Access
     - Notes
   * - 0
     - registers
     - register index
     - per register
     - Indices above 0x14 read 0 and ignore writes.
   * - 1
     - dark and gain maps
     - {map[1:0], word[9:0], half}
     - RW
     - Half 0 is bits 31:0 of the 64-bit map word, half 1 bits 63:32. Word 64
       (r mod 16) + q of map r / 16 holds window row r, columns 4q to 4q+3.
       Column 4q + j has dark in bits [16j+7:16j] and gain (u1.7) in bits
       [16j+15:16j+8].
   * - 2
     - spot records of the readable half
     - {label[6:0], word[2:0]}
     - R
     - Word j is record bits [32j+31:32j]. Only address bits [9:0] are used,
       so address a + 1024 reads the same word as a.
       Writes are ignored.
   * - 3
     - background table
     - tile index 32 tr + tc
     - RW
     - Only address bits [7:0] are used, so address t + 256 reads and writes
       tile t.

A tile is 8 x 8 pixels of the window, tile (tr, tc) holding rows 8 tr to 8 tr + 7
and columns 8 tc to 8 tc + 7. A table word holds the tile's mean in bits [15:0]
(u12.4), its mean deviation in bits [29:16] (u12.2) and its clip count in bits
[31:30].

.. list-table:: Spot record (256 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [12:0]
     - count, pixels of the spot, at most 4096
   * - [13]
     - sat, count reached 4096
   * - [14]
     - valid, set on the record of a root after the window's readout
   * - [38:15]
     - weight, sum of w
   * - [70:39]
     - mx, sum of w x
   * - [100:71]
     - my, sum of w y
   * - [140:101]
     - mxx, sum of w x x
   * - [176:141]
     - myy, sum of w y y
   * - [214:177]
     - mxy, sum of w x y
   * - [222:215], [230:223]
     - xmin, xmax
   * - [236:231], [242:237]
     - ymin, ymax
   * - [255:243]
     - 0

Here x and y are the column and row of the pixel in the window and w its weight
(see the Serles-BTK specification, Arithmetic). Each sum saturates at its
field's maximum.

To read the spots of the last window, the host reads ``LAST_LABELS`` for the
label count n and the spot count, then reads the records of labels 0 to n-1.
Those with ``valid`` = 1 are the spots, one per root, and the others are parts
of merged spots. Records of labels n and above hold older data. The readable
half is the half of the last window whose second readout pass has ended, and it
stays readable until that pass of the next processed window ends. Because each
record word is read from the half that is readable at that moment, a burst that
spans the switch returns older words from one window and later words from the
next. The host checks ``LAST_LABELS[27:16]`` before and after a burst to see
that it did not. After ``rst_n`` and before the first window's readout ends,
``LAST_LABELS`` is 0 and the records hold the data of earlier windows, undefined
after power-up.


Registers
=========

Registers are 32 bits. Unlisted bits read 0 and ignore writes.

.. list-table:: Registers
   :header-rows: 1
   :widths: 7 15 13 11 54

   * - Index
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - R
     - 0x4254_4B01
     - [31:0] chip identity
   * - 0x01
     - CTRL
     - RW
     - 0
     - [0] RUN, [1] PIX_RESET, [2] BIST_START (write 1, reads 0), [3] RESEED
       (write 1, reads 0), [4] TRACK_CLEAR (write 1, reads 0), [5]
       BIST_INVERT
   * - 0x02
     - WIN_COL
     - RW
     - 0
     - [11:0] first sensor column of the window
   * - 0x03
     - WIN_ROW
     - RW
     - 0
     - [11:0] first sensor row of the window
   * - 0x04
     - WIN_SIZE
     - RW
     - 0
     - [4:0] W / 8 - 1, [10:8] H / 8 - 1. A write commits ``WIN_COL``,
       ``WIN_ROW`` and ``WIN_SIZE`` and makes the next window a seed window.
   * - 0x05
     - K
     - RW
     - 16
     - [5:0] threshold multiple of the deviation, in quarters (16 is k = 4)
   * - 0x06
     - BG_RATE
     - RW
     - 3
     - [2:0] background update shift
   * - 0x07
     - DEV_FLOOR
     - RW
     - 4
     - [13:0] least deviation, u12.2 (4 is 1.0)
   * - 0x08
     - SIZE_MIN
     - RW
     - 1
     - [12:0] least spot count for a candidate
   * - 0x09
     - SIZE_MAX
     - RW
     - 4096
     - [12:0] largest spot count for a candidate
   * - 0x0A
     - GATE
     - RW
     - 4096
     - [15:0] association gate, 1/256 pixel (4096 is 16 pixels)
   * - 0x0B
     - ALPHA
     - RW
     - 128
     - [7:0] position gain, in 1/256
   * - 0x0C
     - BETA
     - RW
     - 64
     - [7:0] velocity gain, in 1/256
   * - 0x0D
     - MAX_MISSES
     - RW
     - 3
     - [3:0] windows a track may coast
   * - 0x0E
     - STATUS
     - R, write 1 to clear [7:3]
     - 0
     - [0] window busy, [1] bist_done, [2] bist_fail, [3] window dropped, [4]
       label overflow, [5] saturated spot, [6] window aborted, [7] report sent
   * - 0x0F
     - IRQ_MASK
     - RW
     - 0
     - [1] enable for bist_done, [7:3] enables for STATUS[7:3]
   * - 0x10
     - WINDOW_COUNT
     - R
     - 0
     - [15:0] processed windows since reset
   * - 0x11
     - LAST_LABELS
     - R
     - 0
     - [7:0] label count of the readable half, [15:8] its spot count, [27:16]
       its window number as in report word 0
   * - 0x12
     - BIST_RESULT
     - R
     - 0
     - [10:0] fail flag per macro: [3:0] map0 to map3, [4] linebuf, [5]
       bgtable, [6] labelrow, [10:7] moment0 to moment3
   * - 0x13
     - PERF_PIXELS
     - R, write clears
     - 0
     - [31:0] pixels taken into the correction stage
   * - 0x14
     - PERF_FIFO_CYCLES
     - R, write clears
     - 0
     - [31:0] core cycles in which the pixel FIFO held an entry, a pixel or the
       marker of an abort

Register behaviour:

* ``RUN`` = 1 lets the sensor port take frames. Clearing it lets a window whose
  first pixel has already entered finish. A frame that has started but whose
  window has not yet begun gives no window. If ``RUN`` is set again before that
  window begins, the frame may give its window or not.
* ``PIX_RESET`` = 1 holds the pixel path in reset (see Resets).
* ``BIST_START`` is taken only while ``RUN`` is 0, ``STATUS[0]`` is 0 and BIST
  is not running, and only from a write that leaves ``RUN`` at 0. Otherwise it
  is ignored.
* ``RESEED`` makes the next window a seed window, like a ``WIN_SIZE`` write.
* A read of ``WIN_COL`` or ``WIN_ROW`` returns the value last written,
  committed or not.
* ``TRACK_CLEAR`` makes all tracks inactive, after the track update and report
  in progress, if any.
* ``WIN_SIZE``, ``RUN`` and ``PIX_RESET`` apply to frames whose ``pix_fval``
  rises at least 500 ns after the last edge of the write. An earlier frame uses
  the old or the new state, whole.
* ``K``, ``BG_RATE``, ``DEV_FLOOR``, ``SIZE_MIN``, ``SIZE_MAX``, ``GATE``,
  ``ALPHA``, ``BETA`` and ``MAX_MISSES`` take effect within two cycles of the
  write. A window in progress can see part of the change, so the host writes
  them while ``STATUS[0]`` is 0.
* ``STATUS[0]`` is 1 from a window's first pixel in the core until the window is
  aborted, or until its table write-back and, for a window that is not dropped,
  its readout and report have all ended. Bits 1 and 2 follow the pins. Bit 3 is
  set when a window is dropped, bit 4 when a window's readout finds a label
  overflow, bit 5 when it sends a saturated spot (both before the report, which
  carries the same flags), bit 6 when a window is aborted, and bit 7 when a
  report's last word has left. When a bit is set and cleared in the same cycle,
  it stays set.
* ``irq`` is the OR of ``STATUS[7:3]`` AND ``IRQ_MASK[7:3]``, and ``STATUS[1]``
  AND ``IRQ_MASK[1]``.
* ``WINDOW_COUNT`` increases when a report's last word has left, and wraps at
  65536. During a report it is one less than the report's window number (mod
  4096).
  ``LAST_LABELS`` changes when a window's second readout pass ends.
* A write of any value clears ``PERF_PIXELS`` or ``PERF_FIFO_CYCLES``. A count in
  the same cycle is lost. Both wrap at 2^32. Because an entry leaves the FIFO in
  every cycle in which it holds one, 1000 x ``PERF_PIXELS`` /
  ``PERF_FIFO_CYCLES`` is 1000 over any window that is not aborted. Each abort
  by the sensor adds one cycle.


Memory BIST
===========

To run BIST, the host clears ``RUN``, waits for ``STATUS[0]`` = 0 and writes
``CTRL`` with ``BIST_START`` = 1 (and ``BIST_INVERT`` as wanted). ``bist_done``
falls and the fail flags are cleared when the start is taken. The sequencer runs
March C- on all 11 macros at once over addresses 0 to 1023::

    up w0;  up r0 w1;  up r1 w0;  down r0 w1;  down r1 w0;  up r0

Each operation takes one cycle, and the run takes 10 x 1024 = 10,240 cycles.
``bist_done`` rises at most 8 cycles after that (about 102.5 us after the
start) and stays high until the next start. Each collar skips addresses at or
above its macro's depth. A two-port macro is written through port A and read
through port B. The collar compares the data read one cycle after each read
with all zeros or all ones, inverted when ``BIST_INVERT`` is 1, and keeps a
sticky flag. ``BIST_INVERT`` acts in every cycle, so a write of ``CTRL`` during
BIST changes the compare from then on. ``bist_fail`` is the OR of the flags and
can rise before ``bist_done``. ``BIST_RESULT`` holds the flag of each macro. With
``BIST_INVERT`` = 1 all macros fail, so ``BIST_RESULT`` reads 0x7FF.

While BIST runs, the registers stay accessible and the sensor port takes no
frame. Reads of spaces 1 to 3 return undefined data and writes to them are lost,
because the macros are held by the collars.
Afterwards all words of all macros hold 0. The host reloads the maps and the
table before the next window.


Test pins
=========

``test_mode`` and ``scan_en`` select the mode. From release 1.1 on,
``scan_en`` is qualified with ``test_mode`` right after its pad, so it has no
effect while ``test_mode`` is low, and a board may tie it either way or leave
it floating. In release 1.0 ``scan_en`` acts on its own: it disables every
SRAM and switches the scan flops to their scan inputs, so it must be low
whenever ``test_mode`` is low.

.. list-table:: Modes by release
   :header-rows: 1
   :widths: 14 14 36 36

   * - ``test_mode``
     - ``scan_en``
     - Release 1.0
     - Release 1.1
   * - 0
     - 0
     - func
     - func
   * - 0
     - 1
     - not allowed, no defined behaviour
     - func
   * - 1
     - 1
     - shift
     - shift
   * - 1
     - 0
     - capture
     - capture

Both pins are static within a mode, and the tester changes them only between
modes. ``test_mode`` is set at least 10 cycles before the first shift. In
every release (1.0, 1.1 and the 110 MHz grade 1.2), ``scan_en`` and
``test_mode`` change only while ``clk`` is stopped, at least 40 ns after the
last ``clk`` edge and at least 40 ns before the next one. The rule is needed
because ``scan_en`` reaches its last load (an SRAM's enable) up to 11.1 ns
after the pin at the slow corner in release 1.1, and 10.9 ns in 1.0, which
is longer than a ``clk`` period.

In test mode the resets come straight from ``rst_n``, so ``rst_n`` reaches the
reset of every flop without a synchronizer. The tester holds ``rst_n`` high
through shift and capture. It may pulse ``rst_n`` low between patterns only
while ``clk`` is stopped, with at least 20 ns from the last ``clk`` edge to the
fall of ``rst_n`` and from its rise to the next ``clk`` edge.

In shift, the first rising edge of ``clk`` after ``scan_en`` rises is phase 0,
and the phases repeat 0, 1, 2, 3. Group g shifts on the edge of phase g, and a
shift of L bits takes 4 L cycles, L being the length of the longest chain.
Chain i takes ``scan_in[i]`` on the falling edge of ``clk`` in phase 3, so the
tester changes ``scan_in`` just after the rising edge of phase 0.
``scan_out[i]`` changes after the rising edge of phase 0 and is sampled in phase
3. In capture, all flops take each ``clk`` edge, and any number of capture
edges may come between a load and an unload.


Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset.

.. list-table:: Port behaviour at each reset
   :header-rows: 1
   :widths: 16 28 28 28

   * - Port
     - ``rst_n`` low, and right after
     - ``PIX_RESET`` = 1, and right after
     - ``spi_cs_n`` high
   * - sensor
     - Ignored. After the release, ignored until ``RUN`` is set and
       ``pix_fval`` has been seen low.
     - Ignored, and the window in progress is discarded unless it is complete
       (``STATUS[6]``). After the release, the first frame that starts after
       ``pix_fval`` has been seen low is taken.
     - not affected
   * - report
     - ``rpt_valid`` and ``rpt_data`` 0, ``rpt_clk`` low, and a report in
       progress is cut. ``rpt_clk`` toggles from the third ``clk`` edge after
       the release at the latest.
     - Not affected. A complete window is still reported.
     - not affected
   * - SPI
     - Frame logic held in reset, ``spi_miso`` 0 while ``spi_cs_n`` is low. A
       held request is lost. After the release, the first frame must start at
       least 80 ns later, and a frame already running is ignored.
     - Not affected. Maps, table and records can be read and written while the
       pixel path is in reset.
     - Shift logic in reset, ``spi_miso`` released. A request already posted
       is completed.
   * - ``irq``, ``bist_done``, ``bist_fail``
     - 0
     - not affected
     - not affected


Where requests meet
===================

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - SPI map write against the correction's read of the same word
     - The correction comes first and the write takes the next free slot. A
       pixel uses the old or the new dark and gain pair and not a mix, because
       each pair lies in one half. Which one is free while the window reads that
       word. A write taken before the word is read, for example between windows
       or while ``RUN`` is 0, is used.
   * - SPI map read against the correction
     - The read waits at most 1 cycle and returns the word as stored.
   * - SPI record read against the readout passes
     - The read comes before both passes and waits at most 7 cycles. It returns
       the readable half, which neither pass writes. The readable half and
       ``LAST_LABELS`` switch in the same cycle when pass 2 ends.
   * - SPI table read against the write-back of the same tile
     - The word is read whole, before or after the write-back.
   * - SPI table write to a tile of the window in progress
     - Free. The tile's later pixels may use the old or the new word, and the
       tile ends with the written word or with the window's write-back. A write
       to any other tile, or between windows, is used by the next window.
   * - Table read of window k+1 against the last write-back of window k
     - The write-back comes first. It needs window k+1's first pixel to leave the
       correction unit at least 12 cycles after window k's last, which the 16
       pixel clocks of ``pix_fval`` low between frames give.
   * - Two tracks gated onto one spot
     - The track with the smaller d keeps the spot, and on equal d the lower
       slot keeps it. The other tracks coast in this window. The spot starts no
       new track.
   * - Report words against a report still leaving
     - Reports never interleave. The track unit holds the next update while a
       report leaves, and ``rpt_valid`` is low for at least one ``rpt_clk``
       cycle between reports.
   * - A window that arrives before the last one's readout ended
     - Dropped whole, see Spacing of windows.
   * - Register write against a window in progress
     - ``K`` to ``MAX_MISSES`` may reach part of the window and are written
       while ``STATUS[0]`` is 0. ``WIN_SIZE``, ``RUN`` and ``PIX_RESET`` follow
       the 500 ns rule. ``TRACK_CLEAR`` waits for the
       update and report in progress.
   * - Pixel path reset against a complete window
     - The window's table write-back, readout, track update and report go on.
   * - Two SPI requests
     - They are carried out in frame order, each within 210 ns of its last
       edge.
   * - ``STATUS`` or ``PERF_*`` clear against a new event in the same cycle
     - A ``STATUS`` bit stays set. A ``PERF_*`` count is lost.
   * - ``BIST_START`` while the chip is busy
     - Ignored, see Registers.
