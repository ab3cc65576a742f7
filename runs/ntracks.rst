Track count from the first full synthesis
=========================================

The first synthesis of the whole chip (RTL at commit 99f7615, slow corner,
10 ns, registers kept, no inferred clock gating) gave these counts:

.. list-table::
   :header-rows: 1

   * - N_TRACKS
     - Cells
     - Registers
     - Area incl. macros (um2)
     - Worst slack, ideal clocks (ns)
   * - 8
     - 64,106
     - 9,456
     - 3,619,400
     - -1.95
   * - 4
     - 55,398
     - 8,491
     - 3,498,459
     - -1.41

A track costs about 2,200 cells in the full chip, against the plan's 1,500, and
the fixed part is also larger than planned (the labeler, moment accumulator and
background unit are each 8,000 to 10,000 cells). Even the smallest accepted
track count stays above the planned 32,000 cells, so we set N_TRACKS = 4, the
value nearest that size. No logic was added or removed to move the count.

The counts come from ``make synth`` with ``OUT=build/ntracks4`` and from the
flow's own first run at N_TRACKS = 8. The slack figures are synthesis estimates
by fan-out before any repair.
