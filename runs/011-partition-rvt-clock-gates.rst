Partition with clock gates held to RVT (rejected)
=================================================

Run 010 left 321 hold misses on scan hops between transmit FIFO entries. In its tree the 38 clock gates had been resized
from ICGx1 RVT to ICGx8DC and ICGx6p67DC in LVT and SLVT, while every buffer stayed RVT. The tree was balanced at SS, and
at FF a path through an LVT gate reached its flops up to 25 ps before one through an SLVT gate:

.. code-block:: text

   13.81  102.34 ^ u_tx_fifo.g_entry[15].u_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
   ...
   15.33  121.94 ^ u_tx_fifo.g_entry[1].u_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)

The trial barred LVT and SLVT clock gates in every stage, so that the whole tree scaled alike between corners, and let
hold repair use the RVT delay cells of run 012. It was worse on every count, because the slower RVT gates lengthened the
gated branches and the tree builder padded the rest to match. Against the same flow with the gates free:

.. code-block:: text

                                   gates free   gates RVT
   core_clk latency at SS (ps)     256 - 270    287 - 304
   rx_clk latency at SS (ps)       252 - 257    264 - 278
   hold misses after the tree      712          1,959
   hold cells after the tree       1,652        2,681

The bar was taken out again. Hold on the FIFO scan hops is repaired with delay cells instead (run 012). Ordering each
chain by clock gate would remove most of those hops, but it was not tried.
