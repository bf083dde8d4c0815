Clock trees at the top
======================

The tree builder balances macros by the insertion delay in their models, so it took the partitions' 238 ps behind the
pin into account and built one tree for core_clk through the top's clock mux. It put the partition pins 196 ps down the
tree and levelled the top's registers with the partitions' at about 450 ps at SS, and ctl_clk, which starts a
clock-to-output after the divider, at 456 ps against its 420 ps limit:

.. code-block:: text

   after the tree           ss: core_clk top  449.3 partitions  434.1 ctl_clk  456.5

A first levelling loop that delayed whichever side was early, one BUFx12 at a time, swung by about 30 ps a step between
the two sides and added 12 buffers, which took core_clk to 628 ps. It was replaced before the stage was kept.

The stage as it stands (flow/mbr_top/cts.tcl):

- the SRAMs' and the partitions' clock pins are taken off their nets, and the tree is built for the top's registers
  alone, with no tree waiting for another. With the libraries' slew aim of 37.5 ps at SS the register tree reached
  436 ps; with an aim of 60 ps (typical-corner clock slew still under the 60 ps limit) it reached 391 ps;
- the partitions get a spine of their own: a BUFx16f by the core_clk pin and one in the corridor for each pair;
- each SRAM gets a BUFx8 beside its pins, fed from the net above the nearest leaf. Hung straight on the leaf, the wire to
  a macro 61 um away took 166 ps at FF, and the SRAM inputs missed hold by 205 ps;
- the two clock muxes go to AO22x2, the ctl_clk root to BUFx12 and the divider to SDFHx4;
- the divider's clock pin climbs its tree while ctl_clk ends more than 25 ps after the core registers, and the earlier of
  the top's registers and the partitions is then delayed at its root until they end level;
- the divider's scan output, a clock net, gets a buffer of its own for the next scan input (that input missed hold by
  180 ps and could not be repaired on the clock net), and each partition's scan input three delay cells, because the
  views of the time carried functional arcs only and flat timing read those inputs 93 ps short in shift.

Mean arrival at the registers after repair, estimated wires, in ps (the layout of run 026):

.. code-block:: text

   corner   top core_clk   partitions   ctl_clk
   SS       370.5          371.2        393.6
   TT       255.5          268.2        274.8
   FF       191.9          209.2        207.6

Hold misses before repair at FF came down from 1,601 endpoints (SRAM inputs and rx inputs among them) to about 330, the
arr_rdata inputs into the array pipe, the AXI4-Lite inputs into the register file and 33 request words from u_chan1,
each a few picoseconds short against the budgets that count from the mean arrival. Sign-off's own clock figures and the project's
clock check are in run record 019.
