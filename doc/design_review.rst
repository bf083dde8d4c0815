Design review
=============

Before design work the plan was reviewed by engineers who had no part in it and received only the requirements and the
plan. They worked concrete cases through it, recomputed its budgets and reported each fault with a failing case. The
plan was changed as each row states. Rows R16 to R18 come from the review of the changed plan. Rows R19 and R20
record faults in the top's layout that a sign-off or project check showed during the work on release 1.2, and the
change made for each. Rows R21 to R24 come from the review of release 1.3's plan for a metal-only change, and rows R25 to R29 from the
review of release 1.4's plan for power recovery. Rows R30 to R34 record faults in release 1.4's design, each with a
failing case worked at its pins, and the change made for each.

Bench runs are named by their ``+test`` argument. A result in parentheses is that of the sign-off bench at both
levels at commit 1425f1b; run numbers are those of the runs table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - critical
     - Channel 0 sends reads at full rate while ``tx_rst_n0`` is held for 8 to 12 cycles, so three returns queue. The
       queue drains only in channel 0's slot, which every new return also needs, so it never shrinks and every later read
       takes 42 cycles (128 after a long PHY reset). A transmit FIFO too small for a frame and the pointer round trip has
       the same effect in every slot.
     - Returns of a channel whose transmit side is in reset are discarded, counted, and their RA entries freed. The
       transmit FIFO holds at least 14 flits, so ``ret_ready`` never falls at full rate.
     - bench ``tx_reset`` and ``workload`` (pass)
   * - R2
     - major
     - The slot period is a multiple of the ``ctl_clk`` period, so a one-cycle conflict pulse from channels 1 and 3 (or 0
       and 2) always falls between ``ctl_clk`` edges and is never counted. Partition event pulses are lost at random, and
       a clear strobe of two core cycles clears a bit set between them.
     - Counters and sticky bits live in ``core_clk`` and are read over timed paths. Strobes from ``ctl_clk`` into
       ``core_clk`` last one core cycle.
     - bench ``errors`` (pass)
   * - R3
     - major
     - With ``core_rst_n`` and ``ctl_rst_n`` low together, a divider held in reset stops ``ctl_clk``. The ``ctl_clk``
       flops, whose resets are synchronous, never reset, and the AXI4-Lite valid and ready outputs stay unknown or stuck
       at 1.
     - ``ctl_clk`` keeps running through a core reset. The divider is cleared once in each core reset that follows a
       release of ``core_rst_n``, and then runs free.
     - bench ``axil`` (AXI4-Lite outputs low in a ctl reset taken with the core reset) and ``ctl_reset_edge`` (low
       exactly from the third ``ctl_clk`` edge of a ctl reset); ``make xcheck``, no control output unknown after reset,
       with the divider started from random two-state values; ``make xcheck-core-reset``, every register unknown at
       power-up and a core reset after the power-up reset, no control output unknown; ``make xcheck-divider`` (no
       such core reset) and ``make power-up-divider`` (``reset_seen`` set at power-up) fail (row R32)
   * - R4
     - major
     - A write is issued and ``core_rst_n`` falls before its data cycle, 4 cycles later. The cleared data pipeline leaves
       the array with a write command and no data.
     - New commands stop as soon as the top's copy of the core reset asserts, and the write-data pipeline takes the reset
       five cycles later. The core reset lasts at least 10 core cycles.
     - bench ``write_reset`` (pass)
   * - R5
     - major
     - ``ret_valid`` and ``ret_ready`` are high in channel 2's slot when ``tx_rst_n2`` falls. The top retires the return
       at the next edge, where the partition's return register enters reset, so the return is lost without a record.
     - A port's ready falls at least one cycle before the logic behind it enters reset. Every reset copy asserts and
       releases synchronously in its own clock.
     - bench ``handshake_reset`` (pass)
   * - R6
     - major
     - A conflicting read on channel 2 with tag 7 is queued while ``ret_ready2`` is low. RA{2,7} still holds an older
       read's word, and the queue keeps only the tag, so that word leaves with status OK.
     - Queue entries are {tag, status}, and the return data is forced to zero unless the status is OK.
     - bench ``conflict_reuse`` (pass)
   * - R7
     - major
     - With ``core_clk`` and ``tx_clk`` edges nearly aligned, the synchronized write pointer resolves one cycle late on
       one step. A transmit side that sends whenever its FIFO is not empty then sends header, idle, data, data, CRC.
     - The ``tx_clk`` side starts a frame only when all four of its flits are visible. The planned read latency becomes
       33 of 40 cycles.
     - bench ``phase`` (pass)
   * - R8
     - major
     - The partition outline is sized at 58% from a netlist of plain flops. The swap to SDFHx1 adds 0.073 um² a flop and
       places the partition at about 63% or more.
     - The outline is sized from the area with scan flops.
     - partition floorplan stage and the CI floorplan check of utilization with scan flops (pass, 59.3% at global
       placement)
   * - R9
     - major
     - ``ctl_clk`` must stay under 420 ps and is balanced to ``core_clk``'s top registers, so ``core_clk`` cannot be
       planned at its 595 ps. From a port on the north edge, ``core_clk`` needs 120 to 145 ps of repeated wire to reach
       ``u_chan0`` alone.
     - ``core_clk`` enters at the inside corner. Insertion is planned at about 400 ps at every register, with about
       150 ps to the partition pins and at most 250 ps inside.
     - clock-tree stage at both levels (runs 014, 017); the insertion and skew check across the hierarchy
       (``make check-clocks`` on the release build, run 038: core_clk 394.6 ps at SS, 51.6 ps across the hierarchy and
       28.0 ps within a level, ctl_clk 369.3 ps, pass) and flat timing (``make check-flat``, pass at SS, TT and FF in
       both modes, run 038)
   * - R10
     - major
     - Meeting the macros' 50 ps hold with an early SRAM clock needs 32 ps at the fast corner, which becomes 50 to 58 ps
       at the slow corner and uses most of the 80 ps skew budget.
     - SRAM clock pins are balanced with the registers, and the hold is met with a delay cell on each short SRAM input
       net (about 300 nets, about 2% of the top's cell area).
     - the cell-share check at the top (``make check-cells``: hold buffers 6.27% of the top's cell area, pass, run 038)
       and the clock check's SRAM table (SRAM clock pins and the top's registers within 50.1 ps at SS, against 80 ps,
       pass, run 038); each SRAM has a clock buffer of its own off the register tree, which the ECO stage delays where
       it comes over 30 ps early (run 027) and strengthens where it comes over 10 ps late (run 037)
   * - R11
     - minor
     - M5 and M7 both run north-south, so the east-west legs around the inside corner cannot use them. Over an SRAM only
       M6 runs east-west (525 tracks), and the corridor has 728 north-south tracks for 825 nets below the corner.
     - East-west legs use M4 and M6, with only M6 over the SRAMs. The array data pins are on the notch's north edge under
       the SRAM groups and the command pins on its west edge. The Floorplan chapter derives the track demand.
     - the CI check of routing layers (pass), and global route at the top: no overflow, 0.1 to 0.3% of the die over
       100% at the inside corner and the corridor mouths (run 018)
   * - R12
     - minor
     - ASAP7 has no multiplexer cell, so a clock multiplexer cannot be one kit cell.
     - ``mbr_clock_mux`` is an inverter and an AO22.
     - shift-mode timing in sign-off (slack and constrained pass in shift, with the partition views carrying their
       scan arcs, runs 021 to 034), flat timing in shift mode (pass), and the scan shift simulation through every chain (pass)
   * - R13
     - minor
     - With boundary registers, the partition sees a registered ``req_ready`` of 1 from a slot in which it offered no
       frame, and releases the frame it loads next, which the top never took.
     - A transfer happens at an edge where valid and ready are both high at the boundary, and a side pairs the other
       side's registered signal with its own signal of the same cycle.
     - bench ``slot_phase`` (pass)
   * - R14
     - minor
     - M6 and M8 both run east-west, so an M8 mesh reaches the partitions' M6 pins only where straps overlap, which
       differs between the four instances.
     - M7 strap segments over the partitions, and a stack pitch that is a multiple of the partition's M6 strap pitch.
     - the grid check of sign-off at the top (pass, runs 019 to 034); the IR check failed at 2.80% VDD on the 40 um
       bump grid (run 021) and passes at 1.497% on an assumed 25 um bump grid with the SRAMs' own M7 straps, and at 1.353
       to 1.699% with that grid moved along its columns (release build, run 038)
   * - R15
     - minor
     - If WS drives ``arr_wdata`` straight from the macro, its clock-to-output of 218 ps (typical only, with the 10%
       derate) and the 400 ps output budget leave the macro's clock almost no room.
     - WS is read 4 cycles after the accept, and every array output comes from a register.
     - port budgets of sign-off for the ``arr_*`` outputs at the slow corner (slack pass, runs 020 to 034), and the
       integration check against the sequencer's black box (251.4 ps of setup slack at SS without the top's clock
       credit, run 038)
   * - R16
     - critical
     - Channel 0 sends a read every four cycles and ``tx_rst_n0`` is released in mid-traffic. The top stops discarding
       when it sees the release, but the partition's registered ``ret_ready`` rises two cycles later, so a return offered
       in between is refused and queued. A held return may use only a slot without a new return, so at full rate it is
       never sent.
     - After a transmit reset the top keeps discarding until it samples ``ret_ready`` high with the channel's queue
       empty. In every slot it sends the channel's oldest waiting return, and new returns queue behind it.
     - bench ``tx_reset`` (pass) and the Murphi model of the pipeline
   * - R17
     - major
     - AXI4-Lite is timed from ``ctl_clk`` at the registers, but the manager launches and samples on ``ctl_clk_out``.
       The offset between ``ctl_clk_out`` at the port and ``ctl_clk`` at the registers enters neither check, so the
       manager can miss setup or hold while both checks pass.
     - A second set of AXI4-Lite port checks with the same delays, measured from ``ctl_clk_out`` at the port, and
       ``ctl_clk_out`` balanced to meet them.
     - the second set of AXI4-Lite checks in the top's functional constraints, timed in sign-off (slack pass, runs
       020 to 034); ctl_clk_out leaves from the
       root of the ctl_clk tree
   * - R18
     - none
     - Hold padding on the ``arr_rdata`` inputs was claimed to exceed the 8% buffer limit. The case takes the minimum
       input delay of 0 ns from the ``core_clk`` edge at the port. Port budgets count from the mean clock arrival at the
       registers, so the data changes at about the capture clock's own arrival and needs no 400 ps of padding.
     - No change.
     - the cell-share check at the top after routing (``make check-cells``: hold buffers 6.27% of the top's cell
       area, pass, run 038)
   * - R19
     - major
     - The top's M9 carries one strap of each net under each column of an assumed 25 um bump map. On the plan's 40 um
       map for each net, the VDD pads near the SRAMs cover no VDD strap, and the east SRAM column draws its 24 mA
       across 25 to 40 um of M8, 20.5 mV or 2.9% at the worst SRAM (run 038), over the top's share of 1.75%.
     - An M9 mesh as dense as M8 (2 um straps every 3 um, the nets alternating), so that every pad lands on straps of
       its own net; the top's sign-off feeds the 40 um map.
     - ``make ir-sweep``: sign-off's ir check at every position of the 40 um map over one pitch and of the 25 um map
       (records 040 and 042)
   * - R20
     - minor
     - Spare cells placed at the logic displace registers, and flat timing with the layout tool's coupling terms read
       two scan inputs of a return queue beside a spare group 0.6 ps short of hold, while the top on its partitions'
       views kept 24 ps there.
     - The top's ECO stage pads the scan inputs that the flat check lists within 3 ps of hold.
     - ``make check-xtalk`` (12 of 12 verdicts pass, record 041 and run 042)
   * - R21
     - major
     - A spare SDFHx1 joined to one of the top's scan chains in metal makes the chain traced in the netlist differ from
       the chain report that scan insertion wrote in the frozen flow. The floorplan check counts one scan flop more
       on the chains than the design holds, and a spare BUFx2 or inverter pair used as hold delay is counted neither
       as a hold buffer nor in the cell area.
     - The change writes a chain report and a list of the spare cells it uses, and the scan, floorplan and cell checks
       read both. A used spare counts as logic, or as a hold buffer where it serves as delay.
     - ``make eco-scan-final`` (shift through all 20 chains clean on the changed routed netlist, read with the change's
       own chain report and spare list), ``make eco-test-scan-tied`` (a copy of the change with each new register's
       scan input tied low again must fail the chain trace, and does), ``make eco-check-floorplan`` and ``make
       eco-check-cells`` (hold buffers 6.22% of the top's cell area, with the used spares counted by role), record 045
   * - R22
     - major
     - The new nets pass through spare groups and make their cells switch. Beside such a group, flat timing with
       coupling found a return queue's scan input 0.6 ps short of hold in release 1.2 (R20), and that input and two
       others were padded with the flow's hold pads. A pad adds a cell, and one more entry in the frozen flow's pad list would change the
       rebuilt release 1.2 database.
     - The frozen pad list stays as released. A coupled hold miss on the changed layout is repaired with spare cells or
       by spacing the new wires, and such repairs are listed with the change, not in the flow.
     - ``make eco-check-xtalk`` (12 verdicts) and ``make eco-xtalk-hold-pins`` on the changed layout, and
       ``cells_added`` = 0 in the frozen check of the sign-off run of the change's configuration, record 045
   * - R23
     - minor
     - Sign-off's DRC draws have never judged the top's windows over the partitions (101 windows in 16 draws). A new
       net on M7 over a partition would lie in a window that no draw judges, and the router can also redraw
       neighbouring nets that are missing from the change's list of nets.
     - The change is routed off the partitions' outlines. The windows to judge are found by comparing the start's
       shapes with the final ones, not from the list of changed nets.
     - ``make eco-changed-windows`` (every 10 um window whose shapes differ is judged by sign-off's DRC draws, with no
       marker), ``make eco-offpartition``, ``make eco-rerouted`` (75 nets differ, 2 of them neighbours that the router
       redrew beyond the change's list of 73, and the frozen check's ``nets_rerouted`` is 75), record 045
   * - R24
     - minor
     - If the register map were changed only in a patched copy, the map that integration and software read would still
       give ID 0x4D425201 and a two-bit IRQ_ENABLE. Software that polls IRQ_STATUS bit 1 with the interrupt off would
       stop seeing discards with no warning.
     - The register map of the Interface chapter is edited in place and marks the release of each changed field. Only
       the RTL, reference model and bench are patches. The note for software covers polling as well as the interrupt.
     - bench ``release_id``, ``irq_enable`` and ``irq_status`` (with ``discard_irq`` and ``discard_clear``) against the
       register map of the Interface chapter (section Registers), which gives both releases, and ``make
       eco-bench-on-1.2``, in which each fails on release 1.2's RTL (Testbench chapter, section Release 1.3)
   * - R25
     - major
     - Without the partition's own sign-off run of the same GDS in the build folder, the top's power check counts each
       partition at 0 mW without a note. The top then reads about 76 mW and would pass a 79.9 mW goal with no design
       change.
     - The top's power is taken only beside the partition's passed run of the GDS that the top's configuration names.
       The make target refuses otherwise, and each record splits the top's figure into the partitions' share, the
       SRAMs' fixed and pin power and the top's own cells.
     - ``make power-top``, seen to refuse on a folder with no partition run (``make test-power-top``) and on a partial
       run; the split in records 047 and 048 (``scripts/power/power_split.py``)
   * - R26
     - major
     - The top's clock-tree script hung each macro's two clock pins on one BUFx8 beside a register leaf. A gate for each
       port there either finds no leaf or is bypassed, and the RTL's gate cell takes about 200 ps into a macro pin at
       SS, on SRAM arrivals already 58.2 of 80 ps from the registers. An enable built from the return queue's head
       would join the top's worst coupled path, and more SRAM hold cells may not fit under the top's 7% share.
     - Each port's gate (an ICGx4) stands beside its pin on a clock branch of its own, levelled with the registers, and
       the script is rewritten for it. The gates' enables are the ports' own enables, which come from registers
       through at most a compare of the queue pointers, not from the queue's head. The ECO stage sets each pin
       against the registers.
     - ``make check-clocks`` (SRAM pins and registers within 39.0 ps at SS), ``make check-xtalk`` (12 verdicts pass,
       flat setup with coupling +20.3 ps), ``make check-cells`` (top hold share 5.29%), sign-off slack, clocks and
       power, all on the layout of record 048; in the release build (run 051, record 051) the SRAM pins 22 ps ahead
       of the registers' mean and within 69.0 ps of them at SS, the RA read address +18.1 ps flat with coupling, the
       top's hold share 6.59%, after the first release build had read -4.5 ps and 7.60% with a 5 ps aim
   * - R27
     - major
     - Folding release 1.3 into ``rtl/`` breaks the bench's fault test (IRQ_ENABLE's all-ones value becomes
       0x00000007), and release 1.3's checks that live only in ``eco/`` (faults, five new tests, 12 hand mutants) would
       be dropped without a word. Patches of the status block and register file stop applying once those files change.
     - Release 1.3's bench rules move into ``tb/tb.mk`` on ``rtl/``, and a fault or mutant patch must apply without
       fuzz, so that one that an RTL change moved fails until it is rebased. The test of the new runs failing on
       release 1.2's RTL is retired, with run 046's result kept.
     - ``make bench test-bench-faults bench-mutants`` in ``make signoff`` and in CI's step ``bench-rules``; a mutant
       with one context line changed was seen to fail (Testbench chapter, section Release 1.4)
   * - R28
     - minor
     - The power figure covers the whole workload run, a sixth of which carries no traffic. SRAM clock gates save most
       in those cycles, so part of a gain at the top would come from idle time rather than the operating point.
     - The targets are judged over the workload's full-rate window, 256 to 2256 ns, fixed from the bench's timeline
       before any change, for both releases; the whole-run figures are given beside.
     - ``make power-window`` (fails where a configuration's window differs, seen once), ``make power-whole``; record
       047 (release 1.3: 97.737 mW at the top and 5.098 mW at the partition over the window)
   * - R29
     - minor
     - Once release 1.3's bench is locked, release 1.3's own commit fails the lock check, because its ``tb/`` holds
       release 1.2's bench and the change is a patch. In a clone without the lock beside it the check has nothing to
       compare.
     - The README gives release 1.3's commit and command, the checksums its layouts must match (run 046), and why the
       lock fails there.
     - The README's section Status, against run 046's checksums
   * - R30
     - major
     - Channel 0 sends reads at full rate with ``tx_clk0`` stopped until all 32 tags wait in its return queue, then
       takes a transmit reset of the minimum length. The discard ends at the first ``ret_ready0`` high after the release,
       one return per cycle, so the 16 newest queued returns leave from 19.5 ns after the release, and a requester that
       reuses their tags takes another read's word.
     - The discard lasts until ``ret_ready`` is sampled high with the channel's queue empty, so every return queued at
       the reset is discarded, counted and its tag freed (Ordering chapter, rule 6).
     - ``tx_reset_queue`` (fails on release 1.4's RTL), the model's counterexample ``discard_until_ready``
       (``make model``), and every run's check that a return sent after a transmit reset leaves within 40 cycles of
       the later of its last flit and the release
   * - R31
     - major
     - At the partition's pins, returns one, two or three core cycles apart are both taken. The second overwrites the
       framer's return register while the first frame is written, and the first frame leaves with a wrong CRC.
     - A one-entry hold register in the partition takes a return that arrives while the return register is in use,
       ``ret_ready`` is low while it is full, and a frame starts only into a free FIFO slot. At one return every four
       cycles nothing is held, so ``ret_ready`` stays high as before.
     - ``make bench-chan`` and ``bench-chan-verilator`` (fails on release 1.4's RTL), with ``ret_ready`` held high
       at one return every four cycles under ``tx_clk`` jitter across the core edge
   * - R32
     - major
     - A part whose ``reset_seen`` powers up set skips the divider's clear in the reset held from power-up, so
       ``ctl_clk``'s phase against ``core_clk`` is the one it powered up in.
     - None possible within the rules. No register can tell the first cycles of a reset held from power-up from its
       later cycles, so a clear in that reset would also stop ``ctl_clk`` in every later cycle of a core reset, in
       which it must keep running. The phase is set by the first core reset that follows a release (Interface
       chapter, section Clocks).
     - ``make xcheck-core-reset``: after a power-up followed by a core reset no control output is unknown (passes).
       ``make xcheck-divider``, without that core reset, fails; ``make power-up-divider`` checks for a clear in the
       reset held from power-up, which the Interface chapter does not promise, and fails
   * - R33
     - major
     - A reset that falls inside a clock cycle reaches, through its asynchronously asserted copy, the data inputs of
       flops whose fan-out lies outside that reset: the ``ctl_clk`` divider, ``arr_cmd_*`` beside the write-data
       pipeline, the receive FIFO's read register and the assembler ahead of the request buffer, and the AXI4-Lite
       readies, valids and ``ctl_irq``.
     - Every reset synchronizer takes both edges of its reset on its own clock, so a reset reaches the logic at the
       third edge after the fall and releases as before (Architecture chapter, section Resets).
     - ``core_reset_edge`` and ``ctl_reset_edge`` (both fail on release 1.4's RTL), the bench's reset checks at the
       repaired edges, and sign-off's crossings check
   * - R34
     - minor
     - The SRAM's typical-only view was derated by 10% at every corner, while the kit's own cells spread from 1.26 to
       1.59 times typical at SS and 0.68 to 0.78 at FF, and its setup and hold checks were not scaled.
     - Slow and fast views of the SRAM are scaled from the typical one by the kit's spread, and the constraints keep a
       12% derate on the macro. Figures through the SRAMs are estimates (Integration chapter, section Estimates).
     - ``make sram-views``, and sign-off's slack check at every corner with those views
