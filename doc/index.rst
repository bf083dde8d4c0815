jhelum-mbr
==========

jhelum-mbr is the memory bridge between the packet-buffer chiplet's die-to-die link and its DRAM array. Four PHY
channels deliver request frames of 128-bit flits, each on its own forwarded clock. A hardened channel partition, placed
once for each channel, crosses the flits into the core clock, checks the frames and frames the read returns. The top
issues one array access per core cycle in a fixed rotation of the channels, tracks the busy time of 16 banks, stages
write words and aligns read words in SRAM, and holds a register file behind AXI4-Lite. The block is built in ASAP7 for
1.0 GHz and contains eight SRAM macros. It was first estimated at about 111,000 cells. It synthesizes to about 56,700
cells (four partitions of 11,159 and a top of 12,094), and its planned size is corrected to about 57,000 cells
(Architecture chapter).

The RTL is frozen at commit 5c35ba8. A change to ``rtl/`` after it must name, in its commit, the report, review row or
failing test that asks for it.

.. toctree::
   :maxdepth: 2

   architecture
   interface
   ordering
   floorplan
   testbench
   design_review
   integration
