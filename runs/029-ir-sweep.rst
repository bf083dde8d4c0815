Static drop at moved bump maps
==============================

The top's drop of 1.497% (runs 026 and 028) holds for one placement of the assumed bump map: 16 um pads on a 25 um
square grid centred on the die, VDD and VSS alternating. ``make ir-sweep`` writes the sign-off configuration again
with the map moved and runs sign-off's own ir check on the final layout for each case (``scripts/ir_sweep.py``). A pad
covers both M9 straps of its column, so a move across the columns (x) feeds the same points as none, and only moves
along the straps (y) change the drop. The sweep covers -3.5, 0 and +3.5 um in x, and one bump pitch along the columns
in y (-12.5 to +10 um in steps of 2.5 um, and the development runs' 3.5 um); 36 cases, 12 distinct. Pads whose centre moves
off the die or into the notch are left to the neighbours.

Run on the layout of run 028, against the top's share of 1.75%:

.. code-block:: text

   move along y (um)   -12.5  -10.0  -7.5   -5.0   -3.5   -2.5    0.0   +2.5   +3.5   +5.0   +7.5  +10.0
   VDD %               1.429  1.411  1.352  1.399  1.374  1.385  1.497  1.473  1.471  1.559  1.538  1.698
   VSS %               1.001  1.048  1.072  1.258  1.253  1.296  1.038  0.981  0.983  0.960  0.964  0.957

Every case passes; the worst is VDD 1.698% with the map 10 um north, 0.05 points under the share. The moves of the
development runs (up to 3.5 um) read 1.37 to 1.50%. The unmoved case repeats the whole run's figure (1.497%).

The plan's map of 40 um for each net (VDD from (14, 14) um, VSS 20 um off in both directions) was run the same way as
the integration risk, with each pad that covers no M9 strap of its net fed on the nearest strap of its net along its
row (a redistribution stub, assumed): VDD 2.923%, VSS 1.316%. The grid as built does not meet the share on that map,
which is why the 25 um map was chosen (run 020).
