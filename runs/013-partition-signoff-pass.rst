Partition whole sign-off after the hold changes
===============================================

``signoff run signoff/mbr_chan.toml --record`` on the layout of run 012 (11 minutes with ``-j 4``) ended in SIGNOFF
PASS, with 26 checks passed and the rest not applicable. Its figures are the first row set of runs/signoff.csv.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 543 s
   PASS  drc          3 of 3 items passed, 612 s
           note: 33520 markers lie in 13 rules that stock blocks break too, and are not judged
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=2972.5 wire_length_um=88917 power_mw=4.2716 period_ns=1
            setup_slack_ns=0.1813 hold_slack_ns=0.008574 ...
   SIGNOFF PASS mbr_chan: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The gatesim miss of run 010 did not recur. Nothing in the partition's netlist or layout changed in a way that bears on it
between the two runs, while commit 3863b0e (ctl_high follows the divider) changed the top's RTL that the bench runs
around it, so the miss is taken as the top's and not as a fix of this run. The record check is N/A in a run that writes the figures, and compares them in the next.
