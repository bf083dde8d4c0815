Floorplan
=========

The bridge is an L-shaped block. The four channel partitions are stacked along the west edge, where the block's PHY pins
sit level with the partitions' own, and the array sequencer abuts in a notch at the southeast corner. The two SRAM groups
sit above the notch's north edge, over the array data pins, and the accept and issue logic sits at the inside corner next
to the array command pins. The 256-bit buses run from the notch through the SRAM groups, around the inside corner and up
the west arm to the partitions.

The partition's figures come from its floorplan, pin placement and placement stages (``RX_FIFO_DEPTH`` = 12), and
the top's from its floorplan, placement, clock-tree and routing stages, which place the routed views of that partition.
Each figure names the report it is read from. Clock arrivals are those of the clock-tree stage on estimated
wires, track counts are taken on the routed top's track grid, and net counts are estimates. Figures of the kit and
limits of the specification are exact.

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

The partition is sized for 58% utilization counted with scan flops, within the 4,850 um² outline goal. The floorplan
script sizes the core from the synthesized area plus what the scan swap adds, keeps a margin of 1.08 um (four rows)
around the core, and makes the die height a whole number of M6 strap pitches, so that the four stacked copies share one
top grid. The width follows from the area, and where 58% would take the die past the goal, the width stops at the goal
and the utilization rises instead.

The strap pitch is 5.376 um, 28 times 0.192 um, which is the least common multiple of the M4 track pitch (0.048 um) and
the M6 track pitch (0.064 um). Every copy that the top places on the strap grid then keeps its M4 and M6 pins on the
top's tracks. At a pitch of 5.4 um the copies at y = 70.2 and 189.0 um had their M6 pins between tracks, and the router
found no access point on them.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Synthesized area (run 054)
     - 2,280.5 um²
   * - Swap of 5,562 flops from DFFHQNx1 to SDFHx1, 0.0729 um² a flop
     - 405.5 um²
   * - Area with scan flops
     - 2,686.0 um²
   * - Core (floorplan report), at the outline goal
     - 98.064 by 46.224 um, 1,816 sites by 171 rows (4,527.6 um² of rows), 59.3%
   * - Die (floorplan report)
     - 100.224 by 48.384 um (9 strap pitches), 4,849.2 um², 2.07 to 1
   * - Placed, with port buffers and repair (placement report)
     - 2,828 um², 62% of the rows

A 2:1 core of 4,555 um² would be 47.7 um high. With the margin the die height rounds to 9 strap pitches, 48.384 um,
and the core is 46.224 um high. The width that gives 58% is 1,856 sites, a die of 102.384 um and 4,953.7 um², over the
goal, so the width stops at 1,816 sites and the partition is placed at 59.3%. The die is 2.07 to 1 and not exactly 2 to
1. The core height is not a whole number of rows, so its 171 rows fill 46.17 um of it. A 2:1 die at 48.384 um (96.768
um wide) would place the partition at about 62%, and one at the next lower height, 43.008 um, at about 78%. The height
stays at 48.384 um for any area with scan flops from about 2,310 to 2,900 um².

The swap adds 405.5 um², 9.0% of the core. An outline sized at 58% from the synthesized netlist alone would therefore be
placed at about 69%, which is why the core is sized from the area with scan flops. Port buffers and timing repair add
3.2 points at placement. The rest of the core is left for the clock tree and hold buffers. The placement report reads a
worst setup slack of +43.8 ps on ``core_clk`` at the slow corner with ideal clocks, from ``word_low`` through the CRC
tree into the framer's CRC register (run 054).

The first estimate was 24,000 cells and an outline of about 105 by 52.5 um. The synthesized partition has less than
half that count (run 001), and its planned size is corrected to 11,200 cells (Architecture chapter). Registers take about three quarters of its area, most of them in the two FIFOs and the request
and return paths, and the logic between them is shallow.

Partition pins
--------------

The PHY pins are on the west edge and every core-side pin is on the east edge. Both edges are vertical, so their pins
are on M4 and on the M6 tracks clear of the supply straps. The 18 M6 straps stand in nine pairs, and every M6 pin keeps
at least one track clear of both straps of a pair, which takes 108 of the edge's 756 M6 tracks (14%). Each group of pins
is spread evenly over the tracks of its stretch of edge, M4 and M6 taken in order of height. The clearance is counted
from the straps' exact edges. Rounded to whole um, it misses the straps and puts M6 pins on strap tracks.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, south to north
     - Tracks on 48.384 um (M4, free M6)
     - Pins on M4 and M6 (pin order of the floorplan)
   * - West
     - ``tx_*`` (132) on the south half, ``rx_*`` (132) on the north half, each clock in the middle of its bus
     - 1,008 and 648
     - 162 and 102, 16% of the tracks
   * - East
     - ``ret_*`` (265), then core clock, reset, scan and events (16) in the middle, then ``req_*`` (292)
     - 1,008 and 648
     - 355 and 218, 35% of the tracks
   * - North, south
     - none
     -
     -

A pin on every second M4 track would give the east edge only 504 places for its 573 pins, which is why both layers are
used. The order places the return port beside the transmit half and the request port beside the receive half, so that
neither bus crosses the partition. The flow writes the order to a file that is part of the hand-off.

Top outline
-----------

All positions are those of the top's floorplan report.

.. list-table::
   :header-rows: 1

   * - Item
     - Position (um)
     - Size (um)
   * - Die and core, the L's bounding box (3,949 sites by 926 rows)
     - x 0 to 213.246, y 0 to 250.02
     - 213.246 by 250.02
   * - Notch for the array sequencer, blocked on every layer
     - x 129.276 to 213.246, y 0 to 112.05
     - 83.97 by 112.05
   * - Strip along the west edge, with rows for the PHY port buffers
     - x 0 to 4.32
     - 4.32 wide
   * - ``u_chan``\ *i*, R0
     - x 4.32, y 10.752 + 59.136 *i*
     - 100.116 by 48.384
   * - Channels between partitions
     - between the partitions
     - 10.752 high
   * - Corridor beside ``u_chan0`` and ``u_chan1``
     - x 104.436 to 129.276, y 0 to 112.05
     - 24.84 wide

The notch is 39% of the width and 45% of the height, and the inside corner is at (129.276, 112.05). The die is a
rectangle with the notch taken out of the rows and covered by placement and routing blockages on M1 to M9, because
sign-off reads the die as a rectangle and sees the L only through them. The rows stop 1.08 um short of the notch.

Sign-off asks for a buffer or a pad at every port that switches. The block's PHY pins are placed on the die edge level
with the partition pins that they drive or are driven by, and each PHY port has a buffer between the two. The strip
is part of the core, and the partitions' halo of 2.16 um leaves its western 2.16 um (40 sites) beside each partition,
but the tap step keeps no row there: the strip has rows only in the channels between the partitions and beyond the
stack's ends. The PHY port buffers therefore stand in the channels, up to 25 um from the pins they serve, and each
drives the long wire to its pin (record 054). The strip also carries each
``tx_rst_n``\ *i* from its pin past the partition to the top's synchronizer. It holds a pair of M7 straps of its own
(section Power grid and IR drop), because without one the power grid takes a narrow strip of rows for a channel to
repair and draws M7 pieces across the partitions' west edges, whose vias break the cut spacing.

The stack pitch is the largest multiple of the partition's strap pitch that leaves a channel of at most 12 um.

.. list-table::
   :header-rows: 1

   * - Stack pitch
     - Channel
     - Stack height
   * - 53.76 um (10 strap pitches)
     - 5.376 um
     - 209.664 um
   * - 59.136 um (11 strap pitches)
     - 10.752 um
     - 225.792 um
   * - 64.512 um (12 strap pitches)
     - 16.128 um, over the 12 um limit
     - 241.92 um

The stack pitch is 59.136 um, and the stack of 225.792 um is centred in the die's height on the strap grid, which puts
``u_chan0`` at y = 10.752 um and leaves 13.476 um above ``u_chan3``. Every partition's origin is then a multiple of
0.192 um, so its pins lie on the top's M4 and M6 tracks.

The width is the strip's 4.32 um, the partition's 100.224 um, the corridor's 24.732 um and the notch's 83.97 um, 213.246
um in all. The partition came out narrower than the planned 105 um, so the corridor is wider than the planned 20 um.
The strip needs 1.08 um for its wires alone and was made 3.24 um wider to hold the port buffers, which the rows left
out beside the partitions do not give. The die is wider by the same amount, to keep the corridor near 24.8 um, and
therefore 3.2 um wider than the plan's 210 um.

The L covers 43,907 um², of which the partitions take 19,397 um² and the eight macros 2,247 um². The top's own cells
take 2,771 um² placed, taps included, which is about 12% of the rest, because the outline is set by the partition stack
and the notch and not by the top's logic. That logic is kept near the inside corner, where its buses meet. The placed
top has 15,423 cells besides taps and macros, 2,175 of them buffers and delay cells, and 1,048 of those on the nets of
the PHY strip, the buffers of the 1,044 PHY ports among them (run 032, ``make repair-classes``). The global placement
keeps 80 um² (4.1%) of its own repair, against 461 um² while the layout tool's noise cures were on (run 028).

SRAM groups
-----------

Each group's four macros sit over their array data pins on the 83.97 um north edge of the notch, with their pin edges
turned to the logic that drives and captures them. A row of four macros each facing west toward the inside corner would
need about 55 um a group with its pin channels, and two groups do not fit. Each group is therefore two columns of two
macros, the west column mirrored (MY) and the east column in R0, so that all four pin edges face a channel between the
columns that holds the group's own registers. The two groups and three gaps of 3 um fill the notch edge, which sets the
channel width:

  (83.97 − 4 × 8.36 − 3 × 3.0) / 2 = 20.765 um

This places the columns at x = 132.276, 161.401, 172.761 and 201.886 um. Each macro is then moved east by 4 to 47 nm, so
that its pin column lies midway between two M5 tracks. With an M5 track across the pins the router reached them from
above, and the via's M4 pad ran into the macro's M4 supply stripes 24 nm behind the pins. Between tracks the pins are
reached along M4 from outside.

The rows' heights are set by the core's M6 straps. The core's M6 pairs are 0.672 um high (two 0.288 um straps 0.096
um apart) and repeat every 5.376 um from y = 1.449 um, which leaves 4.704 um between two pairs. Where a pair runs close
to a macro's north or south edge, the core's vias from M6 to M7 and the macro's own M7 straps come closer than the V6
spacing. Each row is therefore placed so that no pair lies within 1 um outside or 0.3 um inside either of its edges, and
the gap between the two rows holds no pair. A gap of 4.0 um with 0.3 um inside each row takes 4.6 um of the 4.704 um
between two pairs, so the gap fits between two pairs with 104 nm to spare. The macro is 33.6 um high (6.25 strap
pitches), and with the gap fixed the positions that meet every margin form windows 40 nm wide, one every strap pitch.
The lowest window that leaves at least the 3 um gap above the notch runs from 7.331 to 7.371 um above the notch's
north edge. The floorplan asks for
7.33 um, and the macro placement rounds the lower row to y = 119.424 um, 7.374 um above the notch, where the pair
inside its south edge lies 0.297 um from it.

.. list-table::
   :header-rows: 1

   * - Group
     - West column, MY (x, um)
     - East column, R0 (x, um)
     - Rows (y, um)
   * - Write staging (WS), nearer the inside corner
     - 132.28 to 140.64
     - 161.448 to 169.808
     - 119.424 to 153.024, 157.008 to 190.608
   * - Read alignment (RA)
     - 172.792 to 181.152
     - 201.912 to 210.272
     - 119.424 to 153.024, 157.008 to 190.608

As placed, the rows keep their nearest pairs 0.297 to 0.375 um inside their edges and 4.33 to 4.41 um outside them.

Each group is about 37.5 by 71.184 um. Standard cells keep 2.16 um from the east and west edges of every macro and
partition, where the pins are, and 1.08 um from their north and south edges, so the channel has 16.4 um of rows for the
registers. Row pieces narrower than 2.16 um, such as those in the gaps beside the groups, are left without cells. The
channel carries about 685 north-south tracks clear of the straps (about 400 on M5 and 285 on M7) for the 276 distinct
nets of each row's two macros. The floorplan script finds WS as the group whose read data reaches ``arr_wdata`` through
a register, and places it first.

Routing and track demand
------------------------

Top signals use M2 to M7 and clocks M4 to M7, and M8 and M9 carry power only. North-south legs use M5 and M7, and M7 may
cross the partitions, which route on M1 to M6. East-west legs use M4 and M6, and over the SRAMs only M6 is free. After
detailed routing, the nets that still have a violation are ripped up and routed again from fresh guides, up to three
times, because a few pin wires at the SRAM edges were left touching the macros' supply stripes. The buses are these:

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

Tracks are counted on the routed top's track grid, and a track within one pitch of a power strap is left out. In the
corridor the straps take 34 of the 517 M5 tracks (pairs of 0.12 um straps every 5.4 um) and 42 of the 388 M7 tracks
(pairs of 0.544 um straps every 10.8 um). Over the groups' height they take 168 of the 1,112 M6 tracks (pairs of 0.288
um straps every 5.376 um), and M4 has no straps. Both places on the west arm take their width from the partition's
100.116 um.

.. list-table::
   :header-rows: 1

   * - Place
     - Layers
     - Tracks clear of the straps
     - Nets (estimate)
   * - Corridor, 24.84 um, just below the inside corner
     - M5, M7
     - 483 and 346
     - up to 877 (two channels of 297, the return bus, 20 scan and reset nets)
   * - Column between the stack and WS, 27.844 um, just above the inside corner, to ``u_chan2`` and ``u_chan3``
     - M5, M7
     - 537 and 372
     - up to 877
   * - From the inside corner to the groups, east-west, over the groups' 71.184 um height
     - M4, M6
     - 1,483 and 944
     - 544 (WS write and RA read)
   * - Over WS's west column
     - M6
     - 944
     - 544 (WS write into its channel, RA read passing over)
   * - Notch north edge under each group
     - M5
     - about 780 on 37.5 um
     - 258 pins under WS and 257 under RA, one every third track
   * - Notch west edge below the inside corner
     - M4
     - one every third track
     - 30 pins (``arr_cmd_*``) in 4.32 um

Each um of the west arm gives about 33 north-south tracks, so the 877 nets need about 26.6 um. The column above the
inside corner has 909 tracks and fits with about 3.5% to spare. The corridor below it has 829 tracks, 48 short, which is
1.4 um of corridor. The excess takes about 3 um of M7 (about 15 tracks a um clear of the straps there) over the east
edges of ``u_chan0`` and ``u_chan1``, which the plan allows. Every other place has room. The global route's congestion
report (routing stage) is the check on these figures.

``scan_mode`` runs from its pin on the north edge down the whole stack to ``u_chan0``. It is under case analysis in both
modes, and a net under case analysis carries no transition in the flow's timing, so the repair at placement leaves it
alone. Routed that way, it reached the lowest partition with a slew of 629 ps. At placement it therefore gets a chain of
BUFx4 down the west arm, one 2 um east of each partition's ``scan_mode`` pin, and after global routing the slew and load
of every net are mended once more on the routed lengths. That repair inserts 8 buffers on 8 nets (routing log), because
the layout tool's noise cures, which sharpened every net into or over a hardened block and had inserted 2,901 buffers
there, are off at the top (run 028; measured again with the coupling-aware repairs of run 037, they stay off). The routed top has 18,143 cells besides taps and fillers (ECO stage counts),
against 17,034 after the clock tree (run 032). Wire length is not made a cause of its own in that repair, because with it the
repair buffered 3,866 nets and took 68 ps of setup.

Clock insertion and skew
------------------------

``core_clk`` enters on the notch's north edge at the inside corner, near the centre of its sinks, and the top's
``core_clk`` multiplexer is placed in the first row at the corner. The top builds three parts of the tree and then
levels them by hand, so no tree is made to wait for another.

* The register tree is built for the top's own registers alone. The SRAMs' and the partitions' clock pins are taken off
  the net first, because the tree builder would put the macros on a tree of their own, clocked well ahead of the
  registers, and would put the partitions' pins as deep as the top's registers, with the partitions' own trees on top of
  that. The tree is built with a slew aim of 60 ps at the slow corner in place of the libraries' 37.5 ps, which takes
  two levels off it (391 against 436 ps of insertion) and keeps the typical corner's clock slew under 60 ps.
* The partitions get a spine of their own. A BUFx16f near the ``core_clk`` pin drives one BUFx16f in the corridor for
  each pair of partitions, beside the pair's clock pins.
* Each SRAM port has a clock gate of its own (Release 1.4), an ICGx4 3 um from the port's clock pin, enabled by the
  port's access. The gates take their clock from a branch of their own: a BUFx12 beside the ``core_clk`` multiplexer
  drives one BUFx12 for each SRAM group, which drives the group's eight gates. After the register tree and the
  partitions' spine are levelled, BUFx12 delay buffers ahead of each group's buffer bring the group's clock pins to within
  25 ps ahead of the registers' mean arrival at the slow corner (three buffers in release 1.4's build, which put the
  groups 22.7 and 16.4 ps ahead). Each buffer adds about 27 ps, so the aim settles the number of buffers. Record 049
  aimed within 5 ps, for the RA read address; with release 1.4's partition that aim put the groups behind the
  registers and took the top's hold share to 7.60%, over its 7% bar, through delay cells on the SRAMs' write inputs
  (record 051). The ECO stage now keeps the read address's setup instead (section Hold buffers below).
* The ECO stage reads each port's arrival on extracted wires. A pin more than 30 ps ahead of the registers gets one BUFx8
  ahead of its gate for every 35 ps beyond 20 ps; one more than 10 ps behind gets a stronger gate, and then moves one
  level up the branch. In release 1.4's build every pin was 23.7 to 25.4 ps ahead and none was changed; the routed pins lie
  21.3 to 22.9 ps ahead of the registers' mean and within 69.0 ps of every register at SS (``make check-clocks``).

Release 1.2's top, and release 1.3's, hung each SRAM's two clock pins on one BUFx8 fed from the net above the nearest
leaf of the register tree. A gate in that place does not serve. The RTL's gate cell (ICGx1) takes 203 ps into a 28 fF
pin at the slow corner with a 399 ps slew, where the BUFx8 took 88.5 ps into two pins; an ICGx4 takes 80.8 ps with a
106 ps slew (Liberty, 40 ps input slew). Hung on the nets above the leaves, sixteen gates and their wires of up to 50 um
slowed those nets, and a first layout put the SRAM pins 59 to 125 ps behind the registers, against the 80 ps skew
bar, even with the ECO stage's largest gate.

The clock multiplexers (AO22x2), the divider register (SDFHx4) and the ``ctl_clk`` root buffer (BUFx12) are upsized,
because they sit ahead of every register's tree and their delay counts into all of ``ctl_clk``'s insertion. The
partitions' arrival is counted as the mean arrival at their clock pins plus the partition's own mean arrival behind the
pin, which the partition's timing views give for each corner.

The three parts are then levelled at the slow corner. While ``ctl_clk`` ends more than 25 ps after the top's
``core_clk`` registers, the divider's clock pin moves one level up its tree, because ``ctl_clk`` starts one
clock-to-output after the divider. The earlier of the top's registers and the partitions is then delayed at its root,
one BUFx12 at a time, until the two are within 15 ps, and ``ctl_clk`` is delayed on its own only if it comes more than
25 ps early. The divider stays on its leaf, because after the tree ``ctl_clk`` ends 12.6 ps after the core registers,
and the partitions take two delay buffers, which move them from 344.2 to 399.6 ps at the slow corner.
The divider's scan output gets a buffer of its own, so that the scan input of the next flop in its chain is not on a
clock net, where its hold could not be repaired.

.. list-table::
   :header-rows: 1

   * - Clock
     - Path
     - Insertion (limit)
     - Insertion at the slow corner
     - Skew (limit)
   * - ``core_clk``, top
     - port, top multiplexer, register tree to the registers and through the SRAM buffers to the SRAM clock pins
     - 595 ps
     - 385.4 ps
     - 80 ps
   * - ``core_clk``, partitions
     - port, spine with its delay buffers to the partition pin, partition multiplexer and tree (222.7 ps)
     - 595 ps
     - 400.8 ps
     - 80 ps in a level, 100 ps across the hierarchy
   * - ``ctl_clk``
     - divider register on a leaf of the register tree, root buffer, multiplexer, tree
     - 420 ps from the ``core_clk`` port
     - 398.3 ps
     - 80 ps
   * - ``rx_clk``\ *i*
     - top port on the die edge, root buffer, partition west pin, multiplexer, tree
     - 350 ps
     - 235.8 ps behind the partition pin
     - 80 ps
   * - ``tx_clk``\ *i*
     - top port on the die edge, root buffer, partition west pin, multiplexer, tree
     - 350 ps
     - 172.8 ps behind the partition pin
     - 80 ps

The insertion of ``core_clk`` and ``ctl_clk`` is the mean arrival at the registers that the clock-tree stage logs after
timing repair, on estimated wires. That of ``rx_clk`` and ``tx_clk`` is the partition's own mean arrival from its slow
corner timing view, and the top adds one BUFx12 at the west edge and the wire to the pin. The stage logs these
arrivals at every corner:

.. list-table::
   :header-rows: 1

   * - Mean arrival after repair (ps)
     - Slow
     - Typical
     - Fast
   * - ``core_clk``, top registers
     - 385.4
     - 271.8
     - 208.5
   * - ``core_clk``, partitions' registers
     - 400.8
     - 289.0
     - 225.0
   * - ``ctl_clk``
     - 398.3
     - 284.0
     - 218.4

``ctl_clk`` is balanced to ``core_clk``'s top registers because the two domains exchange data every cycle. Its window is
therefore 320 to 420 ps at the slow corner, and the top registers at 385.4 ps keep ``ctl_clk`` under its limit.
``ctl_clk_out`` is balanced so that its arrival at the port matches the register file's clock. ``scan_clk`` is used in
shift alone, where lockup latches take up the skew between the trees, and has no insertion limit.

Every partition port is registered at the boundary, so each path between a partition and the top runs from register to
register in one cycle. The partition's constraints give 500 ps on ``core_clk`` to the outside of each core-side port,
and the top's part of the longest such path, from the inside corner to ``u_chan3``, is about 130 um of wire.

Power grid and IR drop
----------------------

The partition has M1 and M2 rails, M5 straps every 1.792 um and M6 straps every 5.376 um, and exposes its M6 straps as
pins. The M5 pitch is a third of the M6 pitch because, with M5 at the M6 pitch, the layout tool's estimate at placement
was a drop of 0.87% inside the partition, against the share of 0.5% that the partition then had (run 002).

The top has the same rails in its own standard-cell area, with M5 straps every 5.4 um and M6 straps at the partition's
5.376 um. The top's M6 pairs run on the partition's own phase, from y = 1.449 um, because the partition counts its
straps from its core edge 1.08 um inside its outline. In the west strip they then keep off the partitions' M6 pins, as
the partitions' own straps do. M7 straps, 0.544 um wide every 10.8 um, reach the partitions' M6 pins and join M6 to M8.
Their pairs stand at 0.3 + 10.8 *k* um from the die's west edge, which puts one pair in the west strip (x = 0.028 to
1.756 um) and keeps the others 3.59 um and more from the partitions' edges. A pair across a partition's edge met the
partition's own vias closer than the V6 spacing.

Over the SRAMs the top adds M5 straps 0.312 um wide every 1.08 um to reach their M4 supply pins, because each macro
draws about as much as 2,000 cells, and M7 straps of their own, 0.544 um wide every 2.16 um, from M8 down to the core's
M6 straps. Fed only over M6 from the core's M7 straps on either side, the macros of the east columns sat about 9 mV
below the cells beside them.

The stack pitch is 11 strap pitches of the partition, so the vias from M6 to M7 fall at the same places on all four
partitions. The M8 straps do not repeat with the stack (59.136 um is 10.95 M8 pitches), but they meet only the top's own
M7 straps.

Upper mesh
~~~~~~~~~~

M8 and M9 carry no signals at the top, and together they form a mesh that spreads each bump's current to the SRAMs and
the partitions. The chiplet's bump map is not given, so the mesh is sized from the load and from the plan's bump map
and must hold wherever that map falls. The plan's map puts a 16 um pad of each net on a 40 um grid, the VSS grid moved
20 um from the VDD grid in both directions. Centred on the die (the two grids together from x = 6.623 um and
y = 5.01 um), it gives 36 VDD and 24 VSS pads outside the notch.

The workload draws 94.0 mW at the typical corner (run 038), 134 mA on each net at 0.70 V. The eight SRAMs take 68 mW
of it, 97 mA, in the 78 by 72 um that their two groups cover above the notch, and the pads in and around that area
(six of VDD and four of VSS on the centred map) carry most of it, about 16 mA for each VDD pad and 24 mA for each VSS
pad there, against 3.7 and 5.6 mA averaged over the die. On the 25 um checkerboard that release 1.1 assumed, the pads
near the SRAMs carry about 15 mA.

Sign-off's extraction gives M7, M8 and M9 0.401 ohm a square, so a 2 um M9 strap has 0.20 ohm/um and a 1.7 um M8
strap 0.24 ohm/um. ASAP7's M8 runs east-west and M9 north-south, and only M8 carries current across the die's width.
Its straps are already as dense as the kit allows for wide metal (1.7 um of every 5.4 um for each net, 1 um spacing,
and 2 um at most), which is 1.27 ohm a square for each net east-west. Release 1.1 had one VDD and one VSS M9 strap
under each 25 um bump column, 2 um of every 25 um for each net, or 5.0 ohm a square north-south, and a pad of the
40 um map could fall between the columns of its own net.

The worst distance from a pad to an SRAM arises for the east column of the read-alignment group (x = 201.9 to
210.3 um), when the nearest column of pads of one net stands at x = 176.6 um: the two macros, 24 mA, are then fed
17 to 26 um east of the pad's edge. That current crosses on M8 under the pair's 72 um height, 13 straps and 22 um of
metal of each net, about 0.4 ohm, and since it is drawn along the macros' width, about three quarters of it crosses the
whole distance: about 7 mV. The spread away from the pad adds I·R\ :sub:`sq`/(2π)·ln(r/r\ :sub:`0`), with 16 mA,
r\ :sub:`0` about 8 um and r about 20 um, which is 2.8 mV at 1.2 ohm a square and 11 mV at 5.0. The stack from M8 down
to the macros' M4 pins adds 1 to 2 mV. A mesh with M9 as dense as M8 therefore keeps the worst SRAM near 11 mV, 1.6%,
under the top's share of 12.25 mV, where release 1.1's M9 could not. The partitions are no limit: each draws 6.3 mA
and has a pad of each net within 28 um, and its own drop is 0.078% (run 038).

M9 therefore has straps 2 um wide, the kit's limit, with 1 um between the nets, VDD and VSS alternating every 3 um
(2 um of every 6 um for each net, 1.20 ohm a square). A 16 um pad covers two or three M9 straps of its own net wherever
it falls, and it is fed on each of them along the 16 um that it covers, at points 2 um apart. The project's bump script
writes these points for the centred map into the top's sign-off configuration from the floorplan's bump list and the
final layout's straps, so that sign-off's own ir check judges the 40 um map. M8 and the lower grid are unchanged.

The measured drop is given in the table of the README and in the run record of the grid (``make ir-sweep``, which
moves the 40 um map over one pitch in both directions in 5 um steps and the 25 um map as in earlier sweeps, and judges
every position with sign-off's ir check).

.. list-table::
   :header-rows: 1

   * - Share of the static drop
     - Per rail
     - At 0.70 V
   * - Inside a partition, from its M6 pins
     - 0.25%
     - 1.75 mV
   * - Top, from the bumps to every cell, SRAM and partition pin
     - 1.75%
     - 12.25 mV
   * - Total, limit of the specification
     - 2%
     - 14 mV

The shares were divided again once both levels had been measured: the partition read 0.09% (run 024) and the top
1.497% (run 026), so the partition's share went from 0.5% to 0.25% and the top's from 1.5% to 1.75%. The total is
unchanged.

In the drop analysis each SRAM draws about 8.5 mW, the specification's 3 mW added to about 5.5 mW that its Liberty
view gives at the workload's activity. The eight draw about 68 mW, or 97 mA at 0.70 V. The logic's power comes from the
workload run on the final netlists. The static drop is analysed at sign-off from these feed points.

Hold buffers and threshold voltages
-----------------------------------

Hold buffers must stay under 8% of each level's cell area. That allows about 220 um² in a partition, from its placed
2,772.4 um² (placement report), and about 210 um² in the top, from its 2,659.2 um² of placed cells without taps, macros
and partitions. At placement the top puts one delay cell in front of the macros on each SRAM input net that misses their
50 ps hold at the fast corner. The placed top has 9 such nets and 0.9 um² of delay cells, 0.03% of its cell area
(placement hold report). Hold on the partition ports, the divided ``ctl_clk`` and the scan paths is repaired with RVT
delay cells (HB1xp67 to HB4xp67) after the clock tree, and again on extracted wires after routing. Every hold repair
pads only the ends that miss its margin, with the layout tool's coupling terms on. The top repairs no hold on global
routes; its ECO stage, on extracted wires, aims at 15 ps (20 ps at the SRAMs' clock pins, for what the hierarchy read
flat adds to their hold) and then takes out each delay cell whose worst hold path keeps 17 ps without it in every mode
and corner (run 037). The top's share fell from 7.88% (run 034) to 6.27%, 150.2 um², and the partition's from 3.82% to
3.62%, 106.9 um² (run 038). With the spare cells and the ECO stage's three scan-input pads (section Spare cells
below), the top's share is 6.22%, 148.4 um², of its cell area without the spare cells (run 042); in release 1.4 it
is 6.59% (run 051). Release 1.4's ECO stage also gives the SRAM clock pins and their gates 75 ps of setup uncertainty
and the PHY clocks 135 ps (30 ps in the constraints) while it repairs setup and hold, because the hierarchy read flat
with coupling takes up to 45 ps more of the top's paths into the SRAMs and 80 to 130 ps more of the PHY ports' paths
than the top on its partitions' views: hold repair, which takes no setup slack below zero, had put a 64 ps delay cell
on the RA read address (record 051). The rx
inputs of the partition are padded by the partition's own hold repair, because its PHY budgets count from the clock at the pin.
Each receive port (``rx_data``, ``rx_valid`` and ``rx_sof`` of every channel, 520 ports) also gets one HB1xp67 delay
cell at the top after the clock tree, ahead of its port buffer: flat timing with the layout tool's coupling terms reads
the receive input registers' hold 40 to 45 ps worse than without them, in the partition's input cell and in the
register's hold time, which the partition's views carry no coupling for, so the top on the views sees nothing to repair
there (record 053). Ahead of the port buffer the weak cell drives a short wire; between the port buffer and the pin it
drove the long wire from the channel, which lost up to 78 ps of setup to coupling (record 054). Each partition's
``ret_valid`` gets an HB2xp67 beside its pin for the same reason on hold: a few gates inside the partition take it to the
``ret_ready`` register, and flat hold at FF with coupling read -5.5 ps on one channel without it (record 054).

Both hold repairs at the top run with every buffer that stands before them held fixed. When the repair's cells move
others, it mends setup in the same command and sizes every cell for area as well; unless they are held, buffers with slack
to spare, the port buffers above all, became HB1xp67, the smallest cell with a buffer's function, and counted as hold
buffers (1,159 of them, 10.77% on one placement; 7.89% with the buffers held, record 054).

At the top every scan input of a partition gets three HB4xp67 delay cells after the clock tree. Flat timing in shift
mode read these inputs up to 93 ps short of hold at the slow corner, because the partitions' flops take ``scan_clk``
later than the top's mean. Shift runs at 10 ns and has the time for them. The partition's timing views carry its scan
arcs as well as its functional ones (Integration chapter, section Hand-off views), so the top's hold repair in shift
mode sees these inputs too. The final share of each level is measured by the project's cell check on its final layout.

RVT is the primary threshold voltage, for flops, clock buffers and the port drivers in the constraints, and LVT and SLVT
are used where timing needs them. SLVT cells must stay under 28% of the cells at each level, about 3,100 in a partition
and about 3,400 in the top at their synthesized counts.

Spare cells
-----------

The top carries spare cells for a functional change in metal alone after tape-out. They are grouped, and each group
holds what a fix of a few gates and a register takes:

.. list-table::
   :header-rows: 1

   * - Cells of one group
     - Number
   * - INVx1, BUFx2
     - 3, 1
   * - NAND2xp5, NOR2xp33
     - 2, 2
   * - AOI21xp5, OAI21xp5, AOI22xp5, OAI22xp5
     - 1 each
   * - XOR2xp5
     - 1
   * - AO22x1 (with one of the inverters, the two-input mux, which ASAP7 lacks)
     - 1
   * - SDFHx1, the scan flop of every register with synchronous reset, the reset then taken through a spare gate
     - 1
   * - DFFASRHQNx1, the flop of the reset synchronizers, with asynchronous set and reset
     - 1
   * - TIELOx1 and TIEHIx1, each driving at most eight of the group's inputs
     - 5 and 1

A group is 22 cells and about 2.0 um² with its tie cells. Groups are placed after scan stitching, so they belong to no chain, and
are kept out of every later repair and resizing. Every input is tied through a tie cell, the clocks of the registers
included, so that a change in metal can lift it without touching the cells. The asynchronous set and reset are tied
inactive. Outputs are open. Every spare cell is named ``eco_spare_<group>_<index>``, and its tie cells
``eco_spare_tie<index>`` on nets ``eco_spare_net<index>``.

Groups go where a fix is most likely to land: the accept and issue logic with the bank-busy tracker and the channel
rotation, the register file and status counters, and the staging and alignment control. The placement script divides
the die into 10 um tiles and chooses group sites one after another, each covering the most logic not yet within 17 um
of a group, with the cells of that control counted four times, until every tile that holds the control's cells and 99%
of the rest of the logic by area are covered. A site with more than 150 of the control's registers within reach gets a
second group. From the tile's centre of area to a cell in it is at most about 7 um, so a fix finds a group within about
20 um.

The share of the cell area was set at about 2%, which buys one group for each 100 um² of logic. On the final layout
of release 1.2 (run 042) the top holds 23 groups, 506 cells and 46.6 um², 1.92% of its standard-cell area. Every
register of that control and 98.2% of the synthesized logic lie within 20 um of a group (``make spare-cells``, which
also writes the list of spare cells with their kind and place). The hold-buffer share is judged over the standard
cells without the spare cells, and is also given with them in.

The partition gets no spare cells in this release. Its 58% utilization with scan flops is the specification's. The same
2% of spare cells would add about 52 um² to its 2,625.6 um² of logic and scan, so that 58% would need a core about
99.9 um wide at the same height and an outline of about 102.1 by 48.384 um (4,938 um²), over the goal of 4,850 um² on
its die area.
