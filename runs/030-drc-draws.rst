DRC windows over further draws
==============================

Sign-off's drc check runs the kit's deck on a draw of the die's 10 um windows: 36 of the partition's 55 and 115 of
the top's 572, favouring windows that hold more wires. ``make drc-draws-LEVEL`` runs further draws with the command's
own ``--seed``, each with its own output folder, and ``scripts/drc_windows.py`` tells which windows each draw cut, from
the shapes in its window files, and lists every marker of a rule that the check judges.

On the layouts of runs 027 (partition) and 028 (top), with the draws of those sign-off runs counted in:

.. code-block:: text

   level      draws                        windows judged   judged markers   stock markers per draw
   mbr_chan   sign-off run, seeds 1 to 3   55 of 55         0                31,941 to 32,283
   mbr_top    sign-off run, seeds 1 to 4   at least 224 of 572   0           136,708 to 146,640

Every draw passed. The top's draws added 113, 43, 30, 24 and 14 windows that had not been judged before, so the
coverage grows slowly, because the draw favours windows with wires. A fifth seed was stopped unfinished to free the machine for the run from an empty build
folder (run 032), and seeds 6 to 8 were not run. Each top draw took about half an hour at 8 cores beside other runs.
Of the 348 windows never judged, 88 lie in the notch, which holds no layout of the block, and 55 along the die's edges;
the report of the draws (``build/drc_draws/mbr_top/windows.txt``) lists them all.

A window is identified by the shapes in its file, and two sparse window files, which hold only the straps that cross
them and the nearest tap, may be taken for one window, so the top's count is a lower bound. Markers in the rules that
stock blocks break too (drc_stock_markers) are not judged by sign-off and are not listed.
