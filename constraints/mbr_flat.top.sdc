# The top's sign-off counts its port budgets from the mean clock arrival at its own registers,
# with the partitions as timing views and the SRAMs left out. While the top's constraints are
# read here, the partitions' registers and the SRAMs are kept out of that count as well, so that
# the flat design holds the same budgets: a clock that reaches only partition registers
# (rx_clkN, tx_clkN) counts from its pin.
proc read_top_constraints {file} {
  rename ::all_registers ::all_registers_of_hierarchy
  proc ::all_registers {args} {
    set found {}
    foreach object [all_registers_of_hierarchy {*}$args] {
      if {[catch {get_property $object instance} cell]} {
        set cell $object
      }
      if {![string match u_chan*/* [get_full_name $cell]] && [string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
        lappend found $object
      }
    }
    return $found
  }
  set failed [catch {uplevel #0 [list source $file]} message]
  rename ::all_registers {}
  rename ::all_registers_of_hierarchy ::all_registers
  if {$failed} {
    error $message
  }
}
