Release build 1.4
=================

Release 1.4 is an all-layer revision that carries release 1.3's function at lower power (Architecture chapter,
section Release 1.4). Its changes were each measured on a layout before they were kept (records 047 to 050). This
record gives the release build, the two misses that the first one found, and what changed for them.

First release build
-------------------

``make release SIGNOFF_CORES=6 IR_SWEEP_PARALLEL=8`` ran on a clean clone of commit d93d708 with an empty build folder,
on a new machine whose build cache was empty. The partition's layout came out with the checksums of record 050's
working tree (the same figures to the last digit: 4.642 mW, setup +128.0 ps, hold +10.9 ps). The top, now built with
release 1.4's partition for the first time, failed two project checks:

* ``make check-xtalk``: flat setup with coupling at SS -4.5 ps on the RA read address (two ends,
  ``u_ra.g_slice[2].u_macro/raddr_in[1]`` and ``g_slice[0]``), the path that design review row R26 names. The same
  path read +102.8 ps plain, +40.2 ps with coupling on the partitions' views and -4.5 ps with coupling flat. The ECO
  stage's hold repair had put a 64 ps delay cell (``hold6598``, HB2xp67) on the stem of that read address, because on
  the views, which is all that the repair sees, the path still had setup slack to give.
* ``make check-cells``: the top's hold share 7.60% against its 7% bar (184.5 um2 of delay cells in 2,429.1 um2), up
  from 6.54% in record 049. The clock-tree stage levelled the SRAM groups 6 and 12 ps behind the registers, as its
  5 ps aim allowed with steps of about 27 ps, and its hold repair then padded 893 ends with 1,717 delay cells, most
  of them the SRAMs' write data and address inputs from ``u_accept`` and ``u_array_pipe``.

Every other step passed: both sign-off runs (the partition OPEN on its power goal alone, the top OPEN on the check of
levels alone, because the partition's run is OPEN), flat timing, the clock and scan checks, the spare cells, the
bench with its faults and mutants, the power steps, the hand-off and its integration check. The build was stopped
during its release-bar runs once the fix below was found.

Trials
------

Each trial rebuilt the top from its changed stage in a working tree, from the first build's partition and views, and
was judged by ``make check-cells``, sign-off's parasitics and slack (``--only parasitics,slack``) and ``make
check-xtalk`` flat.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold share
     - Flat setup with coupling, SS
   * - ECO: the SRAM clock pins take 45 ps more setup uncertainty while setup and hold are repaired
     - 7.60%
     - +4.9 ps (a transmit port)
   * - the same, and delay cells recovered down to 12 ps to spare instead of 17 ps
     - 7.48%
     - not run
   * - the same with 14 ps
     - 7.54%
     - not run
   * - Clock-tree stage: SRAM groups within 25 ps ahead of the registers (three delay buffers where four stood), with the
       ECO change above
     - 6.59%
     - -26.7 ps on ``tx_data3[83]``, -6.7 ps on the enable of a write port's clock gate
   * - The same, with the SRAM port gates' clock pins in the ECO's setup uncertainty and 105 ps more setup uncertainty
       on the PHY clocks during repair
     - 6.59%
     - +9.8 ps (``rx_clk3``); SRAM read address +18.1 ps

The delay cells are bound to the SRAM clock: with it earlier the clock-tree stage padded 1,279 ends' worth of cells
instead of 1,717, and the recovery of delay cells alone gave back less than a fifth of what the bar needs. The flat
reading takes 80 to 130 ps more of the PHY ports' paths than the top on its views, most of it on the partitions' own
nets, which their views carry without coupling; the top's share of such a path (its port buffer and wires) changes
with every layout, and the first trial with the earlier SRAM clock lost 31 ps there. The ECO stage now keeps that
share: while it repairs setup and hold, the PHY clocks carry 135 ps of setup uncertainty instead of 30 ps and the SRAM
clock pins and their gates 75 ps, so that hold repair takes no setup slack that the flat reading needs, and setup
repair sized 58 cells (57 of them to a faster threshold voltage) to meet it. Commit 73efa8d holds both changes.

Release build
-------------

``make release SIGNOFF_CORES=6 IR_SWEEP_PARALLEL=8`` ran at commit 5e00e38 on a clean clone beside the locked limits,
with an empty build folder, in 178 minutes. Beside it ran a rehearsal of CI (its first hour), the last trial's sign-off
run and checks, and further DRC draws, in a working tree. The partition's ``final.gds`` has the checksum of the first build's, and the top's ``final.def`` and
``final.gds`` those of the last trial above, so the trials' figures hold for the release.

.. code-block:: text

   signoff run --record:
   SIGNOFF OPEN mbr_chan (not signed off): 27 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF OPEN mbr_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
   signoff run --release:
   SIGNOFF FAIL mbr_chan (not signed off): 28 passed; failed: goals; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF FAIL mbr_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

The partition's one open item is its power goal, 4.642 mW over the window against 4.588 mW, which ``signoff/pending``
lists with its reason (record 050); under ``--release`` nothing may be open, so it fails there. The top meets its
goals (72.490 mW over the window against 83.08 mW) and every check of its own; its check of levels reads the
partition's run, which is OPEN, and takes only a run that passed.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, hold (ps)
     - Power, window and whole run (mW)
     - Static drop
     - Hold buffers
   * - Partition
     - +128.0, +10.9
     - 4.642, 3.890
     - 0.117% (VDD)
     - 116.7 um2, 4.02%
   * - Top
     - +120.7, +15.5
     - 72.490, 64.719
     - 0.707% (VSS) on the 40 um map
     - 158.6 um2, 6.59%

The project's checks (``051-project_checks.txt``):

.. code-block:: text

   flat setup / hold SS, TT, FF            +122.4 / +34.2, +20.1, +10.9 ps, 0 nets without parasitics
   crosstalk, coupled (12 verdicts pass)   partition setup +49.3, hold +24.0, +13.0, +3.3 ps
                                           top setup +60.8, hold +40.7, +26.7, +13.9 ps
                                           flat setup +9.8, hold +20.4, +11.1, +1.1 ps
   scan inputs within 3 ps of hold         none (make xtalk-hold-pins, in the working tree on the same layout)
   core_clk insertion, skew (level) SS     419.9, 69.0 (69.0 at the top, 27.5 in a partition) ps
   ctl_clk, rx, tx insertion / skew SS     371.4 / 2.0, 286.1 / 37.9, 221.6 / 7.9 ps
   SRAM clock pins with the registers      21.3 to 22.9 ps ahead of the mean, within 69.0 ps at SS
   hold buffers, SLVT                      partition 4.02 %, 1.78 %; top 6.59 %, 0.82 %
   spare cells                             23 groups, 506 cells; control registers 99.4 % within 20 um
   scan shift, placed and routed netlists  4 and 20 chains, 5,600 shift cycles each, no mismatch
   four-state check                        41 control outputs known 64 core cycles after reset
   bench, faults, hand mutants             every run passes; 17 faults and 12 mutants caught
   hand-off check                          130 passed; boundary slacks within 0.89 ps of the top's own
   hand-off check on damaged views         4 caught (moved pin twice, renamed port, dropped arc)

Power over the whole run (``make power-whole``): the partition 3.890 mW and the top 64.719 mW, each partition
counted at 3.890 mW. Over the window the top's 72.490 mW are the partitions' 18.568 mW (4 x 4.642), the SRAMs' fixed
24.000 mW, their pins' 22.827 mW and the top's own cells' 7.096 mW (``051-power_split.mbr_top.txt``).

Drop sweep and currents
-----------------------

Sign-off's ir check ran at every position of both bump maps, eight cases at a time, beside the rest of the build
(``051-ir_sweep.txt``). All 100 passed: on the 40 um map VDD 0.495 to 1.063% and VSS 0.419 to 0.899% over 64
positions (unmoved 0.543 and 0.707%), on the 25 um map VDD 0.498 to 0.604% and VSS 0.411 to 0.731% over 36, against
1.75%; release 1.3 reached 1.519% (VDD, 40 um map), and the lower power of release 1.4 lowers every position. The most
loaded pad of the unmoved 40 um map carries 16.85 mA (VDD) and 25.11 mA (VSS), and no strap more than 0.97 mA per um of
width; the kit gives no limit, so these are not judged.

Not covered
-----------

* Neither level is signed off under ``--release``: the partition's power goal is missed and listed pending, and the
  top's check of levels follows it.
* The DRC check judged the windows of its own draws only: on release 1.4's layouts, with further draws in a working
  tree on the same GDS, at least 48 of the partition's 55 windows (seeds 1 and 2) and at least 157 of the top's 572
  (seed 1), no marker (``051-drc_windows.mbr_chan.txt``, ``051-drc_windows.mbr_top.txt``). Release 1.2's 353 windows
  were judged on its own layout; the further draws were cut short to leave the release build its cores.
* Only one top layout with release 1.4's partition and the final flow was built; the trials of this record
  changed one stage each and were not repeated with other seeds.

