Floorplan
=========

The bridge is an L-shaped block. The four channel partitions are stacked along the west edge, where the block's PHY pins
sit level with the partitions' own, and the array sequencer abuts in a notch at the southeast corner. The two SRAM groups
sit above the notch's north edge, over the array data pins, and the accept and issue logic sits at the inside corner next
to the array command pins. The 256-bit buses run from the notch through the SRAM groups, around the inside corner and up
the west arm to the partitions.

The partition's figures come from run 002 (``RX_FIFO_DEPTH`` = 14, commit 2abe4c1), and the top's from the placed top at
commit 1425f1b, which places that partition. Both levels are placed with ideal clocks and have not been routed, so every
figure of routing, clock trees and IR drop below is an estimate. Figures of the kit and limits of the specification are
exact.

Kit figures
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Row height, site width
     - 0.270 um, 0.054 um
   * - Track pitch, M4 (horizontal) and M5 (vertical)
     - 0.048 um
   * - Track pitch, M6 (horizontal) and M7 (vertical)
     - 0.064 um
   * - Track pitch, M8 (horizontal) and M9 (vertical)
     - 0.080 um
   * - DFFHQNx1, SDFHx1
     - 0.2916 um², 0.3645 um²
   * - ``fakeregfile_128x64``
     - 8.36 by 33.6 um, 210 signal pins on one 33.6 um edge on M4, M1 to M4 obstructed, supply pins on M4
   * - Supply at the slow, typical and fast corners
     - 0.63 V, 0.70 V, 0.77 V

Partition outline
-----------------

The partition is sized for 58% utilization counted with scan flops. The floorplan script sizes the core from the
synthesized area plus what the scan swap adds, keeps a margin of 1.08 um (four rows) around the core, and makes the die
height a whole number of M6 strap pitches (5.4 um), so that the four stacked copies share one top grid. The width follows
from the area.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Synthesized area (run 001)
     - 2,220.9 um²
   * - Swap of 5,551 flops from DFFHQNx1 to SDFHx1, 0.0729 um² a flop
     - 404.7 um²
   * - Area with scan flops
     - 2,625.6 um²
   * - Core at 58.0%
     - 97.524 by 46.44 um (1,806 sites by 172 rows, 4,529 um²)
   * - Die
     - 99.684 by 48.6 um (9 strap pitches), 2.05 to 1
   * - Placed, with port buffers and repair (run 002)
     - 2,766 um², 60.7% of the core without taps and 61% with them

A 2:1 core of 4,527 um² would be 47.6 um high. With the margin the die height rounds to 48.6 um, the core is 46.44 um
high, and the width that gives 58% is 1,806 sites. The die is therefore 2.05 to 1 and not exactly 2 to 1. A 2:1 die at
48.6 um (97.2 um wide) would place the partition at about 59.5%, and one at the next lower height, 43.2 um, at about 76%.
The height stays at 48.6 um for any area with scan flops from about 2,330 to 2,925 um².

The swap adds 404.7 um², 8.9% of the core. An outline sized at 58% from the synthesized netlist alone would therefore be
placed at about 69%, which is why the core is sized from the area with scan flops. Port buffers and timing repair add
2.7 points at placement. The rest of the core is left for the clock tree and hold buffers. Run 002 reads a worst setup
slack of +169 ps on ``core_clk`` at the slow corner with ideal clocks, on the CRC updates of the assembler and the
framer.

The plan estimated 24,000 cells and an outline of about 105 by 52.5 um. The synthesized partition has less than half
that count (run 001). Registers take about three quarters of its area, most of them in the two FIFOs and the request
and return paths, and the logic between them is shallow.

Partition pins
--------------

The PHY pins are on the west edge and every core-side pin is on the east edge. Both edges are vertical, so their pins
are on M4 and on the M6 tracks clear of the supply straps, which cover about 15% of M6. Each group of pins is spread
evenly over the tracks of its stretch of edge, M4 and M6 taken in order of height.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, south to north
     - Tracks on 48.6 um (M4, free M6)
     - Pins on M4 and M6 (run 002)
   * - West
     - ``tx_*`` (132) on the south half, ``rx_*`` (132) on the north half, each clock in the middle of its bus
     - 1,012 and about 642
     - 159 and 105, 16% of the tracks
   * - East
     - ``ret_*`` (265), then core clock, reset, scan and events (16) in the middle, then ``req_*`` (292)
     - 1,012 and about 642
     - 348 and 225, 35% of the tracks
   * - North, south
     - none
     -
     -

A pin on every second M4 track would give the east edge only 506 places for its 573 pins, which is why both layers are
used. The order places the return port beside the transmit half and the request port beside the receive half, so that
neither bus crosses the partition. The flow writes the order to a file that is part of the hand-off.

Top outline
-----------

All positions are those of the placed top at commit 1425f1b.

.. list-table::
   :header-rows: 1

   * - Item
     - Position (um)
     - Size (um)
   * - Die, the L's bounding box (3,889 sites by 926 rows)
     - x 0 to 210.006, y 0 to 250.02
     - 210.006 by 250.02
   * - Notch for the array sequencer, blocked on every layer
     - x 126.036 to 210.006, y 0 to 112.05
     - 83.97 by 112.05
   * - Strip along the west edge
     - x 0 to 1.08
     - 1.08 wide
   * - ``u_chan``\ *i*, R0
     - x 1.08, y 10.8 + 59.4 *i*
     - 99.684 by 48.6
   * - Channels between partitions
     - between the partitions
     - 10.8 high
   * - Corridor beside ``u_chan0`` and ``u_chan1``
     - x 100.764 to 126.036, y 0 to 112.05
     - 25.272 wide

The notch is 40% of the width and 45% of the height, and the inside corner is at (126.036, 112.05). The die is a
rectangle with the notch taken out of the rows and covered by placement and routing blockages on M1 to M9, because
sign-off reads the die as a rectangle and sees the L only through them. The rows stop 1.08 um short of the notch. The
west strip carries each ``tx_rst_n``\ *i* from its pin past the partition to the top's synchronizer, and the block's PHY
pins are placed on the die edge level with the partition pins that they drive or are driven by.

The stack pitch is the largest multiple of the partition's strap pitch that leaves a channel of at most 12 um.

.. list-table::
   :header-rows: 1

   * - Stack pitch
     - Channel
     - Stack height
   * - 54.0 um (10 strap pitches)
     - 5.4 um
     - 210.6 um
   * - 59.4 um (11 strap pitches, 220 rows)
     - 10.8 um
     - 226.8 um
   * - 64.8 um (12 strap pitches)
     - 16.2 um, over the 12 um limit
     - 243.0 um

The stack pitch is 59.4 um, and the stack of 226.8 um is centred in the die's height on the strap grid, which puts
``u_chan0`` at y = 10.8 um and leaves 12.42 um above ``u_chan3``.

The width is the strip's 1.08 um, the partition's 99.684 um, the corridor's 25.272 um and the notch's 83.97 um. The die
keeps the plan's width of 210 um although the partition came out narrower than the planned 105 um, so the corridor is
wider than the planned 20 um.

The L covers 43,097 um², of which the partitions take 19,379 um² and the eight macros 2,247 um². The top's own cells take
2,668 um² placed, taps included, which is about 12% of the rest, because the outline is set by the partition stack and
the notch and not by the top's logic. That logic is kept near the inside corner, where its buses meet. The placed top
has 18,295 cells besides taps, 5,660 of them timing repair buffers, and a worst setup slack of +172 ps on ``core_clk``
at the slow corner with ideal clocks.

SRAM groups
-----------

Each group's four macros sit over their array data pins on the 83.97 um north edge of the notch, with their pin edges
turned to the logic that drives and captures them. A row of four macros each facing west toward the inside corner would
need about 55 um a group with its pin channels, and two groups do not fit. Each group is therefore two columns of two
macros, the west column mirrored (MY) and the east column in R0, so that all four pin edges face a channel between the
columns that holds the group's own registers. The two groups and three gaps of 3 um fill the notch edge, which sets the
channel width:

  (83.97 − 4 × 8.36 − 3 × 3.0) / 2 = 20.765 um

.. list-table::
   :header-rows: 1

   * - Group
     - West column, MY (x, um)
     - East column, R0 (x, um)
     - Rows (y, um)
   * - Write staging (WS), nearer the inside corner
     - 129.036 to 137.396
     - 158.161 to 166.521
     - 115.056 to 148.656, 151.68 to 185.28
   * - Read alignment (RA)
     - 169.521 to 177.881
     - 198.646 to 207.006
     - 115.056 to 148.656, 151.68 to 185.28

Each group is 37.485 by 70.224 um, and its rows are about 3 um apart. Standard cells keep 2.16 um from the east and west
edges of every macro and partition, where the pins are, and 1.08 um from their north and south edges, so the channel has
16.4 um of rows for the registers. Row pieces narrower than 5.4 um, such as the west strip and the gaps beside the
groups, are left without cells. The channel carries about 670 north-south tracks on M5 and M7 after the straps for the
276 distinct nets of each row's two macros. The floorplan script finds WS as the group whose read data reaches
``arr_wdata`` through a register, and places it first.

Routing and track demand
------------------------

Top signals use M2 to M7, and M8 and M9 carry power only. North-south legs use M5 and M7, and M7 may cross the
partitions, which route on M1 to M6. East-west legs use M4 and M6, and over the SRAMs only M6 is free. The buses are
these:

.. list-table::
   :header-rows: 1

   * - Bus
     - Nets
   * - Request bus of one channel (``req_*`` with ``req_ready``)
     - 292
   * - Per-channel handshake and events (``ret_valid``, ``ret_ready``, ``evt_*``)
     - 5
   * - Return bus, shared by the four channels (``ret_tag``, ``ret_status``, ``ret_rdata``)
     - 263
   * - WS write data with its addresses and enables
     - 272
   * - RA read data with its addresses and enables
     - 272
   * - ``arr_wdata`` and ``arr_wvalid``, ``arr_rdata`` and ``arr_rvalid``
     - 257 each

The power straps take about 7% of M5 (0.12 um straps every 5.4 um) and 17% of M7 (0.544 um straps every 10.8 um). Both
places on the west arm take their width from the partition's 99.684 um.

.. list-table::
   :header-rows: 1

   * - Place
     - Layers
     - Tracks after the straps (estimate)
     - Nets (estimate)
   * - Corridor, 25.272 um, just below the inside corner
     - M5, M7
     - 490 and 328
     - up to 877 (two channels of 297, the return bus, 20 scan and reset nets)
   * - Column between the stack and WS, 28.272 um, just above the inside corner, to ``u_chan2`` and ``u_chan3``
     - M5, M7
     - 548 and 367
     - up to 877
   * - From the inside corner to the groups, east-west, over the groups' 70.2 um height
     - M4, M6
     - 1,462 and 932
     - 544 (WS write and RA read)
   * - Over WS's west column
     - M6
     - 932
     - 544 (WS write into its channel, RA read passing over)
   * - Notch north edge under each group
     - M5
     - 780 on 37.5 um
     - 258 pins under WS and 257 under RA, one every third track
   * - Notch west edge below the inside corner
     - M4
     - one every third track
     - 30 pins (``arr_cmd_*``) in 4.32 um

Each um of the west arm gives about 32 north-south tracks, so the 877 nets need about 27.1 um. The column above the
inside corner has 915 tracks and fits with about 4% to spare. The corridor below it has 818 tracks, 1.8 um short. The
excess of about 60 nets takes about 5 um of M7 over the east edges of ``u_chan0`` and ``u_chan1``, which the plan allows.
Every other place has room. The top has not been globally routed yet, and its overflow and congestion map are the check
on these figures.

Clock insertion and skew
------------------------

``core_clk`` enters on the notch's north edge at the inside corner, near the centre of its sinks, and the top's
``core_clk`` multiplexer is placed in the first row at the corner. From there to the partitions' ``core_clk`` pins is
about 107 um for ``u_chan0`` and 128 um for ``u_chan3``, about 65 to 75 ps of repeated wire (estimate). With the
multiplexer and root buffers, the top brings ``core_clk`` to every partition pin in about 150 ps. The partition's own
tree of about 3,400 core-side sinks adds at most 250 ps, and the top balances its own registers and the SRAM clock pins
to the same arrival of about 400 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Path
     - Insertion (limit)
     - Insertion (planned)
     - Skew (limit)
   * - ``core_clk``, top
     - port, top multiplexer, top tree to registers and SRAM clock pins
     - 595 ps
     - about 400 ps
     - 80 ps
   * - ``core_clk``, partitions
     - port, top tree to the partition pin (about 150 ps), partition multiplexer and tree (at most 250 ps)
     - 595 ps
     - about 400 ps
     - 80 ps in a level, 100 ps across the hierarchy
   * - ``ctl_clk``
     - divider register on the top's ``core_clk`` root, root buffer, multiplexer, tree
     - 420 ps from the ``core_clk`` port
     - about 400 ps, within 80 ps of ``core_clk``'s top registers
     - 80 ps
   * - ``rx_clk``\ *i*
     - partition west pin, multiplexer, tree
     - 350 ps
     - within the limit
     - 80 ps
   * - ``tx_clk``\ *i*
     - partition west pin, multiplexer, tree
     - 350 ps
     - within the limit
     - 80 ps

``ctl_clk`` is balanced to ``core_clk``'s top registers because the two domains exchange data every cycle. Its window is
therefore 320 to 420 ps, and planning ``core_clk`` at about 400 ps keeps ``ctl_clk`` under its limit. ``ctl_clk_out`` is
balanced so that its arrival at the port matches the register file's clock. ``scan_clk`` is used in shift alone, where
lockup latches take up the skew between the trees, and has no insertion limit.

Every partition port is registered at the boundary, so each path between a partition and the top runs from register to
register in one cycle. The partition's constraints give 500 ps on ``core_clk`` to the outside of each core-side port,
and the top's part of the longest such path, from the inside corner to ``u_chan3``, is about 130 um of wire.

Power grid and IR drop
----------------------

The partition has M1 and M2 rails, M5 straps every 1.8 um and M6 straps every 5.4 um, and exposes its M6 straps as pins.
The M5 pitch is a third of the M6 pitch because the layout tool's estimate at placement with M5 every 5.4 um was a drop
of 0.87% inside the partition, against its share of 0.5% (run 002).

The top has the same rails in its own standard-cell area, with M5 and M6 straps every 5.4 um. Over the SRAMs it adds M5
straps every 1.08 um to reach their M4 supply pins, because each macro draws about as much as 2,000 cells. M7 straps,
0.544 um wide every 10.8 um, reach the partitions' M6 pins and join M6 to M8. M8 has straps 2 um wide every 5.4 um, and
M9 has straps 2 um wide every 40 um for each net. The stack pitch is 11 strap pitches of the partition and 11 M8 pitches,
so the vias from M6 to M7 and from M7 to M8 fall at the same places on all four partitions.

The chiplet's bump map is not given. The block is assumed to be fed from bumps on a 40 um grid for each net, VDD from
(14, 14) um and VSS offset by 20 um in both directions, each bump over an M9 strap of its own net. Leaving out the notch,
this gives 24 VDD and 26 VSS bumps.

.. list-table::
   :header-rows: 1

   * - Share of the static drop
     - Per rail
     - At 0.70 V
   * - Inside a partition, from its M6 pins
     - 0.5%
     - 3.5 mV
   * - Top, from the bumps to every cell, SRAM and partition pin
     - 1.5%
     - 10.5 mV
   * - Total, limit of the specification
     - 2%
     - 14 mV

Each SRAM is counted at 3 mW, 24 mW for the eight, or 34 mA at 0.70 V. The logic's power comes from the workload run on
the final netlists. The drop has not yet been analysed at sign-off.

Hold buffers and threshold voltages
-----------------------------------

Hold buffers must stay under 8% of each level's cell area. That allows about 220 um² in a partition, from its placed
2,766 um² (run 002), and about 200 um² in the top, from its 2,555.5 um² of placed cells without taps, macros and
partitions. At placement the top puts one delay cell in front of the macros on each SRAM input net that misses their
50 ps hold at the fast corner. The placed top has 96 such nets and 9.8 um² of delay cells, 0.38% of its cell area. Hold
on the partition ports, the divided ``ctl_clk`` and the scan paths is repaired after the clock tree, so the final share
of each level is not known yet.

RVT is the primary threshold voltage, for flops, clock buffers and the port drivers in the constraints, and LVT and SLVT
are used where timing needs them. SLVT cells must stay under 28% of the cells at each level, about 3,100 in a partition
and about 3,400 in the top at their synthesized counts.
