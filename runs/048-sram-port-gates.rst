SRAM port clock gates
=====================

Record 047 puts 43.1 mW of the top's 97.7 mW over the full-rate window on the eight SRAMs' clock pins, which run every
cycle while each port is enabled in about half of them. Commit 84aade5 gives each port its own clock gate, enabled by
the port's access (``mbr_sram_128x256``: ``read_enable`` and ``write_enable``, with ``scan_en`` as test enable), in
place of the BUFx8 that fed both clock pins of a macro. The partition is release 1.3's, unchanged. The top was built
from RTL to GDS in the working build, and sign-off ran slack, clocks, electrical and power on it.

Clock tree
----------

The gate does not serve where the buffer stood. The RTL's gate cell, an ICGx1, takes 203 ps into a 28 fF clock pin at
the slow corner (399 ps slew), where the BUFx8 took 88.5 ps into two pins; an ICGx4 takes 80.8 ps (106 ps slew), from
the Liberty tables at a 40 ps input slew. A first layout hung the sixteen gates, as ICGx4, on the nets above the
nearest leaves of the register tree, as the buffers had been. Fourteen of them landed on one net with wires of up to
50 um, which slowed it, and the routed SRAM pins came 59 to 125 ps behind the registers at the slow corner even after
the ECO stage had grown the gates to ICGx8DC; the ECO stage's step up the tree was not taken either, because its pin
query matched nothing.

The clock-tree stage now builds a branch of its own for the gates: a BUFx12 beside the ``core_clk`` multiplexer, one
BUFx12 for each SRAM group, and the group's eight gates 3 um from their pins. After the register tree and the
partitions' spine are levelled, one delay buffer ahead of each group's buffer brought the groups to 354.3 and 359.0 ps
against the registers' 366.0 ps. Once routed, every port's pin was 9.1 to 18.0 ps ahead of the registers at the slow
corner, so the ECO stage changed none.

Results
-------

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.3 (record 047)
     - SRAM port gates
   * - power_mw over the window
     - 97.737
     - 76.161 (-22.1%)
   * - power_mw over the whole run
     - 94.001
     - 68.584 (-27.0%)
   * - SRAM pin power over the window
     - 44.339
     - 22.799
   * - sixteen gates over the window
     - 
     - 0.125
   * - Sign-off setup and hold (views)
     - +146.9, +15.8 ps
     - +137.1, +8.3 ps
   * - SRAM clock pins against the registers (``make check-clocks``), SS/TT/FF
     - 58.2, 37.7, 30.4 ps
     - 39.0, 26.6, 25.7 ps
   * - Flat setup with coupling, SS; flat hold with coupling, FF
     - +13.1, +1.9 ps
     - +20.3, +1.7 ps
   * - Top hold share, final (``make check-cells``)
     - 6.22%
     - 5.29%

The window's figure alone meets the top's target of 83.08 mW, and the whole run's its 79.9 mW, with the partition
unchanged. Sign-off's slack, clocks, electrical and power checks passed (``048-mbr_top-signoff.txt``), and all twelve
crosstalk verdicts passed (``048-checks.txt``). The RA read address is no longer among the top's 20 worst setup paths
(``make worst-paths``); the worst with coupling at the top on the views is +105.9 ps, and flat +20.3 ps on a
partition's transmit output. The partition's runs that the top counted are those of record 047 (5.098 mW over the
window, 4.389 mW over the whole run).

Not covered: the whole sign-off run of this layout, the scan and four-state checks on its netlist, and the drop
sweep; these run with the release. The layout holds 30 spare-cell groups by the coverage rule of the spare-cell
script, against release 1.2's 23; the script now stops at 23.
