Interface
=========

jhelum-mbr connects four die-to-die PHY channels to the DRAM array's sequencer. Each channel delivers request frames of
four 128-bit flits on its own forwarded clock and receives return frames of the same shape on its transmit clock. The
bridge checks each frame, issues at most one array command per core cycle, and returns read data to the channel that
asked for it. This chapter gives every port and register of the top (``mbr_top``) and of the channel partition
(``mbr_chan``) with the behaviour seen at them. It is written so that a testbench and a reference model can be built from
it alone.

All times in core cycles assume that ``core_clk``, ``rx_clk0`` to ``rx_clk3`` and ``tx_clk0`` to ``tx_clk3`` run at the same
frequency with unrelated phase, as they do in the chiplet.

Frames
------

Request frame
~~~~~~~~~~~~~

A request frame is four flits, flit 0 marked by ``rx_sof``. The PHY sends them on consecutive ``rx_clk`` cycles, but the
partition accepts gaps (cycles with ``rx_valid`` low) between them.

.. list-table::
   :header-rows: 1

   * - Flit
     - Bits
     - Field
   * - 0
     - 7:0
     - opcode: ``0x01`` read, ``0x02`` write, every other value is invalid
   * - 0
     - 12:8
     - tag
   * - 0
     - 19:16
     - bank
   * - 0
     - 55:32
     - address
   * - 0
     - 15:13, 31:20, 127:56
     - reserved, must be zero
   * - 1
     - 127:0
     - write word bits 127:0 (carried but ignored for a read)
   * - 2
     - 127:0
     - write word bits 255:128 (carried but ignored for a read)
   * - 3
     - 15:0
     - CRC-16 over flits 0 to 2
   * - 3
     - 127:16
     - reserved, must be zero

Return frame
~~~~~~~~~~~~

A return frame is sent for every read, good or conflicting, that is not discarded. Writes get no return.

.. list-table::
   :header-rows: 1

   * - Flit
     - Bits
     - Field
   * - 0
     - 7:0
     - opcode ``0x81``
   * - 0
     - 12:8
     - tag of the read
   * - 0
     - 17:16
     - status (see below)
   * - 0
     - all others
     - zero
   * - 1
     - 127:0
     - read word bits 127:0
   * - 2
     - 127:0
     - read word bits 255:128
   * - 3
     - 15:0
     - CRC-16 over flits 0 to 2
   * - 3
     - 127:16
     - zero

.. list-table:: Return status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - the array returned the word
   * - 1
     - CONFLICT
     - the read was not issued because its bank was busy
   * - 2
     - ARRAY_ERROR
     - the array did not assert ``arr_rvalid`` in the cycle the read data was due

The read word is forced to zero unless the status is OK.

CRC
~~~

The CRC is CRC-16 with polynomial 0x1021 (x^16 + x^12 + x^5 + 1), preset to 0xFFFF, not reflected and with no final
inversion. The message is the 384 bits of flits 0, 1 and 2, taken in that order and each flit from bit 127 down to bit 0.
Over the ASCII string ``123456789`` this CRC gives 0x29B1, which serves as a check of a model.

Channel partition
-----------------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``rx_clk``
     - in
     - 1
     -
     - west
     - forwarded receive clock
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - west
     - receive reset, active low
   * - ``rx_valid``
     - in
     - 1
     - rx_clk
     - west
     - a flit is on ``rx_data``
   * - ``rx_sof``
     - in
     - 1
     - rx_clk
     - west
     - the flit is flit 0 of a frame
   * - ``rx_data``
     - in
     - 128
     - rx_clk
     - west
     - flit
   * - ``tx_clk``
     - in
     - 1
     -
     - west
     - transmit clock
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - west
     - transmit reset, active low
   * - ``tx_valid``
     - out
     - 1
     - tx_clk
     - west
     - a flit is on ``tx_data``
   * - ``tx_sof``
     - out
     - 1
     - tx_clk
     - west
     - the flit is flit 0 of a return frame
   * - ``tx_data``
     - out
     - 128
     - tx_clk
     - west
     - flit, zero when ``tx_valid`` is low
   * - ``core_clk``
     - in
     - 1
     -
     - east
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - east
     - core reset, active low
   * - ``req_valid``
     - out
     - 1
     - core_clk
     - east
     - a checked request is offered
   * - ``req_ready``
     - in
     - 1
     - core_clk
     - east
     - the top takes the request
   * - ``req_write``
     - out
     - 1
     - core_clk
     - east
     - 1 for a write, 0 for a read
   * - ``req_tag``
     - out
     - 5
     - core_clk
     - east
     - tag
   * - ``req_bank``
     - out
     - 4
     - core_clk
     - east
     - bank
   * - ``req_addr``
     - out
     - 24
     - core_clk
     - east
     - address
   * - ``req_wdata``
     - out
     - 256
     - core_clk
     - east
     - flit 2 in bits 255:128, flit 1 in bits 127:0
   * - ``ret_valid``
     - in
     - 1
     - core_clk
     - east
     - a return is offered
   * - ``ret_ready``
     - out
     - 1
     - core_clk
     - east
     - the transmit side has room for a whole frame
   * - ``ret_status``
     - in
     - 2
     - core_clk
     - east
     - return status
   * - ``ret_tag``
     - in
     - 5
     - core_clk
     - east
     - tag of the read
   * - ``ret_rdata``
     - in
     - 256
     - core_clk
     - east
     - read word
   * - ``evt_crc_error``
     - out
     - 1
     - core_clk
     - east
     - one-cycle pulse per frame dropped for its CRC
   * - ``evt_frame_error``
     - out
     - 1
     - core_clk
     - east
     - one-cycle pulse per frame error (below)
   * - ``evt_overflow``
     - out
     - 1
     - core_clk
     - east
     - one-cycle pulse per overflow episode
   * - ``scan_clk``
     - in
     - 1
     -
     - east
     - scan shift clock
   * - ``scan_mode``
     - in
     - 1
     - static
     - east
     - 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - east
     - shift enable
   * - ``scan_in``
     - in
     - 4
     - scan_clk
     - east
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan_clk
     - east
     - chain outputs, low while ``scan_mode`` is 0

Every partition output comes from a register.

Receive path
~~~~~~~~~~~~

A flit is taken from ``rx_data`` at each ``rx_clk`` edge with ``rx_valid`` high, unless the receive side is in reset.
Flits cross to ``core_clk`` through a FIFO of ``RX_FIFO_DEPTH`` entries. The assembler reads one flit per core cycle and
checks each frame as it completes, in this order:

#. A flit with ``rx_sof`` high while a frame is partly assembled ends that frame, which is dropped with one frame error.
   The new flit starts a frame.
#. A flit with ``rx_sof`` low while no frame is in progress is dropped. The first such flit after a frame boundary raises
   one frame error, and the rest of that run of stray flits raises none.
#. When flit 3 arrives, a CRC mismatch drops the frame with one CRC error.
#. Otherwise an invalid opcode or a non-zero reserved bit in flit 0 or flit 3 drops the frame with one frame error.
#. Otherwise the frame is good and is queued for the top.

A flit that arrives while the FIFO is full is dropped. The next flit that is written into the FIFO carries a mark that
flits were lost before it. When the assembler reads a marked flit, it pulses ``evt_overflow`` once, drops any partly
assembled frame without a frame error, and then treats the marked flit by the rules above, except that stray flits up to
the next ``rx_sof`` raise no frame error. The FIFO fills only when the core side reads more slowly than flits arrive. In
the bridge that happens only while ``core_clk`` is stopped and the PHY goes on sending.

Each event output pulses for exactly one core cycle per event. Events of different kinds may pulse in the same cycle.

Request handshake
~~~~~~~~~~~~~~~~~

Good frames wait in a two-entry request buffer. The partition drives ``req_valid`` and the request fields from registers
and holds them stable until the request is taken. A request is taken at a ``core_clk`` edge at which ``req_valid`` and
``req_ready`` are both high at the partition's pins. Each side registers the other's signal and pairs it with its own
signal of the same cycle, so a ``req_ready`` that meets a cycle without ``req_valid`` takes nothing. The taken request is
still shown in the cycle after the take, so ``req_ready`` must be low in that cycle. While both buffer entries are full,
the assembler reads flits 0 to 2 of the next frame but holds back the next flit, whatever it is, until an entry is free,
and the FIFO fills behind it. For a read, ``req_wdata`` carries flits 1 and 2 as received and is ignored by the top.

Return handshake and transmit path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A return is taken at a ``core_clk`` edge at which ``ret_valid`` and ``ret_ready`` are both high at the partition's pins.
The framer writes its frame's four flits into the transmit FIFO (at least 14 flits deep) in four consecutive core cycles,
starting once the FIFO has a free frame slot, and the ``tx_clk`` side sends a frame only once all four of its flits are
visible there. A frame therefore leaves on four consecutive ``tx_clk`` cycles with ``tx_sof`` high on the first.

A return taken while the framer still holds the previous one, less than four core cycles after it or while that frame
waits for a free slot, waits in a one-entry hold register and is framed whole after it. Return frames leave in the order
in which they were taken. ``ret_ready`` is high while the transmit FIFO has room for a whole frame, no return is held,
and both the core side and the transmit side are out of reset. After a take that fills the hold register, ``ret_ready``
is low until the held return moves into the framer, and rises at that edge if the FIFO has room. At one return every
four core cycles no return is ever held, so ``ret_ready`` never falls while returns arrive at most once every four core
cycles and the transmit side is out of reset.

Resets
~~~~~~

Each reset passes a two-flop synchronizer in every clock that it reaches, so it both asserts and releases on edges of
that clock. A reset is also synchronized into the other clock of each FIFO that it touches, so that both pointers
restart together.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - Seen at the ports
   * - ``rx_rst_n``
     - 10 ``rx_clk`` cycles and 10 ``core_clk`` cycles
     - input register, receive FIFO (both sides), frame being assembled
     - The input register and the FIFO's write side enter reset at the third rising ``rx_clk`` edge after ``rx_rst_n``
       (or ``core_rst_n``) falls, and the FIFO's read side and the assembler at the third rising ``core_clk`` edge. Flits
       are dropped without an event. Requests already in the buffer are kept and still offered.
   * - ``tx_rst_n``
     - 10 ``tx_clk`` cycles and 10 ``core_clk`` cycles
     - transmit FIFO (both sides), framer, output register
     - ``ret_ready`` falls at the fifth rising ``core_clk`` edge after ``tx_rst_n`` (or ``core_rst_n``) falls, and the
       framer enters reset one cycle later. ``ret_ready`` stays low until the framer has left reset. ``tx_valid`` is low
       after the third rising ``tx_clk`` edge after the fall, so a frame that is leaving is cut short. Frames taken but not
       yet sent are lost.
   * - ``core_rst_n``
     - 10 ``core_clk`` cycles
     - every core-side register, and both FIFOs through their other sides
     - ``req_valid``, ``ret_ready`` and the event outputs low; flits dropped; ``tx_valid`` low

A reset counts as a frame boundary for the stray-flit rule. A port's ready falls at least one cycle before the logic
behind it enters reset, so a transfer at that port completes either before the reset or not at all. After the later of
``rx_rst_n`` and ``core_rst_n`` rises, a flit sampled at the third rising ``rx_clk`` edge after that rise, or later, is
accepted. Earlier flits are dropped.

Top
---

Ports
~~~~~

The PHY ports of channel *i* (0 to 3) are those of the partition with the index appended (``rx_clk0``, ``rx_data0``,
``tx_valid0`` and so on) and lie on the west edge at the pins of partition ``u_chan``\ *i*.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``rx_clk``\ *i*, ``rx_rst_n``\ *i*, ``rx_valid``\ *i*, ``rx_sof``\ *i*, ``rx_data``\ *i*
     - in
     - 1, 1, 1, 1, 128
     - rx_clk\ *i*
     - west
     - PHY receive, channel *i*
   * - ``tx_clk``\ *i*, ``tx_rst_n``\ *i*
     - in
     - 1, 1
     -
     - west
     - PHY transmit clock and reset, channel *i*
   * - ``tx_valid``\ *i*, ``tx_sof``\ *i*, ``tx_data``\ *i*
     - out
     - 1, 1, 128
     - tx_clk\ *i*
     - west
     - PHY transmit, channel *i*
   * - ``arr_cmd_valid``
     - out
     - 1
     - core_clk
     - notch west
     - array command
   * - ``arr_cmd_write``
     - out
     - 1
     - core_clk
     - notch west
     - 1 for a write
   * - ``arr_cmd_bank``
     - out
     - 4
     - core_clk
     - notch west
     - bank
   * - ``arr_cmd_addr``
     - out
     - 24
     - core_clk
     - notch west
     - address
   * - ``arr_wvalid``
     - out
     - 1
     - core_clk
     - notch north
     - write word valid
   * - ``arr_wdata``
     - out
     - 256
     - core_clk
     - notch north
     - write word
   * - ``arr_rvalid``
     - in
     - 1
     - core_clk
     - notch north
     - read word valid
   * - ``arr_rdata``
     - in
     - 256
     - core_clk
     - notch north
     - read word
   * - ``axil_aw*``, ``axil_w*``, ``axil_b*``, ``axil_ar*``, ``axil_r*``
     - 
     - 
     - ctl_clk
     - north
     - AXI4-Lite subordinate, 12-bit address, 32-bit data, no ``prot``
   * - ``ctl_irq``
     - out
     - 1
     - ctl_clk
     - north
     - interrupt, level, active high
   * - ``ctl_clk_out``
     - out
     - 1
     -
     - north
     - ctl_clk forwarded to the manager
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - north
     - register file reset, active low
   * - ``core_clk``
     - in
     - 1
     -
     - notch north, inside corner
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1, 1, 1
     -
     - north
     - test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - scan_clk
     - north
     - chains 0 to 3 are the top's own, chains 4\ *i*\ +4 to 4\ *i*\ +7 pass through ``u_chan``\ *i*

Every array output and ``ctl_irq`` come from registers. The command fields are zero while ``arr_cmd_valid`` is low, and
``arr_wdata`` is zero while ``arr_wvalid`` is low.

Clocks
~~~~~~

``ctl_clk`` is ``core_clk`` divided by two in the top. A core reset that follows a release of ``core_rst_n`` clears the
divider once, at the third rising ``core_clk`` edge after ``core_rst_n`` falls (the fourth when the fall lies within a
flop's setup or hold window of the first edge), so ``ctl_clk_out`` is low after that edge. The divider then runs on, so
``ctl_clk`` keeps running through a core reset. A core reset held low from power-up does not set the phase of
``ctl_clk`` against ``core_clk``, which stays unknown until the first core reset after a release of ``core_rst_n``. The
manager and the testbench launch and sample AXI4-Lite on the rising edge of ``ctl_clk_out``. In scan shift
(``scan_mode`` and ``scan_en`` at 1) every clock root inside the bridge takes ``scan_clk``.

Accept, issue and array
~~~~~~~~~~~~~~~~~~~~~~~

A two-bit slot counter advances every core cycle. The top raises ``req_ready`` for channel *k* alone in slot *k*, so at
most one request is taken per cycle and the channels are taken in the fixed order 0, 1, 2, 3. Requests from different
channels that meet on one bank are therefore ordered by slot.

In the cycle after a request is taken, the top checks its tag and its bank, and in the next core cycle the command is on
the array port, unless it was dropped. The checks, in order:

#. Tag in use. Channel *c* must not reuse a tag while an earlier request of channel *c* with that tag is in the bridge.
   A read holds its tag from its own tag check until its return is taken by the partition or discarded. A write holds its
   tag from its own tag check until its staged word has been read, which happens before the channel's next tag check, so
   a write's tag is free for the channel's next request. A request whose tag is held at its own tag check is dropped: no
   array command, no staging write, no return. It sets the channel's TAG_ERROR bit and counts in its TAG_ERROR_COUNT, and
   it does not change any bank's busy state. A channel that reuses a read's tag only after the first flit of that read's
   return frame has reached it never meets this case.
#. Bank busy. A command to bank *b* that is on the array port in cycle *t* makes bank *b* busy for the next *N* cycles,
   where *N* is READ_BUSY for a read and WRITE_BUSY for a write. A request whose command would be on the array port while
   its bank is busy is a conflict and is not issued. A conflicting write is dropped. A conflicting read still produces a
   return with status CONFLICT and zero data, at exactly the time its return would have had if it had been issued. Both
   set the bank's BANK_CONFLICT bit and count in the channel's CONFLICT_COUNT. A conflict does not extend the busy time.

With a busy time of 0, a bank never conflicts.

.. list-table:: Array port timing
   :header-rows: 1

   * - Event
     - Cycle
   * - write command on ``arr_cmd_*``
     - *t*
   * - ``arr_wvalid`` high with the write word on ``arr_wdata``
     - *t* + 4
   * - read command on ``arr_cmd_*``
     - *t*
   * - ``arr_rvalid`` high with the read word on ``arr_rdata`` (driven by the array)
     - *t* + 8

The top takes ``arr_rdata`` in the cycle in which it expects the word. If ``arr_rvalid`` is low in that cycle, the return
carries status ARRAY_ERROR. ``arr_rvalid`` in any other cycle is ignored.

Return path
~~~~~~~~~~~

Read words are aligned in a staging memory and sent to the channel in its return slot. One return bus (``ret_tag``,
``ret_status``, ``ret_rdata``) runs to all four partitions, with a ``ret_valid`` for each. Each channel has a queue of
returns waiting for it. In each of the channel's return slots the top offers the oldest waiting return, and a new return
goes to the back of the queue, so a channel's returns leave in the order in which its reads were taken. A return whose
``ret_ready`` is low stays at the head of the queue.

The worst read latency, from the last request flit at a partition's PHY pins to the first flit of its return frame at the
PHY pins, is at most 40 core cycles while the channel's transmit side is out of reset and has not held a return back.
After it has, the bound applies again once the channel's return queue is empty. Each return slot of the channel that
brings no new return takes one waiting return off the queue.

Transmit reset and discarded returns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top synchronizes ``tx_rst_n``\ *i* into ``core_clk`` itself. From the cycle in which it sees channel *i*'s transmit
reset until it has seen the reset released and then sampled ``ret_ready``\ *i* high with the channel's return queue
empty, the top discards every return of channel *i*, both those already queued and those that arrive. A discarded return
is never sent, counts once in the channel's DISCARD_COUNT, sets its DISCARD bit, and frees its tag. The top discards one
return per cycle, so with a long queue the discard goes on after the reset until the queue is empty (Ordering chapter,
rule 6). Every accepted read therefore either reaches the channel's transmit pins exactly once, is discarded and counted,
or is lost inside the partition because the partition had taken it before its transmit side entered reset.

Unless the channel has held a return back since the rise of ``tx_rst_n``\ *i*, a read of channel *i* that has had no
return 40 core cycles after the later of its last flit at the PHY pins and the rise of ``tx_rst_n``\ *i* was discarded
or lost, and its tag is free.

Core reset at the top
~~~~~~~~~~~~~~~~~~~~~

Array commands may still be issued at the first two rising ``core_clk`` edges after ``core_rst_n`` falls, and none is
issued at the third or a later edge of the reset. A write issued at one of those two edges still gets its word four
cycles later, because the write-data pipeline takes the reset five cycles after the rest of the top. Read words that
arrive during the reset are ignored. The slot counter, busy state, tags in use, return queues, counters and sticky bits
are cleared. The register file in ``ctl_clk`` is not.

.. list-table:: Reset minimum lengths at the top
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``core_rst_n``
     - 10 ``core_clk`` cycles
   * - ``ctl_rst_n``
     - 4 ``ctl_clk`` cycles
   * - ``rx_rst_n``\ *i*
     - 10 ``rx_clk``\ *i* cycles and 10 ``core_clk`` cycles
   * - ``tx_rst_n``\ *i*
     - 10 ``tx_clk``\ *i* cycles and 10 ``core_clk`` cycles

``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid``, ``axil_rvalid`` and ``ctl_irq`` are low from the
third rising ``ctl_clk`` edge after ``ctl_rst_n`` falls until the register file has left reset. The ready outputs fall at
least one ``ctl_clk`` cycle before the register file enters reset (two cycles in this design).

Registers
---------

The register file is an AXI4-Lite subordinate on ``ctl_clk``. It takes one read and one write at a time. A write is taken
once both its address and its data have arrived. Byte strobes apply to every writable field. The low two address bits are
ignored. An unmapped address reads zero with SLVERR and ignores writes with SLVERR. Every other access ends with OKAY.
When a read and a write of one register are taken in the same ``ctl_clk`` cycle, the read returns the value from before the
write.

The map is that of release 1.3, a metal-only change of release 1.2 that lets software take discarded returns on the
interrupt apart from the channel errors. A field that differs between the two releases is marked with the release that
gives it, and the fields changed from release 1.2 are listed with both values at the end of this section.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D425202 (1.3)
     - bridge identifier and version
   * - 0x004
     - BUSY_TIME
     - RW
     - 0x00000404
     - 3:0 READ_BUSY, 11:8 WRITE_BUSY, in core cycles
   * - 0x008
     - IRQ_ENABLE
     - RW
     - 0
     - 0 BANK_CONFLICT, 1 CHANNEL_ERROR, 2 DISCARD (1.3)
   * - 0x00C
     - IRQ_STATUS
     - RO
     - 0
     - 0 any BANK_CONFLICT bit set, 1 any CRC_ERROR, FRAME_ERROR, OVERFLOW or TAG_ERROR bit set (1.3), 2 DISCARD, any
       DISCARD bit set (1.3)
   * - 0x010
     - BANK_CONFLICT
     - W1C
     - 0
     - 15:0 one sticky bit per bank
   * - 0x014
     - CHANNEL_ERROR
     - W1C
     - 0
     - for channel *c*, bit 8\ *c* CRC_ERROR, 8\ *c*\ +1 FRAME_ERROR, 8\ *c*\ +2 OVERFLOW, 8\ *c*\ +3 TAG_ERROR,
       8\ *c*\ +4 DISCARD
   * - 0x100 + 0x20\ *c*
     - READ_COUNT
     - RC
     - 0
     - 15:0 reads of channel *c* that passed the tag check
   * - 0x104 + 0x20\ *c*
     - WRITE_COUNT
     - RC
     - 0
     - 15:0 writes of channel *c* that passed the tag check
   * - 0x108 + 0x20\ *c*
     - CONFLICT_COUNT
     - RC
     - 0
     - 15:0 conflicts of channel *c*
   * - 0x10C + 0x20\ *c*
     - CRC_ERROR_COUNT
     - RC
     - 0
     - 15:0 ``evt_crc_error`` pulses of channel *c*
   * - 0x110 + 0x20\ *c*
     - FRAME_ERROR_COUNT
     - RC
     - 0
     - 15:0 ``evt_frame_error`` pulses of channel *c*
   * - 0x114 + 0x20\ *c*
     - OVERFLOW_COUNT
     - RC
     - 0
     - 15:0 ``evt_overflow`` pulses of channel *c*
   * - 0x118 + 0x20\ *c*
     - TAG_ERROR_COUNT
     - RC
     - 0
     - 15:0 requests of channel *c* dropped for a tag in use
   * - 0x11C + 0x20\ *c*
     - DISCARD_COUNT
     - RC
     - 0
     - 15:0 returns of channel *c* discarded

RC marks a counter that any write clears, whatever the data and strobes. Counters saturate at 0xFFFF. Bits outside the
listed fields read zero and ignore writes. ``ctl_irq`` is high while any bit of IRQ_STATUS and the same bit of IRQ_ENABLE
are both set. It rises or falls within four core cycles of the event, clear or IRQ_ENABLE write that changes it. The
IRQ_STATUS bits are all taken from the sticky bits at the same point, so bit 2 follows a discard and a clear of DISCARD
with the same timing as bits 0 and 1 follow their own events and clears.

A BUSY_TIME write takes effect at the ``ctl_clk`` edge that raises its ``axil_bvalid``. A request whose tag and bank check
falls in the core cycle after that edge, or later, loads the new busy time.

Counters and sticky bits live in ``core_clk`` and are read over timed paths, so every one-cycle event is counted. A clear
reaches them as a strobe that lasts exactly one core cycle. An event in the same core cycle as the clear wins: a counter
reads 1 afterwards and a sticky bit stays set. The write response is sent after the clear has taken effect. An event in a
core cycle at least four core cycles before a read's address is taken is included in the value read. A request's counts
and sticky bits take their event in the cycle of its tag and bank check, one cycle before its command would be on the
array port.

The counters and sticky bits are cleared by a core reset, and the other registers by ``ctl_rst_n``. ``ctl_rst_n`` is the
AXI4-Lite interface reset (ARESETn), so the manager holds its valid outputs low while it is low. A write whose address
and data were both taken before the readies fell still acts.

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Fields changed in release 1.3
   :header-rows: 1

   * - Register
     - Field
     - Release 1.2
     - Release 1.3
   * - ID
     - 31:0
     - 0x4D425201
     - 0x4D425202
   * - IRQ_ENABLE
     - 2
     - reads zero, writes ignored
     - DISCARD, RW, reset 0, written with byte strobe 0
   * - IRQ_STATUS
     - 1
     - any CHANNEL_ERROR bit set, DISCARD included
     - any CRC_ERROR, FRAME_ERROR, OVERFLOW or TAG_ERROR bit set
   * - IRQ_STATUS
     - 2
     - reads zero
     - DISCARD, any DISCARD bit set

CHANNEL_ERROR, its clear, DISCARD_COUNT and every other register are the same in both releases. On release 1.2 a
discard raises ``ctl_irq`` wherever IRQ_ENABLE bit 1 is set, so every PHY link retrain, which resets a channel's transmit
side, interrupts.

.. note::

   Software written for release 1.2 that takes discards from the CHANNEL_ERROR interrupt, or that polls IRQ_STATUS bit 1
   for them, no longer sees them there on release 1.3. It must read ID and, where it reads 0x4D425202, set IRQ_ENABLE
   bit 2 to keep discards on the interrupt, or poll IRQ_STATUS bit 2. Setting bit 2 has no effect on release 1.2, so the
   same write serves both releases.

Memories
--------

Write staging and read alignment each hold 128 words of 256 bits at address {channel, tag}. The bridge never writes and
reads one entry in the same cycle. The tag rule above keeps an entry owned by one request at a time.
