# options of the layout tool's own that the flow's commands take, sourced by each level's setup

# buffer ports under case analysis too (scan_en, scan_mode), which else keep all their loads
set repair_design_options {-case_ports}

# Hold repair pads only the ends that miss the margin: by default it also pads ends that meet
# it, to keep slack in hand, which at the top was most of the delay cells on the array port and
# the write path into the srams.
set repair_hold_options {-hold_missed_only}

# The layout tool's noise cures sharpen the edges of nets into and over hardened blocks and cut
# long wires, against crosstalk that sign-off does not time and no limit asks for. At the top
# they took about 7,400 buffers and 50 ps of setup (see the runs table), so they are off there.
proc design_loaded {} {
  set_signoff_parts -noise_cures 0
}

# The layout tool's estimate of crosstalk: slacks take what switching neighbours do to late and
# early edges, and its cures go by timing windows. Its other terms of sign-off and its layout
# parts stay off, so slacks differ from the plain tables by coupling alone. The setting is kept
# in the database, so it is switched off before a database is written.
proc coupling_terms {state} {
  if {$state} {
    set_signoff_aim
    set_signoff_parts -layout 0 -fitted_terms 0
  } else {
    set_signoff_aim -off
  }
}

# Placement and setup repair give slack beyond the target back for area and power, which took
# about 0.07 mW off the partition's full-rate window, mostly in the clock trees.
proc partition_loaded {} {
  set_opt_config -spend_slack 1
}
