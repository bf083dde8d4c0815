Upper mesh for the 40 um bump map
=================================

Record 039 put release 1.1's drop on the 40 um map down to M9's layout: one strap of each net under each 25 um bump
column, 5.0 ohm a square north-south, and pads of the 40 um map that covered no strap of their own net. The Floorplan
chapter (section Power grid and IR drop) sizes a mesh for the SRAMs' current instead. M8 was already as dense as the
kit allows for wide straps, so only M9 changed: 2 um straps with 1 um between the nets, VDD and VSS alternating every
3 um, so that M9 is as dense as M8 and any 16 um pad lands on two or three straps of its own net. The lower grid, the
SRAMs' own straps and the partitions' pins are as in release 1.1. The floorplan now writes the plan's 40 um map, centred
on the die, and the top's sign-off configuration feeds each of its pads on every M9 strap of its net that the pad
covers, 774 points for VDD and 576 for VSS.

Development builds
------------------

Build G1 had the new mesh alone, and build S1 the mesh and the spare cells (record 041). Layout timing did not move with
the mesh: core_clk at SS kept 59.8 ps of setup and 31.2 ps of hold in G1, against 60.0 and 31.1 ps in release 1.1
(ECO stage reports). Each position below is one run of sign-off's ir check (``signoff run --only ir``) on the final
layout, with the configuration's feed points replaced by the moved map's (``scripts/ir_sweep.py``). A move is given as
(dx, dy) in um from the centred map.

The first six positions on G1 read 0.78 to 1.41% (VDD) and 0.74 to 1.20% (VSS). They ran without a sign-off run of the
partition in the build folder, and sign-off then counted each partition at 0 mW with no note (the ir check's total
read 76.5 mW instead of 94.0). ``make ir-sweep`` now stops unless the partition's run is there, and ``make signoff``
starts the sweep only after it. With the partition's run, on the final layout of build S1 with the fixes of record
041 (before the three delay cells of its last step), 18 positions read:

.. code-block:: text

   40 um map, move (dx, dy)   VDD %    VSS %        40 um map, move (dx, dy)   VDD %    VSS %
   (0, 0)                     0.776    1.012        (20, 0)                    0.920    0.764
   (0, 10)                    0.722    0.910        (20, 10)                   0.865    0.795
   (0, 20)                    0.711    0.938        (20, 20)                   1.004    0.807
   (0, 30)                    0.733    0.959        (20, 30)                   0.893    0.782
   (10, 0)                    1.307    0.744        (30, 0)                    0.831    1.205
   (10, 10)                   1.295    0.778        (30, 10)                   0.769    1.101
   (10, 20)                   1.411    0.826        (30, 20)                   0.787    1.104
   (10, 30)                   1.320    0.797        (30, 30)                   0.765    1.154

   25 um map, move (0, 0):  VDD 0.736 %, VSS 0.806 %
   25 um map, move (0, 10): VDD 0.826 %, VSS 0.761 %

The worst is still the east read-alignment SRAM (``u_ra.g_slice[2]``, 9.9 mV), when the nearest VDD column of the map
stands at x = 176.6 um (dx = 10), as the hand calculation expected; it sized that case at about 11 mV. On the centred map
the VDD drop fell from 2.925% (run 038, on the 1.1 grid and the uncentred map) to 0.776%, and on the 25 um map from
1.497% to 0.736%.

Currents on the centred 40 um map, from G1's run (``scripts/ir_currents.py``; G1's run left the partitions' 25 mA out,
and they are drawn on the west side, away from these pads): the most loaded VDD pad 24.5 mA and VSS pad 35.9 mA, both
among the SRAMs; the highest current per um of width 0.87 (VDD) and 1.37 mA/um (VSS) on M8 and 1.14 and 0.95 mA/um on
M9, against 2.87 and 4.07 mA/um on release 1.1's grid with the 40 um map (record 039). ASAP7 gives no current-density
limit, and nothing is judged from these figures. The release build's figures are in its own record.

Every position of both maps was judged only in the release build (record 042): a full sweep is a hundred runs of the
ir check, about ten minutes each.
