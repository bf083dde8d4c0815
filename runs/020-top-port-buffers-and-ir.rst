Port buffers and static drop at the top
=======================================

Run 021 left two failures: ``electrical:port_buffers`` (the 1,044 PHY ports met the partitions' pins with no buffer of
the top's own) and ``ir`` (VDD 2.80%, VSS 1.97%, against a 1.5% share).

Port buffers
------------

The strip west of the partitions was 1.08 um wide and outside the core, so it had no rows for buffers. It is now 4.32 um
and inside the core; the partitions' 2.16 um halo leaves 2.16 um of rows in it (``tapcell -row_min_width 2.16``), and the
die grew by 3.24 um to 213.246 um so that the corridor keeps its 24.84 um. A first layout of this kind stopped with 272
violations, nearly all M6 shorts between the PHY ports at the die's edge and the top's M6 straps, which now ran through
the strip. Two causes: the top's M6 pairs sat 1.08 um off the partitions' own phase (the partition's straps count from
its core edge), and the partition's pin placement computed its strap clearance with an integer division, so some M6
pins lay on strap tracks. The top's M6 pairs now run on the partitions' phase, the clearance is computed in microns, and
it is two tracks wide, because one track was short of the spacing that the top's 0.288 um straps ask where they run on
past the pins. A pair of M7 straps stands in the strip so that the grid does not repair it as a channel.

Static drop
-----------

Sign-off counts each SRAM at about 8.5 mW (5.5 mW from its Liberty at the workload's activity plus the locked 3 mW), 68 of
the top's 95 mW. On the 40 um grid for each net the last VDD bump column stood at x = 174, 25 to 33 um from the east SRAM
column, and the current reached it over M8 (at the kit's width and spacing limits). Development runs on a copy of the
routed top, measured with sign-off's own drop analysis:

.. code-block:: text

   change                                                        VDD %   VSS %
   40 um grid for each net (run 021)                              2.79    1.77
   SRAMs get M7 straps of their own, 0.544 um every 2.16 um       2.05    1.30
   and SRAM M5 straps 0.312 um wide                               1.94    1.22
   and a 25 um square bump grid, VDD and VSS alternating,         1.36    0.92
     a VDD and a VSS M9 strap under every column

No grid change alone brought VDD under 1.5%. The bump map is an assumption, because the chiplet's is not given; 25 um
lies at the fine end of advanced-package bump pitches, and the grid is centred on the die rather than fitted. Moving it
by up to 3.5 um read VDD 1.22 to 1.53% in the development runs, so a real bump map must be analysed again.

With the SRAMs' own M7 grid, vias of the core's M6 pairs and of the SRAM grid met closer than the V6 spacing wherever a
core M6 pair lay just outside a macro's edge or in the gap between the two rows (36 markers at the router). The rows now
stand 7.33 um above the notch and 4.0 um apart, which keeps every core M6 pair at least 1 um outside or 0.3 um inside an
edge.

On that layout sign-off read the drop under the limit at the 266 VDD and 262 VSS feed points, and ``electrical`` passed.
The partition's own run on the same day failed ``clocks``: a gated clock of 38 registers in the assembler, which the
tree builder leaves without a tree, had a BUFx4 of the flow's own and reached 73 ps of clock slew at the typical corner.
That buffer is now a BUFx12 (run 024, SIGNOFF PASS).
