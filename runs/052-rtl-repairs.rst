RTL repairs and SRAM corner views
=================================

Release 1.4's RTL had four faults, each shown at the pins, and its SRAM timing rested on a derate much narrower than
the kit's own spread between corners. The repairs and the SRAM views were made together, both levels were laid out
again from RTL, and ``make signoff SIGNOFF_CORES=6`` ran on a clean clone of commit 48495fa beside the locked limits
with an empty build folder (run 052, 104 minutes). An earlier pass of the same target in the working tree, at
commit 06d0fef, was stopped in its project checks, after a CI rehearsal of that commit had failed the partition flow's
constraint check (below); its layout differs only by the partition's reset constraints. Every step of run 052 ran; the target ended with an error only because ``make
check-xtalk`` failed (below), and every other project check passed, the drop sweep's 100 positions among them (VDD at
most 1.064% and VSS 0.901% on the 40 um map).

Faults and repairs
------------------

Queued returns at a transmit reset. ``mbr_return`` ended the discard at the first ``ret_ready`` high after the
release, discarding one return per cycle, so a queue longer than that window outlived it. The new bench run
``tx_reset_queue`` stops ``tx_clk0`` until all 32 tags wait and then takes a minimum-length transmit reset. On release
1.4's RTL 16 stale returns (tags 24 to 7) left from 19.5 ns after the release. The discard now lasts until
``ret_ready`` is sampled high with the queue empty, and the run passes: DISCARD_COUNT reads 28, and every reused tag
returns the right word. When the reset falls 0.8 ns or more after a ``tx_clk0`` edge it reads 27, because the partition,
whose ``ret_ready`` now falls at the fifth core edge, takes the return that the top had on the bus before it saw the
reset, and that return is lost inside the partition, as the Interface chapter allows. Every run also checks that a
return sent after a transmit reset leaves within 40 core cycles of the later of its last flit and the release; the
largest figure seen is 30.35 cycles (``tx_reset``).

Two returns close together at the partition. ``mbr_tx_framer`` loaded its return register at every take, so a return
taken one to three cycles after the previous one overwrote it while the frame was written. The new partition bench
(``make bench-chan``) fails on release 1.4's RTL in both simulators, first with the design's assertion, then with
wrong data and CRC (``return 0 (tag 0): CRC 0x2f6c where 0xb349 is due``). A one-entry hold register now takes such a
return, and ``ret_ready`` is low while it is full. The first version reserved the transmit FIFO's frame slot at the
take, one cycle earlier than before; the bench's stretch at one return every four cycles with ``tx_clk`` jittering
across the core edge then read ``ret_ready low in 56 of 480 cycles``. The slot is reserved as the frame starts, as
before, and a loaded return waits for a free slot; all six runs pass in both simulators.

The ``ctl_clk`` divider at power-up. Its one clear waits for ``reset_seen``, a register without a reset, so a part
whose ``reset_seen`` powers up set keeps the divider's power-up phase. No register's state is known in a reset held
low from power-up, so that reset cannot be told from a later reset of every domain, in which ``ctl_clk`` must keep
running: a divider cleared from every power-up state would stop in every later core reset, which the bench's
``ctl_clk_out`` check forbids. It is not repaired. ``make power-up-divider`` (``ctl_clk_out`` high after the third
core edge from a start with the divider low) and ``make xcheck-divider`` (nine control outputs unknown from 0 ns to
the end) fail on both RTLs and are listed in ``signoff/pending``.

Reset copies. The reset synchronizers cleared asynchronously, so a reset falling inside a cycle reached the data inputs
of flops whose fan-out lies outside that reset. Every synchronizer now takes both edges on its own clock. The logic
takes a reset at the third edge after the fall, and releases as before. The bench's reset checks moved to that edge
(array commands, ``tx_valid``, the AXI4-Lite outputs, ``ctl_clk_out``'s irregular period, counter reads), and the
new runs ``core_reset_edge`` and ``ctl_reset_edge`` fail on release 1.4's RTL (14 and 8 failed checks) and pass. With
synchronizers that leave their power-up state for two edges, ``make bench-starts`` stopped in 15 of its 30 runs at
pointer and queue assertions; those assertions moved to ``mbr_chan`` and ``mbr_top``, where the reset at the pins
is seen, and all 30 pass. Survivor 92 (``read_valid`` never cleared) is now caught by ``reset_min`` and
``write_reset``, so ``proof_read_valid``, whose claim fails, runs only when named.

SRAM corner views. ``make sram-views`` scales the kit's typical view of ``fakeregfile_128x64`` by
BUFx4_ASAP7_75t_R's spread (SS 1.258 to 1.587, FF 0.682 to 0.780 of typical): delays by the middle, checks by the top
and 10%, with a 12% derate on the macro in the constraints. The read clock-to-output at SS is 310 ps before the
derate, against 218 ps in the typical view.

Layout
------

The hold register took the partition's outline at 58% to 100.386 by 48.384 um, 4,857.1 um², over its 4,850 um² goal.
``RX_FIFO_DEPTH`` went from 14 to 12, the plan's value, and the floorplan now stops the width at the goal, so the
partition is 100.224 um wide (4,849.2 um²) at 58.3%. The flow's constraint check then failed on the five reset
synchronizers' data pins, which no longer sit behind an asynchronous clear, as unconstrained endpoints; the partition's
resets take an input delay on their domain's clock, with the same bound, and in shift they are held inactive, as at
the top. The scan-input pad list of the top's ECO named release 1.2's layout and is empty.

.. list-table:: Release 1.4 (run 051) and run 052
   :header-rows: 1

   * - Figure
     - Run 051
     - Run 052
   * - Partition die (um²)
     - 4,846.6
     - 4,849.2
   * - Partition cells synthesized
     - 11,161
     - 11,444
   * - Partition power, window / whole run (mW)
     - 4.642 / 3.890
     - 4.720 / 3.953
   * - Partition setup / hold (ps)
     - +128.0 / +10.9
     - +127.7 / +7.1
   * - Top setup / hold (ps), estimates
     - +120.7 / +15.5
     - +138.8 / +15.8
   * - Top power, window / whole run (mW)
     - 72.490 / 64.719
     - 72.947 / 65.085
   * - Hold buffers, partition / top
     - 4.02% / 6.59%
     - 4.65% / 5.45%
   * - Flat with coupling, setup at SS / hold at FF (ps)
     - +9.8 / +1.1
     - +4.7 / -0.6
   * - Top core_clk skew at SS (ps)
     - 69.0
     - 53.3
   * - Mutants caught, partition / top (all, control)
     - 30/30, 20/20 / 30/30, 18/20
     - 29/30, 19/20 / 28/30, 20/20
   * - Drop, top VSS / VDD (40 um map)
     - 0.707% / 0.543%
     - 0.708% / 0.543%

Misses and what was not run
---------------------------

- The partition's power goal: 4.720 mW over the window against 4.588 mW, and 3.953 mW over the whole run against the
  3.95 mW share. The repairs together cost 0.078 mW over the window; the changes were not measured one by one.
- ``make check-xtalk``: flat hold at FF with coupling -0.6 ps on ``u_chan2/u_rx_fifo.in_data[117]``, a path from
  ``rx_data2[117]`` through the top's port buffers, 13.3 ps without coupling; the coupling terms take 11 to 14 ps of
  every channel's worst input-register hold. The working-tree pass had read -6.9 ps there and flat setup -6.4 ps on
  ``tx_data1[125]``; this layout reads +4.7 ps flat setup. Not fixed: a delay cell on that bit at the top or more hold
  margin in the partition's ECO are the candidates.
- The four mutant survivors (partition 20 and 92, top 0 and 21) all sit in the hold register and its control, which
  the top-level bench that sign-off runs never fills. A copy of the RTL with each of them fails all six runs of
  ``make bench-chan``. Coverage misses the same four lines and two branches.
- ``make power-up-divider`` and ``make xcheck-divider`` fail, as designed (above).
- ``make handoff handoff-check test-handoff-check`` ran in the same clone after the target: 130 checks passed,
  boundary slacks within 0.88 ps of the top's own, and each damaged copy caught.
- ``signoff run --release`` in the same clone: the partition SIGNOFF FAIL (28 passed, failed: goals), the top
  SIGNOFF FAIL (29 passed, failed: levels), because the partition's power goal is open.
- ``make drc-draws-mbr_chan`` with seeds 1 and 2: at least 50 of the partition's 55 windows judged, no marker.
- Not run on this layout: DRC draws at the top beyond its sign-off run's own (115 of 572 windows), and ``make model`` after
  its commit (it ran in the working tree on the same models: 10 checks pass, 15 counterexamples stop at their error).

The flat check's hold lines of the receive clocks at FF (``build/checks/xtalk_timing.flat.FF.txt``):

.. code-block:: text

   mode   check  clock        endpoints   plain ps coupled ps   change  failing  worst endpoint with coupling
   func   hold   rx_clk0           3431       13.3        1.4    -11.9        0  u_chan0/u_rx_fifo.in_data[105]$_DFF_P_/D
   func   hold   rx_clk1           3431       13.3        2.0    -11.3        0  u_chan1/u_rx_fifo.in_data[117]$_DFF_P_/D
   func   hold   rx_clk2           3431       13.3       -0.6    -13.9        1  u_chan2/u_rx_fifo.in_data[117]$_DFF_P_/D
   func   hold   rx_clk3           3431       13.3        1.0    -12.3        0  u_chan3/u_rx_fifo.in_data[117]$_DFF_P_/D
