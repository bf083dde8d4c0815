Floorplan
=========

The bridge is an L-shaped block. The four channel partitions are stacked along the west edge, where their PHY pins form
the block's west-edge pins, and the array sequencer abuts in a notch at the southeast corner. The two SRAM groups sit
above the notch's north edge, over the array data pins, and the accept and issue logic sits at the inside corner next to
the array command pins. The 256-bit buses run from the notch through the SRAM groups, around the inside corner and up
the west arm to the partitions.

The partition's figures below come from one run of its flow's CI target (synthesis to placement) on the RTL of that
time, with ``RX_FIFO_DEPTH`` = 12. They are replaced by the figures of each later run. The top's positions follow the
rules of its floorplan scripts applied to that partition, and its other figures are estimates until the top flow runs on
the complete RTL. Figures of the kit and limits of the specification are exact.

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

The partition is a 2:1 rectangle at 58% placed utilization, counted with scan flops. The floorplan script sizes the core
from the synthesized area plus what the scan swap adds, keeps a margin of 1.08 um (four rows) around the core, and makes
the die height a whole number of M6 strap pitches (5.4 um), so that the four stacked copies share one top grid. The
width follows from the area.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells after synthesis
     - 10,347, of which 5,266 registers
   * - Synthesized area
     - 2,091 um²
   * - Swap of the flops from DFFHQNx1 to SDFHx1, 0.0729 um² a flop
     - 383 um²
   * - Area with scan flops
     - 2,475 um²
   * - Core at 58%
     - 91.908 by 46.44 um (4,268 um²)
   * - Die
     - 94.068 by 48.6 um (9 strap pitches), 1.94 to 1

A 2:1 core of 4,268 um² would be 46.2 um high. With the margin the die height rounds to 48.6 um, the core is 46.44 um
high, and the width that gives 58% is 1,702 sites. The die is therefore 1.94 to 1 and not exactly 2 to 1. A 2:1 die at
48.6 um (97.2 um wide) would place the partition at about 56%, and one at the next lower height, 43.2 um, at about 72%.
The height stays at 48.6 um for any area with scan flops from about 2,330 to 2,925 um².

The swap adds 383 um², 9.0% of the core. An outline sized at 58% from the synthesized netlist alone would therefore be
placed at about 69%, which is why the core is sized from the area with scan flops. After placement with timing repair
the same run read 2,624 um² of cells, 61% of the core, so taps and repair took about 3 points. The rest of the core is
left for the clock tree and hold buffers.

The plan estimated 24,000 cells and an outline of about 105 by 52.5 um. The synthesized partition has less than half
that count. About half of its cells are the registers of the two FIFOs and of the request and return paths, and the
logic between them is shallow.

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
     - Tracks used
   * - West
     - ``tx_*`` (132) on the south half, ``rx_*`` (132) on the north half, each clock in the middle of its bus
     - 1,012 and about 642
     - 16%
   * - East
     - ``ret_*`` (265), then core clock, reset, scan and events (16) in the middle, then ``req_*`` (292)
     - 1,012 and about 642
     - 35%
   * - North, south
     - none
     -
     -

A pin on every second M4 track would give the east edge only 506 places for its 573 pins, which is why both layers are
used. The order places the return port beside the transmit half and the request port beside the receive half, so that
neither bus crosses the partition. The flow writes the order to a file that is part of the hand-off.

Top outline
-----------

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
   * - ``u_chan``\ *i*
     - x 0, y 10.8 + 59.4 *i*
     - 94.068 by 48.6
   * - Channels between partitions
     - between the partitions
     - 10.8 high
   * - Corridor beside ``u_chan0`` and ``u_chan1``
     - x 94.068 to 126.036, y 0 to 112.05
     - 31.97 wide

The notch is 40% of the width and 45% of the height, and the inside corner is at (126.036, 112.05). The die is a
rectangle with the notch taken out of the rows and covered by placement and routing blockages on M1 to M9, because
sign-off reads the die as a rectangle and sees the L only through them.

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
``u_chan0`` at y = 10.8 um and leaves 12.4 um above ``u_chan3``. The plan's outline of 52.5 um would also have needed
the 59.4 um pitch, because 64.8 um would have left 12.3 um.

The width is the partition's 94.068 um, the corridor's 31.97 um and the notch's 83.97 um. The die keeps the plan's width
of 210 um although the partition came out narrower than planned, so the corridor is wider than the planned 20 um.

The L covers 43,097 um², of which the partitions take 18,287 um² and the eight macros 2,247 um². The top's own cells
(about 15,000, roughly 2,000 um² estimated) fill only a small part of the rest, because the outline is set by the
partition stack and the notch and not by the top's logic. That logic is kept near the inside corner, where its buses
meet.

SRAM groups
-----------

Each group's four macros sit over their array data pins on the 83.97 um north edge of the notch, with their pin edges
turned to the logic that drives and captures them. A row of four macros each facing west toward the inside corner would
need about 55 um a group with its pin channels, and two groups do not fit. Each group is therefore two columns of two
macros, the west column mirrored (MY) and the east column in R0, so that all four pin edges face a channel between the
columns that holds the group's own registers. The two groups and three gaps of 3 um fill the notch edge, which sets the
channel width:

  (83.97 − 4 × 8.36 − 3 × 3.0) / 2 = 20.77 um

.. list-table::
   :header-rows: 1

   * - Group
     - x (um)
     - y (um)
     - Size (um)
   * - Write staging (WS), nearer the inside corner
     - 129.04 to 166.52
     - 115.05 to 185.25
     - 37.49 by 70.2
   * - Read alignment (RA)
     - 169.52 to 207.01
     - 115.05 to 185.25
     - 37.49 by 70.2

The rows of each group are 3 um apart. Standard cells keep 2.16 um from the east and west edges of every macro, where
the pins are, and 1.08 um from the north and south edges, so the channel has 16.4 um of rows for the registers. Its
20.77 um carry about 757 north-south tracks on M5 and M7 for the 276 distinct nets of each row's two macros. The
floorplan script finds WS as the group whose read data reaches ``arr_wdata`` through a register, and places it first.

Routing and track demand
------------------------

Top signals use M1 to M7, and M8 and M9 carry power only. North-south legs use M5 and M7, and M7 may cross the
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

The power straps take about 7% of M5 (0.12 um straps every 5.4 um) and 17% of M7 (0.544 um straps every 10.8 um).

.. list-table::
   :header-rows: 1

   * - Place
     - Layers
     - Tracks after the straps (estimate)
     - Nets (estimate)
   * - Corridor, 31.97 um, just below the inside corner
     - M5, M7
     - 619 and 415
     - up to 877 (two channels of 297, the return bus, 20 scan and reset nets)
   * - Column between the stack and WS, 34.97 um, to ``u_chan2`` and ``u_chan3``
     - M5, M7
     - 678 and 453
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
     - 257 pins, one every third track
   * - Notch west edge below the inside corner
     - M4
     - one every third track
     - 30 pins (``arr_cmd_*``) in 4.3 um

Every place has room. The corridor is the tightest, with about 1,030 tracks for up to 877 nets. Each um of corridor
gives about 32 tracks, so its nets fit down to a width of about 27 um, which the corridor keeps while the partition
stays under about 99 um wide. Beyond that the excess takes M7 over the partitions' east edges, which the plan allows.
The global-route overflow and congestion map of the top's first placement confirm these figures.

Clock insertion and skew
------------------------

``core_clk`` enters on the notch's north edge at the inside corner, near the centre of its sinks. From there to the
middle of the partitions' east edges is about 109 um for ``u_chan0`` and 134 um for ``u_chan3``, about 65 to 80 ps of
repeated wire (estimate). With the top's multiplexer and root buffers, the top brings ``core_clk`` to every partition
pin in about 150 ps. The partition's own tree of about 3,400 core-side sinks adds at most 250 ps, and the top balances
its own registers and the SRAM clock pins to the same arrival of about 400 ps.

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
and the top's part of the longest such path is about 130 um of wire.

Power grid and IR drop
----------------------

The partition has M1 and M2 rails and M5 and M6 straps every 5.4 um, and exposes its M6 straps as pins. The top has the
same lower grid in its own standard-cell area, M5 straps over the SRAMs to reach their M4 supply pins, M7 straps every
10.8 um that reach the partitions' M6 pins, M8 straps every 10.8 um and M9 straps every 20 um. The stack pitch is 11
strap pitches of the partition, so the M7 straps meet every partition's M6 pins at the same places. It is 5.5 M8
pitches, so the vias from M7 to M8 sit half a pitch apart on neighbouring partitions. An M8 pitch of 11.88 um (44 rows)
would divide the stack pitch and make all four alike.

The chiplet's bump map is not given. The block is assumed to be fed from bumps on a 50 um pitch for each rail, the VDD
and VSS lattices offset by 25 um in both directions, each bump feeding the M9 straps under its pad.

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
the final netlists and is not estimated here.

Hold buffers and threshold voltages
-----------------------------------

Hold buffers must stay under 8% of each level's cell area. That allows about 200 um² in a partition (from its area with
scan flops and taps) and about 160 um² in the top (estimate). In the top the SRAM inputs take a delay cell on each short
input net, about 300 nets at 0.06 to 0.10 um², which is 1 to 1.5% of the top's area (estimate). If a net needs several
buffers instead, the share rises to about 5%, which leaves little room for the scan shift paths and the partition ports.
The top's share is therefore the one to watch after the clock tree.

RVT is the primary threshold voltage, for flops, clock buffers and the port drivers in the constraints, and LVT and SLVT
are used where timing needs them. SLVT cells must stay under 28% of the cells at each level, about 2,900 in a partition
at its synthesized count and about 4,200 in the top at its estimated count.
