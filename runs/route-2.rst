Routing to sign-off timing, and the ECO stage
==============================================

This run took the chip from the first routed layout (route-1), which failed
sign-off timing, to a routed layout whose sign-off timing passes in every mode
at every corner. Every step below was judged with ``signoff run --only
slack,electrical,clocks`` on the routed DEF (about 7 minutes on 4 cores).

BIST collar read path
---------------------

On route-1 sign-off failed setup by 0.234 ns from ``u_map0`` ``A_DOUT`` to the
collar's byte flags. After global placement the flags of all four map collars
sat in one row about 1,200 um from the lower map macros, because the read
strobe in their input cone tied them to the sequencer. Two changes fixed it.
The collar now takes its byte flags in every cycle and gates them into the
sticky flag one stage later with a delayed strobe, at the same latency (RTL,
commit 2f8b8c7; bench ``+test=bist`` passes). The place stage then moves each
flag and the gates that feed it alone to the mean place of its data pins,
5 um outside the macro (1,050 cells). Placed WNS went from +0.26 to +0.66 ns
on the larger core, and the collar paths left the list of worst paths.

Core size
---------

We tried sizing the core for 53% of the routed area instead of the synthesized
area (2,272 um a side against 2,176). The global route then overflowed on 709
gcell edges along the channels between the map column and the moment SRAMs and
failed the routability check, while the same netlist on the smaller core
routed with 2 congested edges. The core stays at the smaller size, and
utilization after routing is 58 to 59%, outside the 53 +- 3 point band.

Limits the timer did not see
----------------------------

On the second routed layout sign-off read 83 ``SCE`` pins at up to 4.26 ns of
slew against 2.51 ns, where the flow read none. Case analysis holds
``scan_en`` and ``test_mode`` in every mode, and the flow's timer then gives
their nets no slew, so every repair left the scan enable tree that placement
had built. Each design repair now lifts the two inputs' case analysis for its
own run. Sign-off also read setup 0.41 ns below the flow on a moment SRAM
read-modify-write path with nets of 425 and 597 fF, and loads over the limit
on buffers that the flow's selective extraction had priced low, so the layout
hooks now extract every net exactly and the routed repair also mends slew
and load.

ECO stage
---------

The third routed layout still failed sign-off by small amounts::

  fail setup/func/slow_1p08V_125C: -0.048272 ns, u_core.u_moment3.g_256x64.u_macro/A_DOUT[28]
       to u_core.u_moment3.g_256x64.u_macro/A_DIN[26]; 1 of 18981 endpoints miss
  fail capacitance/func/slow_1p08V_125C: 3 pins over; worst rebuffer4326/Y 327.1 fF (at most 300)
  fail slew/func/typ_1p20V_25C: 442.32 ps (at most 150), u_core.u_correction.cp_row[5]$_DFF_P_/CLK;
       4 of 8652 pins over

The four slow clock pins share a leaf net whose route detours round the
corner of the map2 macro (247 fF of wire for 170 um between driver and
sinks). The gap between the flow and sign-off comes from the extraction
corners: sign-off extracts the slow corner at maximum RC and the fast one at
minimum RC, and the flow extracts at nominal. The ECO stage (``make eco``,
``flow/eco.tcl``, about 4 minutes) works on the routed database:

- it gives clock sinks over 0.25 ns of slow-corner slew a buffer of their own
  at their mean place (one buffer, four sinks),
- it repairs slew and load with 15% in hand, setup with 0.45 ns and hold with
  0.2 ns, by sizing and hold buffers only,
- it routes the touched nets again and repairs antennas.

.. list-table:: Sign-off timing, worst over the four modes
   :header-rows: 1

   * - Layout
     - Setup (ns)
     - Hold (ns)
     - Electrical
     - Clock pins
   * - route-1, 10_route
     - -0.234
     - +0.076
     - 36 pins over (pad board side)
     - pass
   * - second route, 10_route
     - -0.089
     - not read
     - 83 slew and 10 load pins over
     - not read
   * - third route, 10_route
     - -0.048
     - +0.004
     - 3 load pins over
     - 4 pins over 150 ps
   * - 11_eco
     - +0.023
     - +0.005
     - pass
     - pass

The first global route of this layout overflows on no gcell edge. Until the
route stage was mended, the flow's log line for it read an old congestion
report of an earlier layout (2 edges), because the router writes no report
when nothing overflows; a build from a clean checkout showed it.

On 11_eco the flow's own extraction reads setup +0.355 ns and hold +0.191 ns,
with 0 router, antenna and wiring violations. The hold margin cost 7,157 hold
buffers, and hold buffers are now 6.04% of the standard cell area (limit 8%).
The worst hold at sign-off (+0.005 ns, shift mode, fast corner) is the scan
input ``scan_in[2]`` into the first flop of its chain, ``rpt_data[11]``, which
is timed against the mean clock arrival at the registers. Inside the core the
worst hold is +0.14 ns (capture, fast corner).
