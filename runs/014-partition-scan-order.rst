Scan chains grouped by clock gate
=================================

After run 012, 321 of the 712 endpoints that missed hold after the tree were still scan hops between flops of different
transmit FIFO entries. Each entry has its own clock gate, and the chains ran across all entries band by band, so almost
every hop went from one gated branch to another. The tree is balanced at SS, and at FF those branches sit up to 25 ps
apart (run 011), more than the clock-to-output of a flop driving SI directly.

The stitch now keeps the flops behind one clock gate together: within each clock and tree they are grouped by the net on
their clock pin, then ordered in bands as before. A chain now leaves each gate's flops once. Chain lengths (1,388,
1,388, 1,388 and 1,387 flops) and the lockups (one per chain) are unchanged.

.. code-block:: text

                                      run 012        this run
   hold misses after the tree         712            355
   hold cells after the tree          1,652          395
   hold cells, routed                 2,269          660
   hold cell area (um2)               142.8          49.1
   share of cell area                 4.8%           1.7%
   cell area (um2)                    2972.5         2871.9
   global route wire length (um)      120,628        136,994
   M4 and M6 use of their tracks      45%, 44%       55%, 53%
   SLVT share of cells                0.4%           2.4%
   worst setup, flow, SS (ps)         171.1          189.7
   worst hold, flow, FF (ps)          9.0            12.2

The cost is about 14% more wire, nearly all of it scan nets, which switch only in shift. Global routing still ended
without overflow and detailed routing with no violation. The remaining 355 hold misses after the tree are input ports
(rx_data into the receive input register, ret_rdata and ret_tag into the framer), whose minimum input delay of 0 counts
from the mean clock arrival.

The trees as built, at SS from the tree builder, and the arrival at the registers without derates on the routed and
extracted design:

.. code-block:: text

   clock      sinks  latency at SS (builder)  skew   SS earliest - latest  skew   FF earliest - latest  skew
   core_clk    3440  247.8 - 271.5             23.6   216.9 - 259.4         42.5   112.3 - 142.4         30.1
   rx_clk      1973  245.6 - 251.5              5.9   212.6 - 241.7         29.1   116.2 - 133.7         17.5
   tx_clk       152  212.1 - 213.6              1.5   187.5 - 198.7         11.2   101.1 - 107.1          6.0
   scan_clk    5561                                    265.6 - 310.0         44.4   136.8 - 166.9         30.1

rx_clk and tx_clk are inside their 350 ps and 80 ps budgets, and every skew is inside 80 ps. core_clk reaches its latest
register at 259 ps against about 250 ps planned inside the partition.

``signoff run signoff/mbr_chan.toml --record`` on this layout (9.8 minutes with ``-j 4``) ended in SIGNOFF PASS, with the
same 26 checks passed, and its figures replace those of run 013 in runs/signoff.csv:

.. code-block:: text

                                      run 013        this run
   setup slack, func SS (ps)          181.3          189.2
   hold slack, func FF (ps)           8.6            11.9
   hold slack, func SS / TT (ps)      28.1 / 16.6    39.7 / 24.3
   signal wire length (um)            88,917         104,607
   power (mW)                         4.272          4.295
   cell area (um2)                    2972.5         2871.9
   utilization                        66.0%          63.8%

Hold at FF is now 12 ps, more than the 4 to 6 ps that the partition needs to keep for flat timing at the top. No hold
cell was removed to reach that figure, and none was tried.
