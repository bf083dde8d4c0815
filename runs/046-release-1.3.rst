Release build 1.3
=================

``make release SIGNOFF_CORES=6 IR_SWEEP_PARALLEL=8`` ran at commit 1aa54e9 on a clean clone with an empty build folder,
in 226 minutes (the bench runs below and, for its last hour, a rehearsal of CI ran beside it). It rebuilt the frozen
design, both levels from RTL to GDS, and checked the top's ``final.gds`` against release 1.2's checksum. It then ran ``signoff run --release`` on the partition, made the change on the rebuilt
top (``make eco-gds``), ran ``signoff run --release`` on the changed top, the project's checks on the change, two further
DRC draws, the count of the windows whose shapes differ, the tests of the change's own checks, the drop sweep over both
bump maps with the bump and strap currents, and last the changed top's hand-off views with the integration check and
its tests. Every step passed.

.. code-block:: text

   signoff run --release:
   SIGNOFF PASS mbr_chan: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS mbr_top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   build/mbr_top/final.gds has release 1.2's checksum
   REROUTED 75 nets differ, 2 of them beyond the change's list of 73, 0 listed nets unchanged
   GDS_LAYERS PASS: 12 layers differ, every one allowed
   OFF_PARTITION PASS
   windows that differ: 8, judged 8, with a marker 0
   eco-test-checks: 10 passed, 0 failed
   make eco-ir-sweep: 100 positions of the two maps, each within 1.75% on both nets
   handoff-check: 130 passed, 0 failed
   test-handoff-check: 4 passed (moved pin twice, renamed port, dropped arc)

The frozen top's own sign-off was not run again: its ``final.gds`` has release 1.2's checksum, which carries that
top's sign-off (release 1.2, run 042). The lock check had nothing to compare in the clone, which has no copy of the
locked limits beside it. In a second clone of the same commit beside them, ``signoff run --only lock`` passed for all
three configurations and ``signoff lock`` passed (``046-lock.txt``). Under ``--release`` the record check compared the
figures with the recorded table and passed at both levels.

The layouts are those of run 045: the changed top's ``final.gds``, ``final.def`` and ``final.v`` have the same
checksums as in the working tree's build, the frozen top's ``final.gds`` has release 1.2's, and the partition's
``final.gds`` has release 1.1's. The figures of run 045 therefore hold for the release.

Sign-off and project checks
---------------------------

The changed top under the release bars (``046-mbr_top_eco-release.txt``): setup +146.9 ps, hold +15.8 ps, static drop
1.012 % (VSS; VDD 0.776 %) on the 40 um map, 94.0 mW at TT, DRC and LVS clean in the run's own draw, the frozen check's goals of no
cell added, removed, moved or resized met, and 75 nets rerouted. The control mutants' two survivors are release 1.2's
92 and 97. The partition (``046-mbr_chan-release.txt``): setup +119.0 ps, hold +10.7 ps, 4.39 mW.

The project's checks on the changed layout (``046-release_checks.txt``) gave release 1.3's figures of run 045 again:

.. code-block:: text

   flat setup / hold SS, TT, FF            +118.5 / +35.4, +22.7, +10.7 ps, 0 nets without parasitics
   crosstalk, coupled (12 verdicts pass)   partition setup +41.8, hold +19.7, +10.6, +3.3 ps
                                           top setup +67.9, hold +35.6, +25.8, +14.0 ps
                                           flat setup +13.1, hold +12.2, +9.1, +1.9 ps
   scan inputs within 3 ps of hold         none
   core_clk insertion, skew (level) SS     397.0, 48.8 (31.9) ps
   ctl_clk, rx, tx insertion / skew SS     367.2 / 4.0, 287.8 / 5.9, 239.3 / 3.4 ps
   SRAM clock pins with the registers      58.2 ps at SS, 30.4 ps at FF
   hold buffers, SLVT at the top           6.22 %, 1.55 %
   floorplan check                         8 passed, 0 failed
   scan shift, routed netlist              20 chains, 5,600 shift cycles, no mismatch
   copies with a new register's SI tied    both fail the chain trace
   four-state check, patched RTL           41 control outputs known 64 core cycles after reset

The bench ran release 1.2's thirteen runs, the five new tests and the two runs that carry them in sign-off, all passing
on the patched RTL (``make eco-bench``), and each new test failed on release 1.2's RTL on its own subject (``make
eco-bench-on-1.2``).

DRC windows
-----------

The release run's own draw and the draws of seeds 1 and 2 judged all eight windows whose shapes differ, with no marker
(185 of the 572 windows judged over the three draws). Seed 4, which run 045 needed for the eighth window beside the
``--record`` run's draw, was not needed here, because the release run drew other windows.

Drop sweep and currents
-----------------------

Sign-off's ir check ran at every position of both bump maps on the changed layout, as one process of eight cases at a
time, and the sweep script wrote the table (``046-ir_sweep.txt``). Every position passed, with the ranges of runs 042
and 045:

.. code-block:: text

   map                      positions   VDD %            VSS %            over 1.75 %
   40 um for each net       64          0.706 to 1.519   0.740 to 1.286   none
   25 um checkerboard       36          0.711 to 0.863   0.760 to 1.026   none

``make eco-ir-currents`` read the bump and strap currents of the unmoved maps on the changed layout for the first time.
They equal release 1.2's to the digits printed: on the 40 um map the most loaded pad carries 24.48 mA (VDD) and
35.89 mA (VSS), and the straps at most 1.38 mA per um of width on M8 and 1.14 on M9; on the 25 um map 25.59 and
25.81 mA. ASAP7 gives no current-density limit, so nothing is judged from them.

Hand-off
--------

``make eco-handoff eco-handoff-check eco-test-handoff-check`` built the changed top's views into ``build/handoff``
with the partition's, and checked them against the black boxes of the neighbours: 130 checks passed, all boundary
slacks at SS, TT and FF within 0.82 ps of the top's own (5 ps allowed), and each of the three damaged copies was caught
on its own lines (``046-handoff_check.txt``). The views' Liberty and SPEF files have the same checksums as those of the
working tree's build (run 045), and the check's summary is the same.

Bench on release 1.3's sources and mutants of the changed lines
---------------------------------------------------------------

The release recipe of commit 1aa54e9 does not run the bench's runs outside sign-off on release 1.3's sources; commit
678a112 adds them (``make eco-bench-counters eco-bench-starts eco-bench-proofs eco-test-bench-faults``) and 12 hand
mutants of the changed lines (``make eco-mutants``) to ``make signoff``, ``make release`` and CI. They ran in the working
tree's build, and again on a clean clone of commit 7fd2f62 with an empty HOME in 26 minutes, beside the release build (``046-bench-1.3.txt``). Every run passed, each of the five deliberate faults was caught by its run,
and each of the 12 mutants was caught by the sign-off run that carries the new tests (Testbench chapter, section
Release 1.3).

Not done
--------

* The frozen top's own sign-off was carried by its checksum and not run again in this build.
* The bench's runs outside sign-off and the hand mutants ran outside the release recipe of the release commit, as above.
