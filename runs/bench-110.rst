Bench of the 110 MHz grade, and its power window
================================================

The 110 MHz grade (release 1.2) runs the RTL and testbench of release 1.1,
written by ``make grade110-sources`` with ``clk`` at 9.091 ns in its
``design.json``. The sign-off command adds ``+period_ns=9.091`` to every bench
run, ``+test=scanen`` included. We ran the design and bench checks of the
grade, and the same checks of release 1.1 at 10 ns in a scratch folder for
comparison::

  signoff run signoff/serles_btk_110.toml --only design,bench -j 4 --out build/serles_btk_110/signoff-bench
  signoff run signoff/serles_btk_eco1.toml --only design,bench -j 4 --out SCRATCH/eco1

The grade's run ended with::

  PASS  design       14 of 14 items passed, 3 s
  PASS  bench        17 of 17 items passed, 93 s
          note: the runs took 128 s in all; over 40 s makes gatesim and mutants slow
  figures: bench_pixels_per_kcycle=1000 bench_report_latency_cycles=177
  SIGNOFF PARTIAL serles_btk_110 (not signed off): 2 passed; not run: lock, ...

Release 1.1 gave the same items and figures, with the core clock at 10 ns
(17 of 17 in 86 s, 100 s of runs).

Bench runs
----------

Every run passes at 9.091 ns, so no miss is listed. Each cell gives the
verdict, the windows sent and the reports compared, from the run's last lines.

.. list-table::
   :header-rows: 1

   * - Run
     - 1.1 at 10 ns
     - 1.2 at 9.091 ns
   * - ``+test=workload``
     - pass, 4 windows, 4 reports
     - pass, 4 windows, 4 reports
   * - ``+test=spi``
     - pass, 6, 6
     - pass, 6, 6
   * - ``+test=windows``
     - pass, 15, 14
     - pass, 15, 14
   * - ``+test=background``
     - pass, 25, 25
     - pass, 25, 25
   * - ``+test=tracks``
     - pass, 38, 38
     - pass, 38, 38
   * - ``+test=bigspot``
     - pass, 5, 5
     - pass, 5, 5
   * - ``+test=readout``
     - pass, 14, 14
     - pass, 14, 14
   * - ``+test=resets``
     - pass, 20, 20
     - pass, 20, 20
   * - ``+test=resets +seed=3``, random start
     - pass, 20, 20
     - pass, 20, 20
   * - ``+test=pixreset``
     - pass, 4, 4
     - pass, 4, 4
   * - ``+test=bist``
     - pass, 2, 2, ends at 873 us
     - pass, 2, 2, ends at 845 us
   * - ``+test=scanen``
     - pass, 6, 6
     - pass, 6, 6

The other bench items (``dut``, the three clocks and ``reset``) pass in both.
The core clock item reads ``period_ns is 9.091; the runs applied 9.092 ns``,
because Verilator holds the half period of 4.5455 ns to the bench's 1 ps
precision. The pixel clock (12.51 and 12.52 ns), the SPI clock (40.0 ns) and
the reset (low for 0.00344 to 1.32% of a run) read the same as at 10 ns.

Of the run lengths that Verilator prints, only the BIST run's changes, since
the March test runs on the core clock.

.. list-table:: Figures of ``+test=workload``
   :header-rows: 1

   * - Figure
     - 1.1 at 10 ns
     - 1.2 at 9.091 ns
   * - ``pixels_per_kcycle``
     - 1000
     - 1000
   * - ``report_latency_cycles`` (worst window)
     - 177 (1.77 us)
     - 177 (1.61 us)
   * - Latency of windows 1 to 4 (``+verbose``), cycles
     - 154, 177, 175, 169
     - 155, 177, 176, 170

The latency is counted in core cycles from the window's last pixel at the pin
to the report's first word, so at 110 MHz the same work ends 0.16 us sooner.
The bench's own bound for each window grows by a quarter cycle at 9.091 ns,
because it allows two pixel clocks for the crossing.

Power window
------------

The power check of the 100 MHz part takes 11,070,000 to 11,776,000 ns of
``+test=workload``, which the record of the first static IR drop run gives as windows 2 to 4.
How the two figures were read off was not written down, so we found the
events that they mark. We ran the workload (seed 1) in the simulator of the
make include, as the ``random-start`` target does, with ``+verbose`` and with
a probe module compiled as a second top beside ``btk_tb`` in a scratch folder
(nothing was added to the testbench). The probe printed ``spi_cs_n``,
``pix_fval`` and ``rpt_valid`` edges, the sensor model's first and last pixel
times, and the core's first and last window pixel (``px_sow`` and ``px_eow``
with ``px_valid``)::

  RTL_SIM_RUN --top btk_tb --top window_probe --seed 1 (1.1 sources) window_probe.sv \
    +test=workload +period_ns=P +verbose

The 1.0 sources and the sources of commit 6f0d657, which set the window, gave
the same times at 10 ns, and the sign-off command's own Verilator build of
each configuration, run again with ``+verbose``, printed the same window and
report lines to 0.1 ns.

.. list-table:: Workload events around windows 2 to 4, in ns
   :header-rows: 1

   * - Event
     - At 10 ns
     - At 9.091 ns
   * - Window 1, last pixel at the pin
     - 11,061,148.1
     - 11,061,148.1
   * - ``PERF_PIXELS`` clear, ``spi_cs_n`` falls
     - 11,069,693.0
     - 11,069,693.0
   * - Window 2, ``pix_fval`` rises
     - 11,074,053.0
     - 11,074,053.0
   * - Window 2, first pixel at the pin
     - 11,081,073.3
     - 11,081,073.3
   * - Window 2, first pixel in the core
     - 11,081,135.0
     - 11,081,134.1
   * - Window 4, last pixel at the pin
     - 11,776,618.2
     - 11,776,618.2
   * - Window 4, last pixel in the core
     - 11,776,675.0
     - 11,776,672.1
   * - Window 4 report, ``rpt_valid`` high to low
     - 11,778,290.0 to 11,778,810.0
     - 11,778,149.6 to 11,778,622.4
   * - First status read after the windows
     - 11,785,163.1
     - 11,785,163.1

The bench clears the two performance counters right after window 1's frame,
so the measured windows begin with that SPI write. The 100 MHz window runs
from the fall of ``spi_cs_n`` for that write to window 4's last pixel at the
pin, rounded inward to whole microseconds: 11,069,693.0 ns rounds up to
11,070,000 and 11,776,618.2 ns down to 11,776,000. This is the only rounding
that gives both figures (the nearest microsecond would end it at 11,777,000).

At 9.091 ns every pin event that the probe printed (the 21 SPI frames that end
after 10 ms, every ``pix_fval`` edge after 10 ms, the first and last pixels of
the four windows) falls at the same time to the picosecond, since the bench times the SPI and the sensor by their own clocks
and delays, and window 1's report has arrived before its frame ends. Only the
core events move: the first pixel in the core by 0.9 ns and the last by
2.9 ns, and window 4's report comes 140 to 188 ns earlier. Neither bound rests
on a core event, so the grade's window is the same, 11,070,000 to
11,776,000 ns, and ``signoff/serles_btk_110.toml`` keeps those figures with a
comment that says where they come from.

In both grades the window holds 11.1 us before window 2's first pixel (the
two counter writes and the frame's first lines of noise), 1.6% of its 706 us.
It leaves out the last 0.6 us of window 4's pixels and the 2.0 us (110 MHz)
or 2.2 us (100 MHz) until that window's report has left.

Not run
-------

The grade has no layout yet, so the power and IR drop checks were not run, and
the window was not seen in the power check's own simulation of the final
netlist. Gate-level runs, mutants, coverage and the other sign-off checks were
not run. The workload was run with seed 1 only, which is the run that sign-off
makes. The probe module and its scratch runs are not kept in the project.
