Spare cells at the top
======================

The top now carries spare cells for a metal-only functional change (Floorplan chapter, section Spare cells; Integration
chapter, section Metal-only changes). They are placed in the placement stage, after scan stitching and before the port
buffers and repairs, and kept out of every repair. This record covers the development builds that brought them in and
what each step changed.

First build (S1)
----------------

The first placement put 33 groups on a 25 um tile grid, 2.7% of the cell area, with every logic cell within 20 um of a
group but the port buffers of the west strip, and the cells that repair inserts later counted as logic. Measured on the
synthesized logic alone, the greedy cover over 10 um tiles with a reach of 17 um gave 23 groups, 1.92% of the cell area,
with every register of the accept, issue, register-file, status, staging, alignment and return control within 20 um of
a group (18.6 um at most) and 98.2% of the logic (``make spare-cells``).

Three faults were found on the way, each by a check:

* The clock pins of the spare registers were left open: the placement script tied only pins of signal type, and a
  clock pin has its own. The clock-tree stage then stopped on a register clock pin without a net. Clock pins are now tied
  low, and the clock-tree stage and flat timing pass over the spare registers' tied-off clock pins.
* Each tie cell and its net had one name. Sign-off's netlist reader stopped on the clash (rtl, structure, crossings,
  equiv, power, ir and gatesim could not run), and its parasitics check found the tie nets unannotated. The nets are
  now ``eco_spare_net<N>``.
* Sign-off's electrical check found four AXI4-Lite write-data ports meeting logic without a buffer. Hold repair had made
  their port buffers delay cells, and the ECO stage's recovery of delay cells then took them out. Delay cells on a port's
  net are now kept.

Crosstalk
---------

With the spare cells in, ``make check-xtalk`` failed two of its twelve verdicts: flat hold at SS -0.4 ps and at FF
-0.6 ps, both at ``u_return.g_channel[2].u_queue.tail[3]/SI``, a scan input fed straight from the queue's next register.
The top on its partitions' views read +24.5 ps at SS there with coupling, because the coupled hold time of that pin
read 38.6 ps flat and 13.7 ps on the views, with the same arrival and clock (``report_checks`` in both setups). The
registers stand within a micron of a spare group. Case analysis on the spare tie cells changed nothing, and the
cause inside the layout tool's coupling terms was not found.

The fix pads the pins that flat timing with coupling reads within 3 ps of hold. ``make xtalk-hold-pins`` lists the top's
scan inputs below that margin in either mode at SS, TT and FF (three pins, all in channel 2's return queue:
``tail[3]``, ``entries[20]`` and ``entries[137]``), the list is committed as ``flow/mbr_top/hold_pads.txt``, and the
ECO stage gives each a delay cell (HB1xp67) after its hold recovery. Shift runs at 10 ns, and these inputs have the
time. The cells count as hold buffers.

Thin endpoints inside the partitions (+1.9 ps at FF flat, where release 1.1 read +1.8 ps) are the partition's own, and the
partition was not changed.

Not done
--------

The list has to be made again whenever the top's layout changes; the flow does not find these pins by itself. The
release build's figures are in record 042.
