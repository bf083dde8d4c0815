The repairs' power and flat hold with coupling
==============================================

Run 052 left two results worse than release 1.4's: the partition read 4.720 mW over the full-rate window and 3.953 mW
over the whole run (release 1.4: 4.642 and 3.890), and flat hold at FF with the layout tool's coupling terms read -0.6
ps on ``u_chan2/u_rx_fifo.in_data[117]`` (release 1.4: +1.1 ps). Both were traced on layouts built for the purpose and
mended in the RTL of the partition's hold register and in the top's clock-tree stage, and both levels were laid out
again from RTL. ``make signoff SIGNOFF_CORES=6`` ran on a clean clone of commit c7fe77a and then, after the top failed
there (below), on a clean clone of commit 3bf8bbc, each beside the locked limits with an empty build folder. The figures
of this record are those of commit 3bf8bbc (run 053) unless a line names another build.

The partition's power, one change at a time
-------------------------------------------

Each row is the partition alone, built from RTL to GDS in a second working tree and measured by sign-off's power check
over the window (``make power-chan``). Rows 3 to 7 take commit 48495fa (run 052) and undo one change. Placement uses the
flow's one seed unless a row names another.

.. list-table::
   :header-rows: 1

   * - Build
     - Window (mW)
     - Clock buffers (mW)
     - Hold cells
     - Ungated core_clk trunk: buffers, levels, mW
   * - Release 1.4, commit 5e00e38, built again here
     - 4.642
     - 0.578
     - 1,159
     - 8, 2, 0.099
   * - Run 052 (hold register, synchronous reset copies, ``RX_FIFO_DEPTH`` 12, width cap, reset input delays)
     - 4.720
     - 0.651
     - 1,546
     - 16, 2, 0.124
   * - without the hold register (release 1.4's framer and transmit FIFO)
     - 4.479
     - 0.573
     - 1,036
     - 10, 2, 0.104
   * - with release 1.4's asynchronous reset synchronizers
     - 4.744
     - 0.689
     - 1,413
     - 22, 4, 0.149
   * - with ``RX_FIFO_DEPTH`` 14
     - 4.802
     - 0.644
     - 1,382
     - 16, 3, 0.140
   * - without the width cap (100.710 x 48.384 um at 58.0%, 4,872.8 um², over the goal)
     - 4.647
     - 0.623
     - 1,355
     - 15, 3, 0.134
   * - without the reset ports' input delays
     - 4.689
     - 0.683
     - 1,394
     - 32, 4, 0.186

The hold register is the cost: 0.241 mW between rows 2 and 3. Every build with it has a larger ungated trunk in the
``core_clk`` tree, which switches on every edge: 15 to 37 buffers against 8 to 10 without it. Without the hold register
the clock multiplexer drives two or three BUFx12 branches; with it, the first level has four to nine branches, behind a
root buffer in all builds but run 052's, and in most of them chains of single buffers ahead of gates and leaves balance
the trunk to the deepest gated branch. Which branch ends deepest changes with placement, so the trunk's power moves by
up to 0.09 mW from one build to the next, and the other rows move within that spread. Beside the trunk the hold register
had its own 256-bit copy of the return register's select (AO32 cells, 0.039 mW), hold cells on its inputs from
``ret_rdata`` as well as on the return register's (595 on the framer's inputs against 303 without it), and heavier port
buffers.

The repair. The hold register is loaded only while it is empty, when the select passes the return at the pins, so it now
takes the select's output, which is kept as one net. Synthesis builds one select per bit for both registers, and hold
repair pads one path. ``make bench-chan`` and ``make bench-chan-verilator`` pass (depths 12 and 8, seeds 1 to 3).

.. list-table::
   :header-rows: 1

   * - Build of the repaired RTL
     - Window (mW)
     - Clock buffers (mW)
     - Hold cells
     - Ungated core_clk trunk: buffers, levels, mW
   * - the select not kept (synthesis copies it for each register)
     - 4.646
     - 0.643
     - 1,100
     - 24, 4, 0.157
   * - the select kept (commit 2c72747; the partition of run 053)
     - 4.650
     - 0.694
     - 1,050
     - 37, 4, 0.211
   * - the same, placement seeds 2 and 3
     - 4.621, 4.638
     - 0.634, 0.654
     - 974, 1,034
     - 22, 4, 0.153; 16, 3, 0.132

Tried on the tree and not kept, each on the repaired RTL: a skew limit of 62 ps in place of 40 (seed 1: the same tree;
seed 2: 4.683 mW), ``-no_insertion_delay`` (seeds 1 and 2: skew 141 ps, 1,613 and 1,852 hold cells, 4.701 and 4.751 mW),
and BUFx8 leaves (seeds 1 and 2: 4.666 and 4.688 mW).

Run 053's partition is this RTL at the flow's one seed: 4.650 mW over the window, 0.008 mW over release 1.4's 4.642 mW
and 0.062 mW over the 10% goal of 4.588 mW, and 3.910 mW over the whole run, within the 3.95 mW share. Against run 052
the hold cells fell from 1,546 to 1,050 (0.214 to 0.155 mW), the port buffers from 0.233 to 0.218 mW and the synthesized
logic from 0.955 to 0.942 mW, while the clock buffers rose from 0.651 to 0.694 mW: this placement's ungated trunk has 37
buffers in four levels (0.211 mW) against run 052's 16 in two. The window goal stays open in ``signoff/pending``.

Flat hold at FF with coupling
-----------------------------

Traced on run 052's layouts with a scratch session of the flat check: the path from ``rx_data2[117]`` reads 42.1 ps
without coupling and -0.6 ps with it. The partition's input cell, an HB1xp67 that hold repair made of its port buffer,
loses 13.5 ps, the register's hold time grows by 19.4 ps and the top's port buffer loses 3.6 ps; over u_chan2's 128 data
bits the mean falls from 55.9 to 10.3 ps. The top on the partitions' views reads at least 38.8 ps at those pins, because
the views carry no coupling, so its repair adds nothing there: 15 ps more hold uncertainty on the partitions' ``rx_clk``
pins in the clock-tree and ECO stages left both stages' hold cells unchanged (1,151 and 112).

The repair. The top's clock-tree stage puts a delay cell on each ``rx_data``, ``rx_valid`` and ``rx_sof`` pin of the
four copies (520 cells, dont_touch), beside the scan inputs' delay cells. As HB2xp67 cells, on run 052's partition with
the top rebuilt, the same session read +19.2 to +20.1 ps with coupling on the four channels' receive input registers.

The first clean build (commit c7fe77a) failed at the top. Sign-off's clock check failed on the slew at the ``ctl_clk``
divider's clock pin (63.6 ps at TT against 60), and the project's checks on ``ctl_clk`` insertion (493.7 ps against
420), the hold share (11.46% against 7%) and flat timing with coupling (setup -66.4 ps, hold -22.6 ps at SS). The
partition's new views had moved the top's placement, and its ``core_clk`` tree put BUFx4 repeaters on the trunk's 100 um
runs to the north registers, 107 ps a stage: the top's registers came out at 480 to 498 ps against 375 to 410 ps in run
052, the partitions were levelled 130 ps later, and hold repair padded the rest. Built again from the clock-tree stage
on the same placement: without BUFx4 among the tree's cells the registers sit at 366 to 405 ps (levelled at 392 ps),
against 438 to 478 ps with a 50 um limit on the distance between the tree's cells and 424 to 452 ps with both. The tree
is now built of BUFx8 and BUFx12 alone. With the receive inputs' cells as HB2xp67 the top's hold share then read 7.17%;
as HB1xp67 (30.3 um² for the 520) it reads 6.96%, and flat hold with coupling on the receive input registers +7.2 to
+10.2 ps on the four channels (+39.1 to +41.8 ps without coupling). That is commit 3bf8bbc.

On that layout the flat check with coupling has one other miss: -2.7 ps at FF on ``u_chan2/u_framer.word_low[95]``, with
six endpoints failing, all in ``u_chan2`` and ``u_chan3``. The path lies inside the partition: the shift from
``word_high`` into ``word_low``, from the capture gate's branch of the tree into the low gate's, 39 ps later. It reads
+20.3 ps without coupling in every copy; with coupling the register's hold time reads 26.1 ps in ``u_chan2`` (7.6 ps
without) and 13.2 ps in ``u_chan0``, whose same path reads +10.3 ps. The partition alone with coupling reads +0.5 ps at
FF. Two mends of the partition's ECO stage were built with the top from the partition's views: 10 ps more hold
uncertainty on ``word_low``'s clock pins while hold is repaired (18 more hold cells), and a delay cell on the shift
input of each of the 128 selects ahead of ``word_low``. The second took that path to at least +0.5 ps flat. Each changed
the partition's views slightly (the clock latency by 0.3 ps, tables of the timing model, the abstract's shapes near the
edges), which moved the top's placement again: the tops read hold shares of 10.10% and 10.77%, with the partitions
levelled 2 and 17 ps after the top's registers, and in the first hold repair made delay cells of the ports' buffers on
``arr_wdata``, ``arr_rdata`` and ``rx_data``; the second also read flat setup with coupling of -6.0 ps at SS. Neither is
applied; the second is kept as ``flow/mbr_chan/shift_hold.patch``, which applies to commit 3bf8bbc and which neither the
build nor CI runs.

Sign-off and the project's checks
---------------------------------

Run 053 took 99 minutes from the clean clone to the end of the drop sweep.

.. list-table:: Run 052 and run 053
   :header-rows: 1

   * - Figure
     - Run 052
     - Run 053
   * - Partition cells synthesized, outline at the floorplan
     - 11,444, 58.3%
     - 11,545, 58.5%
   * - Partition power, window / whole run (mW)
     - 4.720 / 3.953
     - 4.650 / 3.910
   * - Partition setup / hold (ps)
     - +127.7 / +7.1
     - +114.2 / +11.8
   * - Top setup / hold (ps), estimates
     - +138.8 / +15.8
     - +161.4 / +15.2
   * - Top power, window / whole run (mW)
     - 72.947 / 65.085
     - 72.705 / 64.935
   * - Hold buffers, partition / top
     - 4.65% / 5.45%
     - 3.42% / 6.96%
   * - Flat with coupling, setup at SS / hold at FF (ps)
     - +4.7 / -0.6
     - +22.4 / -2.7
   * - Flat with coupling at FF, receive input registers (ps)
     - -0.6 to +2.0
     - +7.2 to +10.2
   * - Top core_clk insertion / skew at SS (ps)
     - 420.0 / 53.3
     - 422.8 / 64.4
   * - Mutants caught, partition / top (all, control)
     - 29/30, 19/20 / 28/30, 20/20
     - 29/30, 19/20 / 28/30, 20/20
   * - Drop, top VSS / VDD (40 um map, unmoved)
     - 0.708% / 0.543%
     - 0.707% / 0.541%

The partition is SIGNOFF OPEN on its power goal alone (27 passed) and the top SIGNOFF OPEN on its check of levels alone
(28 passed); both lock checks passed. Every project check passes but ``make check-xtalk`` (the flat hold at FF above):
flat timing, clocks, cell shares and the checks' own bad inputs (15 of 15), scan shift through the 4 and 20 chains on
the placed and routed netlists, ``make xcheck`` and ``make xcheck-core-reset``, the worst paths, the spare cells, the
bench in four states (21 runs), the partition bench (6 runs), the bench's deliberate faults and the 12 hand mutants, the
power window and the drop sweep (100 positions, VDD at most 1.063% and VSS 0.900% on the 40 um map). The four mutant
survivors (partition 20 and 92, top 0 and 21) sit in the hold register and its control, which the top-level bench never
fills; a copy of the RTL with each of them failed all six runs of ``make bench-chan-verilator``, a scratch check that
was not kept. Coverage misses the same lines (``mbr_tx_framer`` 84 to 87, branches 101 and 102).

In the same clone afterwards: ``make handoff handoff-check test-handoff-check`` (130 checks passed, boundary slacks
within 0.75 ps of the top's own, each damaged copy caught) and ``make drc-draws-mbr_chan`` with seeds 1 and 2 (at least
51 of the 55 windows judged over those draws and the sign-off run's, no marker). Not run on this layout: ``signoff run
--release`` (the partition's goal is open, so both levels fail it), DRC draws at the top beyond its sign-off run's own
(115 of 572 windows), and ``make model`` (the models did not change).

Excerpts: ``053-mbr_chan-signoff.txt``, ``053-mbr_top-signoff.txt``, ``053-project_checks.txt``,
``053-power_split.mbr_chan.txt``, ``053-power_split.mbr_top.txt``, ``053-ir_sweep.txt``, ``053-handoff_check.txt``,
``053-drc_windows.mbr_chan.txt``.
