# Floorplan and scan targets of the specification (Floorplan, Test). Sides other than the
# die's four are lines given as {axis position from to} in um.

set targets [dict create]

dict set targets mbr_chan [dict create \
  aspect 2.0 \
  aspect_tolerance 0.1 \
  utilization_pct 58.0 \
  utilization_tolerance 3.0 \
  blocked_boxes {} \
  extra_lefs {} \
  pin_sides {
    {rx_* west}
    {tx_* west}
    {* east}
  } \
  sides {} \
  top_layer M6 \
  halo 0 \
  macro_orients {R0 MY} \
  chain_indexes {0 1 2 3} \
  chain_balance 8]

# the top's own logic fills what the partitions and SRAMs leave, so it has no utilization target
dict set targets mbr_top [dict create \
  aspect 0.84 \
  aspect_tolerance 0.05 \
  utilization_pct {} \
  utilization_tolerance {} \
  blocked_boxes {{129.276 0.0 213.246 112.05}} \
  extra_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef build/mbr_chan_views/mbr_chan.lef] \
  pin_sides {
    {rx_* west}
    {tx_* west}
    {arr_cmd_* notch_west}
    {arr_* notch_north}
    {core_clk notch_north}
    {* north}
  } \
  sides {
    notch_west {x 129.276 0.0 112.05}
    notch_north {y 112.05 129.276 213.246}
  } \
  top_layer M7 \
  halo 1.0 \
  macro_orients {R0 MY} \
  chain_indexes {0 1 2 3} \
  chain_balance 8]
