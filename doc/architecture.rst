Architecture
============

jhelum-mbr sits between the four die-to-die PHY channels of the packet-buffer chiplet and the sequencer of its DRAM
array. Each channel is served by one instance of a hardened channel partition, ``mbr_chan``, which crosses the channel's
flits into ``core_clk``, assembles and checks request frames, and frames read returns for the channel's transmit clock.
The top, ``mbr_top``, takes the four partitions' requests in turn, issues at most one array command per core cycle,
stages write words and aligns read words in SRAM, and holds the register file behind AXI4-Lite. The block is built in
ASAP7, and every core-side path runs at 1.0 GHz. Frame formats, ports, handshakes and registers are specified in the
Interface chapter and are only referred to here.

Levels and instances
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own cells (estimate)
     - Own cells after synthesis
   * - Top
     - ``mbr_top``
     - one
     - 15,000 and eight SRAM macros
     - 12,148, of which 3,167 registers (commit 1425f1b)
   * - Channel partition
     - ``mbr_chan``
     - ``u_chan0`` to ``u_chan3``
     - 24,000 each (corrected to 11,200)
     - 11,181 each at ``RX_FIFO_DEPTH`` = 14 (run 001)

The bridge was first estimated at about 111,000 cells, with 24,000 for each partition. Synthesis gives a partition of
about 11,200 cells at ``RX_FIFO_DEPTH`` = 14, the largest depth allowed (run 001), and a top of 12,094, so the planned
size of the bridge is corrected to about 57,000 cells. The first estimate was made before the RTL, and the partition's
registers, most of them in its two FIFOs, came to half of what it assumed. Nothing was added or removed to reach either
figure. The sign-off limits plan 22,400 cells for a partition and 30,000 for the top, twice the synthesized partition
and twice the top's estimate of 15,000. The Floorplan chapter derives both outlines from the measured areas. The partition is hardened once and placed four times. Its RTL
stays in the top's file list and is instantiated without a parameter override, so that simulation, equivalence and
layout see one design.

Clock gates, clock multiplexers, synchronizers and SRAMs are instantiated only through wrappers.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Contents
   * - ``mbr_sync``
     - two-flop synchronizer without reset, for Gray pointers and slow levels
   * - ``mbr_reset_sync``
     - two-flop reset synchronizer without an asynchronous clear, so that a reset asserts and releases on edges of its
       clock, held inactive in scan mode
   * - ``mbr_clock_gate``
     - ICG cell with its test enable on ``scan_en``
   * - ``mbr_clock_mux``
     - inverter and AO22 that select ``scan_clk`` while ``scan_mode`` is 1
   * - ``mbr_sram_128x256``
     - four ``fakeregfile_128x64`` macros side by side as 128 words of 256 bits, each port's clock gated by the port's
       enable (Release 1.4)

Channel partition
-----------------

The partition has a receive path from ``rx_clk`` to ``core_clk`` and a transmit path from ``core_clk`` to ``tx_clk``.
Every port is registered at the boundary. On the floorplan, data flows from the PHY pins on the west edge to the
core-side pins on the east edge, and the transmit path runs back along the other half.

.. list-table:: Receive path
   :header-rows: 1

   * - Stage
     - Clock
     - Function
   * - Input register
     - ``rx_clk``
     - takes ``rx_valid`` at every edge, and ``rx_sof`` and ``rx_data`` only with ``rx_valid`` (a clock gate, from
       release 1.4)
   * - FIFO write
     - ``rx_clk``
     - writes flit, sof and the lost-flit mark into one of ``RX_FIFO_DEPTH`` entries, each clocked through its own clock
       gate, and advances the Gray write pointer
   * - Pointer crossing
     - both
     - the write pointer passes an ``mbr_sync`` into ``core_clk``, the read pointer one into ``rx_clk``
   * - FIFO read register
     - ``core_clk``
     - reads one flit per cycle while the request buffer has room
   * - Assembler
     - ``core_clk``
     - holds flits 0 to 2, updates the CRC as each flit arrives, and at flit 3 applies the checks in the order that the
       Interface chapter gives (the CRC check is a single comparison)
   * - Request buffer
     - ``core_clk``
     - two entries, the head driving ``req_*`` from registers until the top takes it

.. list-table:: Transmit path
   :header-rows: 1

   * - Stage
     - Clock
     - Function
   * - Return register
     - ``core_clk``
     - takes ``ret_*`` when ``ret_valid`` and ``ret_ready`` are both high at the boundary and the framer is free, and
       otherwise takes the held return once the framer is free
   * - Hold register
     - ``core_clk``
     - one entry that takes a return arriving while the return register is still in use. ``ret_ready`` is low while it
       is full.
   * - Framer
     - ``core_clk``
     - writes the header flit, two data flits and the CRC flit into the transmit FIFO in four cycles, starting in the
       cycle after the return register is loaded or, when the FIFO is full, once it has a free frame slot
   * - Transmit FIFO
     - both
     - four frames of four flits, a frame reserved as the framer starts it, with Gray frame pointers crossing through
       ``mbr_sync``
   * - Frame start
     - ``tx_clk``
     - starts a frame only when all four of its flits are visible
   * - Output register
     - ``tx_clk``
     - drives ``tx_valid``, ``tx_sof`` and ``tx_data``; the data bits are clocked only to load a flit, to clear it
       in the cycle after and in reset (a clock gate, from release 1.4), so they read zero whenever ``tx_valid`` is low

The transmit FIFO needs at least 14 flits to cover one frame being sent, one being written, and the pointer round trip
of about 7 cycles, so ``ret_ready`` never falls at one return every four cycles. At that rate each return finds the
framer free, so the hold register stays empty. A return that comes sooner waits in the hold register, because a return
register loaded while the framer still sends from it would corrupt the frame. The hold register loads only while it is
empty, when the return register's select passes the return at the pins, so it takes that select's output: one select,
and one set of hold cells on the return port, serve both registers. Each register's data inputs carry that output only
in a cycle that may load it, the hold register's while a return is offered to a busy framer and the return register's
while it loads, and are low otherwise, so that neither follows the return port from cycle to cycle; at the full rate
the hold register's inputs stay low. Because the ``tx_clk`` side waits for a
whole frame, a pointer sample that resolves one cycle late delays the frame but never opens a gap inside it.

The event outputs ``evt_crc_error``, ``evt_frame_error`` and ``evt_overflow`` come from registers and pulse for one core
cycle per event.

Top
---

The top's pipeline is timed from the accept slot. A two-bit slot counter gives channel *k* the slot *s* with *s* mod 4 =
*k*, and the top raises that channel's ``req_ready`` in its slot alone, so one 256-bit write port serves all four
channels. The array command appears at cycle *t* = *s* + 2.

.. list-table:: Top pipeline
   :header-rows: 1

   * - Cycle
     - Stage
   * - *s*
     - ``req_ready`` of channel *k* is high. At the end of the cycle the accept register takes the channel's ``req_*``
       together with the top's own ``req_ready`` of that cycle.
   * - *s* + 1
     - Tag check and bank check. At the end of the cycle the array command register, the bank's busy counter and the
       tag table are written, and a write that passed the tag check writes its word into WS at {channel, tag}.
   * - *s* + 2
     - Command on ``arr_cmd_*``.
   * - *s* + 4
     - WS read for a write.
   * - *s* + 6
     - ``arr_wvalid`` and ``arr_wdata`` from a register, 4 cycles after the command.
   * - *s* + 10
     - ``arr_rvalid`` and ``arr_rdata`` due, 8 cycles after the command, and captured in a register. A missing
       ``arr_rvalid`` gives status ARRAY_ERROR.
   * - *s* + 11
     - RA write at {channel, tag} for status OK.
   * - return slot
     - The channel's oldest waiting return is read from RA and loaded into the return register, with the data forced to
       zero unless the status is OK.

The tag check and the bank check together take exactly one core cycle. Each of the 16 banks has a 4-bit busy counter,
loaded on issue with READ_BUSY or WRITE_BUSY from the register file and counting down, and a bank is busy while its
counter is not zero. A conflicting read is not sent to the array but travels down the same stages with status CONFLICT,
so its return leaves at the time a good read's would. A conflicting write is dropped.

Each channel has a queue of {tag, status} entries. In each of the channel's return slots the oldest waiting return is
sent on the single return bus (``ret_tag``, ``ret_status``, ``ret_rdata``), which runs to all four partitions with one
``ret_valid`` each, and a new return queues behind it. A return is retired only when the top has seen its
``ret_valid`` paired with the partition's ``ret_ready`` of the same cycle.

The top synchronizes each ``tx_rst_n``\ *i* into ``core_clk``. From the cycle in which it sees a channel's transmit
reset until it has seen the release and then sampled that channel's ``ret_ready`` high with the channel's queue empty,
it discards the channel's returns, queued and new, counts them and frees their tags. It discards one return per cycle, a
new return in the channel's return slot and otherwise the oldest waiting one, but never the head while it is out on the
return bus, where the partition may still take it. A long queue therefore outlasts the reset, and the discard goes on
after the release until the queue is empty, so that no return queued before the reset is sent after it. Waiting for
``ret_ready`` matters because the partition's registered ``ret_ready`` rises two cycles after the release is seen, and a
return refused in between would otherwise stay queued.

Event counters and sticky bits are kept in ``core_clk`` (``mbr_status``) and read by the register file in ``ctl_clk``
over timed paths, because a one-cycle event can fall between two ``ctl_clk`` edges. A clear from the register file
reaches them as a strobe of exactly one core cycle. The register file (``mbr_regfile``) and the ``ctl_clk`` divider
(``mbr_ctl_clock``) complete the top.

Sustained rate
~~~~~~~~~~~~~~

Four channels that each send one frame every four cycles give one array access per core cycle, and each channel's frame
arrives in time for its own slot. ``rx_clk``, ``tx_clk`` and ``core_clk`` share a reference, so the FIFOs absorb phase
but no frequency difference.

Read latency
~~~~~~~~~~~~

The specification allows 40 core cycles from the last request flit at a partition's PHY pins to the first flit of the
return frame there. The planned worst case is 33 cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Level
     - Core cycles (planned)
   * - rx input register, FIFO write
     - partition
     - 2
   * - Gray pointer synchronizer and phase
     - partition
     - 3
   * - FIFO read register, CRC check, request register
     - partition
     - 2
   * - wait for the accept slot, accept register
     - top
     - 4
   * - issue decision to the array command register
     - top
     - 1
   * - array read latency and capture
     - top
     - 9
   * - RA write, return slot, RA read, return register
     - top
     - 3
   * - return bus to the partition, framer writes the header flit
     - partition
     - 2
   * - transmit synchronizer and phase, wait for the whole frame, tx output register
     - partition
     - 7
   * - Total
     -
     - 33

The margin of 7 cycles pays for a register stage on each long bus if the floorplan needs one. The testbench prints the
worst latency it sees as ``read_latency_cycles``. It measured 30 core cycles in the workload run and 32 in the phase
run, the worst over all runs, against the limit of 40.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
     - Reset
   * - ``core_clk``
     - port, chiplet PLL
     - 1.0 ns
     - partition core side, top pipeline, array interface, SRAMs
     - ``core_rst_n``
   * - ``ctl_clk``
     - ``core_clk`` divided by two in the top
     - 2.0 ns
     - register file and AXI4-Lite
     - ``ctl_rst_n``
   * - ``rx_clk0`` to ``rx_clk3`` (``rx_clk`` in the partition)
     - port, forwarded by the PHY channel
     - 1.0 ns
     - receive input stage and FIFO write side
     - ``rx_rst_n0`` to ``rx_rst_n3``
   * - ``tx_clk0`` to ``tx_clk3`` (``tx_clk`` in the partition)
     - port, PHY transmitter
     - 1.0 ns
     - transmit FIFO read side and output stage
     - ``tx_rst_n0`` to ``tx_rst_n3``
   * - ``scan_clk``
     - port
     - 10 ns
     - every domain in scan shift
     - none

The rx, tx and core clocks have the same frequency and unrelated phase, so every crossing between them goes through a
synchronizer or a Gray-coded FIFO and is treated as asynchronous. ``ctl_clk`` is synchronous to ``core_clk``, with every
``ctl_clk`` edge on a ``core_clk`` edge, so paths between them are timed single-cycle paths without synchronizers.

The divider register is clocked from the top's ``core_clk`` register tree and takes the core reset from the top's reset
synchronizer. It is cleared once in a core reset, at the first edge at which that reset copy is low, and then toggles
freely through the rest of the reset. ``ctl_clk`` therefore keeps running during a core reset, and the register file can
take its own synchronous reset at any time. A flag, ``reset_seen``, holds the reset copy of the cycle before and so
tells the first edge of the reset from the later ones. The clear needs ``reset_seen`` low, which it is only after a
period out of reset. In a reset held from power-up every synchronizer and every flop with a synchronous reset is known
from the third edge, but no register can tell the first cycles of that reset from its later cycles, where
``reset_seen`` holds the state it powered up in. A divider cleared from every power-up state would therefore also be
cleared in every later cycle of a core reset and stop, against the rule that ``ctl_clk`` keeps running through it. The reset held from power-up therefore does not
set the phase of ``ctl_clk``, and the first core reset that follows a release of ``core_rst_n`` does. The ``ctl_clk``
root is a buffer after the divider register, where the generated clock is defined, followed by the domain's clock
multiplexer. The same root drives ``ctl_clk_out`` through a buffer, so that the manager and the testbench launch and
sample AXI4-Lite on the forwarded clock. The AXI4-Lite port delays are counted on ``ctl_clk``, never on ``core_clk``.

Each level multiplexes its own clock roots. The top has one multiplexer on ``core_clk`` (its registers, the SRAMs and
the divider) and one on ``ctl_clk``. Each partition has one on each of ``core_clk``, ``rx_clk`` and ``tx_clk`` and
receives the raw ``core_clk`` from the top. ASAP7 has no multiplexer cell, so ``mbr_clock_mux`` is an inverter and an
AO22 on the static select ``scan_mode``.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks at the roots
   * - ``func``
     - 0
     - 0
     - functional clocks
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` at every root

In ``func`` the top's constraints also hold ``scan_clk`` low and take the partitions' scan outputs as constant 0. Each
partition gates its scan outputs with ``scan_mode``, but its timing views are written without that case analysis and
carry the scan arcs, so the gating is not visible in them.

Resets
------

Every reset copy asserts and releases in its own clock through a two-flop reset synchronizer without an asynchronous
clear, so that no reset reaches a flop's data input inside a cycle. This matters wherever a flop's fan-out lies outside
the reset, as for the ``ctl_clk`` divider, the array command register and the partition's receive side, which feeds the
request buffer. Functional flops have synchronous resets, because no ASAP7 scan flop has an asynchronous one, so every
clock of a domain must run while its reset is held. A reset that clears one side of a FIFO is also synchronized into the
FIFO's other clock, so that both pointers restart together. While a domain is in reset its port accepts nothing. A
port's ready falls at least one cycle before the logic behind it enters reset, so a transfer completes either before the
reset or not at all.

.. list-table:: One reset alone
   :header-rows: 1

   * - Reset
     - In the partition
     - In the top
   * - ``core_rst_n``
     - Every core-side register is cleared, and both FIFOs through their other sides. ``req_valid``, ``ret_ready`` and the
       event outputs are low, flits are dropped and ``tx_valid`` is low.
     - No array command is issued at the third or a later rising ``core_clk`` edge after ``core_rst_n`` falls. The
       write-data pipeline takes the reset five cycles after the rest of the top, so writes already on the array port
       still get their word. Read words arriving during the reset are ignored. The slot counter, busy counters, tag
       table, return queues, counters and sticky bits are cleared. The divider is cleared once and ``ctl_clk`` keeps
       running. The register file is untouched.
   * - ``ctl_rst_n``
     - none
     - The register file returns to its reset values. The AXI4-Lite ready and valid outputs and ``ctl_irq`` are low, the
       readies falling two ``ctl_clk`` cycles before the register file enters reset. Counters and sticky bits keep their
       values, because they live in ``core_clk``.
   * - ``rx_rst_n``\ *i*
     - The input register, both sides of the receive FIFO and the frame being assembled are cleared. Flits are dropped
       without an event. Requests already in the request buffer are kept and still offered.
     - none
   * - ``tx_rst_n``\ *i*
     - Both sides of the transmit FIFO, the framer and the output register are cleared. ``ret_ready`` is low from at least
       one core cycle before the core-side part enters reset until that part leaves it. Frames taken but not yet sent are
       lost.
     - Returns of the channel are discarded and counted until the top has seen the release and sampled ``ret_ready`` high
       with the channel's queue empty.

Minimum lengths
~~~~~~~~~~~~~~~

The minimum length of each reset is given in the Interface chapter. Each is long enough for the slowest synchronizer,
pipeline and handshake that the reset must clear.

The core reset must last 10 core cycles. Its longest chain is the write-data pipeline, whose reset copy asserts five
cycles after the top's own copy and needs one more edge to clear the pipeline, six cycles in all. The core reset also
holds the FIFOs' sides in ``rx_clk`` and ``tx_clk``, and each side must stay in reset until the other side's cleared
pointer has passed the two-flop pointer synchronizer, about four cycles of its clock. Ten cycles cover the longest of
these with margin for the unknown phase between the clocks.

The receive reset must last 10 ``rx_clk`` cycles and 10 ``core_clk`` cycles. It is synchronized into ``core_clk`` to
clear the FIFO's read side and the assembler. Each side must stay in reset until the other side's cleared pointer has
passed its two-flop pointer synchronizer, which is about one edge to clear the pointer and three edges to cross, so
about four cycles of each clock. Ten cycles of each clock leave the same margin as for the core reset.

The transmit reset must last 10 ``tx_clk`` cycles and 10 ``core_clk`` cycles. In ``core_clk`` the reset passes the
two-flop reset synchronizer and a second two-flop synchronizer, so ``ret_ready`` falls at the fifth edge, and the framer
and the FIFO's core side enter reset at the sixth, six cycles in all. The top's own synchronizer of ``tx_rst_n``\ *i*
takes up to three edges, and the top must see the reset for at least one cycle to start discarding. In ``tx_clk`` the
FIFO's read side must stay in reset until the cleared write pointer has crossed, as for the receive reset.

The ``ctl_clk`` reset must last 4 ``ctl_clk`` cycles. The reset passes the two-flop synchronizer in two edges and the
ready outputs fall at the third. The rest of the register file takes a copy two cycles later, so it enters reset two
cycles after the readies fall. Each copy is as long as the reset at the pin, so every flop sees it for four edges.

Memories
--------

The top has eight ``fakeregfile_128x64`` macros. Each is a 1R1W register file of 128 words of 64 bits with separate
``rclk`` and ``wclk``. From release 1.4 each of the two is driven by a clock gate of its own, enabled by the port's
``ren_in`` or ``wen_in``, because the macros' clock pins take energy on every edge whether or not the port is used and
were 45% of the top's power over the workload's full-rate window in release 1.3 (record 047). The gates hang on a
clock branch of their own, levelled with the top's registers (Floorplan chapter, section Clock insertion and skew).
A port whose enable is low does nothing at the edge, so a gated edge leaves the same state and read data as release
1.3's. Four macros side by side behind one
``mbr_sram_128x256`` form each group:

.. list-table::
   :header-rows: 1

   * - Group
     - Instance
     - Written
     - Read
   * - Write staging (WS)
     - ``u_ws``
     - at the end of the tag check, with the write word taken at accept
     - 4 cycles after the accept, into the ``arr_wdata`` register
   * - Read alignment (RA)
     - ``u_ra``
     - the cycle after the read word is captured from ``arr_rdata``
     - in the channel's return slot, into the return register

Both groups are addressed by {channel, tag}, the channel in address bits 6:5 and the tag in bits 4:0, and the write mask
is tied to all ones. The tag rule of the Interface chapter keeps each entry owned by one request at a time, and the
pipeline never writes and reads one entry in the same cycle. Read data is registered in the macro and appears in the
cycle after the read.

The kit's simulation model of the macro has other ports than its LEF, so the project has its own behavioural model with
the LEF's pins (``models/fakeregfile_128x64.sv``). A read at the edge that writes the same entry returns the old word.

The macro's Liberty view exists only at the typical corner (0.7 V, 25 C). It gives 218 ps from clock to output and 50 ps
of setup and hold on every input. The build scales it to each corner by the kit's own spread, and the constraints
derate the macro's delays further (Integration chapter, section Estimates), so every figure that depends on timing
through the macros is an estimate. The macro's LEF outline is 8.36 by 33.6 um with all 210 signal pins on one long edge
on M4. In the IR-drop analysis each macro draws about 8.5 mW, the specification's 3 mW added to about 5.5 mW that the
Liberty view gives at the workload's activity.

Test
----

The design has full scan with clock gating throughout. Flops are swapped to SDFH scan flops by a database script after
the floorplan and stitched by location after global placement. SDFHx1 has only an inverted output, so every chain
inverts its data at each flop.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Ports
     - Flops a chain
   * - Partition
     - 4
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 1,391, 1,391, 1,391 and 1,389, one lockup latch on each (stitching report, run 053)
   * - Top
     - 4 of its own, 16 through the partitions
     - ``scan_in[19:0]``, ``scan_out[19:0]``, chains 4\ *i* + 4 to 4\ *i* + 7 through ``u_chan``\ *i*
     - 789, 789, 789 and 788 in its own chains, one lockup latch on the last (stitching report, run 053)

A lockup latch (DLLx1) is inserted wherever a chain passes from one clock tree to another, and no chain ends on the
first stage of a synchronizer. Every functional flop is a scan flop, the reset synchronizers' included, and their
outputs are held inactive while ``scan_mode`` is 1, so that shift never sees a reset. Every clock gate is an ICG with its test enable on
``scan_en``, so every flop is clocked in shift. The scan outputs are forced low while ``scan_mode`` is 0.

Capture runs with ``scan_mode`` at 1 and ``scan_en`` at 0 on ``scan_clk``. It is not one of the timed modes.

Sizing parameter
----------------

``RX_FIFO_DEPTH`` is the partition's only parameter and the one that moves its size most. It may be set to an even value
from 8 to 14, because a cyclic Gray sequence exists only for an even length. It is 12, the planned value, which leaves
room in the partition's 4,850 um² outline goal for the return port's hold register. The table gives the trial synthesis
at each allowed depth (run 001), before the hold register.

.. list-table::
   :header-rows: 1

   * - ``RX_FIFO_DEPTH``
     - Cells after synthesis
     - Area (um²)
   * - 8
     - 9,892
     - 1,931.8
   * - 10
     - 10,587
     - not recorded
   * - 12
     - 10,850
     - 2,121.6
   * - 14
     - 11,181
     - 2,220.9

Each entry costs about 200 cells, so the allowed range spans about 1,300 cells and no depth comes near the estimate. The
depth has no effect on throughput. The assembler reads one flit per core cycle, which is the arrival rate, and 8 entries
already cover the pointer round trip of about 7 cycles. A deeper FIFO only lets the top stop taking a channel's requests
for longer before flits are dropped, and it covers more phase drift.

Release 1.4
-----------

Release 1.4 carries release 1.3's function, register map and ID at lower power. Each RTL change was chosen from the
power split of release 1.3's layouts (record 047) and leaves every pin's cycle behaviour as the Interface chapter
states; the locked bench and the equivalence of each netlist to its RTL check it. Every new clock gate is an ICG
through ``mbr_clock_gate`` with its test enable on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason from the power split
     - Record
   * - A clock gate on each SRAM port's clock, enabled by the port's ``ren_in`` or ``wen_in`` (section Memories)
     - the eight macros' clock pins took 43.1 of the top's 97.7 mW over the full-rate window, both ports every cycle
     - 048
   * - Each return queue's entries clocked through a gate enabled by that queue's push; each status counter through a
       gate enabled by reset, its clear or its event
     - 896 entry bits and 32 counters of 16 bits took 1.7 mW, clocked every cycle though they change rarely
     - 049
   * - The receive FIFO's input register loads ``rx_sof`` and ``rx_data`` only with ``rx_valid``; the transmit FIFO's
       output data is clocked only to load a flit, to clear it after, and in reset (section Channel partition)
     - the partition's registers took 2.5 of its 5.1 mW, the 128-bit input and output registers every edge
     - 050

The layout changes of each level (clock trees, placement density, the ECO stage's margins) are in the Floorplan chapter
and records 048 to 051; the figures of the release are in run 051.
