Partition power
===============

Record 047 puts release 1.3's partition at 5.098 mW over the full-rate window: registers 2.495 mW, clock buffers
0.885, synthesized logic 0.908, repair buffers 0.355, port buffers 0.192, hold buffers 0.165 and clock gates 0.097.
The partition was already gated where its registers hold (the FIFO entries, the read and capture registers), so the
work went to the clock trees, to the wide registers that still took every edge, and to the layout's own settings.
Each change was built from RTL or from its stage to GDS in a second working tree from commit 68bee56 and measured by
sign-off's power check over the window; the layout tool's own power estimate on the same window of channel 0's ports
only ranked ideas. The kept changes are commits 623cda1 and 0332191.

.. list-table::
   :header-rows: 1

   * - Change
     - Window (mW)
     - Kept
   * - Release 1.3 (record 047)
     - 5.098
     - 
   * - The receive FIFO's input register clocked only with ``rx_valid``; the transmit FIFO's output data clocked only to
       load a flit, to clear it after and in reset (one gate each, test enable from ``scan_en``)
     - 5.003
     - yes; ``tx_data`` fell from 0.242 to 0.165 mW, while ``rx_valid`` was high in every cycle of the window, so the
       input gate pays only outside it
   * - The layout tool's own clock-power option
     - not measured
     - no; global placement came out the same, byte for byte
   * - The layout tool's own activity-driven placement, with a VCD of ``u_chan0``'s ports
     - 5.116
     - no
   * - Global placement at density 0.80 in place of 0.68, on the gates
     - 4.947
     - yes; 0.85 and 0.92 read worse on the estimate, and 0.92 overflowed more
   * - No ``ICGx*DC`` clock gates, on the gates: repair had sized most of the FIFO's gates up to ICGx8DC, whose clock
       pin takes 6.4 fF against 2.2 fF and switches on every edge, open or not
     - 4.896
     - yes
   * - Density and gates together
     - 4.810
     - yes
   * - Clock-tree leaves of up to 64 registers within 90 um (about 18 before), on those
     - 4.709
     - yes; 40 within 60 um gave 4.744
   * - ``set_opt_config -spend_slack 1``, on those (the final layout)
     - 4.642
     - yes
   * - ``-area_per_power 1`` without a VCD; another placement seed; a clock slew aim of 50 ps or BUFx6f among the
       tree's buffers; a hold margin of -15 ps at the clock-tree stage
     - estimate only, +0.04 to +0.10 mW or no change
     - no

The final layout gives 4.642 mW over the window, 8.9% below release 1.3, and 3.890 mW over the whole run, 11.4%
below; the goal of 10% over the window (4.588 mW) is missed by 0.054 mW, and the whole-run share (3.95 mW) is met.
Over the window the clock buffers fell from 0.885 to 0.578 mW (228 cells against 337), the registers from 2.495 to
2.398 mW and the repair buffers from 0.355 to 0.304 mW. What limits the figure now is the receive FIFO: its 14 entries'
shared data input toggles with every flit (0.613 mW), its read register (0.298 mW) and its input register (0.247 mW)
take every flit at full rate, and 675 hold cells on ``rx_data`` (0.126 mW) serve the input budget's zero minimum
delay. A second input register ahead of the FIFO, loaded on alternate flits, would halve the entries' input toggles
for an estimated 0.2 mW, but its 129 flops would take the outline to about 4,944 um2, over the 4,850 um2 goal, so it
was not built. The goal is listed pending in ``signoff/pending`` with this figure.

The final layout gave SIGNOFF PASS in a sign-off run with ``--record`` (28 checks passed; ``050-mbr_chan-signoff.txt``):
setup +128.0 ps, hold +10.9 ps, static drop 0.117%, mutants 30 of 30 and 20 of 20, line and branch coverage 100%. The
outline followed the synthesized area up one site, to 100.170 x 48.384 um (4,846.6 um2 against the 4,850 um2 goal),
and the placed cell area fell from 2,948.5 to 2,901.2 um2. The project's checks passed on it: skew 27.5, 37.9 and
7.9 ps for ``core_clk``, the receive and the transmit clocks at SS, insertion within limits, hold share 4.02%, SLVT
1.78%, scan shift through the four chains on the placed and routed netlists, the four-state check, the equivalence of
the netlist to its RTL, the bench, its faults and the 12 hand mutants (``late_fifo_word.patch`` rebased). Spare cells
at 2% of the partition's cell area would need about 100 um2 more outline, so it has none.

Excerpts: ``050-power_split.mbr_chan.txt``, ``050-mbr_chan-signoff.txt``.
