Release build 1.0
=================

``make release SIGNOFF_CORES=10`` ran at commit 2cc3f8e on a clean clone with an empty build folder, in 53 minutes. It built both
levels to GDS, ran the sign-off command on each level and every project check (``make signoff``), built the hand-off
views and the neighbours' black boxes (``make handoff``), ran the integration check and its tests, and then ran
``signoff run --release`` on the partition and on the top. Every step passed.

.. code-block:: text

   SIGNOFF PASS mbr_chan: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS mbr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   handoff-check: 130 passed, 0 failed
   test-handoff-check: 4 passed (moved pin twice, renamed port, dropped arc)
   test-checks: 14 passed, 0 failed

The lock check had nothing to compare in the clone, which has no copy of the locked limits beside it. The same release
runs on the working tree's build of the same layouts passed the lock at both levels, with the same verdicts otherwise.

Both layouts are the same files as in run 032 (``final.def`` of each level unchanged) and the sign-off figures table
came out unchanged, so the figures of run 032 stand for the release: top setup +62.7 ps and hold +12.0 ps, partition
+157.0 and +11.6 ps, flat timing +68.6 ps setup at SS and +11.6 ps hold at FF, top IR drop 1.498%.

Power at the top, 94.1 mW, was traced against the 76.5 mW of run 028: the SRAMs read the same 5.53 mW each in both
runs, and the difference is the four partitions, which the top's sign-off counted at 4.407 mW each from the partition's
own run in run 032 and at 0 mW in run 028, when it did not find that run.

The integration check on the release's views agrees with the top's own boundary slacks within 1.9 ps at every corner
(excerpt ``034-handoff_check.SS.txt``). Two causes of larger gaps in its first version were found and are handled in the
chip constraints. The top's timing model carries its derates in its setup and hold arcs but not in its clock-to-output
arcs, which put the tx groups 25.6 ps apart at SS, so the chip derates the model's cell delays as the top derates its
partitions' models. The array budgets count from one of the top's registers, and the top's own analysis credits the
clock path that it shares with the launching register (29.4 ps of setup, 21.1 ps of hold at SS on the array outputs),
which the sequencer's own tree cannot share, so the check compares with the top's slack without that credit and prints
both.

Not run here: crosstalk and shift mode at the chip level. Twelve further DRC draws on the release layout followed
(run 035): at least 329 of the top's 572 windows are now judged, with no marker.
