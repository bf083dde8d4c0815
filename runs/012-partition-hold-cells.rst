Partition hold repair with delay cells and on extracted wires
=============================================================

Run 010 spent 6.1% of the cell area on 2,354 hold buffers. Hold repair could only chain BUFx2 cells, because the
synthesis bar on fractional drives (``*xp*``) also bars the HB delay cells. Most misses were 10 to 43 ps at FF (input
ports at their mean clock arrival, and scan hops between FIFO entries), which took two or three buffers each. The bar is
now lifted for the four RVT HB cells during hold repair alone, after the tree and on the global routes.

The routed result also left less hold slack than intended. The repair on global routes aimed at 5 ps, but extraction
then read hold up to 4 ps worse, down to 1.9 ps at FF in a first trial. A margin of 8 ps on the global routes gave 0.8 ps,
so the difference depends on the path and is not a fixed offset. Hold is now repaired a second time on the extracted
routed wires, before fill, and the nets that it changes are routed again.

.. code-block:: text

                                      run 010        this run
   hold cells after the tree          2,099          1,652
   hold cells, routed                 2,354          2,269
   hold cell area (um2)               183.5          142.8
   share of cell area                 6.1%           4.8%
   cell area (um2)                    3015.2         2972.5
   worst hold, flow, FF (ps)          4.3            9.0
   worst setup, flow, SS (ps)         171.6          171.1

Setup and hold in the flow after extraction:

.. code-block:: text

   mode   corner clock       setup_worst    setup_tns   hold_worst     hold_tns
   func   ss     core_clk          171.1          0.0         31.5          0.0
   func   ss     rx_clk            385.8          0.0         36.5          0.0
   func   ss     tx_clk            297.7          0.0         55.3          0.0
   func   tt     core_clk          280.5          0.0         17.9          0.0
   func   ff     core_clk          326.8          0.0          9.0          0.0
   func   ff     rx_clk            505.8          0.0         10.1          0.0
   func   ff     tx_clk            473.6          0.0         16.2          0.0
   shift  ss     scan_clk         1116.1          0.0         30.0          0.0
   shift  ff     scan_clk         1050.2          0.0          9.0          0.0

Clock arrival at the registers without derates, on the routed and extracted design:

.. code-block:: text

   clock      corner  earliest  latest  skew (ps)
   core_clk   SS        221.3    258.6   37.3
   rx_clk     SS        220.9    243.7   22.8
   tx_clk     SS        171.1    182.9   11.7
   core_clk   FF        121.4    141.2   19.8
   scan_clk   SS        262.1    309.0   46.9

rx_clk and tx_clk are inside their 350 ps and 80 ps budgets. core_clk reaches its latest register at 259 ps against the
plan's 250 ps inside the partition, about 9 ps over. Its path runs through a BUFx12 on the port, the clock mux, four
levels of buffers and, on the ungated registers, a BUFx4 that balances them against the 38 clock gates. Building the trees
from the mux outputs alone (``-clk_nets``) was tried to drop the port buffer, but the tree builder then left every gated
net without a tree, and hold failed by up to 220 ps, so that was not kept.

``signoff run --only slack,electrical,clocks,routing`` passed all four checks, with 181.3 ps of setup slack and 8.6 ps of
hold slack.
