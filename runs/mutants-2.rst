Mutant check, second record
===========================

The first record left four control mutants that no bench run caught, and the
clock gates of commit b924c93 brought two more. The draw numbers them anew
whenever the RTL changes, so they are named here by module, line and change as
the draw of commit 9adc7bb gives them, with the number of the first record in
brackets:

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
   * - 9 (new)
     - ``btk_clkgate.sv:9``, the clock inverted at pin CLK of the register
       file's read-data gate (``u_regfile.u_gate_reg_rdata``)
     - shown to change no value that any flop takes, see below
   * - 110 (new)
     - ``btk_sram_2p.sv:41``, ``~scan_en`` stuck at 1 in the label RAM's port
       A enable
     - shows only with ``scan_en`` high, see below

The runs were ``signoff run signoff/serles_btk.toml --only mutants -j 4`` on
an export or a clone of the commit:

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
   * - 6b5267c, the same RTL
     - 29 of 30
     - 15 of 20, one more proved equivalent
     - 412 s
   * - 6b5267c with the new tracks run (see Position clamps)
     - 29 of 30
     - 15 of 20, one more proved equivalent
     - 553 s

The bars are 26 of 30 and 14 of 20, so every run passes. The sign-off command
still counts 100 and 104 as survivors, because its own search for an
equivalence proof stops after about a minute, and the proof for 104 also
assumes the order of the units.

Proofs
------

The proof configurations are kept in ``tb/formal`` beside their harnesses in
``tb``, and SBY runs them from the checkout's root. ``make formal`` runs each
proof of this record in its own folder under ``formal`` in the build folder,
and fails unless every one passes. ``make formal-cex`` runs the same checks on
a bad input and fails unless every one finds a counterexample, so that each
proof is seen to fail once. The runs on a clone of 6b5267c:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Mutant
     - Proof
     - Bad input and its result
   * - ``pix_port.sby``
     - 100
     - passes, k-induction at depth 8, 1 s
     - the port before the change, fails at step 5 in 1 s
   * - ``readout_order.sby``
     - 104
     - passes, k-induction at depth 8, 120 s
     - no report order, fails at step 13 in 278 s
   * - ``track_slot.sby``
     - 96
     - no answer in 30 minutes, so not run by ``make formal``
     - spots before ``tr_done``, fails at step 61 in 230 s

Both targets passed on the clone, ``make formal`` in 2 minutes and ``make
formal-cex`` in 7.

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
with no frame. The configuration is ``tb/formal/pix_port.sby``. Its
counterexample task gives back the port before the change, by tying
``pix_fval`` to 1 in the ``in_frame`` term.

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
proves the pair equal by k-induction (smtbmc z3, depth 8). Without the order
assumption, on empty windows, it finds a counterexample at step 13, which is
the case described above. The configuration is
``tb/formal/readout_order.sby``, with ``ORDERED_REPORT`` at 1 for the proof
and 0 for the counterexample. The position of the ``WAIT_REPORT`` match in the
multiplexer's select is not fixed (it was bit 1 in this record's run), so the
script finds the compare from line 292 that drives the multiplexer of
``first_word_seen`` and turns it into a not-equal, which inverts exactly that
select bit. The log shows the compare after the change.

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
so the enable follows the slot's state outside settle. It differs in two
cases. A track that is dropped in an update keeps its old position, velocity
and prediction, which no output shows: the report lists active tracks only,
the association measures only active tracks, and a track that starts again in
the slot gets its prediction at the start and its position and velocity in
its first update before the report reads them. A track that starts in the
slot raises the enable from the start on, which matters only if the filters
still run the previous window's update then. The spots of a window come from
``tr_done`` on, and a spot takes 11 cycles from ``sp_valid`` to its start,
while the last filter write comes 9 cycles after ``tr_done``, so that never
happens.

We tried to prove this. ``tb/track_slot_pair.sv`` runs the track unit beside a
second copy of its slot 3 on the same wires, and ``tb/formal/track_slot.sby``
mutates the copy. The script cuts the divider's quotients and slots 0 to 2 to
free values, so the slot meets every spot position, conflict and start that
the sequencer allows, while the step sequence and the divider's valid
pipeline stay as in the RTL. The only assumptions are a start in reset, that
``sp_valid`` and ``sp_end`` never come together, and that the next window's
spots come from ``tr_done`` on, which the window drop rule ensures. The harness asserts that every slot output that the unit uses,
and everything that the report reads of an active slot, is the same in both
copies. PDR (abc pdr) gave no answer in 30 minutes, and bounded model checking
(yices) reached step 42 in 5 minutes, which is 21 clock cycles and short of
one window, so neither is recorded as a proof.

Without the order assumption PDR finds a counterexample at step 61 (230 s). A
spot sent before ``tr_done`` starts a track in slot 3 while the filters still
run, the prediction step of that update overwrites the new track's start
position in the mutated copy only, and the slot then measures the next spots
against the wrong prediction (``in_gate``, ``has_spot`` and the kept distance
differ). This is the second case above, and it shows that the order of the
units is what hides the mutant. No bench run can send a spot that early
without breaking the window drop rule. The mutant stays a survivor.

Read data half a cycle early (9)
--------------------------------

The mutant inverts ``clk`` at the CLK pin of the kit's latch gate in front of
``reg_rdata``. The latch then follows its enable while ``clk`` is high, and the
gated clock is ``clk`` low AND the latch, so ``reg_rdata`` loads on the falling
edge in the middle of the access cycle instead of on the next rising edge. It
loads the same value, because ``read_value`` comes from flops of the same clock
and from the held SPI request, which change only on rising edges. Its only
reader is the SPI slave's read-data register, which loads on a rising edge one
cycle later, with ``bus_ack`` high, and so takes the same word as without the
mutant. In the bench's simulator no flop takes a different value, so no
bench run can catch it, and only the timing of a half-cycle path changes.

We checked this on a copy of the mutant run's build, with a probe on both
registers, in ``+test=spi``. With the mutant each of the 200 loads of
``reg_rdata`` came 5.0 ns earlier with the same value, and the SPI read-data
register held the same value at all 127,981 rising edges of ``clk``. The run
passes either way. The mutant stays a survivor.

Label RAM enabled in shift (110)
--------------------------------

The mutant leaves port A of the label RAM enabled while ``scan_en`` is high.
In shift the RTL has no scan path, and the port then writes what the shifting
flops drive into a RAM that the labeler reads only after writing it in the
same window. With ``test_mode`` low and ``scan_en`` high, ``scan_en`` alone
disables every SRAM and switches the scan flops to their scan inputs, so the
chip has no behaviour there that a bench could compare with the model. The
interface specification now says so (Test pins) and requires ``scan_en`` low
whenever ``test_mode`` is low. No legal input sequence shows the mutant at a
port. What it changes is the SRAM power in shift, which no bench run sees.
It stays a survivor.

Position clamps of the report
-----------------------------

The branches of ``track_unit`` that clamp a reported position at 65535 (lines
552 and 559, for ``tr_x`` and ``tr_y``) were reached at 5fc8035 only by the
reset run from a random start state (``+test=resets +seed=3``), where a free
slot's position held a random value while the report scanned the slots. With
the clock gates the random values fall differently, and no run reached them.

``+test=tracks`` now drives them with a real track. The TRACK_CLEAR window
starts four tracks on row 3 of an 8-row window. With ALPHA and BETA at 255 and
GATE at 64 pixels, one beacon then jumps 18 rows and 28 columns in a 24-row
window, which gives its track about that velocity. The track coasts with
MAX_MISSES at 15, passes 65535 in x and later in y, and the reports, checked
against the model, carry both clamps. The run fails if no coasting track
passes 65535 in both, which it did once with the beacon moved to row 5. After
the fast beacon's window the coast has 15 windows instead of 17, so the run
ends 1.8 us earlier in simulated time (1,965.9 us against 1,967.7 us).

.. list-table::
   :header-rows: 1

   * - Bench
     - Lines
     - Branches
     - Clamp branches reached
   * - 6b5267c
     - 99.04%
     - 97.75%
     - 0 times
   * - 6b5267c with the new tracks run
     - 99.27%
     - 98.05%
     - 125 (x) and 37 (y) times, all in ``+test=tracks``

Both rows come from ``signoff run signoff/serles_btk.toml --only
design,coverage -j 4`` on a clone of 6b5267c, before and after the bench
change.
