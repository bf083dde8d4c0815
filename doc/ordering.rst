Ordering rules
==============

The top takes one request per core cycle from the four channels in turn,
checks its bank and tag, and returns read data in the channel's own slot. The
rules in this chapter keep each write-staging (WS) and read-alignment (RA)
entry owned by one request, return the word last written to an address (or
zero data with status CONFLICT), keep each channel's returns in request order,
and end every accepted read. They are model-checked in Murphi, with the stage
timing of the top's RTL. ``make model`` builds and runs both models with rumur
and reproduces each counterexample below. It runs outside CI and writes its logs
to ``build/formal/``.

The message model (``formal/mbr_messages.m``) joins the far end of each PHY
channel, the partition, the top and the array by ordered links with any delay,
and treats a message that its receiver does not expect as an error. The
pipeline model (``formal/mbr_pipeline.m``) follows the top cycle by cycle with
its slot counter, accept register, bank busy counters, WS and RA entries at
{channel, tag}, return queues, in-flight tags and discard state.

Pipeline timing
---------------

Cycles are counted from the accept edge, which ends the channel's slot
(cycle 0).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - 0
     - slot of channel k, ``req_valid`` and ``req_ready`` high
   * - 1
     - accept register, tag and bank checks, issue decision and WS write at the edge
   * - 2
     - ``arr_cmd_*`` valid, bank busy counter holds its loaded value
   * - 4
     - WS read at the edge, which is also the accept edge of the channel's next slot
   * - 6
     - ``arr_wvalid`` and ``arr_wdata``
   * - 10
     - ``arr_rvalid`` and ``arr_rdata``, captured at the edge
   * - 11
     - RA written at the edge
   * - 12
     - return slot of channel k, RA read of the oldest waiting return
   * - 14
     - ``ret_valid`` of channel k, transfer at the edge when ``ret_ready`` is high
   * - 15
     - the top sees whether the return was taken, and frees the tag or keeps the return first in line

Rules
-----

1. **Slot rotation.** A two-bit slot counter, cleared by the core reset,
   advances every core cycle, and ``req_ready`` of channel k is high only when
   it equals k. A request transfers at an edge where ``req_valid`` and
   ``req_ready`` are both high at the boundary. The partition releases its
   request register only when its registered copy of ``req_ready`` and its own
   ``req_valid`` of the same cycle are both high.

2. **Issue.** In cycle 1 the top takes the first of these that applies:

   * A request whose {channel, tag} belongs to a read in flight is dropped,
     flagged and counted. It issues no command and gets no return.
   * A request to a bank whose busy counter is not zero is a conflict. A
     conflicting write is dropped. A conflicting read gets a return with status
     CONFLICT and zero data in its normal return slot. Both are flagged and
     counted.
   * Otherwise the command is issued in cycle 2 and the bank's counter is
     loaded with the read or write busy time B. It counts down once per cycle,
     so the next command to that bank is decided B + 1 cycles later at the
     earliest.

3. **Write staging.** A write that passes the tag check is written to WS
   from the accept register at the edge that ends cycle 1, and read at the end
   of cycle 4. The channel's next write with the same tag is written at the
   end of its own cycle 1, one edge after that read, so no entry is written
   and read at one edge and nothing relies on the macro's behaviour there. A
   write's tag may therefore be used again from the channel's next slot. The
   top's tag check does not cover writes, and this timing alone protects them,
   so the WS read must not move later than cycle 4. A conflicting write leaves
   a word in WS that nothing reads.

4. **Read ownership.** A read owns RA at {channel, tag} and its in-flight bit
   from its issue decision until its return transfers or is discarded. The
   channel may use the tag again for a request accepted in any slot after the
   transfer edge. The in-flight bit is cleared one cycle after the transfer
   edge, before the channel's next slot.

5. **Returns.** Each channel has a queue of {tag, status} with an entry for
   each tag it can have in flight. In the channel's return slot a new return
   is appended, and the oldest waiting return is read from RA and presented.
   The data is forced to zero unless the status is OK. A return that is not
   taken (``ret_ready`` low at its transfer edge) stays first in line. A
   channel's returns therefore leave in the order its reads were accepted.

6. **Discard under a tx reset.** The top discards the returns of channel k
   while its synchronized copy of ``tx_rst_n`` is asserted, and after the copy
   releases it goes on discarding until a cycle in which ``ret_ready`` is
   sampled high and the channel's queue is empty. While discarding it presents
   no return and discards one return per cycle, a new return in its slot and
   otherwise the oldest waiting one, but never the head while it is out on the
   return bus. A queue that is longer than the reset therefore keeps the
   discard going after ``ret_ready`` rises, and no return queued before the
   reset is sent after it. Each discard clears the in-flight bit, frees the RA
   entry and is counted.

7. **Ready before reset.** ``ret_ready`` falls at least one cycle before the
   partition's return and hold registers enter reset, so a return transfers
   either before the reset or not at all.

8. **Core reset.** The top takes ``core_rst_n`` through a two-flop
   synchronizer, and the rules count from its copy. New commands stop as soon
   as the copy asserts, so none is issued at the third or a later rising
   ``core_clk`` edge after ``core_rst_n`` falls, but a command already on
   ``arr_cmd_*`` in the cycle the copy asserts still reaches the array. The
   write-data pipe is reset by the AND of the core reset and its own copy
   delayed by 5 cycles, so its reset asserts 5 cycles late and releases
   together with the core reset. Read data that arrives during the reset is
   ignored, so the reset must outlast the 8 cycles from the last command to its
   data, and the 10-cycle minimum of the plan does. A request still in the
   bridge at a core reset ends without a return.

9. **Latency.** While ``ret_ready`` stays high outside tx resets, a new return
   never waits behind more than one other. It leaves at most one slot (4
   cycles) late, so the plan's worst read of 33 cycles stays within 40.

Counterexamples
---------------

Each case below failed in the model as stated and passes with the rules above.
Cases 8 and 10 to 12 are faults found by the design review, reproduced here
with the review's fix removed to show that the checks catch them.

1. **A held return is never sent under the plan's return rule** (a held return
   may use only a slot without a new return). Checked with channel 0 alone and
   five tags.

   1. Channel 0 has a read accepted in every slot. The top's copy of
      ``tx_rst_n0`` is asserted for six cycles and released in mid-traffic.
   2. The top no longer discards from cycle c, but ``ret_ready0`` rises only
      in cycle c+3, because the partition's synchronizer and the transmit FIFO's
      cross reset release later than the top's copy.
   3. The return decided in the slot at cycle c has ``ret_valid`` in cycle
      c+2, is not taken and is queued.
   4. New returns take the slots at c+6, c+10 and c+14, and the queued return
      waits 16 cycles. At full rate it leaves only when the channel skips a
      slot.

   With the order check on, the same case fails in cycle c+6, when the newer
   return leaves ahead of the held one.

2. **Discarding until ``ret_ready`` is high is not enough on its own.**

   1. Channel 0 has a read accepted in every slot, and ``ret_ready0`` is low
      for the one cycle that carries ``ret_valid`` for tag 2 (a transmit FIFO
      that is briefly full).
   2. Tag 2 is queued.
   3. Four cycles later the new return of tag 1 is presented ahead of it, and
      the order check fails.

3. **Sending the oldest return first is not enough on its own.**

   1. A tx reset of channel 0 ends before ``ret_ready0`` rises, and the return
      presented in that window stays waiting. At full rate the queue does not
      shrink, so each later return leaves one slot late.
   2. Another tx reset leaves a second return waiting.
   3. A new return then waits behind two others, so it leaves two slots late
      and the read takes more than 40 cycles.

4. **A ``ret_ready`` drop outside a reset breaks the latency bound at full
   rate.** With all rules in place, a one-cycle drop of ``ret_ready0`` at full
   rate leaves a return waiting, and the queue does not shrink while the reads
   go on. Once two are waiting, a new return leaves two slots late and the read
   takes more than 40 cycles. Order and completeness still hold. The bound
   depends on the plan's transmit FIFO depth, which keeps ``ret_ready`` high
   at full rate.

5. **Tag reuse without the rule or the check.**

   1. Channel 0 has a read with tag 0 accepted at the edge ending cycle 4.
   2. It has a read with tag 1 accepted at cycle 8.
   3. It has a read with tag 0 accepted at cycle 12, while the first is still
      in flight (its return is due in cycle 18).
   4. At the issue decision two reads own RA at {0, 0}, and the ownership
      check fails.

   With the ownership check off the harm shows. A return of tag 0 that is not
   taken stays in the queue, the second read's data overwrites RA at {0, 0} at
   the end of its cycle 11, and the first read returns the second read's word.
   With the top's tag check on, the third request is dropped at its issue
   decision and ownership holds.

6. **Write on write reuse is stopped only by timing** (message model).

   1. Channel 0 sends a write with tag 1, and the top accepts it and writes WS.
   2. Before the staged word is read, channel 0 sends another write with tag 1,
      and the top accepts it.
   3. WS at {0, 1} has two owners, and the first write would carry the second
      write's word.

   In the pipeline this order cannot happen, because of rule 3.

7. **The write-data pipe reset as a plain delayed copy** of the core reset.

   1. The core reset lasts from cycle r to cycle r+9.
   2. The delayed copy holds the write-data pipe in reset from r+5 to r+14.
   3. A write frame presented at the end of cycle r+10 is accepted at the end
      of r+13 and issued, with ``arr_cmd_*`` valid in cycle r+15.
   4. Its pipe entry is cleared at the end of r+14, and no write data reaches
      the array in cycle r+19.

   A partition needs about 10 cycles after a core reset to present a frame,
   so the full design would not reach this case, but rule 8 avoids relying on
   that.

8. **Write-data pipe reset at once** (review row R4).

   1. A write has ``arr_cmd_*`` valid in cycle w.
   2. The core reset asserts in cycle w+1.
   3. The pipe is cleared at the end of w+1, and no write data reaches the
      array in cycle w+4.

9. **Core reset shorter than the read latency.**

   1. A read has ``arr_cmd_*`` valid in cycle x, and a core reset of 8 cycles
      asserts in the same cycle.
   2. The reset ends after cycle x+7.
   3. The read data arrives in cycle x+8, when the top has no read waiting for
      it.

   The interface has the top ignore ``arr_rvalid`` outside the cycle in which
   it expects a word, so the late word does no harm there. The model treats it
   as an unexpected message, and the 10-cycle minimum keeps it from arising.

10. **Unpaired ready** (review row R13).

    1. Cycle 0 is channel 0's slot and its request register is empty, with
       ``req_ready0`` high.
    2. A frame is loaded at the end of cycle 0.
    3. In cycle 1 the partition sees its registered ``req_ready`` high and
       releases the frame, which the top never took.

11. **Queue entries without status** (review row R6).

    1. A write to bank 0 is issued.
    2. A read with tag 0 to bank 0, accepted one slot later, is a conflict.
    3. Its queue entry keeps only the tag, so it is presented with status OK
       and the stale word in RA at {0, 0}.

12. **Ready falling with the reset** (review row R5, message model).

    1. The top presents a return to channel 0.
    2. ``tx_rst_n0`` falls, and the partition's transmit side enters reset
       while ``ret_ready0`` is still high.
    3. The return transfers into logic in reset and is lost without being
       counted.

13. **A discard that ends before the queue is empty** (pipeline model, checked
    with one channel, tx resets and ``ret_ready`` drops).

    1. A one-cycle drop of ``ret_ready0`` leaves the return of tag 1 waiting.
    2. In channel 0's next return slot the return of tag 0 queues behind it
       and tag 1 is presented again. In that cycle the top's copy of
       ``tx_rst_n0`` asserts.
    3. The copy lasts three cycles, while tag 1 is out on the return bus and
       cannot be discarded.
    4. ``ret_ready0`` rises with the release. The top discards tag 1 and stops
       discarding at the same edge, and tag 0, queued before the reset, is left
       to be sent after it.

Decisions in the models
-----------------------

The pipeline model takes its stage timing from the plan's latency table, as
shown above. The return register is loaded two cycles after the return slot,
and the top learns whether the return was taken one cycle after the transfer
edge, by pairing its registered ``ret_ready`` with its own ``ret_valid`` of
the same cycle.

The partition and the link are the environment of the pipeline model. A
partition presents a new frame at its slot edge or the edge after it, and may
present one in the first cycle after a core reset, earlier than a real
partition can. ``ret_ready`` falls from one cycle before to one cycle after
the top's copy of the tx reset asserts, and rises from one cycle before to
four cycles after the copy releases, to cover two separate synchronizers and
the transmit FIFO's cross reset. The copy is asserted for at least 3 cycles.
To exercise the queue, ``ret_ready`` may also drop for single cycles at least
8 cycles apart, which normal operation does not do.

Tags are interchangeable, so a channel that keeps the tag rule takes its
lowest free tag, and a channel that breaks it may take any tag. The tag rule is
an assumption on the environment, checked in the cycle of the accept. Banks
are a symmetric type. A word is one bit, and the two-channel run writes a
single value.

The array applies a write when its data arrives and reads a bank when its data
is returned. With busy times of 3 cycles or more this gives command order. The
array's own bank timing is assumed and not checked. The core reset clears the
busy counters. If a partition presented a frame in the first cycle after a
10-cycle reset, a command could follow the last one before the reset by 13
cycles, so a programmed busy time above 12 cycles relies on the partitions'
own reset to delay the first new frame. The models use busy times of 3 and 4
cycles and do not check this.

The top frees one tag per channel and cycle, so while it discards, the oldest
waiting return stays in a cycle in which a new return is discarded.

The message model lets a requester learn at once of each read that ends
without a return: a read discarded under a tx reset, a return lost in the
partition's transmit FIFO at a tx reset, a read dropped for tag reuse, and
every read at a core reset. The Interface chapter (section Transmit reset and
discarded returns) tells a requester when it may use the tag of a read that
had no return after a tx reset. A conflicting read's return is made before any
later read data, as the fixed slot timing does. A bank's busy time may end at
any moment. A core reset ends only after the array has answered each read
issued before it and each staged write word has been sent, which is the
untimed form of the minimum length.

What the models leave out
-------------------------

The pipeline model has two channels in slots 0 and 2, two banks and two tags
per channel, or one channel with five tags in the full-rate runs. The
two-channel run has no resets and no ``ret_ready`` drops. Resets and drops
are checked with one channel, whose busy time of 4 cycles lets it conflict
with itself. Addresses within a bank, the data width, the register file (busy
times are constants), counters and sticky bits, the ARRAY_ERROR status (the
array model always answers), frame errors, the partition's FIFOs and CRC, and
the rx and ctl resets are left out.

The message model has no slot or bank timing. Its runs use two channels, two
tags and one bank, with reads only in the tx reset run, and one channel with
two banks for core resets. Only one tx reset is in progress at a time. The rx
FIFO and frame checks, and the rx and ctl resets, are left out.

Last run
--------

All checks passed, and each counterexample was found again. The run of
``make model`` took 9 minutes 22 seconds with 4 threads (``MODEL_THREADS=4``),
compilation included.
The target fails if a check finds an error, if a counterexample run does not
stop at its expected error, or if any run takes more than 5 minutes. The
pipeline model fires three rules per core cycle (frame, link event, clock
edge), so its state counts include the states between them.

.. list-table::
   :header-rows: 1
   :widths: 28 40 14 18

   * - Check
     - Size
     - States
     - Time (s)
   * - ``pipeline_collide``
     - 2 channels, 2 banks, 2 tags, no resets
     - 7,852,538
     - 70
   * - ``pipeline_link``
     - 1 channel, tx resets, ``ret_ready`` drops
     - 1,498,237
     - 9
   * - ``pipeline_core``
     - 1 channel, tx and core resets
     - 1,062,423
     - 8
   * - ``pipeline_full_rate``
     - 1 channel, 5 tags, reads, tx resets
     - 46,888
     - 1
   * - ``pipeline_full_rate_pauses``
     - as above, with ``ret_ready`` drops
     - 512,333
     - 4
   * - ``pipeline_reuse``
     - 1 channel, tag rule broken, tag check on
     - 556,532
     - 3
   * - ``messages_traffic``
     - 2 channels, 1 bank, 2 tags, no resets
     - 218,052
     - 9
   * - ``messages_transmit``
     - 2 channels, reads, tx resets
     - 1,632,480
     - 66
   * - ``messages_resets``
     - 1 channel, 2 banks, tx and core resets
     - 502,189
     - 12
   * - ``messages_reuse``
     - 1 channel, tag rule broken, tag check on
     - 314,711
     - 6

Each counterexample run stopped at its expected error within 6 seconds,
except the overwrite run of case 5, which took 64 seconds. The runs use
several threads, so a counterexample's trace can differ from run to run, and the
traces above are ones the models gave. Each passing check
also confirms that the cases it is about are reached (a conflicting read returned, a
return waiting and discarded, a discard that goes on after ``ret_ready`` rises
until the queue is empty, a reused tag at the issue decision, a write
reusing its tag in the channel's next slot, a frame loaded in its own slot, and data
crossing a core reset).

Bench scenarios
---------------

Each counterexample becomes a directed run of the top-level testbench. Reads
at full rate use tags in turn and banks in turn, so that none of them
conflicts.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Case
     - Scenario
     - Pass
   * - 1, 3
     - Channel 0 sends a read every 4 core cycles. After 200 cycles
       ``tx_rst_n0`` is held low for its minimum length and released while
       the reads go on for 300 cycles. The run is repeated with the release
       moved by one cycle, eight times, and once with two such resets 20
       cycles apart.
     - Each read accepted after the release returns on tx0 within 40 cycles,
       in request order. Each read accepted before it returns or is counted
       as discarded, and not both.
   * - 2, 4
     - Channel 0 reads at full rate, and ``tx_clk0`` stops for 12 core cycles
       and restarts. The reads go on for 100 cycles, pause for 8 and go on.
     - Each return arrives once and in request order. The worst latency is
       reported, and after the pause each read returns within 40 cycles.
   * - 5
     - Channel 0 reads tag 1 from bank 0, then two slots later reads tag 1
       from bank 1 while the first is in flight, then reads tag 1 from bank 1
       after the first has returned. It is repeated with ``tx_clk0`` stopped
       so that the first return is held.
     - The second read issues no ``arr_cmd_*``, the reuse flag is set and its
       counter counts one, one return carries the first read's word, and the
       third read is served.
   * - 6
     - Channel 0 writes word A with tag 3 to bank 0, and in its next slot
       writes word B with tag 3 to bank 1, so that WS at {0, 3} is written
       one edge after it is read. Both addresses are then read.
     - ``arr_wdata`` carries A four cycles after the first write command and
       B after the second. The reads return A and B.
   * - 7
     - ``core_rst_n`` is held low for its minimum length. Each channel then
       sends a write whose last flit reaches the rx pins in the first cycle
       after ``core_rst_n`` rises, and in separate runs up to 8 cycles later.
     - Each write command on ``arr_cmd_*`` is followed by ``arr_wvalid``
       with its word 4 cycles later.
   * - 8
     - A write is issued, and ``core_rst_n`` falls in its ``arr_cmd_*``
       cycle or one of the next 4 cycles, one run each.
     - ``arr_wvalid`` with the write's word comes 4 cycles after the command,
       and no command follows the reset.
   * - 9
     - A read is issued, and ``core_rst_n`` falls for its minimum length in
       the read's ``arr_cmd_*`` cycle or one of the next 8 cycles, one run
       each. The array model answers 8 cycles after the command.
     - The read gets no return, and after the reset only new reads get
       returns.
   * - 10
     - Channel 0 is idle for 20 cycles and then sends one read. It is repeated
       with the frame moved by one cycle, four times, so that it meets each
       slot phase.
     - Each frame gives one ``arr_cmd_*`` and one return.
   * - 11
     - Channel 2 reads tag 7 from bank 0 and gets its return. Channel 1 then
       writes bank 0, and channel 2 reads tag 7 from bank 0 in the next slot,
       with ``tx_clk2`` stopped so that the return is held.
     - The return of tag 7 has status CONFLICT and zero data.
   * - 12
     - Channel 2 reads at full rate, and ``tx_rst_n2`` falls in one of 8
       consecutive cycles around a return, one run each.
     - Each read returns on tx2 or is counted as discarded, once.
   * - 13
     - Channel 0 reads at full rate while ``tx_clk0`` is stopped, so that its
       returns queue at the top, until all 32 tags are in flight. ``tx_clk0``
       then runs again, and ``tx_rst_n0`` is held low for its minimum length.
     - No return queued when the top sees the reset leaves on tx0. Each of
       them is counted once as discarded and its tag is free again.
