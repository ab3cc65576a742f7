Release 1.3: line counting within frames, aborts of dropped windows, clock duty
================================================================================

Release 1.3 mends three faults of release 1.1 and of its 110 MHz grade, in
the 100 MHz part and in the grade alike. Each part is laid out again from the
patched sources with the stages of its released layout, so the chip is laid
out once for all three.

Faults and their fixes
----------------------

Lines outside a frame. The sensor port took ``pix_lval`` whatever
``pix_fval`` did. A pulse of ``pix_lval`` in the blanking just before a frame
ended at the frame's first edge and was counted as line 0, and a line already
high when the frame began started at the column of its first edge before the
frame. The window then lay on the wrong rows or columns, or was lost without
a trace. The port now qualifies ``pix_lval`` with ``pix_fval`` for the row
and column counters, the line end and the short-line abort, so only edges
within the frame count.

Aborts of dropped windows. The register file cleared its pending window at
the drop decision, at the window's first interior beat, so a pixel path reset
or a frame end later in the same window set no ``STATUS[6]``. The labeler now
marks the end of a dropped window when its last beat has passed the labeler's
input, where its beats are discarded, and that mark, with ``lb_eow`` for a
window that is taken, ends the pending window. The drop flag's only other user,
``STATUS[3]``, marks the drop decision itself and stays as it was.

Duty cycle. The constraints timed ``clk`` at 50% duty, while the pin takes 45
to 55%. With ``CLK_DUTY_MIN`` set to 45, every path between a rising and a
falling edge of ``clk`` and of the clocks made from it gets 5% of the period
on top of its setup and hold margins, in every mode (constraints/margins.sdc).
The report launch flops, which take the word register at the falling edge,
are the paths that it binds most.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rtl.patch``
     - the changes in ``rtl/pix_port.sv``, ``rtl/labeler.sv`` and
       ``rtl/btk_core.sv``
   * - ``tb.patch``
     - the blanking cases, run at the end of ``+test=windows``, and the aborts
       of a dropped window, at the end of ``+test=pixreset``, with the sensor
       driver's blanking pulse and the model's drop flag
   * - ``flow/release13.mk``
     - the patched copies, both layouts, their views, sign-offs and CI
   * - ``flow/release13_110.tcl``
     - the grade's stage settings: those of release 1.2 with the map collars'
       compare clock 0.2 ns late instead of 0.4
   * - ``signoff/serles_btk_13.toml``, ``signoff/serles_btk_110_13.toml``
     - the sign-off configurations, with the locked limits of each part

Both patches apply after those of release 1.1 (``eco/eco1``). Each run of the
testbench keeps its name, because sign-off allows at most 12 runs, so the new
cases run after their own chip reset at the end of the runs that cover the
same area. On the 1.1 RTL both runs fail; the run record gives the messages.
