Release build 1.1
=================

``make release SIGNOFF_CORES=10`` ran at commit 05e12be on a clean clone with an empty build folder, in 152 minutes (four further
DRC draws ran in another build folder at the same time, so the time is no measure of the release alone). It
built both levels to GDS, ran the sign-off command on each level and every project check (``make signoff``, which now
includes ``make check-xtalk`` and the bench's fault tests), built the hand-off views and the neighbours' black boxes
(``make handoff``), ran the integration check and its tests, and then ran ``signoff run --release`` on the partition and
on the top. Every step passed.

.. code-block:: text

   make signoff:
   SIGNOFF PASS mbr_chan: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS mbr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   test-checks: 15 passed, 0 failed
   test-bench-faults: five faults, each caught
   handoff-check: 130 passed, 0 failed
   test-handoff-check: 4 passed (moved pin twice, renamed port, dropped arc)
   signoff run --release:
   SIGNOFF PASS mbr_chan: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS mbr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had nothing to compare in the clone, which has no copy of the locked limits beside it. Run in the working tree at
the same configuration (``signoff run --only lock`` at each level), the lock check passed at both levels. In ``make
signoff`` the record check wrote the sign-off figures table and had nothing to compare it with yet; under
``--release`` it compared the figures with that table and passed. The table is copied into ``runs/signoff.csv``.

The layouts are those of development build F of run 037: ``final.def`` and ``final.gds`` of the top have the same
checksums in both builds, and every figure below equals that build's.

Sign-off and project checks
---------------------------

.. code-block:: text

                                   partition          top
   setup / hold slack (ps)        +119.0 / +10.7     +103.3 / +14.0
   static drop                     0.078 %            1.497 % (VDD)
   clock slew at TT                26.8 ps            42.1 ps
   power at TT (workload)          4.39 mW            94.0 mW
   cells synthesized               11,159             12,137
   hold buffers                    106.9 um2, 3.62 %  150.2 um2, 6.27 %
   SLVT cells                      1.32 %             1.14 %

Flat timing across the hierarchy: setup +103.1 ps at SS, hold +35.4, +22.7 and +10.7 ps at SS, TT and FF, shift mode
clean. Clocks at SS: core_clk 394.6 ps at the latest register, 51.6 ps across the hierarchy, 28.0 ps within a level;
SRAM clock pins with the top's registers within 50.1 ps; ctl_clk 369.3 ps; rx 288.4 ps; tx 239.5 ps.

Crosstalk (``make check-xtalk``), worst slack with the layout tool's coupling terms and, in brackets, plain:

.. code-block:: text

   level                   setup SS        hold SS        hold TT        hold FF
   partition               +41.8 (118.5)   +19.7 (35.4)   +10.6 (22.7)   +3.3 (10.7)
   top on partition views  +69.0 (103.1)   +34.8 (36.2)   +25.7 (26.6)   +14.1 (15.4)
   flat                    +32.8 (103.1)   +13.0 (35.4)   +9.1 (22.7)    +1.8 (10.7)

All twelve verdicts pass in both modes; in release 1.0 five failed (run 036). The static drop at moved bump maps and the
integration check:

- ``make ir-sweep``: VDD drop 1.353 to 1.699% and VSS 1.001 to 1.296% with the assumed 25 um bump map moved along its
  columns, against 1.75%; 2.925% VDD on the plan's 40 um map for each net, which is over the share and not judged.
- ``make handoff-check``: links, pin pairs (1,056 with the PHY channels, 545 with the sequencer) and boundary timing
  at SS, TT and FF pass; the chip's boundary slacks agree with the top's own within 1.45 ps. The array outputs have
  251.4 ps of setup and 75.6 ps of hold at SS at the chip level, where the top's sign-off, with the clock credit of its
  reference register, reads 289.8 and 96.9 ps.

Not run here: crosstalk and shift mode at the chip level; DRC beyond the draws below.

DRC windows
-----------

The release run's own draw judged 115 of the top's 572 windows and 36 of the partition's 55, with no marker. Four
further draws of the top (``make drc-draws-mbr_top`` with seeds 1 to 4, in the working tree's build of the same
layout, whose ``final.gds`` has the same checksum) brought the top to at least 221 windows judged, with no marker; each
later draw added fewer new windows (42, 30, 24, 12). The partition's new layout had no further draws. On release 1.0's
layout at least 329 of the top's windows and all 55 of the partition's had been judged (runs 030 to 035). Excerpt
``038-drc_windows.mbr_top.txt``.

Excerpts
--------

``runs/excerpts/038-*``: the check tables of ``signoff run --release`` at each level (without the lock's line), the
verdicts and flat tables of ``make check-xtalk``, the cell shares, the clock table at SS and the integration check's
boundary slacks at SS. The layout picture of the released top is ``doc/images/mbr_top_routed.png`` (``make pictures`` on
this layout).
