DRC windows of release 1.2's top, continued
===========================================

Record 043 left the top at least 208 of its 572 windows judged, short of the 329 judged on release 1.0's layout. Twelve
more draws with the sign-off command's own ``--seed`` were made on the same layout (the working tree's build, whose
``final.gds`` has the release build's checksum, run 042), three at a time with five cores each:

.. code-block:: text

   make drc-draws-mbr_top DRC_DRAWS_DIR=build/drc12 DRC_SEEDS="24 27 30 33" DRC_CORES=5    (and "25 28 31 34", "26 29 32 35")

Each draw took 19 to 24 minutes. ``scripts/drc_windows.py`` then counted them with the release run's own draw, a full
sign-off run of the working tree (the same default seed) and seeds 21 to 23 of run 043.

.. code-block:: text

   level      draws                                              windows judged        judged markers
   mbr_top    the release run, seeds 21 to 35                    at least 353 of 572   0

Every draw passed. Seeds 24 to 35 added 20, 12, 16, 16, 12, 9, 11, 8, 12, 12, 7 and 10 windows that had not been judged
before. Of the 219 windows never judged, 88 lie in the notch, which holds no layout of the block; 101 of the other 131 lie
in columns 1 to 9 (x from 10 to 100 um), over the partitions, whose own layout has all 55 of its windows judged (run
043), so what those windows hold that was not judged is the top's wiring over the partitions.

Where the layout changed most
-----------------------------

Release 1.2 changed the top's M9 (a mesh over the whole die, so in every window that holds layout) and added the spare
cells with their tie cells and ties on M1 and M2. The draw picks its windows itself, so draws could not be aimed at the
spare cells; ``make spare-windows`` (``scripts/spare_windows.py``) reads the count and the spare-cell list and gives
each group's windows: all 23 groups, ties included, stand only in judged windows. Marking window 12,18 as never judged in
a copy of the count made the script report 21 of 23, with groups 1 and 2 unmarked.

Excerpts ``044-drc_windows.mbr_top.txt`` (head of the count) and ``044-spare_windows.mbr_top.txt``.
