PHY budgets at the pin and a strap pitch on the top's tracks
=============================================================

The top's first clock tree (run 017) read hold at every rx input of every partition 127 ps short at SS, 84 ps at FF:

.. code-block:: text

   func   ss     rx_clk0           604.3          0.0       -126.8     -14918.8
   func   ff     rx_clk0           629.2          0.0        -83.6     -10291.9

The partition's rx budget (0 to 350 ps) counted from the mean arrival of rx_clk at its own registers, about 220 ps behind
its pin. At the top the PHY pins are the top's own ports, and the top has no rx_clkN register of its own, so its budget
counts from the clock at the pin. Data that the partition was told would change 220 ps after its edge changed at the edge
itself. The partition's rx and tx budgets now count from the clock at the pin (``against = "pin"``, func only), and the
partition pads its own rx inputs for hold. After the partition's tree the hold cells added came to 21.2 um², and the
top's rx hold is clean (+167.9 ps at SS on the routed top, run 018).

The top's first detailed route then stopped on DRT-0073, 1,689 pins of the four partitions without an access point. Two
causes were found. The abstract listed each pin's own metal as an obstruction of its layer, and the M6 pins of u_chan1
and u_chan3 lay 48 nm off the top's M6 tracks, because the stack pitch (11 strap pitches of 5.4 um, 59.4 um) is no
multiple of the M6 track pitch of 64 nm. The strap pitch is now 5.376 um (28 times 0.192 um, the least common multiple
of the M4 and M6 track pitches), which gives a partition of 100.116 by 48.384 um (2.07 to 1, 58.0% with scan flops) and
a stack pitch of 59.136 um. The abstract keeps the real shapes within 1 um of the edge and closes the rest of each
layer; every pin shape is cut out of the obstructions and the metal that touches a signal pin is given to it
(flow/mbr_chan/abstract.py). A first version gave that metal ahead of the pin's own shape, so the top sized four of its
west ports on the longer shape, they overlapped the partition pins and their nets had no wire; the pin's own shape now
comes first and the top sizes its ports on it.

The GDS scripts raised SystemExit on a fault, which KLayout ends with status 0, so a failed check passed. They now exit
with status 1; the duplicate-cell check of the top's merge was seen to fail that way once (library cells read twice from
the partition's GDS), before the merge was rewritten.

Partition figures, whole sign-off with ``--record`` (SIGNOFF PASS both times):

.. code-block:: text

                                      run 014        this run
   outline (um)                       99.684x48.6    100.116x48.384
   setup slack, func SS (ps)          189.2          157.8
   hold slack, func FF (ps)           11.9           11.8
   cell area (um2)                    2871.9         2933.1
   power (mW)                         4.295          4.445
   signal wire length (um)            104,607        105,120

The 31 ps of setup lost are on the core_clk CRC paths of the framer; the partition's internal tree is 225, 237 and
177 ps at SS for core_clk, rx_clk and tx_clk (mean arrival behind the pins, from the views). Not rechecked here: the
flat timing of the partition inside the top, which run 019 reads.
