Sign-off from an empty build folder
===================================

``make signoff SIGNOFF_CORES=10`` ran at commit 4d5d7ea with ``build/`` pointing at an empty folder, in 2,416 s
(40.3 minutes), a CI rehearsal on a clean clone running beside it for its first 12 minutes. It built both
levels from synthesis to GDS, ran the sign-off command on the partition and then on the top, and then every project
check. Both levels ended in SIGNOFF PASS on the revised limits: the partition with 28 checks (faults among them), the
top with 29 (levels among them). Every project check passed, and so did each check's runs on bad inputs.

The partition's layout is the same file as in runs 027 and 030 (``final.def`` unchanged), so the DRC draws of run 030
stand for it. The top's layout differs from the development runs of run 028; its hold share is 7.88% here against
8.13% in the development run that first took the ECO's SRAM clock delays.

.. code-block:: text

   level     checks  setup (ps)  hold (ps)  IR      power    cells placed  cell area   DRC windows
   mbr_chan  28      +157.0      +11.6      0.092%  4.41 mW  14,097        2,934.5 um2 36 of 55 (55 over run 030)
   mbr_top   29      +62.7       +12.0      1.498%  94.1 mW  18,131        2,409.4 um2 115 of 572

Project checks at SS, with the bars of the specification:

.. code-block:: text

   flat setup +68.6 ps; flat hold +23.5, +23.5, +11.6 ps (SS, TT, FF); 0 signal drivers without parasitics
   core_clk insertion 430.5 ps (595), skew 68.4 ps across the hierarchy (100), 28.6 ps within a level (80)
   ctl_clk insertion 364.1 ps (420); rx_clk 278.6 ps and tx_clk 227.9 ps (350)
   SRAM clock pins with the top's registers 58.8 ps (80)
   hold share 3.82% (partition) and 7.88% (top) (8%); SLVT 0.40% and 0.07% (28%)
   scan shift clean through 4 and 20 chains on the placed and the routed netlists

The top's routed netlist holds 4,963 buffers and delay cells (``make repair-classes``), 2,647 of them delay cells for
hold, against 12,115 in run 026. The worst setup paths of each group are limited by the port budgets of tx_data and
rx_data and, on core_clk (+96.6 ps), by the 16 cells of the status counters' increment; the excerpt
``032-worst_paths.txt`` lists them.

Power at the top is 94.1 mW, of which the SRAMs take 85.9 mW, against 76.5 and 68.3 mW in run 028. The workload ran
2,738 cycles against 2,730 after the bench changes of run 031; the cause of the SRAMs' higher figure was not traced,
and the static drop read the same (1.498% against 1.497%).

The bump-map sweep on this layout read VDD 1.354 to 1.698% and VSS 0.985 to 1.298% along the columns, all within
1.75%, and 2.927% (VDD) on the plan's 40 um map for each net (excerpt ``032-ir_sweep.txt``). Two further DRC draws of the
top (``make drc-draws-mbr_top DRC_SEEDS="1 2"``) passed with no judged marker and brought the windows judged on this
layout to at least 184 of 572 (excerpt ``032-drc_windows.mbr_top.txt``).

Not run here: the release bars.
