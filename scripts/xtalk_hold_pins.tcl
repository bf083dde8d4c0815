# Scan inputs of the top's own registers whose hold, timed flat with the layout tool's coupling
# terms, keeps less than MARGIN ps in some mode. The top's repairs time the top on its
# partitions' views and do not see them, so its ECO stage pads each listed pin with a delay cell.
set margin $::env(MARGIN)
set ::env(FLAT_DESIGN) mbr_top
set annotation_in_report 1
set corner $::env(CORNER)
source scripts/flat_design.tcl
source $::env(PNR_HOOKS)
coupling_terms 1

set out [open $::env(PINS) w]
foreach mode {func shift} {
  set_mode $mode
  foreach path [find_timing_paths -path_delay min -scenes ${mode}_$corner -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_full_name [get_property $path endpoint]]
    if {[string match */SI $pin] && [string first / [string range $pin 0 end-3]] < 0} {
      puts $out [format "%s %s %s %.1f" $pin $mode $corner [get_property $path slack]]
    }
  }
}
close $out
