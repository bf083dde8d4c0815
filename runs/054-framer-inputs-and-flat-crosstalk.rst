The repairs' power recovered at the framer's inputs, and flat crosstalk mended at the top
=========================================================================================

Record 053 left two results open: the partition read 4.650 mW over the workload's full-rate window
(release 1.4: 4.642 mW; goal 4.588 mW), and flat hold at FF with the layout tool's coupling terms read -2.7 ps on
``u_chan2/u_framer.word_low[95]``. The shift-path ECO that mends the second (record 053's patch) moved the top's
placement, and that top read a hold share of 10.77% against its 7% bar. This record traces that share to port buffers
that hold repair's own setup pass made delay cells, finds about 0.045 mW of the partition's window in register inputs
that followed the return port, mends two flat crosstalk misses that the new layout showed at the top, and lays both
levels out again from RTL (run 054: ``make signoff SIGNOFF_CORES=6`` on a clean clone of commit 696c0b8 beside the
locked limits, with an empty build folder, 124 minutes).

The partition's power
---------------------

Each row is the partition built from RTL to GDS in a working tree of its own and measured by sign-off's power check
over the window (``make power-chan``), at the flow's one seed. Every build is a new placement, and the clock buffers'
power moves with it (0.629 to 0.694 mW over these four; record 053 saw the ungated ``core_clk`` trunk alone move by up
to 0.09 mW between placements of one RTL), so the register inputs' own figures are given beside the totals.

.. list-table::
   :header-rows: 1

   * - Build
     - Window (mW)
     - Clock buffers (mW)
     - ``hold_rdata`` / ``word_high`` / ``word_low`` registers (uW)
   * - Run 053's partition (commit 3bf8bbc)
     - 4.650
     - 0.694
     - 29.4 / 40.9 / 75.3
   * - with record 053's shift-path ECO
     - 4.657
     - 0.694
     - 29.4 / 41.0 / 75.4
   * - and the hold register's inputs low unless a return is offered to a busy framer
     - 4.604
     - 0.629
     - 0.1 / 40.9 / 76.4
   * - and the return register's data inputs low unless it loads (run 054's partition)
     - 4.523
     - 0.639
     - 0.1 / 32.3 / 69.1

The hold register never loads at the full rate, but its 263 data inputs took the select's output and switched with every
return: 29.4 uW in its flops, with no clock. Its inputs now pass that output ANDed with ``ret_valid`` and a busy framer,
the one case in which it loads; the 263 AND gates draw 0.0 to 0.8 uW. The return register's 256 data inputs followed the
return port while the framer sent; ANDed with ``load`` they change once for each return. In run 054's partition the
three registers' flops draw 44.1 uW less than in run 053's, the 128 AND gates ahead of ``word_high`` 6.6 uW, and
``word_low``'s select, which now holds its AND, 8.3 uW less (16.3 against 24.6 uW): about 0.045 mW in all. Both
changes are equivalent to the RTL before, since each register is clocked only when its AND passes (sign-off's
equivalence check and every bench run pass). The rest of the difference between the rows, and between the middle rows
in particular, comes with each build's placement. The AND terms add 36 um² to the synthesized area, and the
partition is placed at 59.3% at the floorplan (58.5% in run 053), within its 4,850 um² outline goal; CI's floorplan
check reads 60.6% on the stitched netlist against 58% with 3 points allowed.

With the AND gates synthesis brings ``word_high`` into some of ``word_low``'s selects on two inputs, so the shift-path
ECO, now in the partition's ECO stage, gives each such input its own delay cell (238 cells against 128).

Sign-off's mutant checks keep five survivors, all in the framer on paths that only a return taken while the framer is
busy exercises, which the top-level bench never offers: in the partition 1 (bit 2 of ``load_tag & {5{hold_open}}``
stuck at 1, a line of this change), 21 (``phase[1]`` stuck at 1 in ``framer_free``) and 92 (``!framer_free`` stuck at 1
in ``held_next``), and at the top 0 (``hold_rdata[127]`` stuck at 1) and 22 (``hold_rdata[42]`` inverted). A copy of
the RTL with each of them failed all six runs of ``make bench-chan-verilator`` (depths 12 and 8, seeds 1 to 3; with
survivor 1 each return taken while the framer is busy goes out with tag bit 2 set), and the unchanged RTL passed all
six; those were scratch checks and are not kept.

The top's hold share
--------------------

The top of record 053 on the shift-path ECO's views read 10.77%. In its clock-tree stage, hold repair's cells moved
others, the worst setup slack went from +47.2 to -5.8 ps, and the repair then mended setup in the same command with
every cell sized for slack and area at once: 3,608 cells were resized, 1,773 of them down, and 1,159 port buffers (725
input and 434 output) became HB1xp67, the smallest cell with a buffer's function, which the cell-share check counts as
hold buffers (67.6 um²). Both hold repairs at the top now run with every buffer that stands before them held fixed
(``flow/mbr_top/hold_buffers.tcl``). Built again from that stage on the same placement, the top read 7.89%: 1,855 cells
were inserted where resizing had served, and nothing became a delay cell for area.

.. list-table:: The top's hold share with the buffers held, on three partitions' views
   :header-rows: 1

   * - Partition views
     - Hold share
     - Hold cells at the array's read data / the SRAMs' write data / ``tx_data``
   * - Record 053's partition with the shift-path ECO
     - 7.89%
     - 512 / 623 / 257 (buffers)
   * - with the hold register's inputs ANDed
     - 7.79%
     - 757 / 553 / 253
   * - with both registers' inputs ANDed (run 054, with the two mends below)
     - 5.62%
     - 525 / 379 / 0

The share still moves by over two points with the partition's views, through the clock arrival of the
``alignment_data`` registers that take ``arr_rdata`` (about 20 ps after the registers' mean at FF in these builds), the
SRAM groups' clock pins against their write data, and the ``tx_data`` outputs' window. That is not mended, and the 7%
bar is not robust to a change of the partition.

Flat crosstalk at the top
-------------------------

On the first top built on run 054's partition, every crosstalk verdict of the partition alone and of the top on its
views passed, and flat timing with coupling failed twice. Setup at SS read -50.3 ps on the receive input registers
(``u_chanN/u_rx_fifo.in_data[16]``, 6 to 9 endpoints on each channel; +132.5 ps without coupling, against +181.9 in run
053, because this partition's ``rx_clk`` tree is about 20 ps later and its receive inputs carry 690 delay cells against
644). The receive inputs' HB1xp67 cells, which the top put between each port buffer and its pin, drove the long wire
to the pin: the strip west of the partitions has no rows, so the port buffers stand in the channels between the
partitions, up to 25 um from their pins, and one such wire lost 78.4 ps to coupling. Each delay cell now stands ahead
of its port buffer, which drives the long wire.

Hold at FF read -5.5 ps on ``u_chan2/u_framer.ret_ready`` (5 endpoints): the path from ``u_return.ret_valid[2]``, clocked
at 167.8 ps, into the partition's ``ret_ready`` register at 241.2 ps, in six cells. Through each partition's
``ret_valid`` hold at FF read +38.6 to +84.5 ps without coupling and -5.5, -2.2, +26.1 and +45.6 ps with it, and setup
at SS at least +213 ps with coupling. Each ``ret_valid`` now gets an HB2xp67 beside its pin in the clock-tree stage.

On run 054's layout all 12 crosstalk verdicts pass (``make check-xtalk``):

.. list-table:: Worst slack with the layout tool's coupling terms, run 054 (ps)
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at SS
     - Hold at TT
     - Hold at FF
   * - Partition alone
     - +49.0
     - +11.2
     - +8.3
     - +3.9
   * - Top on the partition's views
     - +97.9
     - +41.0
     - +27.6
     - +14.1
   * - Flat
     - +37.3
     - +19.4
     - +13.5
     - +3.5

Flat at SS the receive input registers keep +44.7, +56.0, +37.3 and +41.0 ps of setup on channels 0 to 3 with
coupling (+174.5 to +185.4 ps without). Flat at FF their hold reads +3.5, +5.9, +5.9 and +6.0 ps with coupling (+37.9
to +40.7 ps without; run 053: +7.2 to +10.2 ps), and the paths through each ``ret_valid`` +42.3, +79.9, +19.0 and
+25.9 ps (+68.1 to +122.9 ps without). The worst flat hold at FF on ``core_clk`` is +6.1 ps, at ``u_ws``'s write data,
and the ``word_low`` shift path of record 053 no longer limits. The receive inputs' margin at FF is thinner than run
053's; its cause was not traced.

Sign-off and the project's checks
---------------------------------

A first clean clone, of commit 3a6024b, was stopped during the top's sign-off once the trial top had shown the two flat
misses above; its partition gave SIGNOFF PASS and has run 054's layout. Run 054 lays both levels out again from RTL
with the changes of this record (commits 1e5b69a to 696c0b8). Its layouts have the checksums of the working trees'
(partition GDS ``12ef841b...``, top DEF ``0fedbe79...``), so the trial figures above for run 054's partition and top
are run 054's own.

.. list-table:: Run 053 and run 054
   :header-rows: 1

   * - Figure
     - Run 053
     - Run 054
   * - Partition cells synthesized, utilization at the floorplan
     - 11,545, 58.5%
     - 11,962, 59.3%
   * - Partition power, window / whole run (mW)
     - 4.650 / 3.910
     - 4.523 / 3.794
   * - Partition setup / hold (ps)
     - +114.2 / +11.8
     - +105.0 / +8.0
   * - Top cells synthesized
     - 13,059
     - 12,575
   * - Top setup / hold (ps), estimates
     - +161.4 / +15.2
     - +155.1 / +15.2
   * - Top power, window / whole run (mW)
     - 72.705 / 64.935
     - 72.054 / 64.354
   * - Hold buffers, partition / top
     - 3.42% / 6.96%
     - 3.95% / 5.62%
   * - Flat with coupling, setup at SS / hold at FF (ps)
     - +22.4 / -2.7
     - +37.3 / +3.5
   * - Flat without coupling, setup at SS / hold at FF (ps)
     - +105.9 / +13.0
     - +118.2 / +9.1
   * - Top core_clk / ctl_clk insertion at SS (ps)
     - 422.8 / 373.9
     - 427.2 / 410.7
   * - Mutants caught, partition / top (all, control)
     - 29/30, 19/20 / 28/30, 20/20
     - 28/30, 19/20 / 28/30, 20/20
   * - Drop, top VSS / VDD (40 um map, unmoved)
     - 0.707% / 0.541%
     - 0.707% / 0.572%

The partition is SIGNOFF PASS (28 passed) and the top SIGNOFF PASS (29 passed), its check of levels reading the
partition's passing run; both lock checks passed. Afterwards, in the same clone, ``signoff run --release`` gave SIGNOFF PASS at both levels (29 and 30 passed). Every project check of ``make signoff`` passes but the
two runs of the ``ctl_clk`` divider's power-up that ``signoff/pending`` lists (``make xcheck-divider`` and ``make
power-up-divider``, which the target does not run): flat timing, crosstalk (12 of 12), clocks, cell shares, the checks'
own bad inputs (15 of 15), scan shift through the 4 and 20 chains on the placed and routed netlists, ``make xcheck``
and ``make xcheck-core-reset``, the worst paths, the spare cells, the bench in four states (21 runs), the partition
bench (6 runs), the bench's deliberate faults and the 12 hand mutants, the power window and the drop sweep
(100 positions, VDD at most 1.063% and VSS 0.899% on the 40 um map).

In the same clone afterwards: ``signoff run --release`` at both levels (above), ``make handoff handoff-check
test-handoff-check`` (130 checks passed, boundary slacks within 1.43 ps of the top's own, each damaged copy caught) and
``make pictures``, then further draws of sign-off's DRC windows: the partition's seeds 1 to 3 (``make
drc-draws-mbr_chan``) judged at least 54 of its 55 windows with its sign-off run's draw, and the top's seeds 1 to 6 at
least 255 of its 572 (release 1.2's bar is 329), each with no marker. Not run on this layout: ``make model`` (the
models did not change). A rehearsal of ``.ci/run`` on a clean clone of commit d756031 (run 054's commit with the
sign-off figures table) with an empty HOME passed its 14 steps in 26 minutes of step time.

Excerpts: ``054-mbr_chan-signoff.txt``, ``054-mbr_top-signoff.txt``, ``054-project_checks.txt``,
``054-power_split.mbr_chan.txt``, ``054-power_split.mbr_top.txt``, ``054-ir_sweep.txt``, ``054-handoff_check.txt``,
``054-release.txt``, ``054-drc_windows.mbr_chan.txt``, ``054-drc_windows.mbr_top.txt``.
