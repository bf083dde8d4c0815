Partition to GDS and its first whole sign-off
=============================================

``make mbr_chan-gds`` took the placed partition through the clock trees, global and detailed routing, fill and the GDS
stream. On four threads the stages took about 4 s (floorplan), 5 s (global placement), 2 s (scan stitch), 16 s
(placement), 25 s (clock trees and repair), 25 s (routing and extraction) and 4 s (GDS). The three timing views and the
abstract took 22 s together.

The trees were built with BUFx12 roots, BUFx4 to BUFx12 below them, clock wires estimated on M5 and a skew bound of
40 ps. The tree builder reported these figures at SS:

.. code-block:: text

   core_clk  3440 sinks  197 buffers  latency 256.0 - 270.2 ps  skew 14.2 ps
   rx_clk    1973 sinks  126 buffers  latency 251.6 - 256.5 ps  skew  4.9 ps
   tx_clk     152 sinks   10 buffers  latency 194.1 - 196.3 ps  skew  2.2 ps

No register clock pin was left on a gate or a clock mux without a buffer, so no small tree needed mending. Global
routing ended without overflow (M4 at 45% and M6 at 44% of their derated tracks), and detailed routing on M2 to M6 ended
with no violation after five iterations.

``signoff run signoff/mbr_chan.toml`` (10.5 minutes with ``-j 4``) ended in SIGNOFF FAIL with 25 checks passed and two
failed:

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 572 s
           fail synth/test=errors,seed=1: fails from seed3: BENCH FAIL at 9814.051 ns: clear sweep steps at
           trial 9, then 8 after an odd and 8 after an even core reset
           fail final/test=errors,seed=1: fails from seed3: ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mbr_chan: run once with --record, and commit it

The gatesim miss is the same on the synthesized netlist and on the routed one, and only from the third random start
state, so the layout does not cause it. The failing check is the testbench's counter-clear sweep in the register file,
whose step moves with the phase of ctl_clk after a core reset. It is left to the RTL and the testbench. The record check
needs a first row in runs/signoff.csv.

Timing, crossings, equivalence, DRC (no marker outside the stock rules), LVS, IR drop (0.13%) and power (4.43 mW) passed.
Sign-off measured 181.6 ps of setup slack at SS and 4.6 ps of hold slack at FF, both in func. Setup and hold in the flow
after extraction were:

.. code-block:: text

   mode   corner clock       setup_worst    setup_tns   hold_worst     hold_tns
   func   ss     core_clk          171.6          0.0         15.3          0.0
   func   ss     rx_clk            407.8          0.0         35.4          0.0
   func   ss     tx_clk            301.9          0.0         55.8          0.0
   func   ff     core_clk          327.0          0.0          4.3          0.0
   func   ff     rx_clk            511.7          0.0          6.5          0.0
   shift  ss     scan_clk         1113.0          0.0         14.3          0.0
   shift  ff     scan_clk         1048.7          0.0          5.4          0.0

Hold repair added 2,354 buffers, 183.5 um2 or 6.1% of the cell area, against a limit of 8%. Of the 712 endpoints that
missed hold after the tree, about 360 are input ports (rx_data into the receive input register, ret_rdata and ret_tag into
the framer), whose minimum input delay of 0 counts from the clock's mean arrival while their registers are clocked up to
20 ps after it at FF. The other 321 are scan hops between flops of different transmit FIFO entries, whose clock gates
were resized from ICGx1 RVT to LVT and SLVT cells with the tree and drift apart from the RVT branches at FF. SLVT cells are 68 of 15,325
(0.4%).
