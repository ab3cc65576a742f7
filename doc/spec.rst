========================
Serles-BTK specification
========================

Serles-BTK finds and tracks laser beacons for a laser communication terminal. It
sits between the terminal's acquisition image sensor and its pointing
controller. The host places a window of up to 256 columns by 64 rows on the
sensor over SPI. In each window the chip corrects each pixel for dark offset
and gain, finds bright spots against a background that it learns for each 8 x 8
tile, labels the connected spots, sums their moments and updates up to
``N_TRACKS`` beacon tracks. A short report of the tracks then leaves on a 16-bit
port with a forwarded clock.

The chip is one flat level in IHP SG13G2. The top module ``serles_btk`` holds the
70 pads and one instance ``u_core`` of ``btk_core``. The core runs at 100 MHz at
the slow corner (1.08 V, 125 C) and has 11 SRAMs. ``N_TRACKS`` is 4. The plan
allowed 4 to 12 after the first full synthesis, which gave about 55,400 cells at
4 tracks against the planned 32,000, so the smallest count was taken. Release
1.2 runs the same design at 110 MHz (see The 110 MHz grade). What the host and
the sensor see at the pins is given in the Serles-BTK interface specification.

Because the chip is one flat level, there is no flat timing step across a
hierarchy and no sharing of the IR-drop limit between levels.

The RTL is frozen at commit 2f8b8c7, the last change that a report called for
(the BIST collars' byte flags, after sign-off setup on the first routed
layout). From then on an RTL change needs a reason from a report, a review or
a failing test, and the commit that makes it names that reason. Two changes
followed: the functional clock gates below the group gates (commits b924c93 and
9adc7bb),
which the requirements' clock gating called for, and the frame end at a
window's first pixel (commit edbb3a9), which a surviving mutant showed the
specification had left open.


Data flow
=========

The core takes one pixel per core cycle and never stalls the sensor. The pixel
clock runs at 80 MHz at most, and on average one core cycle in five carries no
pixel. Cycle by cycle the bound is looser, because a pointer update that
resolves one edge late can bring five pixels in a row. At 80 MHz there is at
least one idle cycle in every six consecutive cycles. The other users of each
SRAM take idle slots at a fixed priority below the pixel path (see Memories).

.. list-table:: Pipeline
   :header-rows: 1
   :widths: 5 15 10 70

   * - Stage
     - Unit
     - Clock
     - Work
   * - 1
     - ``pix_port``
     - pix_clk, clk_g0
     - Pad registers, frame and line tracking, window crop, and a 16-entry
       asynchronous FIFO into the core.
   * - 2
     - ``correction``
     - clk_g0
     - Dark offset and gain from the maps.
   * - 3
     - ``spot_filter``
     - clk_g0
     - 3 x 3 sum over the line buffer on the window interior.
   * - 4
     - ``background``
     - clk_g0
     - Threshold and weight from the tile table, tile statistics and their
       write-back.
   * - 5
     - ``labeler``
     - clk_g1
     - 8-connected single-pass labeling with a 128-entry equivalence table.
   * - 6
     - ``moments``
     - clk_g1
     - Run sums, merged into the run's label record by read-modify-write.
   * - 7
     - ``readout``
     - clk_g1
     - After the window, one spot per root from its members' records, and a
       second pass that writes the merged records back.
   * - 8
     - ``track_unit``
     - clk_g2, clk_g3
     - Centroid divide, size filter, association and alpha-beta update.
   * - 9
     - ``report``
     - clk_g3
     - Header and six words per active track, one word every two core cycles.

The interior of a window is rows 1 to H-2 and columns 1 to W-2. Only interior
pixels are labeled. All pixels of the window enter the tile statistics.

A window is *complete* when the labeler has passed its last pixel to
``moments`` (``lb_eow``). A pixel path reset or an abort marker before that
point discards the window. After it, the window's last record writes, readout,
track update and report always run to the end. Readout itself starts when
``moments`` has written the last record, at most 5 cycles after ``lb_eow``.
A dropped window is never complete. The labeler discards its beats at its
input, and until the last of them has passed, a pixel path reset or an abort
marker aborts it and sets ``STATUS[6]``, as for a window that was taken.


Units
=====

pix_port
--------

On the pixel clock, ``pix_fval``, ``pix_lval`` and ``pix_data[11:0]`` enter pad
registers. A frame starts when ``pix_fval`` rises and ends at the first edge
with ``pix_fval`` low. A pixel needs both ``pix_fval`` and ``pix_lval`` high, so
the edge that ends the frame carries none, even with ``pix_lval`` high. The row
counter counts lines (``pix_lval`` high within ``pix_fval``) and the column
counter counts pixels in the line, both 13 bits and stopping at 8191, so a
window that starts at row or column 4095 still fits. The window registers (``WIN_COL``,
``WIN_ROW`` and ``WIN_SIZE``) are committed together by a write of ``WIN_SIZE``.
The committed set is latched at the frame start and holds for the whole frame.
The crop stage writes each window pixel with its markers into the FIFO. It is
the one pix_clk stage between the pad registers and the FIFO write.

The FIFO has 16 entries of 16 bits: the pixel and the markers ``sow`` (first
pixel of the window), ``eol`` (last pixel of a window row), ``eow`` (last pixel
of the window) and ``abort``. The write and read pointers are 5-bit Gray codes,
each crossing through a two-flop synchronizer. The read side takes an entry in
the first cycle in which it is visible and drives the pixel stream ``px_valid``,
``px_data[11:0]``, ``px_sow``, ``px_eol``, ``px_eow`` and ``px_abort``. Because
the core reads faster than the sensor writes, the FIFO holds a few entries at
most and cannot fill.

When a frame or a window line ends before the window's last pixel, the port
writes one entry with only ``abort`` set. A frame that ends early is noticed
when ``pix_fval`` falls, and a window line that ends before the window's last
column when ``pix_lval`` falls. A window opens only at its first pixel, so a
frame that ends before that pixel, or whose line of window row 0 ends before
the window's first column, writes nothing at all.
The core stages treat ``px_abort`` like a pixel path reset for that window.
After any reset of the pixel side, the port ignores the sensor until it has
seen ``pix_fval`` low. While ``RUN`` is 0 or BIST runs, it starts no frame and
opens no window.

correction
----------

The correction unit holds a register for the current map word. The word for
columns 4q to 4q+3 is read in the cycle in which pixel 4q enters, and its data
are registered at the next edge, since the 1024 x 64 macro needs about 7.3 ns
from the clock to its output at the slow corner (estimate). A 12 x 8 multiplier,
a shift and a clamp follow. The unit drives the corrected stream ``cp_valid``,
``cp_value[11:0]``, ``cp_col[7:0]``, ``cp_row[5:0]``, ``cp_sow``, ``cp_eol`` and
``cp_eow``.

spot_filter
-----------

The line buffer holds the corrected values of the two previous rows at each
column. With the current row and a 3 x 3 register window, the unit forms the
16-bit sum S for each interior pixel. It drives the centre stream ``sf_valid``,
``sf_sum[15:0]``, ``sf_value[11:0]``, ``sf_col``, ``sf_row``, ``sf_first``,
``sf_eol`` and ``sf_eow``. The centre beat of pixel (r, c) leaves when pixel
(r+1, c+1) has entered. The first interior beat of a window therefore follows
its pixel (2, 2).

background
----------

The background unit compares each 3 x 3 sum with nine times the threshold of
its tile, forms the weight, and keeps 32 tile accumulators for the current tile
row. An accumulator holds ``sum_p`` (18 bits), ``sum_d`` (18 bits) and
``n_clip`` (7 bits). Both streams read the tile word when they enter a tile. The
corrected stream reads it at columns 8q of every row for the accumulation, and
the centre stream, one row behind, reads it again at columns 1 and 8q of every
interior row for the decision and the weight.

A tile of a finished tile row goes into a two-entry write-back queue when the
next tile row starts to reuse its accumulator. It is written back (read,
running average, write) only after the centre stream has read it for the last
time, in row 8 tr + 7. A tile of the last tile row enters the queue when its
last pixel has been summed, during the window's last row. Each write-back needs
three table slots within about 5 cycles, and queue entries come at least eight
pixels apart, so no line gap is needed.

A pixel above the threshold enters the accumulators as the tile's current mean.
Otherwise a steady beacon would raise the mean and deviation of its own tile
until it fell below its threshold. A tile can then lock when the true level
rises above the threshold, because each pixel then enters as the old mean. To break
this, a tile is seeded from its raw pixels in a seed window and after three
windows in which most of it was clipped, and the deviation has a floor
(``DEV_FLOOR``).

The unit drives the label input ``bg_valid``, ``bg_fg``, ``bg_weight[11:0]``,
``bg_col``, ``bg_row``, ``bg_first``, ``bg_eol`` and ``bg_eow``.

labeler
-------

The labeler keeps the equivalence table in flops (128 entries of 7 bits, entry l
is the root of label l) and ``label_count[7:0]`` (0 to 128). The table is kept
fully compressed. A merge reads the two candidate roots through two 128-to-1
multiplexers, compares them and rewrites every entry equal to the larger root in
the same cycle, so the next pixel sees the union. This loop is one of the three
critical paths (about 5 ns at slow, estimate). Previous-row labels come from the
label RAM.

The unit drives ``lb_valid``, ``lb_fg``, ``lb_label[6:0]``, ``lb_drop``,
``lb_run_new``, ``lb_run_end``, ``lb_weight[11:0]``, ``lb_col[7:0]``,
``lb_row[5:0]`` and ``lb_eow``. It offers ``eq_table``, ``label_count``,
``lb_overflow``, ``lb_window_active`` and ``lb_dropped`` to ``readout``.

The labeler also applies the drop rule. When the first interior beat of a window
(``bg_first``) arrives while the previous window's readout (either pass) or its
report is still busy, the whole window is dropped. It allocates no label, writes
no record and gives no spot, track update or report, and ``STATUS[3]`` is set.
The background unit still accumulates the dropped window and writes it back. The
equivalence table and label count of a window in readout are left alone by a
dropped window and by a pixel path reset.

moments
-------

The moment unit sums each run in flops: count (8 bits), weight (20), first
moments in x and y (28, 26), second moments in x, y and xy (36, 32, 34) and the
bounding box. These widths hold a run of 254 pixels of weight 4095. At the run's
end the sums go into a one-entry queue and from there into the record of the
label that the run carries. The record is read and the sum is written in the
next cycle, which puts the 5.2 ns clock-to-output of the 256 x 64 macro
(estimate), a 40-bit add and the write-data setup into one cycle. A run can end
every second pixel. Every run end takes two slots, a read and then the write
of the sum. A run that allocated its label adds to an empty record instead of
the word read, which replaces the record. A read never shares a cycle with a
write, so a read after a write of the same label sees the new record.

readout
-------

Pass 1 starts when ``moments`` has written the window's last record. It walks
the roots in ascending order. For each root, a 128-bit match vector (table entry
equal to the root) and a priority encoder select the members, one record read
per cycle with no bubble between roots, and the sums go straight to the track
unit as one spot:
``sp_valid``, ``sp_count[12:0]``, ``sp_sat``, ``sp_weight[23:0]``,
``sp_mx[31:0]`` and ``sp_my[29:0]``. After the last root, ``sp_end`` pulses
with ``sp_roots[7:0]`` and ``sp_overflow``, also for a window with no spot.

Pass 2 starts on ``rpt_first_word``, when the first word of the window's report
has left. For each root in ascending order it reads the members again, sums all
fields and writes the merged record to the root with ``valid`` set, after one
idle slot. It writes only the roots. The other labels' records keep ``valid``
at 0 from their first write in the window. When pass 2 ends, the window's half
of the moment SRAMs becomes the readable half, and its label and spot counts
and its window number appear in ``LAST_LABELS`` in the same cycle.

track_unit
----------

The centroid divider has eight stages of two non-restoring steps each (24-bit
divisor, 16-bit quotient) and takes one spot per cycle. The track unit has
``N_TRACKS`` association units in parallel, each holding one track. Units 0 to
``N_TRACKS``/2-1 run on ``clk_g2``, and the divider and the other units on
``clk_g3``. After the window's last spot, conflicts are resolved one slot a
cycle. The alpha-beta update is a serial radix-4 Booth multiply in each unit,
five steps for each of x, y, vx and vy, and it starts while the last conflicts
are resolved. ``tr_done`` then pulses. The report reads the tracks through
``tr_sel[3:0]``. While ``rpt_busy`` is high, the track unit holds the next
update.

report
------

The report unit builds the words and launches them from falling-edge flops at
the east pads. ``rpt_clk`` comes from a divide-by-2 flop on ``clk_g3`` beside
the same pads. A word is launched on the falling edge of ``clk`` that follows a
rising edge of ``rpt_clk``. After ``tr_done`` the unit reads the active flag of
each slot, one slot a cycle, to count the tracks for word 1. It pulses
``rpt_first_word`` when word 0 has left and holds ``rpt_busy`` from the cycle
after ``tr_done`` to its last word.

spi_slave and regfile
---------------------

The shift side of the SPI slave runs on ``spi_clk_g``. It takes the header, and
for each word to be read or written it posts a request. The request, address and
write data are held in flops that only the chip reset clears. A frame may then
end right after the last bit of a write. On the core side (``clk_g3``) the request
is synchronized through two flops and passed to ``regfile`` on the bus
``bus_req``, ``bus_write``, ``bus_space[1:0]``, ``bus_addr[12:0]`` and
``bus_wdata[31:0]``. The answer (``bus_ack``, ``bus_rdata[31:0]``) is held in a
core register, and an acknowledge toggle returns through two ``spi_sck`` flops.
``regfile`` serves space 0 itself and passes spaces 1 to 3 to the map client in
``correction``, the record client in ``moments`` and the table client in
``background``. Each client answers within 16 core cycles of its request.

The SPI side posts a request on the last rising edge of each write word, on edge
16 of a read frame (the header's last bit) for word 0, and on the edge that
launches the first bit of word i for word i+1. Requests are therefore at least
8 ``spi_sck`` periods (320 ns at 25 MHz) apart.

bist_seq and collars
--------------------

One sequencer on ``clk_g3`` runs March C- on all 11 macros at once. A collar
beside each macro drives its BIST port, compares the read data one cycle after
each read with the expected value and keeps a sticky fail flag. The byte flags
of the compare are taken in every cycle and count only when a delayed read
strobe marks them, so they hold no control net and are placed beside the
macro's data pins. The sequence and its use are in the interface
specification (Memory BIST).

test_ctrl
---------

``test_ctrl`` holds the four group clock gates and the two copies for the pixel
and SPI domains, the two-bit shift phase counter, the clock muxes for test mode,
the reset synchronizers and their test-mode bypass. SRAMs, clock gates, clock
muxes, synchronizers and lockup latches stand behind the wrappers
``btk_sram_1p``, ``btk_sram_2p``, ``btk_clkgate``, ``btk_clkmux``, ``btk_sync``
and ``btk_reset_sync`` and a lockup latch wrapper.


Arithmetic
==========

The reference model and the RTL agree bit for bit on these formulas. Shifts
``>>`` are logical, ``>>>`` is arithmetic and rounds towards minus infinity (the
floor of the quotient by a power of two). A division is the floor of the exact
quotient.

Correction
----------

Pixel (r, c) of the window uses map m = r / 16, word w = 64 (r mod 16) + c / 4 and
lane j = c mod 4::

    dark = word[16j+7 : 16j]         gain = word[16j+15 : 16j+8]   (u1.7)
    d    = max(0, raw - dark)
    val  = min(4095, (d * gain) >> 7)                corrected value

Spot filter
-----------

For an interior pixel::

    S(r, c) = sum of val(r+i, c+j) for i, j in -1, 0, 1        (at most 36,855)

Background
----------

Table word t holds ``mean = t[15:0]`` (u12.4), ``dev = t[29:16]`` (u12.2) and
``clip = t[31:30]``. Tile (tr, tc) = (r / 8, c / 8) has index 32 tr + tc. A
pixel uses the word of its tile as it stood when the window began::

    mi  = mean >> 4
    thr = min(4095, mi + ((K * dev) >> 4))          K in quarters, 0 to 63
    fg  = S(r, c) > 9 * thr                          interior pixels only
    w   = max(0, val(r, c) - mi)                     12 bits

A tile is *seeded* when the window is a seed window or its ``clip`` is 3. For
each of the 64 pixels of the tile (rows 0 to H-1, all columns)::

    clipped = !seeded && val > thr
    p       = clipped ? mi : val
    sum_p  += p
    sum_d  += |p - mi|
    n_clip += clipped

After the tile's last pixel::

    sample_mean = sum_p >> 2                         u12.4
    sample_dev  = sum_d >> 4                         u12.2
    seeded:     mean' = sample_mean
                dev'  = max(DEV_FLOOR, sample_dev)
                clip' = 0
    otherwise:  mean' = mean + ((sample_mean - mean) >>> BG_RATE)
                dev'  = max(DEV_FLOOR, dev + ((sample_dev - dev) >>> BG_RATE))
                clip' = (n_clip > 32) ? clip + 1 : 0

A seed window is the first window after ``rst_n``, after a write of ``WIN_SIZE``
or after a write of 1 to ``CTRL.RESEED``. It is the first window whose first
pixel reaches the background unit after the event. If that window is aborted
before its last pixel has passed the tile accumulators, the next window is
seeded instead. A dropped window is seeded like any other. The
foreground test in a seed window still uses the table as it stands, so after
``rst_n`` the host loads the table before it relies on the first window's
spots. Tiles outside the window are not touched. An abort before the window's
last pixel has passed the tile accumulators stops the window's write-back, and
its tiles not yet written keep their old words. After that point every tile of
the window is written.

Labeler
-------

Labels are allocated 0, 1, 2 and so on. For each interior fg pixel in raster
order, the neighbours NW, N and NE lie in the previous row. Row 1 has no labeled
neighbours, and columns 0 and W-1 are not labeled, whatever the label RAM
holds.

* The first pixel of a run collects the roots of its labeled neighbours. With
  none, it allocates the next free label. Otherwise the run takes the smallest
  of these roots, and when there are two different roots (NW and NE with N
  unlabeled) they are merged.
* Each later pixel of the run merges its root with the root of its NE neighbour
  when that is another root.
* A merge makes the smaller root the root of all labels of the larger root.
* When 128 labels are in use, a run that needs a new label gets none. Its pixels
  are dropped (``lb_drop``), ``lb_overflow`` is set for the window, and the run
  merges nothing.

Roots are therefore the smallest label of each connected set, and spots come out
in ascending root order.

Moments
-------

For each labeled fg pixel (x = column, y = row, window coordinates)::

    count += 1      weight += w      mx  += w x      my  += w y
    mxx   += w x x  myy    += w y y  mxy += w x y
    xmin, xmax, ymin, ymax           bounding box

Each sum saturates at its field's maximum, and ``count`` at 4096, where ``sat``
is set. All terms are positive, so each field ends as min(maximum, exact sum)
whatever the order of the runs. The first record write of a label in a window
replaces the record and writes ``valid`` = 0. Later writes add.

Readout
-------

A spot is the sum of its members' records with the same saturating rules and the
bounding box as the minimum and maximum of the members' boxes. Its ``sat`` is the
OR of the members' ``sat``, or its count reaching 4096. Pass 2 writes the same
merged record, with ``valid`` = 1, to the root. Records of labels at or above
``label_count`` keep older data.

Track unit
----------

Positions are in 1/256 pixel in window coordinates. Each track holds ``active``,
the prediction px, py (signed 18 bits), the velocity vx, vy (signed 16), the
filtered position x, y (signed 18), ``misses[3:0]``, ``new`` and ``coast``.

A spot is a candidate when ``weight`` is not 0, ``sat`` is 0 and ``SIZE_MIN`` <=
count <= ``SIZE_MAX``. A spot of zero weight (for example from a bright pixel in
row 0 seen only through the 3 x 3 sums of row 1) is discarded before the divide.
For a candidate::

    zx = (mx * 256) / weight            zy = (my * 256) / weight      (16 bits)

Association runs in spot order. Each track active at the window's start keeps
best_d, starting at 65536::

    d = min(65535, |zx - px| + |zy - py|)
    if d <= GATE and d < best_d: the track holds this spot, best_d = d

On a tie the earlier spot stays. A candidate that lies within ``GATE`` of no
track active at the window's start starts a new track at once in the lowest
free slot, if there is one: x = px = zx, y = py = zy, vx = vy = 0, misses = 0,
new = 1. A track started in this window takes no further spot. A candidate that
lies within ``GATE`` of some track starts no track, even when another spot
wins that track.

After the stream, when several tracks hold the same spot, the one with the
smallest d keeps it (equal d, the lower index keeps it). The others are treated
as having no spot. Then each track active at the window's start is updated.
With a spot z::

    r  = z - p                                   signed 19 bits, x and y alike
    x  = p + ((r * ALPHA) >>> 8)
    v  = sat16(v + ((r * BETA) >>> 8))
    p  = sat18(x + v)
    misses = 0, coast = 0, new = 0

Without a spot::

    x = p
    p = sat18(p + v)
    misses = min(15, misses + 1), coast = 1, new = 0
    the track becomes inactive when misses > MAX_MISSES

``sat16`` and ``sat18`` clamp to the signed range. The report gives
clamp(x, 0, 65535) and clamp(y, 0, 65535), and vx and vy as stored.
``CTRL.TRACK_CLEAR`` makes all tracks inactive when no track update and no
report is in progress, and waits for them otherwise.

Window parameters
-----------------

``K``, ``BG_RATE``, ``DEV_FLOOR``, ``SIZE_MIN``, ``SIZE_MAX``, ``GATE``,
``ALPHA``, ``BETA`` and ``MAX_MISSES`` are not copied. The background unit and
the track unit use them as they stand, at most two cycles after the register
write. A write while ``STATUS[0]`` is 1 can therefore reach part of a window,
its write-back or its track update, and the result is not defined. The host
writes them while ``STATUS[0]`` is 0.


Memories
========

Each macro sits behind a wrapper that ties A_DLY (and B_DLY) high and holds MEN
low while ``scan_en`` is high. A read returns the word after the clock edge and
holds it until the next read. In mode bist the collars drive the macro ports.

.. list-table:: SRAM use
   :header-rows: 1
   :widths: 18 30 8 44

   * - Instance
     - Macro
     - Group
     - Contents
   * - ``u_map0`` to ``u_map3``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - G0
     - Map m holds window rows 16m to 16m+15. Word 64 (r mod 16) + q holds
       columns 4q to 4q+3, lane j in bits [16j+15:16j] (gain high byte, dark
       low byte).
   * - ``u_linebuf``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - G0
     - Address = column. Bits [11:0] hold row r-1 and bits [27:16] row r-2, the
       other bits 0.
   * - ``u_bgtable``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - G0
     - Address = tile index 32 tr + tc. Mean, deviation and clip as in
       Arithmetic.
   * - ``u_labelrow``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - G1
     - Address = column. Bits [6:0] hold the label of the pixel in the previous
       row and bit 7 is set when it has one.
   * - ``u_moment0`` to ``u_moment3``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - G1
     - Address {parity, label[6:0]}. ``u_moment`` k holds record bits
       [64k+63:64k].

The record of a window lies in the half given by bit 0 of the processed-window
count that its report will carry. Dropped and aborted windows do not count, so
the next window uses the same half.

Access schedule
---------------

In each schedule the pixel path comes first. A lower user is granted a slot in
which no higher user wants the port, in the same cycle. The pixel path is never
delayed, and the lower users wait for a free slot.

.. list-table:: Port users by priority
   :header-rows: 1
   :widths: 16 30 30 24

   * - SRAM
     - Users, highest first
     - Slots
     - Worst wait of SPI
   * - each map
     - 1. correction read, 2. SPI read or write (32-bit half, bit mask)
     - One read in the cycle in which pixel 4q of a row of this map enters.
     - 1 cycle
   * - ``u_linebuf``
     - port B read, port A write (no SPI)
     - B reads column c in the cycle in which pixel (r, c) enters the filter.
       A writes column c two cycles later.
     - none
   * - ``u_bgtable``
     - 1. corrected stream read, 2. centre stream read, 3. write-back read or
       write, 4. SPI read or write
     - The corrected stream reads at columns 8q, the centre stream at columns 1
       and 8q. A write-back reads the tile's word and writes it 4 cycles later.
     - 4 cycles
   * - ``u_labelrow``
     - port B read, port A write (no SPI)
     - B reads column c+1 (the NE neighbour) when beat (r, c) enters, and
       column 1 at a row's last beat. A writes column c two cycles later.
     - none
   * - moment SRAMs (one port for all four)
     - 1. moments, 2. SPI read, 3. readout pass 1 or 2
     - A run end reads the record and writes it in the next cycle. Pass 1 reads
       one record a cycle. Pass 2 reads one record a cycle and writes each root
       once.
     - 7 cycles

The two ports of a 2P macro do not address the same column in one cycle, and
the macro's same-address behaviour is not used. The two table streams never
want the port in the same cycle, because the corrected stream runs two to five
columns ahead of the centre stream, and a centre tile entry (column 8q or 1)
then meets a corrected column of 3 to 6 modulo 8.

Within a window a table read does not meet the write-back of the same tile,
because a tile is written back only after its last read. Across windows the
write-back of the last tile row of window k and the first reads of window k+1
use the same words only when H = 8. The last tile is written 12 cycles after
window k's last pixel leaves the correction unit, and the reads of window k+1
come first at the port. Window k+1's first pixel must therefore leave the
correction unit at least 12 cycles after window k's last one. The sensor keeps
``pix_fval`` low for at least 16 pixel clocks between frames (200 ns at 80 MHz),
which gives at least 17 pixel clocks between the two pixels and meets this with
the FIFO's one cycle of jitter.

The SPI waits follow from the idle-slot bound. An SPI record read is granted
only in a cycle with no run end queued and no record write due. At most five
pixel beats come in a row and runs end at least two beats apart, so the port is
busy for at most six slots in a row and an SPI read waits at most 7 cycles. A
run end never waits, and the queue holds one run end at most. During readout
the pixel path writes no record (a window arriving then is dropped), and SPI
is not delayed.


Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 18 42 12 28

   * - Clock
     - Source
     - Period
     - Modes
   * - ``clk``
     - pad ``clk``
     - 10 ns
     - all
   * - ``pix_clk``
     - pad ``pix_clk``
     - 12.5 to 80 ns
     - func, bist
   * - ``spi_sck``
     - pad ``spi_sck``, rises only within a frame
     - 40 ns or more
     - func, bist
   * - ``rpt_clk``
     - divide-by-2 flop on ``clk_g3``, generated on port ``rpt_clk``
     - 20 ns
     - func, bist
   * - ``shift_g0`` to ``shift_g3``
     - the four group gates, edges {1 2 9}, {3 4 11}, {5 6 13}, {7 8 15} of
       ``clk``
     - 40 ns
     - shift

The three input clocks are asynchronous to each other. Each crossing is a
two-flop synchronizer, a Gray pointer, or data held under a synchronized
handshake. The pixel clock may run from 12.5 to 80 MHz. The report latency
grows with the pixel clock period (see Sizes and margins).

.. list-table:: Clock groups
   :header-rows: 1
   :widths: 14 86

   * - Net
     - Flops and macros
   * - ``clk_g0``
     - ``pix_port`` read side, ``correction``, ``spot_filter``, ``background``,
       ``u_map0`` to ``u_map3``, ``u_linebuf``, ``u_bgtable``
   * - ``clk_g1``
     - ``labeler``, ``moments``, ``readout``, ``u_labelrow``, ``u_moment0`` to
       ``u_moment3``
   * - ``clk_g2``
     - ``track_unit`` association units 0 to ``N_TRACKS``/2-1
   * - ``clk_g3``
     - ``track_unit`` divider and the other units, ``report`` and the
       ``rpt_clk`` divider, ``spi_slave`` core side, ``regfile``, ``bist_seq``,
       the collars' flags, the registers of ``test_ctrl``
   * - ``pix_clk_g``
     - ``pix_port`` pixel side: test_mode ? clk : pix_clk, then its own copy of
       gate 0
   * - ``spi_clk_g``
     - ``spi_slave`` shift side: test_mode ? clk : spi_sck, then its own copy of
       gate 3

All six gated clocks come out of ``btk_clkgate`` cells. Functional clock gates
(slgcp, test enable on ``scan_en``) sit below the group gates. In functional
mode and in capture, the group gates pass all edges.


Resets
======

All resets are active low and assert asynchronously. The chip reset and the
pixel path reset are released through two-flop synchronizers of the domains
they clear, and the SPI frame reset is released by ``spi_cs_n`` falling. In test
mode the resets come straight from ``rst_n``.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 34 30 20

   * - Reset
     - Clears
     - Leaves alone
     - Least length
   * - ``rst_n`` (chip)
     - Everything: registers to their reset values, tracks, window count,
       STATUS, BIST state, both sides of the FIFO, the SPI frame logic and its
       held request, the shift phase counter. ``rpt_clk`` is held low.
     - SRAM words, as last written. A write under way when ``rst_n`` falls
       can leave its word undefined.
     - 200 ns low
   * - ``CTRL.PIX_RESET`` (pixel path)
     - The pixel side (``rst_pix_n``), the FIFO read side, and the window in
       stages 2 to 5 if it is not complete: the pixels in flight, the open
       run and the window's labels, and the tile accumulators with their
       write-back queue unless the window's last pixel has passed them. A run
       end already queued in ``moments`` is still written. ``STATUS[6]`` is
       set when a window is discarded.
     - Registers, tracks, window count, a complete window's readout, track
       update and report, SPI access to all spaces, SRAM contents, the
       pending seed
     - 200 ns (always met, see below)
   * - ``spi_cs_n`` high (SPI frame)
     - Shift register, bit counter, header and turnaround state. ``spi_miso``
       is released.
     - The held request, which the core completes
     - 40 ns high

``rst_core_n`` is ``rst_n`` released through ``btk_reset_sync`` on ``clk_g3``.
``rst_pix_n`` is ``rst_n`` AND NOT ``PIX_RESET``, released through
``btk_reset_sync`` on ``pix_clk_g``. While ``PIX_RESET`` is 1, the read side of
the FIFO is held empty and its pointer is cleared, and the write-pointer
synchronizer settles on the reset write pointer. The write side sets a ready
flag at its first edge out of reset, and the read side stays empty until it sees
that flag through a two-flop synchronizer, because the two sides leave the reset
at different times.

The SPI frame logic is held in reset while ``spi_cs_n`` is high, while
``rst_core_n`` is low, or while the port is not armed. The port is armed when
the core, out of reset, has seen ``spi_cs_n`` high through a two-flop
synchronizer. A frame that began before the chip reset ended is therefore
ignored until ``spi_cs_n`` has been high. The frame logic leaves reset when
``spi_cs_n`` falls, which the SPI timing places before the first clock edge, so
no synchronizer on the idle ``spi_sck`` is needed.

Because ``spi_sck`` does not run during the chip reset, a reset that is already
low when the simulation starts never clears the shift side's flops there. A
five-step wake-up counter on the core clock therefore releases the frame reset
and the reset of the request and acknowledge toggles for one core cycle after
``rst_core_n`` rises and drops them again at the next, so both fall while
``spi_sck`` is idle. The core side ignores the toggles until the counter has
stopped, 50 ns after ``rst_core_n`` is released. In silicon the level reset
already clears these flops, and the wake-up changes nothing there.

Least lengths
-------------

The logic clears within the pad and reset-tree delay (a few ns). We still
require each reset to span two edges of the slowest clock of every domain that
it clears, plus the core's synchronizer that watches that domain, so that the
result does not depend on which flops clear directly and which through a
synchronizer.

* ``rst_n``: two pixel clocks at 12.5 MHz (160 ns), three core cycles for the
  core's copy of ``rst_pix_n`` (30 ns) and the pads and trees (10 ns), which is
  200 ns. The SPI domain has no running clock to wait for.
* ``PIX_RESET``: the same 200 ns. It is set and cleared by two register writes
  in two frames. Their last edges are at least 49 SPI periods apart (a frame of
  48 clocks and 40 ns of ``spi_cs_n`` high, 1.96 us at 25 MHz). The SPI
  protocol therefore meets it in all cases.
* ``spi_cs_n`` high: one SPI period at 25 MHz (40 ns). It covers the reset tree
  of the frame logic and, after a chip reset, the three core cycles (30 ns)
  that the arming synchronizer needs.

Times after a reset
-------------------

* After ``rst_n`` rises, ``rst_core_n`` is released within three core edges (30
  ns). Arming needs at most three more (30 ns), and the pad and tree about 10
  ns more. Add 10 ns for the ``spi_cs_n`` input path, and the least time from
  the rise of ``rst_n`` to the first fall of ``spi_cs_n`` is 80 ns.
* The pixel side is released within three pixel clocks (240 ns at 12.5 MHz) and
  seen by the core within three core cycles more. ``RUN`` is 0 after the reset,
  so the port takes no frame before the host sets it.
* A write takes effect in the core at most 210 ns after the last ``spi_sck``
  edge of its word (21 core cycles, see the SPI turnaround budget). A frame
  whose ``pix_fval`` rises at least 500 ns after the last edge of the write that
  clears ``PIX_RESET``, sets ``RUN`` or writes ``WIN_SIZE`` is taken with the new
  state: 210 ns for the write, 30 ns in the core and three pixel clocks at 12.5
  MHz (240 ns). An earlier frame is ignored whole or taken whole.
* ``spi_cs_n`` stays high at least 40 ns between frames. Its setup and hold
  against ``spi_sck`` are derived in the interface specification (SPI port).


Modes
=====

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - test_mode
     - scan_en
     - Behaviour
   * - func
     - 0
     - 0
     - Normal operation, BIST idle.
   * - shift
     - 1
     - 1
     - The group gates open in turn. Each group shifts at 25 MHz, 10 ns
       after the group before it. SRAMs are disabled.
   * - capture
     - 1
     - 0
     - The phase counter is held at 0 and all groups take each ``clk`` edge.
   * - bist
     - 0
     - 0
     - BIST enable at 1. The collars drive the macro ports, the functional memory
       ports are idle and the pixel port ignores the sensor.

In test mode ``clk`` carries the test clock (100 MHz in shift), the pixel and
SPI domains run on ``clk`` through their muxes, and the resets come from
``rst_n``.

From release 1.1 on, the pad ring passes the core ``scan_en & test_mode``
instead of ``scan_en``, so with ``test_mode`` low the ``scan_en`` pin selects
func whatever its level. Release 1.0 leaves the pin unqualified, and (0, 1)
there disables the SRAMs and switches the scan flops to shifting. The change
is an ECO on the 1.0 layout (``eco/eco1``): one and2 cell under the
``scan_en`` pad.


Scan
====

The core is full scan with the kit's sdfrbp flops in four chains from
``scan_in[3:0]`` to ``scan_out[3:0]``. G0 is the front end (``pix_port`` to
``background``), G1 the labeler, moments and readout, G2 the first half of the
track units, and G3 the other track units, the divider, report, SPI, registers,
BIST and test control.

In shift, the two-bit phase counter on ``clk`` opens gate g only in phase g. The
first ``clk`` rising edge after ``scan_en`` rises pulses G0, the next G1, then G2,
G3, G0 and so on. The counter counts only while ``scan_en`` is high and is held
at 0 otherwise, so every unload starts with G0 whatever the number of capture
edges. A shift is a multiple of four ``clk`` cycles.

Each chain takes a quarter of every group, in the order G3, G2, G1, G0 from
``scan_in`` to ``scan_out``, and is stitched by location within each segment.
Chain lengths differ by four flops at most. In each frame of four edges the
capturing group pulses 10 ns before the launching group, so each crossing has 10
ns of hold. A lockup latch (dllrq, transparent while the launching group's clock
is low) at each of the three crossings of a chain adds the 5 ns high phase of
the launching clock. A chain must never cross from a group to a later one,
because the capturing flop would then take the new value and a bit would be lost.

The 17 falling-edge report launch flops (``rpt_data[15:0]`` and ``rpt_valid``)
are in G3. They capture at the falling edge of the G3 pulse, so each must come
before the rising-edge flops of its segment, which puts them at the head of
their chains (5, 4, 4 and 4). No chain ends on the first stage of a
synchronizer.

Only these stay out of the chains: the two flops of the shift phase counter and
the twelve lockup latches. The latches inside the clock gate cells are not
flops.


Floorplan and clocking
======================

The core is 2,258 um square in a 2,940 um die. The data flow runs from the
south-west corner, where the sensor and both clock pads are, east to the
report pads::

            north pads: SPI, reset, irq, test, BIST
  +-----------+---------------------------+--------------+
  | map3   R0 |                           |              |
  |  channel  |  SPI, registers, BIST     | moment3  R0  |
  | map2   MX |  sequencer, track unit    |  channel     |
  |           |  (G2, G3)                 | moment2  MX  |  east pads:
  | map1   R0 |                           | moment1  R0  |  report port,
  |  channel  |  labeler, moments,        |  channel     |  rpt_clk in
  | map0   MX |  readout (G1)   labelrow  | moment0  MX  |  the middle
  |           |  line buffer    bg table  (G0)           |
  +-----------+------------------------------------------+
   SW corner: clk, pix_clk, sensor pads (G0)

An SRAM has all its pins on one edge (the bottom edge in R0), so each pair
faces its pins across a channel. The maps (784 x 336 um) form a west column of
two pairs, each sharing a logic channel of 160 um, with 40 um between the
pairs. The pixel port, FIFO and correction sit in the lower channel next to the
sensor pads. The line buffer (703 x 137 um) and the background table (417 x
119 um) lie along the south edge, 60 um east of the map column, with their pins
up under a band of 200 um for the filter and background logic, and the label
RAM sits above that band, flush with the line buffer's east end. The moment
SRAMs (784 x 119 um) are two pairs on the east side, each pair facing a channel
of 210 um, with 120 um between them and the east edge of the core for the
report logic, and 300 um above them for the SPI and register logic. The labeler,
moment and readout logic fills the middle, between the maps and the moment
SRAMs. No macro is rotated by 90 degrees.

The channels are sized from their demand. A channel open at one end must carry
every net that leaves it through that end, and the grid leaves about 3.7 signal
tracks per um on Metal2 to Metal5 after the router's layer adjustment. The
floorplan check in CI counts the nets of each channel and fails a channel that
is too narrow for them.

.. list-table:: Pads
   :header-rows: 1
   :widths: 18 52 30

   * - Edge
     - Signal pads
     - Supply pads
   * - South (west end)
     - ``clk``, ``pix_clk`` at the corner, ``pix_fval``, ``pix_lval``,
       ``pix_data[5:0]``
     - VDD, VSS, IOVDD, IOVSS
   * - West (south end)
     - ``pix_data[11:6]``
     - VDD, VSS
   * - East (centre)
     - ``rpt_data[15:0]``, ``rpt_valid``, ``rpt_clk`` in the middle, all 18
       contiguous
     - 2 VDD, 2 VSS, 2 IOVDD, 2 IOVSS, half at each end of the group
   * - North
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``rst_n``,
       ``irq``, ``test_mode``, ``scan_en``, ``scan_in[3:0]``,
       ``scan_out[3:0]``, ``bist_done``, ``bist_fail``
     - VDD, VSS, IOVDD, IOVSS

That is 52 signal pads, 10 core supply pads and 8 I/O supply pads. Each report
launch flop and the ``rpt_clk`` divider sit at their pad on one short
balanced branch of the G3 tree. Signals route on Metal1 to Metal5. The grid is
a core ring and a mesh on TopMetal1 and TopMetal2, with Metal5 straps across each
macro's Metal4 supply pins tied up to TopMetal1.

The clock enters at the corner and runs on a buffered trunk of four buf_16
stages on Metal4 and Metal5 with a double-width rule, north along the map
column, east through the channel beside it and on to the core centre. From
there it reaches the four group gates, each placed at the mean place of its
loads, and the tree builder grows a tree below each gate. The 75 functional
clock gates hang below their group's gate, inside its scan group, and the tree
is balanced through them. SRAM clock pins hang on their region's tree. The
pixel and SPI trees are balanced to G0 and G3.

The pad's falling delay is about 0.6 ns longer than its rising one at the slow
corner, and the tree builder balances rising edges only. The sinks that the
falling edge clocks (the twelve lockup latches, and the report flops behind
their inverter) are therefore fed from higher in their branches, at the net
whose falling arrival is nearest the mean rising arrival. On the final layout
(signoff-3) the insertion from the pad is 2.41 to 2.79 ns at the slow corner
and 1.07 to 1.35 ns at the fast corner, and sign-off reads 0.341 ns of skew
over every sink of ``clk`` at the slow corner, 0.190 ns at the fast corner, in
every mode.


Sizes and margins
=================

Report latency
--------------

The latency runs from the pixel clock edge that carries the window's last pixel
to the ``rpt_clk`` edge at which the receiver takes word 0. The figures below are
the worst case of each unit, read from the RTL. N is the window's label count.

.. list-table:: Latency, worst case at N_TRACKS = 4
   :header-rows: 1
   :widths: 34 22 44

   * - Segment
     - Cycles
     - Contents
   * - pixel side
     - 2 T_pix
     - pad register, crop stage, FIFO write
   * - FIFO crossing
     - 5
     - two-flop pointer synchronizer with one late edge, one cycle of
       bunching, read register
   * - correction
     - 5
     - map word wait (2), offset, two partial products, sum and clamp
   * - spot_filter
     - 4
     - line buffer read, column sum, window, 3 x 3 sum
   * - background
     - 5
     - table read, threshold (3), compare and weight
   * - labeler
     - 3
     - neighbour read, window, resolve
   * - moments
     - 5
     - run sums, queue, record read, write, end flag
   * - readout pass 1
     - N + 4
     - start, one record a cycle, last spot, ``sp_end``
   * - track unit
     - 14
     - input register, 8 divider stages, association, conflict checks (one a
       slot) and ``tr_done``. The alpha-beta update runs on after ``tr_done``
       and each value is final before the word that carries it leaves. Add
       one cycle for each track above 4.
   * - report
     - 6
     - active scan (one slot a cycle, word 0 leaving during the last two),
       wait for ``rpt_clk``, launch, receiver edge. Add one cycle for each
       track above 4.
   * - total
     - 2 T_pix + 51 + N
     - 2 T_pix + 179 at N = 128

At 80 MHz the worst case is 181.5 cycles at N = 128, and at 12.5 MHz (2 T_pix
= 16 cycles) it is 195, so the 200-cycle bound holds for every label count
down to the lowest supported pixel clock of 12.5 MHz. The workload run of the
testbench measured 177 cycles on a dense 256 x 64 window.

An SPI record read that meets pass 1 takes one of its slots. Pass 1 lasts at
most 132 cycles (33 SPI periods), which holds at most two SPI requests, so
contention adds at most 2 cycles.

Least gap between windows
-------------------------

The gap G runs from the pixel clock edge of window k's last pixel to the edge
of window k+1's first pixel. Window k+1 is processed when its first interior
beat reaches the labeler after window k's readout passes and report have ended.
Its first interior beat follows its pixel (2, 2), which comes (2 P_L + 2) pixel
clocks after its first pixel, with P_L the sensor line period in pixel clocks
(at least W + 1). From there the beat needs 14 cycles through correction,
filter and background, after at least 2 cycles of FIFO crossing.

After word 0 of window k, the report ends 2 + 12 A cycles later (A active
tracks) and pass 2 ends N + 2 R + 4 cycles later (R roots: a read for each
label, an idle slot and a write for each root). Let B be the larger of the two.
Window k's busy time then ends at most 2 T_pix + (51 + N + B) cycles after its
last pixel, and at least 2 T_pix + (45 + N + B) cycles after it. With the
14 + 2 to 5 cycles of window k+1's first beat::

    processed          G >= (37 + N + B) x 10 ns - (2 P_L + 2) T_pix
    dropped            G <  (26 + N + B) x 10 ns - (2 P_L + 2) T_pix

Between the two bounds the outcome depends on clock phases, and ``STATUS[3]``
and the missing report show which it was. Each SPI record read that meets either
pass adds 10 ns. The worst case is N = R = 128, where B = 388 and the least gap
is 5.53 us - (2 P_L + 2) T_pix.

.. list-table:: Least gap G_min for N = R = 128 and P_L = W + 1
   :header-rows: 1

   * - W
     - 8
     - 32
     - 64
     - 128
     - 220 and more
   * - 80 MHz
     - 5.28 us
     - 4.68 us
     - 3.88 us
     - 2.28 us
     - none
   * - 12.5 MHz
     - 3.93 us
     - 0.09 us
     - none
     - none
     - none

"None" means that any frame sequence that meets the sensor protocol is
processed. For example a 64-column window with lines of 65 pixel clocks at 80
MHz, 105 labels and 105 roots gives B = 319. The next window is processed at G
>= 2.96 us and dropped below 2.85 us.

SPI read turnaround
-------------------

A read frame has 8 turnaround clocks between the header and the first data bit.
The header's last bit is taken on rising edge 16, and word 0 is loaded into the
shift register on edge 24, which launches its bit 31 for the master's sample on
edge 25. At 25 MHz that is 8 x 40 = 320 ns::

    edge 16, request posted                                   0 ns
    two-flop synchronizer on clk, three edges worst          30 ns
    regfile to client                                        10 ns
    client: wait 7, read 1, register 1, answer 1           100 ns   (limit 160 ns)
    result register and acknowledge toggle                   10 ns
    answer ready                                            150 ns   (limit 210 ns)
    acknowledge must reach the first spi_sck flop at edge 22   240 ns
    load at edge 24                                         320 ns

The worst moment-port wait (7 cycles, see Memories) leaves 90 ns of margin, and
the client limit of 16 cycles leaves 30 ns. SPI comes before both readout passes
at the moment port, and neither pass can hold a read back.

Record fields
-------------

The weight is at most 4095 and a record counts at most 4096 pixels before
``sat`` is set. With x at most 254 and y at most 62, no field of an unsaturated
record can overflow.

.. list-table:: Record field bounds
   :header-rows: 1

   * - Field
     - Bits
     - Largest sum of 4096 pixels
     - Field maximum
   * - count
     - 13
     - 4,096
     - 8,191
   * - weight
     - 24
     - 16,773,120
     - 16,777,215
   * - mx
     - 32
     - 4,260,372,480
     - 4,294,967,295
   * - my
     - 30
     - 1,039,933,440
     - 1,073,741,823
   * - mxx
     - 40
     - 1,082,134,609,920
     - 1,099,511,627,775
   * - myy
     - 36
     - 64,475,873,280
     - 68,719,476,735
   * - mxy
     - 38
     - 264,143,093,760
     - 274,877,906,943
   * - bounding box
     - 8, 8, 6, 6
     - 254, 254, 62, 62
     - 255, 255, 63, 63

With ``sat`` and ``valid`` the record uses 243 of its 256 bits. The centroid is
at most 254 x 256 = 65,024, which fits 16 bits.

Die size
--------

The macros take 1.63 mm2 (four maps of 0.264 mm2, four moment SRAMs of 0.093
mm2, the line buffer 0.096, the label RAM 0.058 and the table 0.049).
Synthesis gives 0.84 mm2 of cells, and scan, the clock trees, repair and the
hold buffers of the sign-off ECO grow that 1.27 times, to 1.07 mm2 (route-3).
The core is sized for 53% of the routed cells and macros::

    core area  = (0.84 x 1.27 + 1.63) / 0.53 = 5.10 mm2     core side 2,258 um
    die side   = core + 2 x 341 um = 2,940 um                die 8.64 mm2

The 341 um on each side are the core ring, the pad cells (180 um), the bond
pads (70 um) and the seal ring with its offset (70 um). An edge of 2,940 um
between two 180 um corner cells holds 32 pad slots of 80 um, more than the 26
pads of the east edge need. Utilization after the ECO is 52.9%.

Clock insertion
---------------

The core clock must reach each sink within 3.5 ns of the pad, with 0.6 ns of
skew, in every mode.

.. list-table:: Insertion budget (estimate)
   :header-rows: 1

   * - Part
     - Budget
   * - pad
     - 0.4 ns
   * - Metal5 trunk to the core centre
     - 1.0 ns
   * - group gates
     - 0.6 ns
   * - region tree
     - 0.8 ns
   * - total
     - 2.8 ns, 0.7 ns under the limit

The final layout takes 2.79 ns at most from the pad at the slow corner, in
every mode (``make check-clock``, signoff-3).

IR drop
-------

The limit is 2% per rail at 1.25 times the heavier of two loads: a full window
of dense spots at an 80 MHz pixel clock, and continuous shift at 50% toggle.
Static drop is linear in the current, so the limit at the load itself is 2% /
1.25 = 1.6%, or 19.2 mV on each of VDD and VSS at 1.2 V. In shift only one
group clocks in each cycle and the SRAMs are disabled, while the dense window
clocks all groups and runs the line buffer, label RAM, maps and moment SRAMs,
so the dense window is expected to be the heavier load. Both are measured. The
five VDD and five VSS pads are spread over all four edges.

Port budgets
------------

.. list-table:: Port margins at the slow corner (estimate)
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - Budget
     - Margin
   * - pixel inputs
     - 5.0 ns of 12.5 ns after the rising edge of ``pix_clk``
     - About 7 ns of setup. The pixel tree is balanced to G0 (about 3 ns), so
       the inputs need about that much added delay for hold.
   * - report outputs
     - 9 ns of 20 ns before the rising edge of ``rpt_clk``
     - Data launched 5 ns after ``rpt_clk`` rises. The pad paths of data and
       clock cancel, so 20 - 5 - 9 - 0.3 - 0.5 (OCV) leaves 5.2 ns of setup,
       and 5 - 0.05 - 0.5 leaves 4.4 ns of hold.
   * - ``spi_miso``
     - 14 ns of 40 ns before the next rising edge of ``spi_sck``
     - Launched on the rising edge after the master's sample, so the path from
       the clock pin has 26 ns (about 9 ns used). Its least clock-to-pin delay
       at the fast corner, about 2 ns, is the master's hold.
   * - ``spi_mosi``
     - 14 ns of 40 ns after the falling edge of ``spi_sck``
     - 6 ns to the sampling edge, plus the SPI tree's insertion.
   * - ``spi_cs_n``
     - 10 ns of setup to the first rising edge of ``spi_sck``, 5 ns of hold
     - Bounded to 10 ns from the pin to the frame logic's reset pins with
       their recovery time, since its fall releases that reset directly.


The 110 MHz grade
=================

Release 1.2 is release 1.1 with the core clock at 110 MHz (9.091 ns) at the
slow corner in func, capture and bist. It has the same function, pads, pad
order and die (2,940 um, core 2,257.92 x 2,260.44 um), so it fits the board of
the 100 MHz part. Shift keeps the 100 MHz test clock and its four 25 MHz
groups. Each stage of the flow is built for the grade in a folder of its own by
``make grade110-STAGE`` (for example ``grade110-place``) with the settings in
``flow/grade110.tcl``, and the grade is signed off against its own
configuration and limits. The 100 MHz part is built and signed off as before.

.. list-table:: Clocks of the two grades
   :header-rows: 1
   :widths: 20 32 14 14 20

   * - Clock
     - Source
     - At 100 MHz
     - At 110 MHz
     - Modes
   * - ``clk``
     - pad ``clk``
     - 10 ns
     - 9.091 ns
     - func, capture, bist
   * - ``clk`` (test clock)
     - pad ``clk``
     - 10 ns
     - 10 ns
     - shift
   * - ``shift_g0`` to ``shift_g3``
     - the four group gates
     - 40 ns
     - 40 ns
     - shift
   * - ``pix_clk``
     - pad ``pix_clk``
     - 12.5 to 80 ns
     - 12.5 to 80 ns
     - func, bist
   * - ``spi_sck``
     - pad ``spi_sck``
     - 40 ns or more
     - 40 ns or more
     - func, bist
   * - ``rpt_clk``
     - divide-by-2 flop on ``clk_g3``
     - 20 ns
     - 18.182 ns (55 MHz)
     - func, bist

Both grades use the same constraint files, which take the core period from
``CORE_PERIOD`` (10 ns by default, 9.091 ns in the grade's layout and
sign-off). Every ``set_max_delay`` in every mode, shift included, is one core
period. The shift clock stays at 10 ns, but the grade's limit on
``set_max_delay`` is 9.091 ns in every mode. The port budgets do not change.
The report outputs keep their 9 ns, now of an 18.182 ns ``rpt_clk`` period,
because the receiver on the board is the same.

Budgets
-------

The paths below are the ones that the shorter period makes tight. SRAM access
times are estimates from the macro models.

.. list-table:: Budgets at 9.091 ns, slow corner
   :header-rows: 1
   :widths: 22 44 34

   * - Path
     - Budget
     - Measure
   * - Map read (1024 x 64 ``A_DOUT`` into its capture register)
     - Access of 7.3 to 7.6 ns. With setup, 0.3 ns of uncertainty and 5% OCV
       the path takes about 8.3 ns, which leaves about 0.8 ns for the wire.
     - Each word of ``u_core.u_correction.map_word_q`` is placed beside its
       SRAM, as the BIST flags already are.
   * - Moment update (256 x 64 ``A_DOUT``, saturating add, the next SRAM's
       ``A_DIN``)
     - Access of 5.2 to 5.5 ns. Hold cells on the ``A_DIN`` end would cost
       about 0.8 ns of the cycle.
     - Hold is repaired on the register branches. No hold cell sits on a
       read-to-write path.
   * - Map BIST compare (1024 x 64 ``A_DOUT``, XOR, byte OR and clear term,
       into the byte flag)
     - 7.71 ns of derated access, 0.63 to 0.72 ns of cells, 0.36 ns of setup
       and 0.3 ns of uncertainty take 9.00 to 9.09 ns, before wire and skew.
     - The gated compare clock of the four map collars is built 0.4 ns late.
       Their flags take only the SRAM's read data and their own state. The
       tree stage measured 0.45 to 0.47 ns through five buffers at slow
       (cts-110).
   * - Report port
     - Launched on the falling ``clk`` edge 4.545 ns after ``rpt_clk`` rises.
       Launch to capture shrinks from 15 to 13.636 ns and the hold window
       from 5 to 4.545 ns.
     - About 3.2 ns of setup and 3.7 ns of hold slack are left (estimate),
       against 4.54 and 4.18 ns measured on 1.0 (signoff-3). This slack
       bounds the board's skew on the port.
   * - Static IR drop
     - About 10% more current than the 100 MHz part.
     - Checked at sign-off against the limit of the 100 MHz part.

Floorplan and placement
-----------------------

The floorplan is that of the 100 MHz part except for the moment SRAMs.
``u_moment`` k holds record bits 64k to 64k+63, and three sums cross from one
SRAM to the next (bits 39 to 70, 101 to 140 and 177 to 214). In release 1.0
all four are placed R0 or MX with bit 0 at their west end. The carry of bits
101 to 140 then runs from the east half of the lower moment channel round to
the west end of the upper one, and placed at 9.091 ns it had -0.88 ns of slack
(place-110). The grade places ``u_moment1`` and ``u_moment3`` MY instead of
R0. Mirrored in x, they still face their channels, and each crossing stays at
one end of the stack. No macro is rotated by 90 degrees.

Two placement steps differ from the 100 MHz part. The macro halos become
placement blockages before global placement, so that global placement keeps
cells out of the keep-outs. Legalization then moved the netlist's cells by
2.5 um on average and 128 um at most, and the buffers that placement and
repair added by up to 328 um (place-110).
Setup repair may also swap pins and rebuild logic cones, and the equivalence
check still proves the result against the RTL.

What stays the same
-------------------

The uncertainty, the 5% OCV, hold at the fast corner, the insertion limit of
3.5 ns with 0.6 ns of skew, the 8% share of hold buffers, the IR drop limit of
2% at 1.25 times the heavier load and the 53% utilization are those of the
100 MHz part.

Every run of the 1.1 testbench passes at ``+period_ns=9.091`` (bench-110).
The workload takes 1000 pixels per 1000 core cycles, and its worst report
latency is 177 cycles, which is 1.61 us at 110 MHz against 1.77 us at
100 MHz. The power window (windows 2 to 4 of ``+test=workload``, 11,070,000 to
11,776,000 ns) is the same as for the 100 MHz part.

Latency and least gap at 110 MHz
--------------------------------

The cycle counts of Report latency and Least gap between windows do not
change; only the core cycle does. The pixel side's 2 T_pix is a longer share
of the shorter cycle: at 80 MHz the worst latency is 181.75 core cycles at
N = 128, and at 12.5 MHz it is 196.6 cycles, so the 200-cycle bound still
holds down to the lowest supported pixel clock (1.65 us at 110 MHz with 80
MHz pixels). With 9.091 ns in place of 10 ns the bounds of the least gap are::

    processed          G >= (37 + N + B) x 9.091 ns - (2 P_L + 2) T_pix
    dropped            G <  (26 + N + B) x 9.091 ns - (2 P_L + 2) T_pix

and each SPI record read that meets either pass adds 9.091 ns. The worst case
N = R = 128 gives 5.03 us - (2 P_L + 2) T_pix.

.. list-table:: Least gap G_min at 110 MHz for N = R = 128 and P_L = W + 1
   :header-rows: 1

   * - W
     - 8
     - 32
     - 64
     - 128
     - 200 and more
   * - 80 MHz
     - 4.78 us
     - 4.18 us
     - 3.38 us
     - 1.78 us
     - none
   * - 12.5 MHz
     - 3.43 us
     - none
     - none
     - none
     - none

These figures follow from the cycle counts above by arithmetic; no bench run
measures a least gap at 110 MHz.
