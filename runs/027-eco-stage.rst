ECO stage at both levels
========================

The hold repair on extracted wires and, at the top, the rip-up of the router's last violations sat inside each level's
route script. They now form a stage of their own, ``flow/LEVEL/eco.tcl``: it starts from the routed database
(``5_route.odb``), extracts, repairs slew, capacitance, setup and hold (hold with a 5 ps margin, from the RVT delay
cells), places the new cells, routes again only the nets that changed, fills the rows and writes ``6_eco.odb``,
``final.def``, ``final.v`` and ``final.spef``. The route script ends at detailed routing without fill. make runs the
ECO stage ahead of the GDS and of the partition's views, which are now written from ``6_eco.odb``.

On the partition the ECO stage read "No setup violations found" and "No hold violations found", and inserted 59 delay
cells (2.9 um2) for the 5 ps margin. The router then cleared its last 3 violations in two more passes. At the top it
inserted 14 (0.8 um2) and routed clean at once. Because the stage now runs repair_design, which the old route script did
not, and because the partition's fill is placed after the ECO's cells, the partition's layout differs from run 024
(``final.def`` changed), so it was signed off again.

Determinism: before the split, the partition was rebuilt from synthesis to global placement at 4 threads after a
change of a comment in its grid script, and the stitched and placed databases came out unchanged (make found nothing
to redo below global placement).

``signoff run signoff/mbr_chan.toml -j 4`` on the new layout: SIGNOFF PASS, 28 checks, setup +157.0 ps, hold
+11.6 ps, IR 0.092%, 4.48 mW, DRC (36 of 55 windows) and LVS clean. The top of the same hour is run 028.
