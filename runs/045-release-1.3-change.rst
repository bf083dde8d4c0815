Release 1.3 change on release 1.2's top
=======================================

The DISCARD interrupt of release 1.3 (Interface chapter, section Changes from release 1.2) was made in metal on the
spare cells of release 1.2's top (Integration chapter, section Release 1.3). The working tree's build folder held release
1.2's layout, rebuilt by ``make`` from the frozen design: its top's ``final.gds`` has release 1.2's checksum, which
``make eco-change`` checks before it copies the routed database. The change and its checks ran at commits dc0edb4 to
0965f1f; the change script is ``eco/change.tcl``.

Edits
-----

The patched RTL was synthesized on its own (``build/eco/mbr_top/1_synth.v``, 12,209 cells) for the equivalence check.
The netlist edits were read off release 1.2's final netlist, cone by cone: the status block's OR of the sticky bits at
the interrupt edge and in the read value, the load and reset of IRQ_ENABLE, the interrupt register's input, and the read
data register's bits 0 to 2. Four inputs of each OR that carry DISCARD were moved to tie-high cells, and new logic on 22
further spare cells forms IRQ_STATUS bit 2, IRQ_ENABLE bit 2, the new term of ``ctl_irq`` and the read values. Each
joined net is checked against the registers in its fan-in before the edit, so a different base database stops the
script. No cell was added, removed, moved or resized.

Routing
-------

The wires of the 73 nets whose pins moved were removed and the nets routed again on M2 to M7 with incremental global
routing and detailed routing. The detailed router ended with two violations, the same two that release 1.2's ECO stage
leaves: VDD's M9 straps reach 9 nm past the die's south and north edges. 75 nets differ from release 1.2: the 73 and two
neighbours, ``_08246_`` and ``_08805_``, which the router redrew (``make eco-rerouted``; sign-off's frozen check counts
75 too). The changed shapes lie in eight 10 um windows between x 97 and 136 um and y 231 and 250 um, none over a
partition.

.. code-block:: text

   layer    start_shapes final_shapes   xor_um2 xor_polygons
   M2            1168308      1168423    2.4369   1716
   M3             968160       968534    4.1215   1769
   M4             436105       436637    7.8047    762
   M7              17214        17259    0.8149     45
   M1            1690104      1690122    0.0000      0   same
   V7, M8, V8, M9, devices, V0                       same

Two placements
--------------

The first placement took each spare cell nearest to the centre of the pins that it joins. The cone of IRQ_STATUS bit 2
then spread over three groups 16 um apart (NAND2 in groups 4 and 23, NOR2 in group 22, AOI22 in group 4, the register
in group 23), with a NOR2xp33 and an AOI22xp5 driving the long wires. Sign-off passed, but flat setup with the layout
tool's coupling terms fell from +13.1 to +1.4 ps at SS, at the new register's input: the two nets lost 76 and 74 ps to
coupling. The second placement, which is the one kept, takes each cone from its register back, every gate nearest to the
cell that it drives. The gates of each cone now sit in one group beside their register or the cell that they feed, and
the long wires are driven by the design's own gates. Flat setup with coupling is +13.1 ps again, on release 1.2's path
into an SRAM's read address.

Other faults on the way, each found by the script or a check: the database keeps the netlist's escaped brackets in
instance names; the spares stage marks the spare tie nets dont_touch, which refuses a connection; spare tie cells are
named ``eco_spare_tie<N>``, without a group, so the change takes a tie cell's group from the spares that it holds, and
the scan, floorplan, cell and spare-list checks were taught to read such rows. The frozen table first listed M1 and failed
on 64 new or removed V1 vias, which that table counts with M1; M1 is no longer listed there, and the GDS comparison shows
M1's shapes unchanged.

Timing and checks
-----------------

``signoff run signoff/mbr_top_eco.toml -j 8 --record``: SIGNOFF PASS, 30 checks passed, antenna, rebuilt, faults and
record not applicable. The project's checks on the changed layout all passed.

.. code-block:: text

                                        release 1.2 (run 042)   release 1.3 (this run)
   top setup / hold slack, sign-off        +146.9 / +15.7 ps       +146.9 / +15.8 ps
   static drop, 40 um map                  1.012 % VSS             1.012 % VSS, 0.776 % VDD
   power at TT, workload                   94.0 mW                 94.0 mW
   flat setup / hold SS, TT, FF            +118.5 / +35.4, +22.7, +10.7 ps   the same
   crosstalk flat setup SS                 +13.1 ps                +13.1 ps
   crosstalk flat hold SS, TT, FF          +12.2, +9.1, +1.9 ps    the same
   crosstalk top hold SS, TT, FF           +35.7, +25.9, +14.5 ps  +35.6, +25.8, +14.0 ps
   core_clk insertion, skew (level)        397.0, 48.8 (31.9) ps   397.0, 48.8 (31.9) ps
   ctl_clk insertion, skew                 365.2, 2.4 ps           367.2, 4.0 ps
   hold buffers at the top                 148.4 um2, 6.22 %       148.4 um2, 6.22 %
   scan chains 0 to 3 (flops)              787 787 787 788         787 787 788 789
   mutants, all and control                30 of 30, 18 of 20      30 of 30, 18 of 20
   coverage, lines and branches            100 %, 100 %            100 %, 100 % (623 lines, 202 branches)

The twelve crosstalk verdicts pass. ``make eco-xtalk-hold-pins`` lists no scan input within 3 ps of hold on the changed
layout, so no hold fix of the change's own was needed and ``eco/`` holds no hold list; release 1.2's three pads are part
of the base layout and unchanged. The equivalence and RTL checks passed on the final netlist against the patched RTL's
synthesis and against the patched RTL. The control mutants' two survivors are release 1.2's 92 and 97 (Testbench chapter).

Scan shift ran through all 20 chains of the routed netlist (``make eco-scan-final``), and the copies with each new
register's scan input tied back low fail the chain trace (``make eco-test-scan-tied``). The four-state check passed on
the patched RTL. The checks of the change failed on their bad inputs (``make eco-test-checks``, 10 tests).

Release bars
------------

``signoff run signoff/mbr_top_eco.toml --release -j 4`` on the changed top: SIGNOFF PASS, 31 checks passed, the
comparison with the recorded figures among them (``045-mbr_top_eco-release.txt``). The partition's run under the release
bars came about by mistake: ``make -n release``, meant to show the recipe, ran it, because make runs a recipe line that
calls ``$(MAKE)`` even with ``-n``. Its first step, ``signoff run signoff/mbr_chan.toml --release`` on release 1.2's
partition, ran to its end with SIGNOFF PASS and 29 checks passed (``045-mbr_chan-release.txt``); the changed top's run
that followed was stopped and run again on its own, as above. The drop sweep, which had been running beside and whose
ir checks read the partition's run for its power, was started again once that run was whole.

DRC windows
-----------

Sign-off's own draw judged seven of the eight windows that differ; the draw of seed 1 judged the eighth, and seeds 2 and
4 judged more of them, none with a marker (``make eco-drc-draws eco-changed-windows``, 200 of the 572 windows judged
over the four draws). Counted over the sign-off run's
draw alone, the count script reported the eighth window unjudged and failed.

Drop sweep
----------

Sign-off's ir check ran at every position of the plan's 40 um map moved over one pitch in 5 um steps (64 positions) and
of the 25 um map (36 positions) on the changed layout, with ``signoff/mbr_top_eco.toml``. To finish in the session the
sweep ran as three processes over parts of the case list, and the table ``045-ir_sweep.txt`` was read from each case's
sign-off report rather than written by the sweep script. Every position passed, within the same ranges as release 1.2:

.. code-block:: text

   map                      positions   VDD %            VSS %            over 1.75 %
   40 um for each net       64          0.706 to 1.519   0.740 to 1.286   none
   25 um checkerboard       36          0.711 to 0.863   0.760 to 1.026   none

The bump and strap currents (``make ir-currents``) were not read again.

Not done
--------

Release 1.3 has not been built from a clean clone with ``make release``, whose recipe has not run as a whole. The hand-off views were built and checked on this layout in the working tree (``make eco-handoff
eco-handoff-check eco-test-handoff-check``: 130 checks passed, and each of three damaged copies caught on its own lines).
