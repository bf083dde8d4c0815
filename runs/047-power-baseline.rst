Power baseline of release 1.3
=============================

Release 1.4 lowers power on an all-layer revision, so its targets are set against release 1.3's layouts as measured by
sign-off's power check at TT on the workload run. The layouts were taken from the build cache, not rebuilt: the
partition's ``build/mbr_chan/final.gds`` and the changed top's ``build/eco/mbr_top/final.def`` have run 046's
checksums. The top's baseline configuration is release 1.3's ``signoff/mbr_top_eco.toml`` with the window added, written
into the build folder; the partition's is the committed ``signoff/mbr_chan.toml``. Commits 68bee56 (window and
targets) and dc27360 (release 1.3 folded, the same RTL and bench as release 1.3's patched copies).

Window
------

The workload run spends its first 255 cycles on power-up, reset and register set-up, then sends at full rate on all
four channels, and ends with the drain and the final register reads. The bench measures the access rate over 2,000
cycles that start at cycle 255. ``make power-window`` binds a probe into the bench's build as sign-off makes it (with
the same simulator) and prints the core clock edges that open and close that window: 256 and 2256 ns of the 2,738 ns
run. Both configurations carry these times as ``[power] from_ns`` and ``to_ns``, and the target fails where one
differs. The four-state simulator, from its random power-up, put the same cycles at 255 and 2255 ns; the window follows the
build that sign-off's power check runs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run (mW)
     - Window (mW)
     - Target over the window
     - Whole run at the same share
   * - Partition
     - 4.389
     - 5.098
     - at most 4.588 (10% below)
     - at most 3.95
   * - Top
     - 94.001
     - 97.737
     - at most 83.08 (15% below)
     - at most 79.9

The partition draws more over the window than over the whole run, because the window holds all the traffic. The top's
figure is the partitions at their own runs' figures (4 x 5.098 mW over the window), the SRAMs' fixed 3 mW each, the
SRAMs' pin power from their Liberty, and the top's own cells:

.. list-table::
   :header-rows: 1

   * - Top, over the window
     - mW
     - Share
   * - SRAM clock and data pins (eight macros, Liberty)
     - 44.339
     - 45.4%
   * - SRAM fixed power (8 x 3 mW)
     - 24.000
     - 24.6%
   * - Partitions (4 x 5.098)
     - 20.391
     - 20.9%
   * - Top's own cells
     - 9.007
     - 9.2%

Largest consumers
-----------------

* The SRAMs' clock pins. Each ``fakeregfile_128x64`` clock pin takes 1.345 pJ on each edge in its Liberty, and both
  ``rclk`` and ``wclk`` of all eight macros run every core cycle, so each macro takes 5.38 mW from its clock pins alone
  (43.1 mW of the 44.3 mW on the macros' pins). Over the window each port's enable is high in about half the cycles
  (``ren_in`` 0.50, ``wen_in`` 0.49 of the time), so a gate on each port's clock can save about half of this. The plan's
  estimate of about 40 mW is confirmed.
* The partition's registers (2.15 mW of 4.39 over the whole run), above all the receive FIFO's (1.07 mW): its 14 gated
  entries of 130 bits see their shared data input toggle every cycle (0.51 mW), and its read register and input
  register of 128 bits each are clocked every cycle (0.24 and 0.23 mW). The transmit FIFO's output register takes
  another 0.23 mW.
* The partition's clock buffers (0.83 mW in 337 cells, of which the 101 BUFx8 leaves take 0.49 mW), its synthesized
  logic (0.74 mW) and its repair buffers (0.29 mW).
* The top's own registers (4.0 mW over the window): the return queues' 896 entry bits, clocked every cycle though an
  entry loads only on a push (1.02 mW), the status block's 32 counters of 16 bits, clocked every cycle though each
  counts only its events (0.62 mW), and the 256-bit data registers of the write and read paths (about 0.3 to 0.4 mW
  each, already gated by their loads).

Leakage is small at TT: 0.008 mW in the partition and 1.04 mW at the top, of which 1.03 mW is the macros'.

Excerpts: ``047-power_split.mbr_chan.txt`` and ``047-power_split.mbr_top.txt`` (``scripts/power/power_split.py`` on
each run's ``power/instances.tsv``).

Not covered: the partition's window run (``signoff run signoff/mbr_chan.toml``, whole) passed every check but
``record``, whose recorded power_mw was the whole run's 4.389; the top's power check counts the partition by that run.
