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
