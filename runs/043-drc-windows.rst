DRC windows of release 1.2
==========================

Sign-off's drc check runs the kit's deck on a draw of the die's 10 um windows, 36 of the partition's 55 and 115 of the
top's 572, favouring windows that hold more wires. Further draws were made with the command's own ``--seed``, in the
working tree's build, whose ``final.gds`` files have the checksums of the release build's (run 042); the partition's
is also release 1.1's. ``scripts/drc_windows.py`` counts the windows that each draw cut and lists every marker of a rule
that the check judges.

.. code-block:: text

   level      draws                                          windows judged        judged markers
   mbr_chan   a full sign-off run, seeds 11 to 14            55 of 55              0
   mbr_top    the release run, seeds 21 to 23                at least 208 of 572   0

Every draw passed. The partition's draws added 36, 12, 4, 1 and 2 windows that had not been judged before, and the
top's 113, 43, 33 and 19. The release run's draws and a full sign-off run of the working tree use the default seed and cut
the same windows. Of the top's windows never judged, 88 lie in the notch, which holds no layout of the block.

Release 1.2 aimed at judging at least as many of the top's windows as on release 1.0's layout (329). That was not
reached: a top draw took 25 to 50 minutes beside the release build, and each added fewer windows than the last. Excerpts
``043-drc_windows.mbr_chan.txt`` and ``043-drc_windows.mbr_top.txt``.
