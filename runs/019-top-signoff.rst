Whole sign-off runs of the top
==============================

Each run is ``signoff run signoff/mbr_top.toml --record`` on the layout of its day, after the partition's own whole run on
the same GDS and RTL. The checks that failed, and what was done:

.. code-block:: text

   run  passed  failed
   019  20      gatesim, structure, crossings, ir, drc, parasitics, electrical, constrained, levels
   020  26      crossings, ir, electrical
   021  27      ir, electrical
   023  27      drc (69 x V5.S at the partitions' west edges), levels (partition run 022 failed clocks)
   025  28      drc (one V5.S at a partition's south edge)
   026  29      none: SIGNOFF PASS

Run 019:

- gatesim: every run from all ones stopped at 2 ns on the framer's check that a return never meets a frame in flight
  (``mbr_tx_framer.sv:168``), then, with that mended, on the transmit FIFO's write pointer check. The framer and the
  FIFO's core side take the transmit reset three cycles after the pins, so a power-up state ran on until then. The
  two checks moved to mbr_chan and also wait while the reset is low at the pins; the bench drops its resets at 1 ps so
  that the reset synchronizers clear at once. No logic changed. ``--only gatesim`` then passed all 24 runs.
- structure: the AXI4-Lite byte offset (``axil_araddr[1:0]``, ``axil_awaddr[1:0]``), six write-data bits that no
  register field uses, and the constant low bit of each response. Listed under [[allow]] with the register map's reason.
- crossings: no entries for the resets; added (run 020 then asked for scheme "other" at the partitions' pins, which are
  no flip-flops).
- ir: VDD 2.79% and VSS 1.77% at the read-alignment SRAMs by the east edge; still open (below).
- drc: 18 markers of V6.S.1-2-3 (45 nm between V6 cuts) at x = 100.5, where an M7 strap pair lay 0.27 um inside the
  partitions' east edge. The M7 pairs now keep 3.9 um and more from the partitions' edges.
- parasitics: eight PHY nets without wire, whose top ports had been sized on a partition pin shape that included the
  partition's wire (run 016); the pins' own shapes now come first.
- electrical: ``scan_mode`` reached the partitions with a slew of 629 ps, since under case analysis it carries no
  transition in the flow's timing. It gets a chain of buffers down the corridor at placement and a slew repair on the
  global routes.
- constrained: the sixteen partition scan outputs were unconstrained in both modes, because the views carried
  functional arcs only. The views are now written with scan_mode and scan_en free and scan_clk defined, so they carry
  the scan arcs; in functional mode the top holds scan_clk low and takes the partitions' scan outputs as constant 0, as
  the partitions gate them.
- levels: the partition's run had been made before the RTL checks moved.

Run 021 ended with two failures. ``electrical:port_buffers``: the 1,044 PHY ports met the partitions' pins with no
buffer of the top's own. ``ir``: VDD 2.80% (19.6 mV at ``u_ra.g_slice[2].u_macro``), VSS 1.97%. Its other figures: setup
+38 ps at SS on core_clk, hold +11.9 ps at FF, 27 checks passed.

Runs 023 to 026 came after the port buffers and the grid change of run record 020. The 69 V5 markers of run 023 sat
where the top's router had set vias on the partitions' pins beside the partitions' own vias, which the abstract did not
show; the abstract now carries the cuts of the partition's vias within a micron of each edge. Run 025 found one more at
a south edge, where only the west and east edges had been covered. Run 026, on the layout of commit 5f43e0b with the
partition of run 024:

.. code-block:: text

   SIGNOFF PASS mbr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup +24.2 ps (func, SS)      hold +12.4 ps (func, FF)       shift setup +4.80 ns, hold +12.4 ps
   IR drop 1.497% (10.5 mV)       power 95.6 mW                  clock slew 42 ps, port skew 64 ps
   cells placed 24,709            all levels synthesized 56,683  mutants 28/30 and 18/20, coverage 100%

The drc check ran the deck on 115 of the die's 572 windows, as it does on every run; the other windows are not judged.

``make signoff`` then ran end to end on the same layouts (23.6 minutes, sign-off with ``-j 6``): both levels SIGNOFF
PASS with the same figures, the 42 project checks on the final layouts passing, test-checks 10 of 10, scan shift
through all 4 + 20 chains and the four-state check passing.
