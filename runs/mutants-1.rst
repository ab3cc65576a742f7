Mutant check
============

The first run of the mutant check (commit 5fc8035, ``signoff run --only
mutants -j 12``, 3.6 minutes) caught 25 of 30 mutants in the all-modules draw,
one short of the bar of 26, and 15 of 20 in control logic. Each survivor got a
sharper bench check (commit after 5fc8035, tb/ only; the draw did not move):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - New check
     - Now
   * - 14
     - SPI map access granted in a pixel's fetch slot
     - map bursts during windows with a two-clock line gap, read back against
       the model
     - caught (spi)
   * - 19
     - one node of the readout's priority encoder stuck
     - J-shaped scene whose labels 63 to 73 merge into lower roots
     - caught (readout)
   * - 25
     - window end lost to the register file
     - STATUS[0] read idle after every window and busy during bursts
     - caught (resets)
   * - 29
     - clip counter never counts
     - clip field followed over four clipped windows to a reseed
     - caught (background)
   * - 30
     - one bit of label 66's root compare inverted
     - the same J scene with label 66 and 67 as merging arms
     - caught (readout)
   * - 92
     - abandon marker popped as a pixel
     - a frame and a line cut inside the window, PERF_PIXELS compared
     - caught (windows)

After this the check gives 30 of 30 and 16 of 20. Four control mutants still
survive, and we found no legal sensor or host sequence that shows them:

- 93: pass 2 grants an extra read with each write, which reloads an
  accumulator that the next root reloads anyway. Pass 2 ends one cycle later.
- 96: slot 3's update enable differs only for a track dropped in that update,
  whose filter state is never reported and is rewritten when the slot starts.
- 106: the pass 2 start condition differs only if the first report word left
  during pass 1, which the order of readout, track update and report rules out.
- 100: the window open flag differs only when ``pix_fval`` falls with
  ``pix_lval`` high at the window's first pixel. The specification does not say
  whether such a window is aborted or never started, so the bench does not
  test it. This stays open as a point for the specification.
