Detailed routing of the top to no violation
===========================================

Global routing never overflowed (0.1 to 0.3% of the die over 100% at its tightest, at the inside corner and the
corridor mouths). Detailed routing took five layouts to reach no violation:

.. code-block:: text

   layout                                              violations   where
   first, partition abstract with pins as obstructions  DRT-0073    1,689 partition pins without access
   pins cut out of the abstract                          2,885      partition west-edge M6 pins (EOL keep-out, 1,072);
                                                                    SRAM pins of the write-staging group (M4, ~800);
                                                                    V6 cut spacing at x = 1 (161); M8 spacing (91)
   metal touching a pin given to it, strip out of core   1,813      SRAM pins (M4)
   SRAM pin columns between M5 tracks, M8 1 um apart          18    north pins against upright straps, a few SRAM pins
   north pins after the grid, upright straps placed          0-3    one SRAM pin wire into a supply stripe
     from the die's edge
   nets with violations ripped up and routed again             0

The write-staging SRAMs' pin columns happened to lie under an M5 track and the read-alignment ones between tracks; only
the former failed. With a track across the pins the router reached them from above, and the via's M4 pad ran into the
macro's M4 supply stripes, which start 24 nm behind the pins and outside the macro's obstruction. Every pin column now
sits midway between two M5 tracks (moves of 2 to 28 nm). A routing blockage over that 24 nm gap was tried once: it left
6,494 violations, because the router then held the pins' own wires to the blockage's spacing, and it was taken out.

The V6 cut-spacing markers came from the grid's channel repair, which drew M7 pieces over the strip west of the
partitions; the strip now lies outside the core. The M8 straps were 2 um wide with 0.7 um between them, where the kit
asks 1 um for straps of 1 um and wider; they are 1.7 um wide in the same 5.4 um pitch.

A repair_design pass on the global routes, added to mend the slew of scan_mode (629 ps at the lowest partition in
sign-off, run 019), inserted 4,521 buffers in 3,866 nets and took SS setup from +113.8 to +45.8 ps; it was taken out, and
scan_mode now gets a chain of buffers down the corridor at placement instead.
