Mutant check, second record
===========================

The first record left four control mutants that no bench run caught. The draw
numbers them anew whenever the RTL changes, so they are named here by module,
line and change as the draw of commit 9adc7bb gives them, with the number of
the first record in brackets:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 100 (100)
     - ``pix_port.sv:231``, ``window_pixel`` stuck at 1 in ``window_pixel &&
       is_eol``, in the logic of ``window_open``
     - port fixed, bench case added, mutant proved to change nothing
   * - 104 (106)
     - ``readout.sv:292``, the case match of ``if (first_word_seen)`` inverted
       in the logic of ``first_word_seen``
     - proved to change nothing for every report order that the
       specification allows
   * - 94 (93)
     - ``readout.sv:108``, ``ro_write`` stuck at 0 in ``!ro_write``, in the
       logic of ``read_granted``
     - neither caught nor proved, see below
   * - 96 (96)
     - ``track_assoc.sv:160``, ``settle`` inverted as the condition of
       ``update_enable`` in slot 3
     - neither caught nor proved, see below

The two new runs were ``signoff run signoff/serles_btk.toml --only mutants -j
4`` on an export of the commit:

.. list-table::
   :header-rows: 1

   * - Source
     - All modules
     - Control logic
     - Time
   * - 5fc8035 with the sharper bench (first record)
     - 30 of 30
     - 16 of 20
     - not recorded
   * - ea0665c with this record's port, model and bench changes
     - 30 of 30, one more proved equivalent
     - 16 of 20, one more proved equivalent
     - 345 s
   * - 9adc7bb, which adds the functional clock gates
     - 29 of 30
     - 15 of 20, one more proved equivalent
     - 463 s

The bars are 26 of 30 and 14 of 20, so every run passes.

Frame end at the window's first pixel (100)
-------------------------------------------

The mutant showed a real fault. When ``pix_fval`` fell while ``pix_lval`` stayed
high, the crop stage still counted the frame as running for that edge, because
it looked at ``frame_active`` and not at the pad register. At the window's first
pixel it took the pixel and opened a window in a frame that had ended, and
inside a window it wrote the pixel in place of the abort marker, so the core
never saw the abort. We now require ``pix_fval`` at the edge itself
(``in_frame`` in ``pix_port``), and the interface specification says that the
edge which ends a frame carries no pixel and that a frame ending before the
window's first pixel gives no window.

``+test=windows`` drives the case twice on an 8 x 8 window: ``pix_fval`` falls
with ``pix_lval`` high at window pixel 0 and at window pixel 19, and the bench
compares ``PERF_PIXELS`` and ``STATUS`` with the model. On the port before the
change the run fails::

  ERROR 148871.7 ns windows: PERF_PIXELS 1, 0 window pixels were sent
  ERROR 170010.2 ns windows: PERF_PIXELS 20, 19 window pixels were sent
  ERROR 176530.2 ns windows: STATUS[0] reads 1 with no window in the chip

With the change it passes, as do all 11 runs of the bench at 9adc7bb.

The mutant still survives the draw, because with the change it no longer
changes anything. ``tb/pix_port_props.sv`` states that an open window at its
last row and column without a pixel is always abandoned, which makes the
mutated term redundant, together with the lemmas that the induction needs.
SBY proves it on ``pix_port`` alone by k-induction (smtbmc z3, depth 8, about
1 s) with no assumption on the inputs beyond a start in reset. On the port
before the change the same check fails at step 5, where a window is open
with no frame. The configuration, saved in the checkout's root and run with
``sby -f pix_port.sby -d`` and a folder outside the checkout::

  [options]
  mode prove
  depth 8

  [engines]
  smtbmc z3

  [script]
  read_slang --top pix_port btk_pkg.sv btk_sync.sv pix_fifo.sv pix_port.sv pix_port_props.sv
  prep -top pix_port

  [files]
  rtl/btk_pkg.sv
  rtl/btk_sync.sv
  rtl/pix_fifo.sv
  rtl/pix_port.sv
  tb/pix_port_props.sv

First report word before pass 2 (104)
-------------------------------------

With the mutant, a first report word that arrives while pass 1 or the spot end
is still running is forgotten one cycle later, and pass 2 never starts. The
order of the units rules this out: the first word follows the track update,
which follows the end of the spot stream. No bench run can therefore catch it.

``tb/readout_pair.sv`` puts two readout units on the same inputs, and the
proof script mutates one of them with the same change as the draw. That is
the select bit of the ``WAIT_REPORT`` match in the multiplexer that drives
``first_word_seen``, after ``proc`` and ``opt_expr -mux_undef``. It assumes
only that the first word comes after ``sp_end`` and once per report, and
asserts that every output of the two units is equal in every cycle. Both
units start with every flop at zero. The unit's clock gates are replaced by the
latch gate of ``tb/btk_clkgate_formal.sv``, and SBY runs in multiclock mode. It
proves the pair equal by k-induction (smtbmc z3, depth 8, 145 s). Without the
order assumption, on empty windows, it finds a counterexample at step 13 (241
s), which is the case described above. The script of the SBY run, given here
with paths from the checkout's root, with ``ORDERED_REPORT`` at 1 for the proof
and 0 for the counterexample::

  read_slang -G ORDERED_REPORT=1 --top readout_pair rtl/btk_pkg.sv rtl/readout_first_set.sv
      rtl/moment_merge.sv rtl/readout.sv tb/btk_clkgate_formal.sv tb/readout_pair.sv
  proc
  opt_expr -mux_undef -mux_bool
  opt_clean
  select -list w:u_mutant.first_word_seen %ci1 t:$aldff %i %ci1:+[D] %ci1 t:$pmux %i
  mutate -mode inv -module readout_pair -cell <that cell> -port S -portbit 0
  prep -top readout_pair
  setundef -zero -init

The ``select`` finds the multiplexer, and its name goes into the ``mutate``
line. Bit 0 of its select is the compare with state 3'b100 (``WAIT_REPORT``),
which the run checks in a dump before it mutates. The options are ``multiclock
on``, ``mode prove`` and ``depth 8`` for the proof, and ``mode bmc`` with
``depth 24`` for the counterexample.

Pass 2 one cycle longer (94)
----------------------------

The mutant grants a read with every write of pass 2. The extra return reloads
the accumulator, which the next root's first record replaces before any write
uses it, and it delays the end of pass 2 by one cycle. The record writes and
the spot stream are the same. What moves is the cycle in which ``LAST_LABELS``
and the readable half switch and in which the readout stops counting as busy.
The specification leaves exactly this free: the spacing rule for windows
has an 11-cycle band in which a window may be processed or dropped, and
``LAST_LABELS`` is seen only through SPI, after a synchronizer. A test that
caught the mutant would have to fix the end of pass 2 to the cycle, which the
specification does not promise, so we wrote none. It is not equivalent either,
so no proof applies. It stays a survivor.

Filter state of a dropped track (96)
------------------------------------

The mutant loads slot 3's update enable in every cycle but the settle cycle,
so the enable follows the slot's state after settle. It differs only for a
track that is dropped in that update, whose filter then keeps its old position,
velocity and prediction. No output shows them. The report lists active tracks
only, the association measures only active tracks, and a track that starts
again in the slot gets its prediction at the start and its position and
velocity in its first update before the report reads them. We found no legal
input that shows the mutant. We did not prove it. The proof would need the
track unit's step sequence as assumptions on the slot, and the filter's state
sits behind four clock gates, so it was left for now. It stays a survivor.

New survivors
-------------

The clock gates of commit b924c93 brought two survivors that this record did
not work on: 9 in the all-modules draw (the clock of the register file's
read-data gate inverted at its pin) and 110 in control logic
(``~scan_en`` stuck at 1 in the label RAM's port A enable). Mutant 110 shows
only with ``scan_en`` high and ``test_mode`` low, which is not one of the
modes in the interface specification. Neither was analysed further.
