Floorplan check on a bad input
==============================

``scripts/check_floorplan.tcl`` was run once on a copy of the partition's stitched database (``3_scan.odb`` at 2abe4c1) in
which ``rx_data[5]`` was moved to the north edge and the scan input of one flop was disconnected. It exited 1:

.. code-block:: text

   PASS aspect: die 99.684 x 48.600 um, aspect 2.05 against 2.00
   PASS utilization: 59.3% of 4529.0 um2 free core area, against 58.0%
   FAIL pin_sides: 1 of 837 pins: {rx_data[5] at (20.00, 48.50) is not on its west side}
   PASS routing_layers: signal routing up to routing level 6, limit M6 (level 6)
   FAIL scan_chains: chain 0 from scan_in[0] stops at net _01491_ after 1207 flops; 5370 scan flops on chains,
        5551 in the design; chain lengths 1207 1388 1388 1387 differ by more than 8
   check_floorplan mbr_chan: 6 passed, 2 failed

On the unmodified database all eight checks pass. The first version of the chain walk followed a functional AND gate and a
repair inverter pair off the chain, and both were fixed before this run. The tolerance on placed utilization is 3 points,
because the outline is sized for 58% with scan flops and placement repair adds about 2.7 points (run 002).
