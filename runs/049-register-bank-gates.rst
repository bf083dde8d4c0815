Clock gates on the return queues and status counters
====================================================

After the SRAM gates (record 048) the top's own registers are the largest part of its own power: over the window the
return queues' 896 entry bits took 1.085 mW and the status block's 32 counters of 16 bits 0.616 mW, although a queue's
entries load only on a push of their channel and a counter changes only in reset, at its clear and at its events. Each
return queue now clocks its entries through a gate enabled by its push, and each counter through a gate enabled by
reset, its clear or its event (``mbr_return_queue``, ``mbr_status``; ``scan_en`` is the test enable of each gate). The
write and read data registers of 256 bits are already gated by their loads and were left alone; ``read_tags`` in
``mbr_issue`` (0.15 mW) would need ``scan_en`` brought into that module, for little gain.

The change was built in a second working tree, from commit 84aade5 with these files changed, from RTL to GDS, with
the partition unchanged.

.. list-table::
   :header-rows: 1

   * - Top, over the window
     - SRAM gates (record 048)
     - With the queue and counter gates
   * - power_mw
     - 76.161
     - 74.210 (-1.95)
   * - return queue entries and their gates
     - 1.085
     - 0.203
   * - status counters and their gates
     - 0.616
     - 0.055
   * - Sign-off setup and hold (views)
     - +137.1, +8.3 ps
     - +128.5, +15.8 ps
   * - SRAM clock pins against the registers, SS
     - 39.0 ps
     - 63.0 ps
   * - Flat setup with coupling, SS
     - +20.3 ps
     - -13.5 ps (12 ends, all on the RA read address)

Sign-off's slack, clocks, electrical and power checks passed (``049-mbr_top-signoff.txt``). The bench, its faults and
the 12 hand mutants passed on the changed RTL, and every fault and mutant patch still applied. Of the proofs of what the
bench cannot reach, ``proof_retire`` and ``proof_read_valid`` passed on the changed RTL.

The flat check with coupling failed on the RA read address, the path that design review row R26 names: from a return
queue's head pointer through the entry select to ``raddr_in`` of the read-alignment macros, +129.0 ps plain and
-13.5 ps with coupling. The path starts at the head pointer, which the change does not gate, and the layout of this
build put the SRAM clock pins only 2.7 to 4.7 ps ahead of the registers, against 9.1 to 18.0 ps in record 048, so the
macro's capture edge came earlier against a path of the same length. The clock-tree stage now levels each SRAM group
to within 5 ps of the registers instead of 15 ps, which gives the read address those picoseconds back at the cost of
hold margin at the SRAM inputs. The gates are kept.

With that aim the top was built again in the working tree (the same RTL, the spare-cell script stopping at 23 groups).
The clock-tree stage put the groups 8.6 and 14.6 ps behind the registers' 409.3 ps after three delay buffers each, and
once routed every SRAM pin was 7.2 to 8.8 ps behind them. Over the window the top draws 74.349 mW. Sign-off's slack,
clocks, electrical and power checks pass (setup +132.0 ps, hold +15.7 ps), all twelve crosstalk verdicts pass with
the RA read address at +10.0 ps flat with coupling (+13.1 ps in release 1.3), the SRAM pins and registers lie within
63.4 ps at SS, and the top's hold share is 6.54% against 5.29% in record 048, for the SRAM inputs' hold cells that the
later clock needs. The spare-cell script placed 23 groups of 506 cells, as release 1.2's top had.

Excerpts: ``049-power_split.mbr_top.txt``, ``049-mbr_top-signoff.txt``.
