Placement after the latency and SPI changes
===========================================

After the report latency cut, the SPI wake-up and the fixes to the pixel port
and register file, ``make place timing`` at commit 2959248 gave a placed func
WNS of -1.89 ns, against -0.21 ns in place-1. The worst path ran from the moment
SRAM to its BIST collar's compare flop::

  u_core.u_moment0.g_256x64.u_macro/A_DOUT[36]   5.451
  _061472_/Y (sg13g2_nor2_2)                      0.910   slew 1.244
  _070398_/Y (sg13g2_nand3_1)                     2.192   slew 1.793
  u_core.u_moment0_collar.mismatch[4]/D          11.174   slack -1.889

The logic is three gates, but the placer had left the collar's compare apart
from the macro and a nand3_1 drove the long wire. The flow ran only
repair_design after global placement, which fixes slew and capacitance but not
timing. We added repair_timing for setup on estimated wires before the
detailed placement (commit 56567c9).

.. list-table:: Placed timing, slow corner, ideal clocks
   :header-rows: 1

   * - Mode
     - WNS before (ns)
     - WNS after (ns)
     - TNS after (ns)
   * - func
     - -1.889
     - +0.314
     - 0
   * - bist
     - -1.889
     - +0.314
     - 0
   * - capture
     - -1.889
     - -0.170
     - -4.35
   * - shift
     - -0.478
     - -0.170
     - -4.35

The remaining capture and shift misses are recovery checks of the test-mode
reset, which reaches every flop straight from ``rst_n`` on a net that has no
buffer tree yet. The clock tree stage builds that tree. The whole placement
run, stitching included, takes 27 s on 8 threads.
