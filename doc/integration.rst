Integration
===========

jhelum-mbr is delivered as one L-shaped hard block, ``mbr_top``, that contains four copies of the hardened channel
partition ``mbr_chan`` and eight SRAM macros. It abuts the four PHY channels on its west edge and the array sequencer in
the notch at its southeast corner, and it reaches the chiplet manager across the die on its north edge.

Hand-off views
--------------

The table lists the views that chip integration takes from the block. Those marked as not yet built are described as
they are planned, and no make target writes them yet.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Contents
     - Built by
   * - Layout (GDS)
     - ``mbr_chan``, ``mbr_top``
     - the partition alone, and the top with the partition's layout copied into its cell, so that no library cell is
       read twice (the kit has no layout of ``fakeregfile_128x64``, whose cell stays empty)
     - ``make mbr_chan-gds mbr_top-gds``
   * - Abstract (LEF)
     - ``mbr_chan``
     - outline, signal pins, supply pins and routing obstructions (the partition's supply pins are its M6 straps)
     - ``make mbr_chan-views``
   * - Abstract (LEF)
     - ``mbr_top``
     - the L with the notch cut out, obstructed on every layer
     - not yet built
   * - Timing model (Liberty)
     - ``mbr_chan``
     - one file for each of the slow, typical and fast corners, each written in a session with that corner alone and from
       constraints without driving cells, so that clock-to-output and hold figures belong to the corner, and the mean
       clock arrival behind each clock pin at that corner, to which the top's trees are balanced
     - ``make mbr_chan-views``
   * - Timing model (Liberty)
     - ``mbr_top``
     - one file for each corner, written as the partition's are
     - not yet built
   * - Netlist and parasitics
     - ``mbr_chan``, ``mbr_top``
     - final Verilog netlist, and SPEF from the flow's own extraction (sign-off extracts every corner in
       its own run); SPEF files for each corner are not yet written as views
     - ``make mbr_chan-route mbr_top-route``
   * - Constraints (SDC)
     - ``mbr_chan``, ``mbr_top``
     - one file for each mode, ``func`` and ``shift``, in ps and fF
     - committed under ``constraints/``
   * - Pin order
     - ``mbr_chan``, ``mbr_top``
     - every pin with its edge, layer and position, as the floorplan placed it
     - not yet built
   * - PHY channel black box
     - outside
     - LEF, Liberty and model of one PHY channel's side of the interface as the bridge sees it
     - not yet built
   * - Array sequencer black box
     - outside
     - LEF, Liberty and model of the sequencer's side of the array port, with the timing of the Interface chapter
     - not yet built

The partition's abstract keeps its real shapes within 1 um of the edge, where the top's wires reach the pins, and
closes the rest of every layer in use. Every pin shape is cut out of the obstructions, and the metal that touches a
signal pin inside the partition is given to that pin, because the abstract writer lists a pin's own metal among the
obstructions and the top's router would otherwise find no access point on it.

The partition's timing views carry its scan arcs as well as its functional ones. They are written from the functional
constraints without the driving cells and without the case analysis on ``scan_mode`` and ``scan_en``, with ``scan_clk``
defined at its 10 ns period, so that the top's shift mode times the paths through the partitions. A view cannot show
that the partition gates its scan outputs with ``scan_mode``, so the top's functional constraints take those outputs
as constant 0 and hold ``scan_clk`` low.

Timing through the SRAMs rests on their typical-only Liberty with a 10% derate, so those figures in the top's views are
estimates until a characterized memory is available.

Abutment
--------

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Edge
     - Pins
   * - PHY channel *i*
     - west, at ``u_chan``\ *i*, with ``u_chan0`` at the south
     - ``rx_*``\ *i* and ``tx_*``\ *i* on M4 and M6, level with the partition's own pins, which stand 4.32 um in
       from the edge, with a buffer at each port between the two
   * - Array sequencer
     - notch west edge, x = 129.276, from the inside corner down
     - ``arr_cmd_*`` on M4, one every 0.144 um from y = 111.852 (``arr_cmd_valid``) to 107.676
   * - Array sequencer
     - notch north edge, y = 112.05
     - on M5, one every 0.144 um: ``core_clk`` at x = 132.444, then ``arr_wvalid`` and ``arr_wdata`` under the
       write-staging SRAMs up to x = 169.452, then ``arr_rvalid`` and ``arr_rdata`` under the read-alignment SRAMs from
       x = 174.396 to 211.26
   * - Manager, reset and test
     - north edge, east of the partition stack (x from 104.436)
     - ``axil_*``, ``ctl_irq``, ``ctl_clk_out``, ``ctl_rst_n``, ``core_rst_n``, ``scan_*`` on M5 and M7, placed after
       the power grid and clear of its upright straps

Positions are in um from the block's southwest corner, as placed by the top's floorplan, and the pin order file of the
hand-off gives every pin. The block is 213.246 by 250.02 um, with the notch from x = 129.276 um and up to y = 112.05 um
(Floorplan chapter, section Top outline). The notch is blocked for placement and routing on every layer, so the
sequencer may use all of it. The block's signals stay on M1 to M7, and the top routes its clock trees on M4 to M7. M8
and M9 carry the power mesh over the whole block, the partitions included.

Port budgets
------------

Each budget is a limit of the specification. The PHY budgets count from the edge of the port's clock at its pin, because
the PHY's clock and data meet at the bridge's west pins and the top has no registers of these clocks. Every other budget
counts from the mean arrival of the port's clock at the bridge's registers behind the port, not from the clock's edge at
its pin. An input delay of 350 ps means that the data at the pin is valid no later than 350 ps after the edge from which
the budget counts. A minimum of 0 means that it may change as early as that edge and no earlier. Output budgets are read
the same way.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, min and max
     - Output delay, min and max
     - Driver and load
   * - PHY receive
     - ``rx_valid``\ *i*, ``rx_sof``\ *i*, ``rx_data``\ *i*
     - ``rx_clk``\ *i*
     - 0, 350 ps
     -
     - BUFx4, 3 fF
   * - PHY transmit
     - ``tx_valid``\ *i*, ``tx_sof``\ *i*, ``tx_data``\ *i*
     - ``tx_clk``\ *i*
     -
     - 0, 350 ps
     - BUFx4, 3 fF
   * - Array sequencer
     - ``arr_*``
     - ``core_clk``
     - 0, 400 ps
     - 0, 400 ps
     - BUFx4, 3 fF
   * - Manager
     - ``axil_*``, ``ctl_irq``
     - ``ctl_clk``, and ``ctl_clk_out`` at the port
     - 0, 1,100 ps
     - 0, 1,100 ps
     - BUFx4, 10 fF
   * - Every port in shift
     - all
     - ``scan_clk``
     - 0, 4,000 ps
     - 0, 4,000 ps
     - BUFx4, 5 fF

The budgets of the array and manager ports count from the registers' clock, so they compose only if the chip's clock
tree delivers each clock to the neighbour's registers at the same mean arrival as to the bridge's. For ``core_clk`` the
sequencer's registers must be balanced to the bridge's, which the clock-tree stage brings to about 385 ps after the
``core_clk`` pin at the slow corner (Floorplan chapter, section Clock insertion and skew). The PHY budgets need no such
balance. A PHY that launches its data on the ``rx_clk``\ *i* edge that it forwards only has to meet the budget at the
pins, because the partition carries the delay of its own ``rx_clk`` and ``tx_clk`` trees on these paths and its hold
repair pads the rx inputs. Counted from the registers' mean arrival instead, the rx budget left every rx input of the
top 127 ps short of hold after the top's clock tree. The measured mean arrivals are in the sign-off reports of each
level and in the timing models.

AXI4-Lite is checked twice, once against ``ctl_clk`` at the register file and once against ``ctl_clk_out`` at its port,
with the same delays. The 1.1 ns each way must cover the wire across the die to the manager and back.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source and pin
   * - ``core_clk``
     - 1.0 GHz
     - chiplet PLL, notch north edge at the inside corner
   * - ``rx_clk0`` to ``rx_clk3``
     - 1.0 GHz
     - forwarded by PHY channel *i*, west edge
   * - ``tx_clk0`` to ``tx_clk3``
     - 1.0 GHz
     - PHY transmitter *i*, west edge
   * - ``scan_clk``
     - 100 MHz
     - tester, north edge, used in scan shift and capture only, held low in functional mode

``core_clk``, the four ``rx_clk`` and the four ``tx_clk`` must come from one reference. Their phases may differ freely,
but their FIFOs absorb phase only, so a frequency offset between them eventually overflows or starves a FIFO.

``ctl_clk`` is made inside the block by dividing ``core_clk`` by two and is forwarded on ``ctl_clk_out`` (500 MHz) on
the north edge. The manager launches and samples AXI4-Lite on the rising edge of ``ctl_clk_out``. The forwarded clock
keeps running through a core reset and stops only when ``core_clk`` stops. Its arrival at the port is balanced to the
register file's clock.

Resets
------

Every reset is active low and asynchronous in assertion, and its release is synchronized inside the block. The minimum
lengths are those of the Interface chapter. Functional flops have synchronous resets, so the clocks named there must run
for the whole minimum length. A reset applied while its clocks are stopped has no effect until they run.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Clocks that must run during it
   * - ``core_rst_n``
     - north edge
     - ``core_clk``
   * - ``ctl_rst_n``
     - north edge
     - ``core_clk``, from which ``ctl_clk`` is divided
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - west edge
     - ``rx_clk``\ *i* and ``core_clk``
   * - ``tx_rst_n0`` to ``tx_rst_n3``
     - west edge
     - ``tx_clk``\ *i* and ``core_clk``

Each reset may be applied alone. What each does at the ports is given in the Interface chapter and in the Architecture
chapter's section on resets.

Scan
----

The block has full scan in 20 chains. Chains 0 to 3 belong to the top, and chains 4\ *i* + 4 to 4\ *i* + 7 run through
``u_chan``\ *i*. Shift needs ``scan_mode`` and ``scan_en`` at 1, which selects ``scan_clk`` at every clock root, and
``scan_clk`` at most 100 MHz. The scan outputs are low while ``scan_mode`` is 0.

* Each chain inverts its data at every scan flop, because SDFHx1 has only an inverted output.
* Lockup latches sit wherever a chain passes from one clock tree to another.
* The reset synchronizers are not scanned, and their outputs are held inactive while ``scan_mode`` is 1.
* Capture (``scan_mode`` 1, ``scan_en`` 0) is not a timed mode. Paths between the functional clock domains are timed
  only as asynchronous crossings, so patterns must not rely on a capture across them.

The chain order and lengths are written by the stitching step of each level's flow.

Power
-----

The block has one supply pair, VDD and VSS, at 0.70 V nominal (0.63 V at the slow corner and 0.77 V at the fast one). It
is fed on its M9 straps. The chiplet's bump map was not available, so the power grid and its IR-drop analysis assume
bumps on a 25 um square grid centred on the block, VDD and VSS alternating in both directions, each a 16 um pad. Every
bump column has a VDD and a VSS strap on M9 under it, 8 um apart (Floorplan chapter, section Power grid and IR drop,
gives the positions). A pitch of 25 um is at the fine end of the bump
pitches of advanced packages, and the drop depends on where the map sits. Moved along the columns over one bump pitch,
the map gave a VDD drop of 1.35 to 1.70% at the top (run 029); on the plan's 40 um map for each net it was 2.92%, over
the top's share, so the analysis must be repeated on the chiplet's real bump map. The static drop is held to 2% of the supply, 0.25% inside each partition and 1.75% at the top.
Each SRAM counts in the analysis with the power of its clock pin in its Liberty view, about 5.5 mW at the workload's
activity, plus the specification's 3 mW, about 8.5 mW in all.

Status
------

Both levels are built by the flow through clock trees and routing to GDS. The top is built on the routed views of the
partition, which carry its scan arcs, with a buffer at every PHY port and with its power grid laid out for the assumed
bump grid of 25 um. The runs table in ``runs/`` records the sign-off state of each level.
