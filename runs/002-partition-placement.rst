Partition placement at depth 14
===============================

``make mbr_chan-place`` at commit 2abe4c1 (RX_FIFO_DEPTH 14, four threads, 24 s from a clean build) gave the outline
99.684 x 48.600 um (core 97.524 x 46.440 um). The synthesized area of 2,220.9 um2 plus 404.7 um2 for the scan swap sits
at 58.0% of the core. After port buffers and repair the placed design is at 60.7%.

Placed timing with ideal clocks, scan flops, clock gates, 5% OCV and 30 ps setup and 10 ps hold uncertainty
(``reports/3_place_timing.txt``):

.. code-block:: text

   mode   corner clock       setup_worst    setup_tns   hold_worst     hold_tns
   func   ss     core_clk          169.3          0.0         17.6          0.0
   func   ss     rx_clk            391.1          0.0         17.6          0.0
   func   ss     tx_clk            308.4          0.0         56.9          0.0
   func   ff     core_clk          375.1          0.0          2.9          0.0
   shift  ss     scan_clk          832.3          0.0         17.6          0.0

The worst setup paths are the 128-bit CRC updates in the assembler and the framer. The target at placement was a worst
setup slack no worse than -50 ps, so it is met with 169 ps to spare. Hold was not repaired at this stage, and clocks are
ideal, so the hold figures are not a prediction of the routed design.

The four scan chains hold 1,388, 1,388, 1,388 and 1,387 flops with one lockup latch each. The M5 straps were set to a
1.8 um pitch, a third of the M6 pitch, because the partition's estimated static drop with the stock 5.4 um pitch was 0.87%
against its 0.5% share. That estimate comes from the layout tool's own analysis at placement, not from sign-off.
