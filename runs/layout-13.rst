Layouts of release 1.3 (layout-13)
==================================

Release 1.3 lays out the 100 MHz part and the 110 MHz grade again from the
sources of release 1.1 with the patches of ``eco/r13``, and times the core
clock at 45 to 55% duty (``CLK_DUTY_MIN`` = 45). ``make r13-build`` built both
from the content of commit 1fa7bb1 on the working tree, each with 8 threads,
side by side; the grade was built twice, first with the map collars' compare
clock 0.4 ns late as in release 1.2, then with 0.2 ns. The sign-offs of the
second pair are signoff-8 (runs/signoff-8.rst).

The two faults in the testbench
-------------------------------

The new cases run at the end of ``+test=windows`` (``pix_lval`` pulsed in the
blanking before a frame, or high from before the frame into line 0, at window
columns 0, 2 and 5 and rows 0 and 1, each with one spot at a place that a
shifted window moves) and of ``+test=pixreset`` (a 48 x 40 window of 99
spots, then the next frame 16 pixel clocks later, dropped and aborted in its
row 20 by ``PIX_RESET`` or by ``pix_fval`` falling, with ``IRQ_MASK[6]`` set;
then a dropped window that runs to its end, and a ``PIX_RESET`` after it).
The second case runs its pixel clock at 80 MHz: at 12.5 MHz a 48-column
window is not dropped at any spacing (interface specification, Spacing of
windows), so that frame was aborted without a drop. The model gained only the
drop flag of a window that is dropped and later aborted.

On a copy of the 1.1 sources with the testbench patch and without
``eco/r13/rtl.patch``, the bench check of the sign-off command failed both
runs::

  run/test=windows fail BENCH FAIL, after: ERROR 3089238.5 ns windows: 1 expected reports never arrived
    ERROR 3091478.5 ns windows: space 0 address 0011 reads 00000000, model 00010101
    ERROR 3102718.5 ns windows: space 2 address 0000 reads 011b4001, model 08c14015
  run/test=pixreset fail BENCH FAIL, after: ERROR 2512508.5 ns pixreset: STATUS reads 88, c8 expected
    ERROR 2512508.5 ns pixreset: irq 0 with STATUS 88, 1 expected

With the patch every run passed on the RTL, and in signoff-8 on the
synthesized and final netlists of both parts (bench 17 of 17, gatesim 24 of
24). The runs stay at twelve, the command's limit, so the new cases extend
existing runs instead of adding runs.

The proofs of mutant survivors 100 and 104 (``make formal``) name the
released RTL. ``make r13-formal`` runs them on the patched copy: both proved.
With the sensor port's frame test cut from a copy (``in_frame`` and
``line_valid`` without ``pad_fval``) the ``pix_port`` proof failed, as it must.

Duty cycle
----------

The constraints change is inactive without ``CLK_DUTY_MIN``, and ``make
released-def`` rebuilt the 1.0 final DEF with sha256 ``8533d90f...29907e``
after it. The slack of the report launch path, from the word register at the
rising edge to the report flops at the falling edge, and of the report port,
each timed on the final layout of 1.3 with sign-off's parasitics at 50% duty
and at 45 to 55% (an own timing script on the sign-off database; worst
endpoint of each group):

.. list-table::
   :header-rows: 1

   * - Path
     - 100 MHz, 50%
     - 100 MHz, 45 to 55%
     - 110 MHz, 50%
     - 110 MHz, 45 to 55%
   * - word register to report flop, setup, slow
     - 2.27 ns
     - 1.77 ns
     - 1.86 ns
     - 1.41 ns
   * - the same, setup, fast
     - 3.84 ns
     - 3.34 ns
     - 3.45 ns
     - 3.00 ns
   * - the same, hold, fast
     - 5.23 ns
     - 4.73 ns
     - 4.70 ns
     - 4.24 ns
   * - report port at ``rpt_clk``, setup, slow
     - 4.49 ns
     - 3.99 ns
     - 3.18 ns
     - 2.72 ns
   * - report port at ``rpt_clk``, hold, fast
     - 4.44 ns
     - 3.94 ns
     - 3.98 ns
     - 3.52 ns

Each figure moves by the spread, 0.5 ns at 10 ns and 0.455 ns at 9.091 ns.
No run record gave the launch path's slack before; on the 1.1 and 1.2
layouts it was timed at 50% only.

The grade's late branch
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.4 ns setting
     - 0.2 ns setting
   * - compare clock later by (tree stage)
     - 0.464 to 0.470 ns, 5 buffers
     - 0.266 to 0.270 ns, 3 buffers
   * - sign-off ``clock_skew_ns``
     - 0.719 ns
     - 0.518 ns
   * - setup, worst (slow)
     - +0.274 ns
     - +0.118 ns (``u_moment1`` read to ``u_moment2`` write)
   * - map BIST compare (slow)
     - +0.346 ns
     - +0.179 ns
   * - hold, worst (fast)
     - +0.101 ns
     - +0.100 ns

The figures are from ``signoff run ... --only slack,clocks`` on each layout.
The second layout was built by the first ``make r13-110-check-clock`` after
the settings changed, which remade every stage before checking. The project's
clock check on it read 0.446 ns of skew over every sink of the rising edge in
func, capture and bist at slow, the 44 late sinks included (0.236 ns at
fast), where sign-off's figure, with the derates and both edges, read
0.518 ns. The first layout was not checked by the project's script.

The clock check now judges every sink. On a copy of the second layout with
six more buffers on ``u_map0_collar``'s compare branch it failed::

  clock: FAIL skew 0.963 ns over 8050 sinks of the rising edge, 44 of them below late clock gates, limit 0.6 ns

Not checked
-----------

The report launch figures above come from a timing script of our own on
sign-off's database, not from the sign-off command, which gives only the
worst path of each mode.
