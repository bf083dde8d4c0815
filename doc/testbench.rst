Testbench
=========

The testbench ``mbr_tb`` drives the top (instance ``dut``) at its pins and checks it against a reference model of the
whole bridge. The partitions are tested where they stand, through the PHY pins of the top. The bench was written from
the interface chapter alone. It uses no DPI, writes no files and overrides no parameter. The sign-off bench never
reaches inside ``dut``. Only ``event_timing`` needs the cycles of events that the pins do not show, and it takes them
from an event probe that is bound into a build of its own.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/mbr_tb_pkg.sv``
     - frame layout, CRC-16, register map, failure reporting and the random number generator
   * - ``tb/mbr_ref_pkg.sv``
     - the reference model (``mbr_ref_model``)
   * - ``tb/mbr_tb.sv``
     - clocks, PHY drivers and monitors, array model, AXI4-Lite manager and its checks
   * - ``tb/mbr_tb_tests.svh``
     - the runs, included in the bench program
   * - ``tb/mbr_tb_probe.sv``
     - the event probe: the partitions' ``evt_*`` outputs and the return stage's discard strobe, bound into the bench
       of ``make bench-counters`` only
   * - ``tb/tb.mk``
     - ``make bench`` (the simulator, four states), ``make bench-verilator``, ``make bench-starts``,
       ``make bench-counters``, ``make test-bench-faults`` and ``make bench-proofs``
   * - ``tb/proofs/``
     - formal harnesses for the states that no bench run can reach, with models of the kit cells that the wrappers
       place

Each run is chosen by ``+test=NAME`` and seeded by ``+seed=N``. ``+period_ns=N`` sets the ``core_clk`` period, and every
``rx_clk`` and ``tx_clk`` runs at the same period unless a run changes one on purpose. ``scan_mode`` and ``scan_en``
stay at 0, while ``scan_clk`` runs at its own period of 10 ns, so that a clock root that lets it through while
``scan_mode`` is 0 is seen. ``scan_in`` carries random values that must not reach ``scan_out``. A run ends with the line
``BENCH PASS``, or prints ``BENCH FAIL`` for each failed check and ends with ``$error``. A watchdog ends a run after
60,000 core periods.

Stimulus and models
-------------------

Clock edges fall on even picoseconds and every bench event (reset edges, AXI4-Lite launches) on odd ones, so that no
reset or input change ever meets a clock edge. Each ``rx_clk`` and ``tx_clk`` gets a random phase from the seed. The
tasks of the bench program are methods of a class declared in the bench module, and the inputs that they change pass
through one module-level process. Verilator would otherwise inline every task into one coroutine (minutes of compiling)
and would not see a driver for those inputs.

Each PHY driver sends queued flits on consecutive ``rx_clk`` cycles. A frame cut by a reset is not resumed, and after a
reset the driver starts again with the flit that the specification says is the first one taken. When asked, it also
drives one flit in the cycle before that, which must be dropped. The request address carries the channel in bits 23:22,
and the traffic generators draw bits 21:0 at random. A generator never repeats an address among a channel's last
sixteen requests, so that each array command names its frame.

The array model answers a read command in cycle *t* with ``arr_rvalid`` and the word in cycle *t* + 8. The word is the
last one written to {bank, address}, or a fill pattern for an address never written. A write takes effect in its data
cycle. The model fails a run when a write command does not get ``arr_wvalid`` exactly 4 cycles later, or ``arr_wvalid``
comes in any other cycle. For ARRAY_ERROR it withholds ``arr_rvalid`` on reads whose address bit 20 is set, and in some
runs it drives ``arr_rvalid`` and random data in idle cycles.

The AXI4-Lite manager launches 51 ps after each rising edge of ``ctl_clk_out`` and samples on the edge. It holds each
valid until its ready, can delay address against data and hold off ``bready`` and ``rready``, and drops its valids when
``ctl_rst_n`` falls.

Reference model
---------------

The model runs the frame checks of the specification over the flits that the partition takes, in their order, and so
predicts every CRC and frame error and every good request. Each array command is matched to the oldest open request of
its channel with the same kind, bank and address. It must fall in its channel's slot, find its bank idle and its tag
free, and come at least one rotation after the channel's previous command. Requests skipped over were not issued, and
the model works out why. From the slot rotation and the neighbouring commands it lists the cycles in which each one
could have reached the array port. A request whose tag was held in all of them is a tag error, and one whose bank was
busy in all of them is a conflict. A dropped request with its tag free and its bank idle fails the run. So does a
stimulus that leaves the outcome open, because every run is built so that the outcome is decided.

Returns are expected per channel in the order their reads were taken, conflicts included, with status and data. The data
of an OK return is the word the array model drove. A CONFLICT return must reach the transmit pins as many cycles after
its slot as an OK return after its command, within one cycle. Every read is timed from the ``rx_clk`` edge that samples
its last request flit to the ``tx_clk`` edge that samples the first return flit, and may take at most 40 core cycles.

Every reset reaches the logic behind it through a two-flop synchronizer in the logic's own clock, so the logic takes
the reset at the third rising edge of that clock after the pin falls, and outputs launched at the first two edges still
come from the logic out of reset. The model applies a core reset at the third ``core_clk`` edge after the fall, after the
array commands sampled at that edge. Around a reset the specification allows several outcomes, and the model accepts
exactly those:

* A frame whose last flit was taken less than 20 cycles before an rx or core reset may be lost without an event.
  Requests already buffered before an rx reset must still be issued. Nothing taken before a core reset may be issued
  after it.
* A read issued before a transmit reset may be sent, discarded or lost in the partition. One issued after the reset
  began may be sent or discarded. One issued from the reset until 9 cycles before its release must be discarded. One
  issued 12 or more cycles after the release must be sent within 40 cycles, once also the returns waiting at the reset
  have had time to be discarded, which is one cycle each and a cycle more for every three, counted from the reset.
  DISCARD_COUNT must lie between the missing reads less those the partition may have lost, and all missing reads.
* A return sent after a transmit reset that may have dropped it must leave within 40 core cycles of the later of its
  read's last request flit and the rise of ``tx_rst_n``. A read that has had no return by then was discarded or lost, and
  its tag is free.
* A read issued before a core reset may be lost. The counters start again from zero.

A core reset clears the counters and sticky bits but not the register file. A register read whose address is taken at
the second ``core_clk`` edge after ``core_rst_n`` falls or before must return the value from before the reset, and one
taken at the third edge or later must return zero for every counter, sticky bit and IRQ_STATUS. No read address is
taken at the third edge itself, because the divider is cleared there. ID, BUSY_TIME and IRQ_ENABLE keep their values, and writes to them
during the reset take effect. ``ctl_irq`` must be low at every ``ctl_clk`` edge from the eighth core edge after the fall
for as long as the reset is held.

Counters and sticky bits are read over AXI4-Lite when the traffic has drained, and must equal the model's figures. The
exceptions are DISCARD_COUNT, as above, and OVERFLOW_COUNT in an overflow phase. While an ``rx_clk`` runs 4% fast, the
core side reads one flit in every cycle, so each overflow episode drops a single flit and loses the frame it belongs to.
OVERFLOW_COUNT must then lie between 1 and the number of frames lost. While an ``rx_clk`` runs four times fast, one frame
can hold up to four dropped flits, and the upper limit is four episodes for each frame lost. CRC_ERROR_COUNT and
FRAME_ERROR_COUNT stay exact in both, because the mark on the next flit drops every frame that lost a flit.

Two settings serve the long runs. While the bench holds a transmit reset until the channel's traffic has stopped,
every read issued in it must be discarded, so the model counts the discard at once and frees the tag by the latency
limit. When the bench stops a ``tx_clk``, it can also tell the model that a read's tag stays held until the clock runs
again, because no return of that channel can be taken after its transmit FIFO has filled.

``tx_reset_queue`` uses two more. Forty cycles after a transmit reset is released, it lets the model drop every read
that had no return and free its tag, as the tag rule after a transmit reset allows. It also marks reads whose tag may
still be held, which the model accepts either issued or dropped for the tag.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - return frames
     - four consecutive flits, ``tx_sof`` on the first, opcode ``0x81``, CRC, zero reserved bits, and ``tx_data`` and
       ``tx_sof`` zero while ``tx_valid`` is low. Only a transmit or core reset may cut a frame short.
   * - transmit reset
     - ``tx_valid`` low in every cycle after the third ``tx_clk`` edge of a transmit or core reset
   * - array port
     - command fields and ``arr_wdata`` zero while idle, no command launched at the third ``core_clk`` edge of a core
       reset or later, and the write word 4 cycles after its command, also for a command launched at the first or
       second edge
   * - latency
     - every read within 40 core cycles, except around a transmit reset or while a run holds returns back on purpose
   * - AXI4-Lite
     - valid, data and response stable until ready, no response without a request, and the ready and valid outputs and
       ``ctl_irq`` low in every cycle after the third ``ctl_clk_out`` edge of a ctl reset
   * - ``ctl_clk_out``
     - a period of two core periods that never stops, low after the third ``core_clk`` edge of a core reset, and one
       irregular period allowed, the one that ends at the fourth edge
   * - scan and unknowns
     - ``scan_out`` low, and no control output unknown once the first reset has acted

Runs
----

Runs 1 to 12 form the bench list of each level's design file, which the sign-off bench check runs. Run 13 is the
extra bench of the top's sign-off configuration, which the mutant and coverage checks run and the bench check does not.
``BENCH_RUNS`` in ``tb/tb.mk`` lists all thirteen, the five tests of release 1.3 alone (see Release 1.3 below) and runs
16 to 18. Runs 14 and 15 take too long for the repeated runs of the mutant and coverage checks, and run 15 needs the
event probe, so ``make bench-counters`` runs both (``BENCH_COUNTER_RUNS``).

.. list-table::
   :header-rows: 1
   :widths: 16 6 58 20

   * - Run
     - Seed
     - What it checks
     - Rule or review row
   * - ``workload``
     - 1
     - All four channels at full rate with reads and writes, and banks and tags chosen so that nothing conflicts. It
       prints ``FIGURE access_rate_pct`` over 2,000 cycles of steady state and ``FIGURE read_latency_cycles``.
     - sustained rate, R1
   * - ``errors``
     - 1
     - CRC errors, bad opcodes, reserved bits in flits 0 and 3, broken sof sequences, gaps inside frames, conflicts on
       one channel and across all four, the exact end of the busy window, tag reuse, ARRAY_ERROR and ignored
       ``arr_rvalid``. Every counter and sticky bit is read, and a clear is swept across new events, once after
       power-up and again after core resets of 11 and 12 cycles. Each ``rx_clk`` in turn then runs 4% fast for 1,500
       cycles at full rate, and then sends eight bursts of 16 frames at four times the rate, so that every FIFO
       overflows at each of its positions and also fills up to the entry that the core side reads next.
     - frame checks, bank busy, tag rule, R2
   * - ``reset_alone``
     - 2
     - Each of the ten resets alone in mid-traffic, with an access at the first opportunity after it.
     - resets
   * - ``reset_min``
     - 3
     - Every reset at its minimum length from power-up, alone and together, swept over the cycles of frames crossing
       into and out of ``core_clk``. BUSY_TIME and IRQ_ENABLE are changed before each reset of all domains together
       and must read their reset values after it.
     - reset lengths
   * - ``tx_reset``
     - 4
     - A transmit reset of 10 to 40 cycles on each channel at full read rate, released in each phase of the slot
       counter.
     - R1, R16
   * - ``write_reset``
     - 5
     - A core reset in each cycle from a write command to its data.
     - R4
   * - ``handshake_reset``
     - 6
     - Rx, core and transmit resets swept over the request and return transfers, and a ctl reset swept over a counter
       clear and a read.
     - R5
   * - ``conflict_reuse``
     - 7
     - A conflicting read on a reused tag while a slow ``tx_clk`` holds returns back, and again while the transmit side
       is in reset. Then four rounds of 30 reads on every channel with each ``tx_clk`` ten times slow, so that the top
       queues about 25 returns per channel. The first round drains in order. In the other three a transmit reset on
       all channels discards the queues, and 32 reads per channel then use every tag once, which must all be free. The
       reads between rounds move the queue positions on, so that the rounds pass every queue entry.
     - R6
   * - ``phase``
     - 8
     - Transmit and receive clocks within a few picoseconds of the core edges, with jitter on every clock. Then every
       ``rx_clk`` at a quarter of the core rate and every ``tx_clk`` at twice it for 800 cycles, so that the side that
       reads each FIFO sees the write pointer soon after it moves.
     - R7, FIFO data
   * - ``slot_phase``
     - 9
     - A frame after an idle period in each slot phase on each channel, then all channels at random offsets. Then, on
       each channel in turn, a burst of 12 frames at twice the flit rate, started in each of the four slot phases. Each
       burst overflows the receive FIFO, and all four must issue the same frames and count the same overflow episodes.
     - R13, request handshake
   * - ``axil``
     - 10
     - Register access rules, strobes, write-one-to-clear, clearing by any write, SLVERR, a read and a write of one
       register together, a core reset alone, a ctl reset with the core reset and a ctl reset alone. Then every
       register read and written while a core reset is held, and in the first cycle after it, and 16 core resets of the
       minimum length in either phase of ``ctl_clk``, each swept by one cycle against a read of a non-zero counter, with
       ``ctl_irq`` watched during each. Last, reads of READ_COUNT and BANK_CONFLICT swept from six cycles before their
       event to eight cycles after it.
     - registers, counters, R3
   * - ``model``
     - 11
     - A tag reused as soon as the first return flit arrives, a write dropped for a held tag, a conflicting read holding
       its tag, and the review's transmit reset of 10 to 12 cycles.
     - tag rule, R1
   * - ``saturation``
     - 13
     - FRAME_ERROR_COUNT of channels 0 and 2 (a flit with ``rx_sof`` in every cycle) and OVERFLOW_COUNT of channels 1
       and 3 (stray flits at twice the rate) read 65,534, then 0xFFFF after one more event and after eight more, and
       count again from zero after a clear.
     - counters
   * - ``saturation_long``
     - 14
     - The other six kinds, one channel each at full rate for 307,000 cycles. Channel 0 reads bank 0 with its transmit
       side held in reset, so that each read counts in READ_COUNT and DISCARD_COUNT, and with a read busy time of 15
       keeps bank 0 busy. Channel 1 writes to bank 0 and conflicts in every slot, with a write to bank 5 after every
       seven whose command places the conflicts. Channel 2 sends CRC errors. Channel 3 stops its ``tx_clk`` after 20
       reads, so that the return of tag 19 waits in the top, and reuses tag 19 seven times in eight. READ_COUNT,
       DISCARD_COUNT, WRITE_COUNT and CRC_ERROR_COUNT read 65,534 and then 0xFFFF after one more event, then
       CONFLICT_COUNT and TAG_ERROR_COUNT do the same while the others stay at 0xFFFF, all six stay there after about
       1,000 more events, and count again from zero after a clear. Every counter and sticky bit is checked against the
       model at each step.
     - counters
   * - ``event_timing``
     - 15
     - The four-cycle rule for CRC_ERROR, FRAME_ERROR, OVERFLOW and DISCARD on every channel, for each counter and for
       its bit of CHANNEL_ERROR, in 16 trials each. A CRC error, a bad opcode or a burst of 48 stray flits at twice
       the flit rate moves one core cycle later in each trial against a fixed register read. A read discarded during a
       transmit reset stays in its slot while the read moves. A counter must read at least the number of events that
       came four or more cycles before the read's address, and no more than there were. Each sweep must cross its
       event, and each register must be read exactly four cycles after an event at least once.
     - counters, CHANNEL_ERROR
   * - ``tx_reset_queue``
     - 16
     - Channel 0 reads back to back on banks that never conflict, and ``tx_clk0`` stops at the end of a frame near
       120 ns. The partition's transmit FIFO fills, the top queues every later return, and the reads go on until all 32
       tags are in flight. About 100 cycles later ``tx_clk0`` runs again and a transmit reset of 10.5 ns follows, 2 ns
       after the first edge and, in a second round, 1 ps after it. No return may be sent after the reset, and 32 reads
       that reuse every tag from 40 cycles after the release must all be issued and return the right words. The
       partition's share is then measured at the pins: with ``tx_clk0`` stopped, a read that reuses the tag of an earlier
       read is issued only if the partition has taken that earlier return. DISCARD_COUNT must count every other return
       once, with one return fewer allowed in the first round (see Not checked).
     - transmit reset and discarded returns, R1
   * - ``core_reset_edge``
     - 17
     - On each channel, writes back to back and a core reset timed so that the channel's next command would be
       launched at the first, second or third ``core_clk`` edge of the reset. The first two must be issued and get their
       word four cycles later, and the third must not be issued.
     - core reset at the top, R4
   * - ``ctl_reset_edge``
     - 18
     - A ctl reset with ``ctl_irq`` high, four times, with the port idle and with a write response and a read response
       waiting. The readies, ``axil_bvalid``, ``axil_rvalid`` and ``ctl_irq`` must keep their values after the first
       and second ``ctl_clk_out`` edges of the reset and be low after the third.
     - ctl reset, R3, R5

Partition bench
---------------

``mbr_chan_tb`` drives one partition at its pins, because the top never offers a channel two returns within four core
cycles. It drives the return port and ``tx_clk`` and keeps the receive side idle. It decodes every frame on the
transmit pins and checks it against the Interface chapter: four consecutive flits with ``tx_sof`` on the first, the
header's opcode, tag and status, data flits zero unless the status is OK, and the CRC-16, which the bench computes from
its definition (checked against 0x29B1 over "123456789"). Every return taken at an edge with ``ret_valid`` and
``ret_ready`` high must leave exactly once and in order, and an offer refused while ``ret_ready`` is low carries junk
fields that must never appear. The runs offer returns 1, 2 and 3 cycles apart, in bursts and at random, with other
statuses, with ``tx_clk`` at other phases, jittering, slower, faster and stopped long enough that ``ret_ready`` must
fall. Five stretches at exactly one return every four cycles, with ``tx_clk`` 2, 500 and 998 ps after ``core_clk``, at
a random phase and with 40 ps of jitter across the core edge, must keep ``ret_ready`` high in every cycle. ``make
bench-chan`` runs depths 12 and 8 with seeds 1 to 3 in the simulator, and ``make bench-chan-verilator`` the same in
Verilator (about 0.5 s a run). On release 1.4's RTL every run fails, at the design's assertion on a take into an active
framer and, where the simulator goes on past it, with wrong data and CRC on the first of two returns one cycle apart.

Power-up states
---------------

Every reset falls at the first bench event, before any clock edge. Each reset synchronizer takes both edges of its reset
on its own clock, so it clears at its second edge whatever state it powers up in, and the logic behind it takes the
reset at the third. The bench judges nothing until the power-up reset is released, and the RTL's own assertions are off
while their reset is low and start one cycle after it. After the power-up reset every run reads ID, BUSY_TIME and
IRQ_ENABLE, which must hold their reset values.

``make bench`` starts the ``ctl_clk`` divider (``mbr_ctl_clock``) from random two-state values. The divider is
cleared only in the first cycles of a core reset, which ``reset_seen`` marks, and no register can tell the first cycles
of a reset held from power-up from its later cycles. The reset held from power-up therefore leaves the divider's phase
free, and in four states the divider stays unknown until the first core reset after a release of ``core_rst_n``.

``make xcheck-core-reset`` (``tests/tests.mk``) runs the four-state check with every register unknown at power-up and
no module given two-state values: every reset low for its minimum length from time 0 and then released, a core reset
of 16 core cycles 12 core cycles later, ``ctl_rst_n`` low from the fourth core cycle of that reset until 12 core cycles
after its end, then a write of IRQ_ENABLE and a read of ID. ``ctl_clk_out`` is known from the third ``core_clk`` edge
of the core reset, every other control output from its end, and ``axil_rdata``, a data output, from the read. It
passes, and fails on a copy of ``mbr_ctl_clock`` whose divider is never cleared. The run drives no traffic on the
channels. ``make xcheck-divider`` is the same check without that core reset: ``ctl_clk_out`` and the ``ctl_clk``
domain's outputs stay unknown to its end, and it fails. ``make power-up-divider`` starts ``reset_seen`` set and checks
for a clear of the divider in the reset held from power-up, which the Interface chapter does not promise, and fails.
Both are listed under Not checked.

``make bench-starts`` runs ``reset_min``, ``reset_alone``, ``tx_reset``, ``write_reset`` and ``handshake_reset`` again
from other power-up states: the whole bridge from random values and from all ones in the simulator, and from three
random starts and from all ones in Verilator. The simulator starts the bridge from all ones by running ``mbr_top`` in
two states from ones, an option that ``tools/tools.mk`` holds, and the run fails where it is not set. The ten runs in
the simulator pass. Of the twenty in Verilator, the fifteen from all ones and from random starts 1 and 3 stop at the
first or second ``rx_clk`` or ``core_clk`` edge, where the receive FIFO's pointer assertions judge the state that a
synchronizer powered up high leaves before the reset reaches them. The same twenty runs pass in a build without the
RTL's assertions. A copy of the register file without the reset of IRQ_ENABLE fails ``reset_min`` from the simulator's
all-ones start, where IRQ_ENABLE reads 0x00000007 after the power-up reset.

Deliberate faults
-----------------

The sign-off crossing check finds each crossing's structure, but leaves Gray coding, pulse widths and the stability of
the data to the bench. Each has a patch under ``tests/faults/``, listed as a ``[[fault]]`` of the partition's sign-off
configuration, which the sign-off bench check must fail.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Patch
     - Fault
     - Caught by
   * - ``binary_pointer``
     - the receive FIFO's pointers cross in plain binary
     - the RTL's assertion that each pointer code changes in at most one bit per cycle, in every run; the pointers are
       not visible at the pins
   * - ``late_fifo_word``
     - a receive FIFO entry is written one ``rx_clk`` cycle after the write pointer that covers it has moved
     - ``phase``, while ``rx_clk`` runs at a quarter of the core rate: the core side reads the entry before it is
       written, and the array sees commands that match no request
   * - ``short_frame_pulse``
     - the transmit FIFO announces each frame to the ``tx_clk`` side by a pulse of one core cycle
     - ``conflict_reuse``, whose slow ``tx_clk`` misses pulses so that reads never return, and ``phase``, whose jitter
       shortens a pulse below a ``tx_clk`` period

The checks that no sign-off run holds have faults of their own under ``tests/faults/``, which are not listed in the
sign-off configurations. ``make test-bench-faults`` applies each to a copy of the RTL in the build folder, runs the
named run on it, and passes only when that run fails with failure lines that name the given registers.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Patch
     - Fault
     - Caught by
   * - ``counters_wrap``
     - READ_COUNT, WRITE_COUNT, CONFLICT_COUNT, CRC_ERROR_COUNT, TAG_ERROR_COUNT and DISCARD_COUNT wrap to zero past
       0xFFFF, while the two kinds of ``saturation`` still saturate
     - ``saturation_long``, where each of the six reads a small count where 0xFFFF is expected (14 failed checks)
   * - ``late_partition_events``
     - the status unit takes the partitions' events through four more registers
     - ``event_timing``, whose reads exactly four cycles after an event miss it, in the counters and in the
       CHANNEL_ERROR bits
   * - ``late_discard``
     - the status unit takes the discards through four more registers
     - ``event_timing``, on channels 1 and 3, whose discards fall four cycles before a read (8 failed checks)
   * - ``late_pipeline_events``
     - the status unit takes the pipeline's events (READ, WRITE, CONFLICT) through four more registers
     - ``axil``, whose READ_COUNT and BANK_CONFLICT sweeps miss the event at a distance of four
   * - ``irq_enable_no_reset``
     - IRQ_ENABLE keeps its power-up value through the ctl reset
     - ``reset_min`` from the simulator's all-ones start, which reads IRQ_ENABLE as 0x00000003

With three more registers in place of four, ``event_timing`` passes, as the rule allows: the design counts an event
in a read whose address is taken one core cycle after it or later.

Proofs
------

Survivor 97 of the top's mutant check, in its own draw, cannot be caught at the pins, and survivor 21, which the bursts
of ``slot_phase`` catch, changes logic that this bridge never uses. Survivor 92 is caught at the pins (see below).
``make bench-proofs`` runs one formal harness for each claim below, from ``tb/proofs``, on a copy of the RTL without its
concurrent assertions, which the formal front end does not read. The integrated clock gate is modelled as a latch and
an AND gate, the core clock has an edge at every other step, and the core reset pin changes only between rising edges.
The reset synchronizer powers up in any state, so each claim is judged from the edge at which the logic has taken the
reset, and the reset's cycles are counted at the synchronizer's output. Each harness also has a cover task, which must
reach the case that the claim is about.

.. list-table::
   :header-rows: 1
   :widths: 22 12 50 16

   * - Harness
     - Survivor
     - Claim
     - Method
   * - ``proof_retire``
     - 97
     - In every state that a reset of any length leads to, ``taken`` implies ``taken_valid`` in ``mbr_return``, so
       ``retire`` is the same with ``taken_valid`` held at 1. Both registers load from ``ret_valid`` at the same edge.
     - k-induction
   * - ``proof_read_valid``
     - 92
     - With the core reset pin low for at least 10 cycles and released through the reset synchronizer, the design's
       read pipeline and one whose ``read_valid`` is never cleared agree in every cycle outside the reset, and so do all
       outputs of ``mbr_array_pipe``. The claim fails (see below).
     - property directed reachability
   * - ``proof_return_reset``
     - 92
     - Two copies of ``mbr_return`` that see the same inputs outside the reset, and reads that differ inside it, give
       the same outputs outside the reset. Such a read reaches only registers that the reset clears, the status of the
       first return stage, which is loaded again before it is used, and entry 0 of channel 0's queue, which is written
       again before it is read. The harness's slot counter starts in one of its own states, because the reset reaches
       it only at the third edge.
     - k-induction
   * - ``proof_request_buffer``
     - 21
     - With the top's accept stage and the assembler taking any flits, the partition's ``full`` never rises, and the
       spare entry of the request buffer is valid only in a cycle in which the head is taken.
     - property directed reachability

Survivor 92 is not equivalent. The synchronized core reset lasts as long as the pin is held, ten edges at the minimum
length, and starts at the third edge after the fall, so a read issued at the second edge is still in the mutant's
pipeline when the reset ends, and the mutant offers a return that the design dropped. ``proof_read_valid`` finds that
case with the pin held 10 cycles and passes with 11. The bench catches the mutant: on a copy of the RTL with the
mutant, ``reset_min`` fails with a return out of order and ``write_reset`` with a return frame with unknown bits, both
in the simulator. ``make bench-proofs`` therefore runs the other three harnesses, and ``proof_read_valid`` runs only when
named (``make bench-proofs PROOFS=proof_read_valid``), where it fails. ``proof_return_reset`` still passes.

The read alignment memory is not in the harnesses of survivor 92. The mutant writes words into it during a reset, at the
{channel, tag} entries of reads issued before the reset. After the reset a return uses a word from that memory only when
its status is OK, and that word is the one its own read wrote at the alignment stage, one cycle earlier or more, with
data that both pipelines agree on. The tag rule keeps the entry owned by that read until then, which the pipeline model
of the Ordering rules chapter checks. A word written during a reset is therefore always written again before it is read.

Survivor 21 is not equivalent. It raises ``full`` while one request waits, so the assembler holds back a flit and the
receive FIFO fills, which the bursts of ``slot_phase`` see as a changed overflow count. ``proof_request_buffer`` shows
why the design's own hold is never used in this bridge: the assembler completes a frame at most once every four cycles,
the top takes each request within one rotation, and the partition frees the head in the cycle after the take. The top
holds its acceptance off only during a core reset, which also resets the partition's core side. The second entry and the
hold stay in the partition for a top that skips a slot, which its interface allows. ``req_ready`` must still be low in
the cycle after a take, because the taken request is still shown in that cycle.

Decisions where the specification leaves room
---------------------------------------------

* The latency limit is measured between the sampling edges of the last request flit and the first return flit, in
  real time divided by the core period, and the figure is rounded up.
* A write whose address and data handshakes both completed before a ctl reset took effect must still act. A counter
  clear taken that way must clear the counter, and one not taken must leave it.
* A read and a write taken in the same cycle return the old value. A read taken after the write response returns the
  new one, and anything in between may return either.
* The latency limit does not apply while the receive FIFO overflows or while ``tx_clk`` runs slow, because the
  specification assumes equal frequencies.
* The event of READ_COUNT is the tag check, in the core cycle before the read's command is on the array port, and the
  event of BANK_CONFLICT is the conflicting request's tag check. The event of CRC_ERROR, FRAME_ERROR and OVERFLOW is
  the cycle of the partition's ``evt_*`` pulse, and that of DISCARD is the cycle in which the return stage drops the
  return. A read address is taken at the ``ctl_clk_out`` edge of its handshake, and an event counts as four cycles
  before it when the edge ends the fourth core cycle after the event or a later one.
* A core reset takes effect at the third ``core_clk`` edge after ``core_rst_n`` falls, where the reset synchronizer
  passes it to the logic. The bench holds the pins to that edge: commands, register reads, ``ctl_clk_out`` and
  ``ctl_irq`` as given under Reference model and Checks in every run.

The same-cycle rule for a clear and an event cannot be told from an equally valid clear one cycle later at the pins. The
sweep therefore checks that the read value steps from 0 through a single 1 to 2 as two back-to-back events move past the
clear, so that no event is lost or counted twice. Either place of the clear is valid, but the design must keep to one.
The counter sweep is repeated after core resets of 11 and 12 cycles, which differ in how ``ctl_clk`` falls against the
release, and all three sweeps must step at the same trial.

Not checked
-----------

* Saturation of each kind on one channel only: ``saturation`` and ``saturation_long`` drive 10 of the 32 counters to
  0xFFFF. The 32 are one generate body, and every channel's counters are read against the model in every run.
* The cycles of the partitions' events and of the discards in ``event_timing`` come from the RTL's own strobes. A fault
  that moves a strobe itself, rather than the counter behind it, is not seen there. The DISCARD sweep uses returns
  that arrive during a transmit reset, not returns already waiting in a queue.
* The held tag of ``saturation_long`` rests on the partition taking fewer than 20 returns while its ``tx_clk`` is
  stopped (its transmit FIFO holds four frames). A partition that took more would issue a read on the held tag, which
  fails the run.
* The four-cycle rule gives a bound only. An event counted earlier than four cycles before the read is allowed, so no
  run checks the cycle in which a counter actually changes.
* Gray coding at the pins. The RTL's own assertions check every pointer.
* The read alignment memory in the proofs of survivor 92, which rests on the argument above.
* Scan shift, which is left to the project's scan simulation.
* In the first round of ``tx_reset_queue``, where ``tx_rst_n0`` falls 2 ns after ``tx_clk0`` runs again, a frame leaves
  the transmit FIFO before ``ret_ready0`` falls at the fifth ``core_clk`` edge of the reset, while the top starts its
  discard at the third. The partition then takes the return that the top had out on the bus when it saw the reset, and
  loses it in its own reset. DISCARD_COUNT reads 27 where 28 returns were waiting in the top, and the partition held
  four. The bench cannot tell that return from one the partition held before, so it allows one fewer in that round. With
  the reset 1 ps after the first edge the count is exact, and reads 28.

These checks fail and stay listed until the design or the bench changes:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Result
   * - ``make power-up-divider``
     - Checks for a clear of the divider in the reset held from power-up, which the Interface chapter does not
       promise. From ``reset_seen`` set, the core reset synchronizer low and every reset low from time 0,
       ``ctl_clk_out`` is high after the third ``core_clk`` edge when the divider powers up low; with the divider
       powered up high it is low there by chance. The target fails.
   * - ``make xcheck-divider``
     - The four-state check with the divider unknown at power-up and no core reset after the power-up reset:
       ``ctl_clk_out``, ``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_bresp[1]``, ``axil_arready``,
       ``axil_rvalid``, ``axil_rresp[1]`` and ``ctl_irq`` are unknown from 0 ns to the end of the run (80 ns), and
       ``ctl_rst_n`` is released after 16 core cycles because ``ctl_clk_out`` never toggles. The target fails; with
       that core reset (``make xcheck-core-reset``) no control output is unknown.
   * - ``make bench-starts``
     - 15 of the 20 Verilator runs stop at the receive FIFO's pointer assertions in the first two edges (see Power-up
       states). The 10 simulator runs pass.
   * - ``make bench-proofs PROOFS=proof_read_valid``
     - fails, because survivor 92 is not equivalent and the bench catches it (see Proofs). ``make bench-proofs`` runs
       the other three, which pass.

Running
-------

``make bench`` runs every entry of ``BENCH_RUNS`` in the simulator, in four states. ``make bench-verilator`` builds the
bench as the sign-off bench check does and runs the same entries. Both read the kit's models of the cells that the clock
gate and clock mux wrappers place, where the kit keeps them. ``make bench-starts`` runs the reset runs from other
power-up states, and ``make bench-proofs`` runs the proofs (about six minutes in all). ``make bench-counters`` builds
the bench in Verilator with the event probe and runs ``saturation_long`` and ``event_timing``. ``make
test-bench-faults`` runs the faults of the last table above, with a build of its own for each. Logs are written to
``build/tb`` and ``build/proofs``, and those of the faults to ``build/tb/faults``. ``make xcheck-core-reset``, ``make
xcheck-divider`` and ``make power-up-divider`` are rules of ``tests/tests.mk`` beside ``make xcheck``, and write to
``build/xcheck``.

Measured with ``THREADS=4`` while other jobs shared the machine, the twelve runs of the design's list took 12.4 s
together in Verilator and ``saturation`` 11.8 s:

.. list-table::
   :header-rows: 1

   * - Target or run
     - Verilator
     - Simulator, four states
   * - ``saturation_long`` (307,458 cycles)
     - 44 s
     - 106 s
   * - ``event_timing`` (69,796 cycles)
     - 10 s
     - 19 s
   * - ``make bench-counters``, build included
     - 73 s
     -
   * - ``make bench-starts``, build included (30 runs)
     - 47 s
     -
   * - ``make test-bench-faults`` (four builds and runs, and one run in the simulator)
     - 154 s
     -
   * - ``make bench`` (21 entries)
     -
     - 69 s
   * - ``make bench-verilator`` (21 entries), build included
     - 49 s
     -

Release 1.3
-----------

Release 1.3 is a metal-only change of release 1.2. It adds IRQ_ENABLE bit 2 (DISCARD), takes IRQ_STATUS bit 1 from the
CRC_ERROR, FRAME_ERROR, OVERFLOW and TAG_ERROR bits only and bit 2 from the DISCARD bits, and sets ID to 0x4D425202
(Interface chapter, section Registers). The files under ``tb/`` and ``rtl/`` stay as released with release 1.2, and the
change is kept as two patches, ``eco/rtl.patch`` for the RTL and ``eco/tb.patch`` for the reference model and the
bench. ``make eco-src`` copies ``rtl/`` and ``tb/`` to ``build/eco/src`` and applies both patches there, and does so
again whenever a source or a patch changes. The change's design description and its sign-off configuration name these
copies. ``eco/bench.mk`` runs them through the bench target of ``tb/tb.mk`` and writes the bench's file list itself,
with the copies' folder as the include folder. The target's own list names ``tb/`` first, and the simulator takes the
first folder that holds a file, so it would read the unpatched tests.

Besides the new ID and the five tests below, the patch lets ``+test=`` name several tests separated by commas. They
run one after another in one simulation, and the first one sets the clocks. Between two tests the bench drains the
traffic, checks every register against the model and clears the counters and sticky bits. Each later test draws its
random numbers from the run's seed and its own name.

.. list-table::
   :header-rows: 1
   :widths: 16 6 78

   * - Test
     - Seed
     - What it checks
   * - ``release_id``
     - 10
     - ID at each of the four byte addresses of its word, after a write of its complement, in the first access after a
       ctl reset and after a core reset, and after every reset together. Every read must return 0x4D425202.
   * - ``irq_enable``
     - 10
     - 32 writes of random data over every byte strobe pattern, each with bit 2 the inverse of its current value, so
       that only a write with strobe 0 may change bits 2:0. The field must then keep 0x4 through a core reset and
       through receive and transmit resets, read 0 after a ctl reset and after every reset together, and take a write
       made while a core reset is held and keep it after the release.
   * - ``irq_status``
     - 4
     - Error events of the four kinds other than DISCARD, one kind on each channel, assigned at random. Then one
       discarded read on each channel during a held transmit reset, and then discards on two channels and error events
       on the other two, with a bank conflict beside them. IRQ_STATUS must read 0x2, 0x4 and 0x7 in turn (0x6 once the
       conflict is cleared) and agree with BANK_CONFLICT and CHANNEL_ERROR as read just before, and ``ctl_irq`` is
       checked under each of the eight IRQ_ENABLE values. Every set CHANNEL_ERROR bit is then cleared alone in random
       order, with CHANNEL_ERROR, IRQ_STATUS and ``ctl_irq`` checked after each clear.
   * - ``discard_irq``
     - 4
     - A transmit reset of 10 to 20 cycles on one channel in mid-traffic with IRQ_ENABLE 0x3, as software written for
       release 1.2 sets it. ``ctl_irq``, sampled after every ``ctl_clk`` edge, must stay low, and IRQ_STATUS must read
       0x4. IRQ_ENABLE 0x7 must then raise ``ctl_irq`` by the next edge, and a clear of DISCARD must lower it. With bit
       2 alone enabled, a transmit reset of another channel must raise ``ctl_irq`` only after the reset begins and keep
       it high until DISCARD is cleared. Last, ``ctl_irq`` must fall as many core cycles after the write response of a
       clear of DISCARD as after those of a CRC_ERROR bit and a BANK_CONFLICT bit.
   * - ``discard_clear``
     - 4
     - With the transmit sides of channels 0 and 1 held in reset and IRQ_ENABLE 0x4, one read on each channel is
       discarded while a clear of both DISCARD bits moves one ``ctl_clk`` cycle later in each of 16 trials. The sweep is
       repeated with clears of DISCARD_COUNT. The two channels' slots differ in parity, so together they give every
       distance from the read command to the clear's write response. Each sweep must step once from kept to cleared
       with no distance left out, and both must step at the same distance, because an event that meets its clear
       wins. After each DISCARD trial IRQ_STATUS and ``ctl_irq`` must follow the bits left.

On the patched RTL both sweeps of ``discard_clear`` keep the discard up to a distance of 14 core cycles and clear it
from 15, and ``discard_irq`` sees ``ctl_irq`` low 2 core cycles before the write response of each of its three clears.

The sign-off bench takes twelve runs at most, and release 1.2's list already holds twelve, so the change's design
description adds no run. The new tests ride behind two of its runs instead, with the runs' own seeds:
``+test=axil,release_id,irq_enable +seed=10`` carries the register tests, and
``+test=tx_reset,irq_status,discard_irq,discard_clear +seed=4`` those that need discards. ``saturation`` stays the
extra bench of the change's sign-off configuration. ``make eco-bench`` runs release 1.2's thirteen runs, the five new
tests alone with the seeds above, and the two carrying runs, all on the patched copies in the simulator with four
states. All 20 pass. The new tests take 0.7 to 2.3 s alone, and the carrying runs 5.8 and 8.3 s.

Tests changed by the patch
~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch changes the expected values of these release 1.2 runs.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Change
   * - every run
     - ID reads 0x4D425202 after the power-up reset. The register check expects IRQ_STATUS bit 1 from the CRC_ERROR,
       FRAME_ERROR, OVERFLOW and TAG_ERROR bits and bit 2 from the DISCARD bits, and ``ctl_irq`` from all three bits.
   * - ``axil``
     - IRQ_ENABLE reads 0x7 after a write of all ones (0x3 in release 1.2), and its ID reads expect 0x4D425202.
   * - ``handshake_reset``
     - Its ID reads around a ctl reset expect 0x4D425202.
   * - ``reset_alone``, ``tx_reset``, ``conflict_reuse``, ``model``
     - The tests themselves are not edited. Where a DISCARD bit is set at a register check, IRQ_STATUS is expected with
       bit 2 set in place of bit 1.

Result on release 1.2
~~~~~~~~~~~~~~~~~~~~~

``make eco-bench-on-1.2`` runs each new test alone with the patched bench on release 1.2's unpatched RTL. Each must fail
there. Every run on that RTL already fails at the ID read after power-up, so a test counts as failing only when another
of its failed checks names its own subject (ID, IRQ_ENABLE, IRQ_STATUS or ``ctl_irq``). All five fail on their subject.
The counts below include the ID read after power-up.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Test
     - Failed checks
     - First check of its own subject
   * - ``release_id``
     - 9
     - ID at 0x000, read with low address bits set, returns 0x4D425201
   * - ``irq_enable``
     - 21
     - IRQ_ENABLE returns 0x00000003 after a write of 0xBF0A3957 with strobes 0001, where 0x00000007 is expected
   * - ``irq_status``
     - 20
     - IRQ_STATUS returns 0x00000002 with DISCARD bits alone, where 0x00000004 is expected
   * - ``discard_irq``
     - 7
     - ``ctl_irq`` high for 107 ``ctl_clk`` cycles around a transmit reset of channel 1 with IRQ_ENABLE 0x3
   * - ``discard_clear``
     - 19
     - IRQ_STATUS returns 0x00000002 after a DISCARD clear in trial 2, where 0x00000004 is expected

Given the patched RTL in place of release 1.2's as a bad input, the target failed with every test passing.

Runs outside sign-off and mutants of the changed lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-bench-counters``, ``eco-bench-starts``, ``eco-bench-proofs`` and ``eco-test-bench-faults`` run the bench's
runs outside sign-off on release 1.3's sources. ``eco/bench.mk`` prepares a folder of their own, ``build/eco/more``,
with copies of the patched RTL and testbench, the models and the simulator's options by link, and the deliberate
faults of ``tests/faults`` beside the change's mutants. The frozen rules of ``tb/tb.mk`` then run there unchanged,
with ``eco/bench_more.mk`` read after them. The fault tests are release 1.2's, with one value moved: IRQ_ENABLE has
three bits, so the all-ones start leaves 0x00000007 in it where release 1.2 left 0x00000003. All of them pass in the
working build (run 046):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result on release 1.3's sources
   * - ``make eco-bench-counters``
     - ``saturation_long`` and ``event_timing`` pass (64.5 s and 18.7 s)
   * - ``make eco-bench-starts``
     - the five reset runs pass from all six power-up states each (30 runs)
   * - ``make eco-bench-proofs``
     - the four proofs pass (``proof_read_valid`` 587 s, beside other work)
   * - ``make eco-test-bench-faults``
     - each of the five deliberate faults is caught and named by its run

``make eco-mutants`` puts 12 mutants of the lines that release 1.3 changes (``eco/mutants``) through the sign-off
bench's run that carries the new tests. Each mutant's copy must fail that run from the bench's usual power-up, with
a failed check that names the given word, and every mutant in ``eco/mutants`` must have an entry. The same runs pass
on the unmutated copies (``make eco-bench``). All 12 are caught (run 046):

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Mutant
     - Change
     - Caught by, failed checks
   * - ``eco_id_old``
     - ID keeps release 1.2's value
     - ``axil,release_id,irq_enable``, 15 (ID)
   * - ``eco_enable_write_two_bits``
     - a write to IRQ_ENABLE sets bits 1:0 only
     - same run, 21 (IRQ_ENABLE)
   * - ``eco_enable_read_two_bits``
     - IRQ_ENABLE reads bits 1:0 only
     - same run, 21 (IRQ_ENABLE)
   * - ``eco_status_read_two_bits``
     - IRQ_STATUS reads bits 1:0 only
     - ``tx_reset,irq_status,discard_irq,discard_clear``, 21 (IRQ_STATUS)
   * - ``eco_status_bit2_faults``
     - IRQ_STATUS bit 2 reads the errors in place of DISCARD
     - same run, 22 (IRQ_STATUS)
   * - ``eco_fault_read_with_discard``
     - IRQ_STATUS bit 1 reads DISCARD with the errors
     - same run, 16 (IRQ_STATUS)
   * - ``eco_irq_two_enables``
     - ``ctl_irq`` takes bits 1:0 of the status and the enable only
     - same run, 23 (``ctl_irq``)
   * - ``eco_fault_irq_with_discard``
     - the interrupt's bit 1 takes DISCARD with the errors
     - same run, 3 (``ctl_irq``)
   * - ``eco_irq1_as_release_1_2``
     - the interrupt's bit 1 takes every sticky bit, as in release 1.2
     - same run, 3 (``ctl_irq``)
   * - ``eco_irq2_from_faults``
     - the interrupt's bit 2 takes the errors in place of DISCARD
     - same run, 22 (``ctl_irq``)
   * - ``eco_irq2_late``
     - the interrupt's bit 2 follows DISCARD a core cycle late
     - same run, 1 (``ctl_irq``)
   * - ``eco_top_two_status_bits``
     - the top joins bits 1:0 of the interrupt status only
     - same run, 23 (``ctl_irq``)

The target's checks were each seen to fail once in a scratch run: a mutant that changes only a comment passed its run
and was reported as not caught; a mutant whose failed checks did not name the given word was reported as such; and a
list with one entry reported the other mutants as having no run.

Release 1.4
-----------

Release 1.4's RTL changes for power (record 048 and 049) gate the SRAM ports, the return queues' entries and the
status counters. Sign-off's mutant draw on that RTL caught 30 of 30 and 18 of 20 in control logic, and its two
survivors are the two above: 92 as before, and release 1.3's 97 (``taken_valid`` held at 1 in ``retire``), which the
new expressions in the draw renumber as 98. All four proofs pass again on the changed RTL, since ``mbr_return``, which
holds the return queues, is in their harnesses (``make bench-proofs``).

Release 1.4 applies both patches to ``rtl/`` and ``tb/``, and the bench is locked as release 1.3 left it. Both design
descriptions take release 1.3's sign-off runs, and the change's rules move into ``tb/tb.mk`` on ``rtl/``:
``make bench`` runs the thirteen sign-off runs and the five new tests alone, ``make test-bench-faults`` checks
IRQ_ENABLE for 0x00000007 after the all-ones start, and ``make bench-mutants`` runs the 12 hand mutants, now
``tests/faults/eco_*.patch``, as ``make eco-mutants`` did. A fault or mutant patch must apply without fuzz, so a patch
whose lines an RTL change moved fails its target and must be rebased; a mutant with one context line changed was seen
to fail so. All five faults and all 12 mutants are caught on the folded RTL, and every bench run passes. The test of
the new runs failing on release 1.2's RTL (``make eco-bench-on-1.2``) is retired; its result stays in record 046.

Not covered
~~~~~~~~~~~

* The mutant draws of the change's sign-off configuration put no mutant on the changed lines; ``make eco-mutants`` is
  the project's own stand-in, with mutants written by hand, not drawn.
* ``eco_irq2_late`` is caught by one failed check only, in ``discard_irq``'s timing of the fall of ``ctl_irq``.
