Tests for the open weaknesses
=============================

The bench had left mutants 16, 21, 92 and 97 of the top alive (run 026), and counter saturation, the rule on an event
four cycles before a read, starts from other power-up states and the bench's part of the crossings untested. The
Testbench chapter describes each new test and proof; this record gives what they found.

- Mutant 16 (``reset_seen`` in the control clock divider) is caught by ``axil``, which now reads and writes every
  register while a core reset is held, and sweeps 16 resets of minimum length against a counter read while it watches
  ``ctl_irq``.
- Mutant 21 (the request buffer's spare entry) is caught by ``slot_phase``, which now sends bursts of 12 frames at
  twice the flit rate in each slot phase on each channel (10 of 10 seeds catch it). The state that the issue asked
  for, a full request buffer, cannot be reached: the top holds its acceptance off only during a core reset, which
  resets the partition too. A proof (``proof_request_buffer``) shows that ``full`` never rises.
- Mutant 97 is proved equivalent (``proof_retire``). Mutant 92 is proved equivalent while the core reset is held for
  at least 10 cycles, as the specification requires (``proof_read_valid``, ``proof_return_reset``); it holds at 9
  cycles and fails at 8. One step, that the read-alignment memory's words written during a reset are always written
  again before use, rests on a written argument and the ordering model's ownership check, not on a proof.
- ``saturation`` drives FRAME_ERROR_COUNT on channels 0 and 2 and OVERFLOW_COUNT on channels 1 and 3 to 0xFFFF, checks
  that they stay there and count again after a clear (7.6 s). The sign-off configuration allows twelve bench runs, so
  it stands as an extra bench of the top, which the mutants and coverage checks run and the bench check does not.
- The four-cycle rule is swept inside ``axil`` for READ_COUNT and BANK_CONFLICT.
- ``make bench-starts`` runs the five reset runs from a random start in the four-state simulator and from three random
  starts and from all ones in Verilator: 25 of 25 pass. A copy of the RTL without the IRQ_ENABLE reset failed all five.
- Three deliberate faults in the partition's configuration (a FIFO pointer that crosses in binary, a FIFO word written
  after its pointer moves, a frame announced by a one-cycle pulse) each fail the bench; sign-off's faults check passed
  3 of 3.

Sign-off runs with ``--only lock,design,bench,mutants,coverage -j 4``: the top caught 30 of 30 mutants and 18 of 20 in
control logic (survivors 92 and 97, both proved), the partition 30 of 30 and 20 of 20; coverage 100% of lines and
branches at both levels. ``make bench-proofs`` (about 6 minutes) and ``make bench-starts`` now run in CI.

Still untested: saturation of the other six counter kinds (about 262,000 cycles each), the four-cycle rule for the
partitions' events and for DISCARD, Gray coding seen at the pins (the RTL's own assertions check it), and an all-ones
start in the four-state simulator, whose power-up option gives random values only.
