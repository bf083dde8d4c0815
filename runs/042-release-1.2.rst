Release build 1.2
=================

``make release SIGNOFF_CORES=6 IR_SWEEP_PARALLEL=8`` ran at commit 473ee06 on a clean clone with an empty build folder,
in 185 minutes (two further DRC draws and a rehearsal of CI ran beside it for part of the time). It built
both levels to GDS, ran the sign-off command on each level and every project check, built the hand-off views and the
neighbours' black boxes, ran the integration check and its tests, ran ``signoff run --release`` on the partition and on
the top, and swept the static drop over both bump maps beside these steps from the end of the partition's sign-off
run. Every step passed.

.. code-block:: text

   make signoff steps:
   SIGNOFF PASS mbr_chan: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS mbr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   test-checks: 15 passed, 0 failed
   test-bench-faults: five faults, each caught
   handoff-check: 130 passed, 0 failed
   test-handoff-check: 4 passed (moved pin twice, renamed port, dropped arc)
   signoff run --release:
   SIGNOFF PASS mbr_chan: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS mbr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   make ir-sweep: 100 positions of the two maps, each within 1.75% on both nets

The lock check had nothing to compare in the clone, which has no copy of the locked limits beside it; run in the
working tree (``signoff run`` of each level, before the release), it passed at both levels. In the ``--record`` runs
the record check wrote the sign-off figures table; under ``--release`` it compared the figures with that table and
passed. The table is copied into ``runs/signoff.csv``.

The layouts are those of the working tree's development build at the same commit: ``final.gds`` and ``final.def`` of
the top have the same checksums in both builds, and the partition's ``final.gds`` has release 1.1's checksum.

Sign-off and project checks
---------------------------

.. code-block:: text

                                   partition          top
   setup / hold slack (ps)        +119.0 / +10.7     +146.9 / +15.7
   static drop                     0.078 %            1.012 % (VSS; VDD 0.776 %), 40 um map
   clock slew at TT                26.8 ps            40.7 ps
   power at TT (workload)          4.39 mW            94.0 mW
   cells synthesized               11,159             12,137 (and 506 spare cells)
   hold buffers                    106.9 um2, 3.62 %  148.4 um2, 6.22 % (6.10 % with the spare cells)
   SLVT cells                      1.32 %             1.55 %

The top's setup slack moved from +103.3 to +146.9 ps against release 1.1. Its worst setup paths are now the
partitions' tx outputs against their port budget (+146.8 ps at SS, ``make worst-paths``), and the worst of core_clk a
status counter's own logic (+152.4 ps). Flat timing across the hierarchy: setup +118.5 ps at SS (the partition's own paths), hold +35.4, +22.7
and +10.7 ps at SS, TT and FF, shift mode clean. Clocks at SS: core_clk 397.0 ps at the latest register, 48.8 ps across
the hierarchy, 31.9 ps within a level; SRAM clock pins with the top's registers within 58.2 ps (50.1 in release 1.1);
ctl_clk 365.2 ps; rx 287.8 ps; tx 239.3 ps.

Crosstalk (``make check-xtalk``), worst slack with the layout tool's coupling terms and, in brackets, plain:

.. code-block:: text

   level                   setup SS        hold SS        hold TT        hold FF
   partition               +41.8 (119.0)   +19.7          +10.6          +3.3
   top on partition views  +67.9 (146.9)   +35.7 (46.0)   +25.9 (28.2)   +14.5 (15.7)
   flat                    +13.1 (118.5)   +12.2 (35.4)   +9.1 (22.7)    +1.9 (10.7)

All twelve verdicts pass. Against release 1.1 (run 038) the grid and the spare cells moved the thinnest coupled
margins as follows: flat hold FF +1.8 to +1.9 ps and partition hold FF +3.3 ps unchanged (both inside a partition);
flat hold SS +13.0 to +12.2 ps; flat setup SS +32.8 to +13.1 ps, on a path from the return queue to an SRAM's read
address whose buffers lose about 100 ps to coupling; top on the views setup +69.0 to +67.9 ps and hold FF +14.1 to
+14.5 ps. Without the three pads of record 041 the flat hold read -0.4 ps at SS and -0.6 ps at FF.

Static drop
-----------

``make ir-sweep`` judged every position with sign-off's ir check (one run each, with the partition's run of this build
giving the power of its copies). The plan's 40 um map for each net moved over one pitch in 5 um steps in both
directions (64 positions), and the 25 um map at the 36 positions of the earlier sweeps:

.. code-block:: text

   map                      positions   VDD %            VSS %            over 1.75 %
   40 um for each net       64          0.706 to 1.519   0.740 to 1.286   none
   25 um checkerboard       36          0.711 to 0.863   0.760 to 1.026   none

   worst grid40 VDD: 1.519 % in grid40_x+10p0_y+25p0, at u_ra.g_slice[2].u_macro (206.092, 136.368)
   worst grid40 VSS: 1.286 % in grid40_x+30p0_y+5p0, at u_ra.g_slice[2].u_macro (206.092, 135.984)
   worst grid25 VDD: 0.863 % in grid25_x-3p5_y+10p0, at sram_clock4461 (197.316, 188.73)
   worst grid25 VSS: 1.026 % in grid25_x-3p5_y-2p5, at u_ra.g_slice[2].u_macro (206.092, 135.984)

The unmoved 40 um map, which the top's sign-off judges, reads 0.776% (VDD) and 1.012% (VSS). The worst position puts
the nearest VDD column 30 um west of the east read-alignment column, as the Floorplan chapter's hand calculation
expected (about 11 mV there, 10.6 mV measured). Every position is listed in excerpt ``042-ir_sweep.txt``.

Currents (``make ir-currents``, from sign-off's per-segment output; ASAP7 gives no current-density limit, so nothing is
judged):

.. code-block:: text

   grid40_x+0p0_y+0p0
   VDD: 36 pads, 134.3 mA in all, most loaded pad 24.48 mA (feed points around 169.0, 165.0)
   VDD: highest current on M8 0.87 mA/um of width (1.7 um straps) at (134.8, 161.8)
   VDD: highest current on M9 1.14 mA/um of width (2 um straps) at (175.0, 133.2)
   VSS: 24 pads, 134.3 mA in all, most loaded pad 35.89 mA (feed points around 184.0, 145.0)
   VSS: highest current on M8 1.38 mA/um of width (1.7 um straps) at (192.7, 137.5)
   VSS: highest current on M9 0.95 mA/um of width (2 um straps) at (191.0, 134.2)
   ASAP7 gives no current-density limit; nothing is judged from these figures.
   grid25_x+0p0_y+0p0
   VDD: 34 pads, 134.3 mA in all, most loaded pad 25.59 mA (feed points around 169.0, 162.5)
   VDD: highest current on M8 1.25 mA/um of width (1.7 um straps) at (201.6, 145.6)
   VDD: highest current on M9 1.09 mA/um of width (2 um straps) at (199.3, 129.6)
   VSS: 34 pads, 134.3 mA in all, most loaded pad 25.81 mA (feed points around 172.0, 137.5)
   VSS: highest current on M8 1.27 mA/um of width (1.7 um straps) at (203.6, 121.3)
   VSS: highest current on M9 0.83 mA/um of width (2 um straps) at (203.0, 155.8)
   ASAP7 gives no current-density limit; nothing is judged from these figures.

Spare cells
-----------

``make spare-cells``: 23 groups, 506 cells with 138 tie cells, 46.6 um² (1.92% of the top's standard-cell area); the
control's 2,530 registers lie within 18.6 um of a group, and 98.2% of the 12,037 synthesized logic cells within 20 um
(the farthest, 55 um). The list is ``doc/spare_cells.txt`` and the hand-off view ``mbr_top.spares``.

Integration check
-----------------

``make handoff-check``: links, pin pairs (1,056 with the PHY channels, 545 with the sequencer) and boundary timing at
SS, TT and FF pass; the chip's boundary slacks agree with the top's own within 2.0 ps (5 ps allowed). The array
outputs have 241.8 ps of setup and 73.1 ps of hold at SS at the chip level, where the top's sign-off, with the clock
credit of its reference register, reads 270.0 and 101.5 ps. ``make test-handoff-check`` catches each of its three
damaged copies of the views.

Excerpts
--------

``runs/excerpts/042-*``: the check tables of ``signoff run --release`` at each level (without the lock's line), the
verdicts and flat tables of ``make check-xtalk``, the cell shares, the clock table at SS, the drop sweep and its
currents, and the integration check's boundary slacks at SS. The pictures are ``doc/images/mbr_top_routed.png``,
``mbr_top_upper_grid.png`` and ``mbr_top_spares.png`` (``make pictures`` on this layout).

Not run here: crosstalk and shift mode at the chip level; DRC beyond the draws of run 043.
