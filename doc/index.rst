jhelum-mbr
==========

jhelum-mbr is the memory bridge between the packet-buffer chiplet's die-to-die link and its DRAM array. Four PHY
channels deliver request frames of 128-bit flits, each on its own forwarded clock. A hardened channel partition, placed
once for each channel, crosses the flits into the core clock, checks the frames and frames the read returns. The top
issues one array access per core cycle in a fixed rotation of the channels, tracks the busy time of 16 banks, stages
write words and aligns read words in SRAM, and holds a register file behind AXI4-Lite. The block is built in ASAP7 for
1.0 GHz and contains eight SRAM macros. It was planned at about 111,000 cells and synthesizes to about 56,900 cells
(four partitions of 11,181 and a top of 12,148).

.. toctree::
   :maxdepth: 2

   architecture
   interface
   ordering
   floorplan
   testbench
   design_review
   integration
