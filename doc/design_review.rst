====================
Design review record
====================

Before design work began, the plan was reviewed against the requirements by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Each finding R1 to R13 was shown with a failing case,
and the plan was changed. A second review of the plan found six more cases, S1
to S6, whose fixes are part of the Serles-BTK specification. A review of the
1.0 hand-off found H1, which release 1.1 fixes as an ECO. A review of the
plan's section on the 110 MHz grade (release 1.2) found R14 to R16. The status
of each row changes as its test or run lands.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A load ends on G3 at phase 0, one capture edge moves the phase counter
       to 1, and the unload opens G1 first, so every chain comes out one bit
       off.
     - serious
     - The counter counts only while ``scan_en`` is high and is held at 0
       otherwise.
     - scan shift simulation with one, two and three capture edges
     - passes on the stitched and the final netlist
   * - R2
     - The pixel and SPI domains were muxed onto ``clk`` above the group gates,
       so in shift their flops pulsed four times per shift cycle and lost bits.
       In capture the pixel tree came 1.8 ns before G0.
     - serious
     - Each mux feeds its own copy of its group's gate, with its tree balanced
       to the group.
     - scan shift simulation through every chain, clock skew measurement in
       capture
     - shift passes; capture skew 0.28 ns over the rising-edge sinks, pixel
       and SPI domains included (``make check-clock``, final layout)
   * - R3
     - After ``rst_n`` rises with ``spi_sck`` idle, a synchronizer on
       ``spi_sck`` takes the first two edges of the next frame, and the header
       decodes shifted.
     - serious
     - The frame logic is held in reset while ``spi_cs_n`` is high, the chip is
       in reset or the port is not armed, and leaves it when ``spi_cs_n``
       falls. The first frame may start 80 ns after ``rst_n`` rises.
     - ``+test=resets`` (access in the first frame after reset, ``rst_n``
       released in mid-frame)
     - passes
   * - R4
     - A 32-column window with a 16-clock line gap allocates labels while the
       second readout pass of the last window still uses the table and the
       moment port.
     - serious
     - Both passes and the report end before the next window's first interior
       pixel reaches the labeler, and an earlier window is dropped whole. The
       least gap is (37 + N + B) x 10 ns - (2 P_L + 2) T_pix, with B the larger
       of the report (2 + 12 A) and pass 2 (N + 2 R + 4), at most 5.53 us -
       (2 P_L + 2) T_pix.
     - ``+test=windows`` (windows at the least gap, inside the band and below
       the drop bound, with N = R = 128)
     - passes
   * - R5
     - One bright pixel settles its tile at mean 9B + 0.14P and deviation
       0.24P, so at k = 4 a stationary beacon falls below its own threshold.
     - serious
     - A pixel above the threshold enters the tile statistics as the tile's
       mean.
     - ``+test=background`` (stationary beacon over many windows at k = 4)
     - passes
   * - R6
     - Between tile rows there are about 4 + 1.25 H core cycles (H the line
       gap) for 33 or more table accesses.
     - serious
     - A finished tile waits in a two-entry queue and is written back once the
       centre stream has read it for the last time, during the next tile row.
       The last tile row is written during the window's last row. No line gap
       is needed, and after an 8-row window the next window's first pixel must
       come at least 12 cycles after the last one, which the 16 pixel clocks of
       ``pix_fval`` low give.
     - ``+test=background`` (no line gap, 8-row windows at the shortest frame
       gap, table against the model)
     - passes
   * - R7
     - With data launched on the falling edge of ``rpt_clk``, the report port
       kept about 0.2 ns of setup margin.
     - serious
     - Data are launched on the falling edge of ``clk``, 5 ns after ``rpt_clk``
       rises, from flops at 18 contiguous pads.
     - sign-off timing of the report outputs at slow and fast
     - passes (signoff-1)
   * - R8
     - Launched on the falling edge, ``spi_miso`` needs about 6.2 ns against 6
       ns at a 10 pF load.
     - serious
     - Launch on the rising edge after the master's sample, which gives 26 ns.
       The least clock-to-pin delay is stated for the master's hold.
     - sign-off timing of ``spi_miso``, ``+test=spi`` (mode 0 master sampling)
     - passes (bench, and sign-off timing in signoff-1)
   * - R9
     - A 2,800 um die leaves 300 um a side for 337 um of ring, pads and seal,
       so the core is 56% full.
     - serious
     - The die is the core plus 2 x 337 um, about 2,900 um.
     - utilization script on the placed chip
     - open: 59% after the ECO, sized at 53% of the synthesized area; a core
       sized for 53% of the routed area did not route (route-2)
   * - R10
     - A saturated 17 x 17 spot at the east edge gives mxx of about 1.15e12,
       over 2^40, and a whole-window label needs 258 bits.
     - serious
     - The weight saturates at 12 bits, labels of 4,096 pixels are flagged, and
       the fields take 241 bits.
     - ``+test=bigspot`` (bright large spot at the east edge, a label over
       4,096 pixels)
     - passes
   * - R11
     - A late pointer update brings five pixels in a row, so idle slots can be
       six cycles apart.
     - minor
     - The bound is one idle cycle in six at 80 MHz, lower users take idle
       slots at a fixed priority, and a one-entry queue lets a run end wait a
       cycle.
     - ``+test=workload`` (sustained window at 80 MHz, throughput figure)
     - passes
   * - R12
     - The pixel-side stages count in pixel clocks, so at 10 MHz the report
       latency is about 204 cycles.
     - minor
     - One pixel clock stage at most after the pad register. The track unit
       updates x and y in parallel and signals the report before the update
       ends, which gives 2 T_pix + 51 + N cycles at 4 tracks: 181.5 at 80 MHz
       and 195 at 12.5 MHz for 128 labels.
     - ``+test=workload`` (latency on a dense window at 80 MHz)
     - passes (177 cycles measured)
   * - R13
     - The plan credited the lockup latch with half a shift cycle of hold, but
       the launching clock is high for only 5 ns of its 40.
     - minor
     - The figure is corrected to 5 ns. No design change.
     - scan shift simulation (crossings)
     - passes on the stitched and the final netlist
   * - S1
     - A tile of mean 100 and deviation 4 at k = 4 sees its level rise to 130.
       Each pixel enters as 100, the deviation decays, and the tile stays
       foreground and hides its beacon. A table that starts at zero locks the
       same way.
     - serious
     - Seed windows after ``rst_n``, a ``WIN_SIZE`` write or ``RESEED``, a
       reseed after three mostly clipped windows, and ``DEV_FLOOR``.
     - ``+test=background`` (level step, zero table)
     - passes
   * - S2
     - At 25 MHz, ``spi_cs_n`` rises soon after the last edge of a write and
       resets the data before the core has taken them.
     - serious
     - The request, address and data are held in flops that only the chip reset
       clears. The frame timing is stated.
     - ``+test=spi`` (``spi_cs_n`` 5 ns after the last edge)
     - passes
   * - S3
     - A record read during pass 1 of a 128-label window waits over 100 cycles
       against 32 cycles of turnaround, and returns old data.
     - serious
     - SPI comes before both readout passes at the moment port. The worst wait
       is 7 cycles and the answer is ready after 150 of 240 ns.
     - ``+test=readout`` (record reads during both passes)
     - passes
   * - S4
     - A pixel path reset at row 30 leaves labels, an open run and tile sums in
       the core, and the next window joins them. With ``pix_fval`` still high
       at the release, rows are counted from the wrong origin.
     - serious
     - The reset discards the incomplete window in stages 2 to 5, and the port
       waits for ``pix_fval`` low.
     - ``+test=pixreset``
     - passes
   * - S5
     - After a merge, the host cannot tell merged spots from partial and older
       records.
     - serious
     - Pass 2 sets ``valid`` on each root's merged record. ``LAST_LABELS`` gives
       the label count and window number of the readable half.
     - ``+test=readout`` (U-shaped spot, records against the model)
     - passes
   * - S6
     - A bright pixel in row 0 makes a three-pixel label of zero weight in row
       1, and the divide 0/0 puts a false spot at the far corner.
     - serious
     - A spot of zero weight is no candidate and is discarded before the
       divide.
     - ``+test=tracks`` (bright pixel on the border)
     - passes
   * - H1
     - A board leaves ``scan_en`` floating or pulled high, or a tester raises it
       before ``test_mode``. With ``test_mode`` low, ``scan_en`` alone disables
       every SRAM, switches the scan flops to their scan inputs and opens the
       clock gates' test enables, so the chip stops working without an error
       and even starts a memory BIST.
     - serious
     - Release 1.1 qualifies ``scan_en`` with ``test_mode`` right after its
       pad, as an ECO on the 1.0 layout.
     - ``+test=scanen`` (traffic with ``scan_en`` high, then toggling)
     - fails on 1.0, passes on 1.1
   * - R14
     - The map BIST compare is three cells (XOR, byte OR and the clear term),
       not two. At 9.091 ns, 7.35 ns of access with the 5% derate, 0.63 to
       0.72 ns of cells, 0.36 ns of setup and 0.3 ns of uncertainty take 9.00
       to 9.09 ns before wire and skew. The flags are clocked in func too, so
       every mode fails.
     - serious
     - The gated compare clock of the four map collars is built 0.4 ns late
       (late clock branches of ``flow/cts.tcl``, set in ``flow/grade110.tcl``).
     - sign-off setup of the collar paths at slow in func, capture and bist,
       and the netlist BIST simulation on the grade's final netlist
     - collar paths +0.359 ns of setup at slow and +0.176 ns of hold at
       fast in func, capture and bist; netlist BIST passes on the grade's
       final netlist (signoff-6; +0.239 and +0.148 ns on the layout of
       signoff-5)
   * - R15
     - The grade's bound on ``set_max_delay`` (9.091 ns) holds in every mode,
       but the shift constraints kept bounds of 10 ns (test-mode reset, static
       inputs, status and unobserved outputs), so the sdc check fails.
     - serious
     - Every bound in every mode is one core period.
     - the grade's sdc and slack checks in shift
     - the sdc check passes with every bound at 9.091 ns; shift setup
       +1.730 ns at slow (signoff-6)
   * - R16
     - At 110 MHz the report port keeps about 3.2 ns of setup and 3.7 ns of
       hold slack, against 4.54 and 4.18 ns measured on 1.0 (signoff-3). A
       board that spends more of the 1.0 slack on skew fails with the faster
       part.
     - minor
     - The integration notes give the measured 1.2 slack as the board's skew
       bound.
     - sign-off port timing of ``rpt_*`` at slow and fast
     - setup 3.07 and 3.87 ns, hold 3.91 and 4.05 ns at slow and fast
       (signoff-6), given in the integration notes
