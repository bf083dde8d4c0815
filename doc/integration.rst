Integration
===========

jhelum-mbr is delivered as one L-shaped hard block, ``mbr_top``, that contains four copies of the hardened channel
partition ``mbr_chan`` and eight SRAM macros. It abuts the four PHY channels on its west edge and the array sequencer in
the notch at its southeast corner, and it reaches the chiplet manager across the die on its north edge. This chapter is
the reference for placing the block in the chiplet. Figures name the run that produced them (runs table and records
under ``runs/``).

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into ``build/handoff`` and lists each file with its checksum
and the commit in ``build/handoff/MANIFEST``. It builds both levels to GDS first if they are not built.

.. list-table::
   :header-rows: 1

   * - View
     - ``mbr_chan/``
     - ``mbr_top/``
   * - Layout (GDS)
     - ``mbr_chan.gds``
     - ``mbr_top.gds``, with the partition's layout merged into its cell; the kit has no layout of
       ``fakeregfile_128x64``, so those cells stay empty
   * - Abstract (LEF)
     - ``mbr_chan.lef``: outline, signal pins, M6 supply pins, obstructions
     - ``mbr_top.lef``: the L's bounding box as its size, signal pins, the M9 straps as supply pins, and every routing
       and cut layer from V1 to M9 obstructed over the L except at the pins; the notch is left free
   * - Timing model (Liberty)
     - ``mbr_chan_SS.lib``, ``_TT``, ``_FF``
     - ``mbr_top_SS.lib``, ``_TT``, ``_FF``
   * - Netlist
     - ``mbr_chan.v``, final, with scan and the layout's buffers
     - ``mbr_top.v``, final, with ``mbr_chan`` and ``fakeregfile_128x64`` as cells
   * - Parasitics (SPEF)
     - ``mbr_chan_SS.spef``, ``_TT``, ``_FF``
     - ``mbr_top_SS.spef``, ``_TT``, ``_FF``
   * - Constraints (SDC)
     - ``mbr_chan.func.sdc``, ``mbr_chan.shift.sdc``
     - ``mbr_top.func.sdc``, ``mbr_top.shift.sdc``
   * - Pin order
     - ``mbr_chan.pins``
     - ``mbr_top.pins``
   * - Spare cells
     - none
     - ``mbr_top.spares``: every spare cell with its kind and place (section Metal-only changes)
   * - Clock arrival
     - in the partition's views folder
     - ``mbr_top_SS.latency``, ``_TT``, ``_FF``: mean, mean early and mean late arrival of ``core_clk`` and
       ``ctl_clk`` at the top's registers, from an ideal edge at the pin

Each timing model is written in a session with that corner's libraries alone, because with several corners loaded the
fast model took the slow corner's clock-to-output and hid hold misses at the level above. The models are written from
the functional constraints without their driving cells, which would otherwise be counted into every arc, and without
case analysis, with ``scan_clk`` defined at 10 ns, so that they carry the scan arcs as well as the functional ones. The
parasitics are extracted from the routed database in the same session. The top's functional constraints hold the
partitions' scan outputs at 0, because a model cannot show that the partition gates them with ``scan_mode``.

The hand-off constraints are the level's own, written out again with the routed layout and its parasitics loaded at all
three corners. Each port budget that counts from a register clock's mean arrival then names the register at that
arrival (``-reference_pin``), so the files need only the design. Times are in ps and capacitances in fF.

The partition's abstract keeps its real shapes within 1 um of the edge, where the top's wires reach the pins, and
closes the rest of every layer in use. The top's abstract is closed over the whole L, because its own signals use M1 to
M7 and the power mesh takes M8 and M9 everywhere, so the chip can route over the block on no layer.

Timing through the SRAMs rests on corner views scaled from their typical-only Liberty (section Estimates), so those
figures in the top's views are estimates until a characterized memory is available.

Black boxes of the neighbours
-----------------------------

``make handoff`` also writes the models that the integration check connects to the block, in
``build/handoff/phy_channel`` and ``build/handoff/array_sequencer``. They stand for the neighbours as the bridge sees
them and contain nothing of their function.

.. list-table::
   :header-rows: 1

   * - Black box
     - Ports facing the bridge
     - Timing arcs at each corner
     - Abstract
   * - ``mbr_phy_channel_bb``
     - ``rx_clk``, ``rx_rst_n``, ``rx_valid``, ``rx_sof``, ``rx_data[127:0]`` out; ``tx_clk``, ``tx_rst_n`` out;
       ``tx_valid``, ``tx_sof``, ``tx_data[127:0]`` in
     - rx data valid from 0 to 350 ps after ``rx_clk`` at the pins; tx data captured 350 ps before the ``tx_clk``
       edge, 0 hold
     - east edge on the top's west edge, pins level with channel *i*'s, one view for the four channels
   * - ``mbr_array_sequencer_bb``
     - ``core_clk`` in; ``arr_cmd_*``, ``arr_wvalid``, ``arr_wdata[255:0]`` in; ``arr_rvalid``, ``arr_rdata[255:0]``
       out
     - 400 ps each way, counted from the mean arrival of ``core_clk`` at the bridge's registers at that corner
     - the notch's outline, pins on its west and north edges facing the top's notch pins

Each black box has two Liberty files at each corner, ``_CORNER_early.lib`` and ``_CORNER_late.lib``, which static
timing reads with ``read_liberty -min`` and ``-max``. One table gives one delay, so a window of valid data (0 to 350 ps,
0 to 400 ps) needs its opening in the early file and its closing in the late one. The PHY launches ``rx_clk``,
``tx_clk`` and its rx data from a reference clock pin, ``ref_clk``, on its far edge. The sequencer's arcs refer to its
``core_clk`` pin and carry the mean early and late arrival of ``core_clk`` at the top's registers at that corner
(``mbr_top_CORNER.latency``), because its own tree is taken as balanced to the bridge's. Output slews and input pin
capacitances are those of the BUFx4 driver and the 3 fF load of the port budgets.

Integration check
-----------------

``make handoff-check`` connects the top's hand-off views to four PHY black boxes and the sequencer black box and checks
that they fit:

* The chip netlist is linked in static timing against the Liberty views and elaborated by the simulator with the black
  boxes' and the final netlists, so a port that is missing or renamed on either side fails.
* Every pin shape of each abstract must be the one in its pin order file. Every pair of abutting pins must then share
  its layer, its size and the centre of its side on the common edge once each black box stands at its abutment point,
  and every top pin on the west and notch edges needs a partner.
* The boundary is timed in static timing at SS, TT and FF in the functional mode, on the top's Liberty and the black
  boxes', and each boundary group's worst setup and hold slack (rx and tx of each channel, array inputs, array outputs)
  must lie within 5 ps of the top's own slack for that group, taken from its final netlist, parasitics and constraints.
  Each group must also have the same number of timed endpoints in both runs.

The chip constraints define the PHYs' reference clocks and ``core_clk`` with ideal edges and the top's uncertainties,
and derate the cell delays of the top's model by 5% early and late. The timing model's setup and hold arcs already
carry the top's derates, but its clock-to-output arcs are written without them: a partition model written with derates
of 0.5 and 2.0 had the same output arcs and different check arcs. The top derates its partitions' models in the same
way. The black boxes are not derated, because their arcs are the budgets.

The array budgets count from a register of the top (the constraints' reference pin), and the top's own analysis credits
the clock path that this register shares with the launching or capturing register. The sequencer's tree shares none of
it, so the check compares the chip with the top's slack without that credit, and prints the signed-off slack beside it.
At SS the credit is 26.4 ps on the array outputs' setup and on their hold, so at the chip level these slacks are 241.8
and 73.1 ps where the top's sign-off reads 270.0 and 101.5 ps (run 042). The inputs get no credit.

.. list-table:: Boundary slack at SS, chip run against the top's own (run 042)
   :header-rows: 1

   * - Group
     - Setup, chip and top (ps)
     - Hold, chip and top (ps)
   * - rx, worst channel
     - 150.4, 149.7
     - 108.7, 108.5
   * - tx, worst channel
     - 146.6, 147.3
     - 349.1, 348.5
   * - array inputs
     - 218.3, 219.9
     - 117.3, 118.7
   * - array outputs
     - 241.8, 243.5 (270.0 signed off)
     - 73.1, 75.1 (101.5 signed off)

Over all groups and corners the pairs agree within 2.0 ps. ``make test-handoff-check`` runs the check on copies of the
views with one fault each (a PHY pin moved by one M6 track, a PHY port renamed, the ``rx_valid`` arcs taken out of the
PHY's slow-corner Liberty) and passes only if each makes the check fail on its line: the pin pairs and the pin order for
the moved pin, the link for the renamed port, and the count of timed endpoints for the dropped arc.

The black boxes' positions are those of the top's floorplan: the PHY channels at the partitions' y (10.752, 69.888,
129.024 and 188.16 um, a setting of the check) and the sequencer at the notch's origin. Resets have no arcs in the
black boxes, so they are not timed at the chip level, and the black boxes have no supply pins.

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
     - notch west edge, x = 129.276 um, from the inside corner down
     - ``arr_cmd_*`` on M4, one every 0.144 um from y = 111.852 (``arr_cmd_valid``) to 107.676
   * - Array sequencer
     - notch north edge, y = 112.05 um
     - on M5, one every 0.144 um: ``core_clk`` at x = 132.444, then ``arr_wvalid`` and ``arr_wdata`` under the
       write-staging SRAMs up to x = 169.452, then ``arr_rvalid`` and ``arr_rdata`` under the read-alignment SRAMs from
       x = 174.396 to 211.26
   * - Manager, reset and test
     - north edge, east of the partition stack (x from 104.436 um)
     - ``axil_*``, ``ctl_irq``, ``ctl_clk_out``, ``ctl_rst_n``, ``core_rst_n``, ``scan_*`` on M5 and M7, placed after
       the power grid and clear of its upright straps

Positions are in um from the block's southwest corner. The block is 213.246 by 250.02 um, with the notch from x =
129.276 um and up to y = 112.05 um (Floorplan chapter, section Top outline). The notch is blocked for placement and
routing on every layer, so the sequencer may use all of it.

Pin order
~~~~~~~~~

Each level's pin order file is written by ``scripts/pin_order.tcl`` from the routed database and says so in its first
line. It has one line for each pin shape:

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - ``pin``, ``direction``
     - port name and direction
   * - ``edge``
     - ``west``, ``north``, ``east``, ``south``, and for the top ``notch_west`` and ``notch_north``
   * - ``layer``
     - metal layer of the shape
   * - ``x_um``, ``y_um``, ``width_um``, ``height_um``
     - centre and size of the shape, from the level's southwest corner
   * - ``order``
     - place along its edge, counted from the edge's south or west end

The top has 1,754 signal pin shapes: 1,056 on the west edge, 153 on the north edge, 30 on the notch's west edge and 515
on its north edge. The partition has 264 on its west edge and 573 on its east edge.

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
tree delivers each clock to the neighbour's registers at the same mean arrival as to the bridge's. The top's
``core_clk`` registers sit at a mean of 351.1 ps after the ``core_clk`` pin at SS, 245.5 ps at TT and 185.9 ps at FF
(``mbr_top_CORNER.latency``, run 042), and the sequencer's tree must match them. The PHY budgets need no such balance. A
PHY that launches its data on the ``rx_clk``\ *i* edge that it forwards only has to meet the budget at the pins, because
the partition carries the delay of its own ``rx_clk`` and ``tx_clk`` trees on these paths and its hold repair pads the
rx inputs.

AXI4-Lite is checked twice, once against ``ctl_clk`` at the register file and once against ``ctl_clk_out`` at its port,
with the same delays. The 1.1 ns each way must cover the wire across the die to the manager and back.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source and pin
     - Insertion at SS, skew (run 042)
   * - ``core_clk``
     - 1.0 GHz
     - chiplet PLL, notch north edge at the inside corner
     - 397.0 ps at the latest register, partitions included; 48.8 ps across the hierarchy, 31.9 ps within a level
   * - ``ctl_clk``
     - 500 MHz
     - ``core_clk`` divided by two in the block, forwarded on ``ctl_clk_out`` (north edge)
     - 365.2 ps from the ``core_clk`` pin, 2.4 ps
   * - ``rx_clk0`` to ``rx_clk3``
     - 1.0 GHz
     - forwarded by PHY channel *i*, west edge
     - 287.8 ps, 5.9 ps
   * - ``tx_clk0`` to ``tx_clk3``
     - 1.0 GHz
     - PHY transmitter *i*, west edge
     - 239.3 ps, 3.4 ps
   * - ``scan_clk``
     - 100 MHz
     - tester, north edge, used in scan shift and capture only, held low in functional mode
     -

``core_clk``, the four ``rx_clk`` and the four ``tx_clk`` must come from one reference. Their phases may differ freely,
but their FIFOs absorb phase only, so a frequency offset between them eventually overflows or starves a FIFO.
``rx_clk``\ *i* and ``tx_clk``\ *i* may pause between any two edges and resume at another phase. A paused ``tx_clk``\ *i*
holds returns back (Interface chapter, section Return path).

The manager launches and samples AXI4-Lite on the rising edge of ``ctl_clk_out``. The forwarded clock keeps running
through a core reset and stops only when ``core_clk`` stops. Its arrival at the port is balanced to the register file's
clock, and the budgets above are met against both.

Resets
------

Every reset is active low and may change at any time. Inside the block both its assertion and its release pass a
two-flop synchronizer in each clock that it reaches, so it acts on the logic only at later edges of that clock, which the
Interface chapter gives for each port. Functional flops have synchronous resets, so the clocks named below must run for
the whole minimum length. A reset applied while its clocks are stopped has no effect until they run.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Minimum length
     - Clocks that must run during it
   * - ``core_rst_n``
     - north edge
     - 10 ``core_clk`` cycles
     - ``core_clk``
   * - ``ctl_rst_n``
     - north edge
     - 4 ``ctl_clk`` cycles
     - ``core_clk``, from which ``ctl_clk`` is divided
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - west edge
     - 10 ``rx_clk``\ *i* cycles and 10 ``core_clk`` cycles
     - ``rx_clk``\ *i* and ``core_clk``
   * - ``tx_rst_n0`` to ``tx_rst_n3``
     - west edge
     - 10 ``tx_clk``\ *i* cycles and 10 ``core_clk`` cycles
     - ``tx_clk``\ *i* and ``core_clk``

At power-up every clock must be running before any reset is released, and every reset is held low together for at least
its minimum length, which is how the testbench starts each run. After power-up each reset may be applied alone and in
any order. What each does at the ports is given in the Interface chapter and in the Architecture chapter's section on
resets.

The reset held from power-up does not set the phase of ``ctl_clk`` and ``ctl_clk_out`` against ``core_clk``, which
depends on the state in which the divider and its reset logic powered up. Each reset synchronizer holds its reset from
its second edge whatever state it powered up in, and every flop with a synchronous reset is known from the third, but
the divider is cleared only in the first cycles of a core reset, and no register can tell the first cycles of a reset
held from power-up from its later cycles. Only a core reset that follows a release of ``core_rst_n`` is sure to clear
the divider, at the third rising ``core_clk`` edge after ``core_rst_n`` falls (Interface chapter, section Clocks, and
Architecture chapter, section Clocks and modes). That reset sets the phase, and ``ctl_clk`` keeps running through it.
After a power-up followed by such a core reset no control output is unknown (Testbench chapter, section Power-up
states).

Scan
----

The block has full scan in 20 chains. Chains 0 to 3 belong to the top, and chains 4\ *i* + 4 to 4\ *i* + 7 run through
``u_chan``\ *i*. Shift needs ``scan_mode`` and ``scan_en`` at 1, which selects ``scan_clk`` at every clock root, and
``scan_clk`` at most 100 MHz. The scan outputs are low while ``scan_mode`` is 0.

* Each chain inverts its data at every scan flop, because SDFHx1 has only an inverted output.
* Lockup latches sit wherever a chain passes from one clock tree to another.
* The reset synchronizers are in the chains like every other flop, and their outputs are held inactive while
  ``scan_mode`` is 1.
* Capture (``scan_mode`` 1, ``scan_en`` 0) is not a timed mode. Paths between the functional clock domains are timed
  only as asynchronous crossings, so patterns must not rely on a capture across them.

The chain order and lengths are written by the stitching step of each level's flow.

Power
-----

The block has one supply pair, VDD and VSS, at 0.70 V nominal (0.63 V at the slow corner and 0.77 V at the fast one),
fed on its M9 straps, which are the supply pins of its abstract.

.. list-table::
   :header-rows: 1

   * - Part
     - Power at TT (run 042)
   * - Top logic and clock trees
     - 8.2 mW
   * - Eight SRAMs, Liberty at the workload's activity (about 5.5 mW each)
     - 44.3 mW
   * - Eight SRAMs, the specification's 3 mW each
     - 24.0 mW
   * - Four partitions, 4.39 mW each from the partition's own sign-off
     - 17.6 mW
   * - Total
     - 94.0 mW

The figure comes from the sign-off power check on the final netlists with extracted parasitics, at the typical corner
in the functional mode, with the activity of the testbench's workload run (``+test=workload +seed=1``), which keeps all
four channels at full rate with a mix of reads and writes and reaches one array access per core cycle. It leaves out
glitch power, because the activity comes from a run without cell delays. Before run 032 the sign-off run of the top did
not find the partition's own run and counted the partitions as 0 mW (76.5 mW in run 028); the difference is exactly the
four partitions.

The chiplet's bump map was not available. The top's supply mesh is sized for its load and not for a bump map (Floorplan
chapter, section Power grid and IR drop): M9 straps of each net every 6 um, so that a 16 um pad lands on two or three
straps of its own net wherever it falls. Sign-off judges the plan's map, a 40 um grid of 16 um pads for each net with
VSS half a pitch from VDD in both directions, centred on the block. The static drop is held to 2% of the supply, 0.25%
inside each partition and 1.75% at the top.

.. list-table:: Static drop (run 042)
   :header-rows: 1

   * - Bump map
     - VDD drop at the top
     - VSS drop at the top
   * - 40 um map for each net, centred (sign-off's own feed points)
     - 0.776%
     - 1.012%
   * - 40 um map moved over one pitch in 5 um steps in both directions, 64 positions (``make ir-sweep``)
     - 0.706 to 1.519%
     - 0.740 to 1.286%
   * - 25 um map (VDD and VSS alternating), 36 positions of the earlier sweeps
     - 0.711 to 0.863%
     - 0.760 to 1.026%
   * - Inside a partition, from its M6 pins
     - 0.078%
     -

The drop must be analysed again on the chiplet's bump map when it is known.

Metal-only changes
------------------

The top's layout is prepared for one functional change in metal alone (Floorplan chapter, section Spare cells). Such a
change keeps every cell and its placement and redraws only the top's signal wiring:

.. list-table::
   :header-rows: 1

   * - Layers
     - In a metal-only change at the top
   * - Device layers, V0 and M1 (the cells' own layout and pins, and the M1 rails)
     - unchanged
   * - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7 signal wiring
     - may be redrawn; the router uses M2 to M7, and every pin is reached from M2 through V1
   * - Supply shapes on M2, M5, M6 and M7 and the grid's vias on every layer
     - unchanged
   * - V7, M8, V8 and M9 (supply only at the top)
     - unchanged
   * - The partitions' own layout, inside their outlines
     - unchanged; the top's M7 wires over them may be redrawn

A spare cell's input is lifted from its tie cell by cutting the tie's wire on M2 or above and its V1 at the pin, and
joined to the logic in the same layers. The spare cells are listed, with their kind and place, in ``mbr_top.spares`` of
the hand-off views.

Release 1.3
-----------

Release 1.3 is the metal-only change that the spare cells were placed for: IRQ_ENABLE bit 2 and IRQ_STATUS bit 2 take
the DISCARD bits apart from the other channel errors, and ID reads 0x4D425202 (Interface chapter, section Changes from
release 1.2). The frozen design (``rtl/``, ``tb/``, ``constraints/``, ``flow/``) rebuilds release 1.2's database, and the
build checks the rebuilt top's ``final.gds`` against release 1.2's checksum before anything else. The RTL, reference
model and testbench changes are patches in ``eco/`` that the build applies to copies. The change itself is
``eco/change.tcl`` on release 1.2's routed top: it joins spare cells in metal, lifts their inputs from their tie cells,
and routes only the nets whose pins it moved, on M2 to M7.

.. list-table:: Logic of the change on spare cells
   :header-rows: 1

   * - Function
     - Spare cells
     - Joins
   * - IRQ_STATUS bit 2, taken at the falling ``ctl_clk`` edge
     - SDFHx1, AOI22, NOR2, two NAND2
     - the four DISCARD sticky bits as they leave the edge, beside ``u_status.irq_status[1]``
   * - IRQ_STATUS bit 1 without DISCARD
     - two tie-high cells
     - four inputs of the sticky bits' OR at the interrupt edge and four in the read value
   * - IRQ_STATUS bit 2 in the read value
     - OAI21, NOR2, two NAND2
     - the status read data, bit 2
   * - IRQ_ENABLE bit 2
     - SDFHx1, OAI22, NAND2
     - the load and reset of IRQ_ENABLE bits 0 and 1, beside ``u_regfile.irq_enable[1]``
   * - ``ctl_irq`` from DISCARD
     - NOR2, AOI21, INV
     - the interrupt register's input
   * - ID bits 0 and 1
     - AOI21, AO22 with a tie-high cell
     - the read data of word 0
   * - read bit 2 of IRQ_ENABLE and IRQ_STATUS
     - AO22, AOI21, two INV
     - the read data register, bit 2

The two new registers take their clock from the leaf net of the register whose function they extend and follow it in
its scan chain (``core_clk`` chain 2 and the ``ctl_clk`` end of chain 3), so chains 2 and 3 hold 788 and 789 flops. The
change writes its own chain report and its list of the spare cells used, which the scan, floorplan and cell checks read
(``make eco-scan-final eco-check-floorplan eco-check-cells``). It used 24 spare cells from groups 3, 4, 12, 22 and 23,
all as logic and none as hold delay, and left 18 of the 23 groups whole. Each cone is placed from its register back, so
that the spare gates drive short wires and the design's own drivers the long ones. The hand-off list
``mbr_top.spares`` marks the cells used.

.. list-table:: Mask layers of release 1.3 against release 1.2 (``make eco-gds-layers``)
   :header-rows: 1

   * - Layers
     - Release 1.3
   * - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
     - differ (0.03 to 7.8 um2 of changed area each)
   * - M1
     - unchanged; the GDS holds 18 more shapes, which are V1 enclosures lying on the cells' pins
   * - every other layer: devices, V0, V7, M8, V8, M9, labels and pins
     - unchanged

Every layer that differs is one that a metal-only change may touch (section Metal-only changes), and no changed shape
lies over a partition (``make eco-offpartition``). The sign-off configuration of the change, ``signoff/mbr_top_eco.toml``,
compares the final layout with release 1.2's in its ``[frozen]`` table: base layers, ports, pins, pin order, outline and
the supply layers V7 to M9 are unchanged, and no cell was added, removed, moved or resized. M1 is not in that table,
because the table counts the V1 vias at the pins with it. 75 nets were routed again: the 73 whose pins the change moved
and two neighbours that the router redrew (``make eco-rerouted``).

Estimates
---------

The SRAM macro has a Liberty view at the typical corner only. The build makes a view for each corner from it, with the
delays and output transitions scaled by the middle of the kit's own spread at that corner and the setup and hold checks
by the top of it and 10% more. The spread is read off the delay tables of ``BUFx4_ASAP7_75t_R`` against the typical
corner, 1.26 to 1.59 at the slow corner and 0.68 to 0.78 at the fast one. The constraints derate the macro's delays by a
further 12%, which covers both ends of the spread. These figures rest on those views, or on the specification's
allowance for the macros, and are estimates until a characterized memory is available:

* every timing path that starts or ends at an SRAM pin, and the SRAM hold repair (the macros' hold checks),
* the SRAM clock pins' balance with the registers (58.2 ps at SS, run 042),
* the SRAMs' 68.3 mW of the power figure and so the top's IR drop.

The partition's 4.39 mW and drop figures do not depend on the SRAMs.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run on the release build (run 042)
     - Not run or partly run
   * - Sign-off, both levels, both modes, SS, TT and FF
     - ``signoff run --release`` at each level
     - crosstalk is timed only by the layout tool's estimate (``make check-xtalk``, every verdict passes); the
       layout tool's noise cures are off at the top (record 037)
   * - DRC
     - sign-off's draw of 10 um windows on each level
     - all 55 of the partition's windows were judged, and at least 353 of the top's 572 over sixteen draws,
       with no marker (runs 042 to 044); 88 of the 219 never judged lie in the empty notch
   * - LVS
     - every cell's layout against its library, and the metal traced to every pin, supplies included
     - the SRAMs are black boxes (no layout in the kit)
   * - Flat timing across the hierarchy, every signal net annotated
     - ``make check-flat``
     -
   * - Scan shift through every chain
     - placed and routed netlists, zero delay
     - capture and timed shift are not simulated
   * - IR drop
     - static, the plan's 40 um map and the 25 um map, each moved over a pitch (``make ir-sweep``)
     - no dynamic drop; the chiplet's bump map is not known
   * - Integration check
     - ``make handoff-check`` at SS, TT and FF, functional mode
     - shift mode at the chip level; the manager's side of AXI4-Lite (no black box)
   * - Spare cells
     - placed, tied and listed (``make spare-cells``); every check runs with them in
     - release 1.3 uses 24 of them (section Release 1.3)
   * - Release 1.3 change
     - ``signoff run`` of ``signoff/mbr_top_eco.toml`` with ``--record`` and with ``--release``, and every project
       check on the changed top (run 045, working build); ``make release`` on a clean clone of commit 1aa54e9, with
       every step passing and the same layouts (run 046)
     - the frozen top's own sign-off is carried by its GDS checksum, not run again
