# boundary groups of the top and the worst setup and hold slack of each, shared by the top's
# own run and the chip run; a group is named by the top's ports that its paths cross
proc boundary_groups {} {
  set groups {}
  foreach channel {0 1 2 3} {
    dict set groups rx$channel [list rx_valid$channel rx_sof$channel rx_data$channel*]
    dict set groups tx$channel [list tx_valid$channel tx_sof$channel tx_data$channel*]
  }
  dict set groups arr_in {arr_rvalid arr_rdata*}
  dict set groups arr_out {arr_cmd_* arr_wvalid arr_wdata*}
  return $groups
}

# {setup slack hold slack paths} of the worst path through each of the pins
proc worst_slacks {pins} {
  set result {}
  foreach {check delay} {setup max hold min} {
    set worst ""
    set count 0
    foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      incr count
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      error "no $check path through [get_full_name [lindex $pins 0]] and the rest of its group"
    }
    lappend result $worst $count
  }
  return $result
}
