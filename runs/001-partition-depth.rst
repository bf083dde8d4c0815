Partition size and receive FIFO depth
=====================================

The first synthesis of the full partition RTL was run at each even receive FIFO depth (slow corner, RVT first, before the
scan swap and layout buffers). The specification plans 24,000 cells per partition and lets the depth move between 8 and 14
after trial synthesis.

.. list-table::
   :header-rows: 1

   * - RX_FIFO_DEPTH
     - Cells
     - Area (um2)
   * - 8
     - 9,892
     - 1,931.8
   * - 10
     - 10,587
     -
   * - 12
     - 10,850
     - 2,121.6
   * - 14
     - 11,181
     - 2,220.9

Each entry costs about 200 cells, so the whole range moves the partition by about 1,300 cells, and no depth comes near the
planned 24,000. Registers are 74% of the area (5,299 flops at depth 12), and the rest is the two 128-bit CRC trees, the
FIFO read selects and the request buffer. Nothing was added to approach the estimate. The depth was set to 14, the even
value nearest the plan, because depth has no effect on throughput and the larger FIFO also covers more phase drift.

The partition outline follows from the measured area, not from the planned one: 99.684 x 48.600 um at 58% with scan flops
(run 002). The locked planned size of the partition (48,000 cells) and of the top (30,000) are twice the specification's
24,000 and 15,000. The size check only bounds the netlist from above, so it passes, but the figure is listed as pending.
