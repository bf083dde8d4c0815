Top supply grid on release 1.1's layout
=======================================

Release 1.1 passed the top's share of the static drop (1.75%) only on an assumed 25 um bump map. Its M9 carried one
VDD and one VSS strap under each column of that map, 2 um of every 25 um for each net. On the plan's 40 um map for each
net the drop was 2.925% on VDD (run 038, ``make ir-sweep``). This record reads that run's sign-off outputs again, on the
layout of run 038, before the grid was changed.

Where the drop is
-----------------

The worst cell on each map is a read-alignment SRAM of the east column above the notch (``u_ra.g_slice[2]`` on the
40 um map, ``u_ra.g_slice[3]`` on the 25 um map).
The largest drop in each 20 um tile (mV, from sign-off's ``ir/VDD.voltage.csv``), for the part of the die that holds the
SRAMs (x = 100 to 213 um, y = 120 to 200 um):

.. code-block:: text

   40 um map for each net                 25 um map, unmoved
   y \ x  100  120  140  160  180  200    100  120  140  160  180  200
   180    2.7  2.7  4.9  5.7 15.1 12.4    2.4  2.4  4.8  1.3  7.7  5.4
   160    3.2  3.2  3.5 10.0 13.7 18.3    2.6  3.7  3.7  6.4  6.9 10.5
   140    3.4  3.8  6.1    . 17.4    .    2.7  3.2  6.1    .  8.2    .
   120    3.6  3.4  4.1 11.3 15.3 20.5    2.9  3.1  4.3  6.9  4.6  9.2

A dot is a tile that holds only SRAMs, whose worst point is given to the tile of its pin. The partitions' side of the die stays under 3 mV on both maps. On the 40 um map the VDD pad nearest the east SRAMs (at x = 174 um)
covers no VDD strap (the straps stand under the 25 um columns), so it was fed on the nearest strap of its net, 10 um
away, and the east column drew its current across 25 to 40 um of M8.

Currents
--------

From sign-off's per-segment output (``ir/NET.current.csv``, ``scripts/ir_currents.py``). ASAP7 gives no
current-density limit, so nothing is judged from these figures.

.. code-block:: text

   map                     net   pads  most loaded pad   M8 highest      M9 highest
   40 um for each net      VDD   24    34.3 mA           2.87 mA/um      4.07 mA/um
   40 um for each net      VSS   26    23.8 mA           1.70 mA/um      1.76 mA/um
   25 um, unmoved          VDD   34    24.5 mA           1.70 mA/um      2.28 mA/um
   25 um, unmoved          VSS   34    23.9 mA           1.74 mA/um      1.58 mA/um

Each net carries 134.3 mA, the 94.0 mW of the workload at 0.70 V.

Against the hand calculation
----------------------------

The Floorplan chapter (section Power grid and IR drop) sizes the mesh for the east SRAM column. With release 1.1's M9,
5.0 ohm a square for each net north-south, the spread away from a pad alone comes to about 11 mV at 16 mA, the M8
crossing to the east column about 7 mV, and the stack to the macros' pins 1 to 2 mV: about 20 mV, or 2.8%, against
20.5 mV measured at the worst SRAM. On the 25 um map the pads stand within 12 um of the east column and the drop there
was 9.2 to 10.5 mV.

Nothing was changed in this run; the figures come from run 038's ``build/ir_sweep`` folders, read again with the
project's scripts.
