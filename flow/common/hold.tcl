# Delay cells that hold repair put in on estimated wires and that the extracted layout no longer
# needs. A cell goes where the worst hold path through it, in every scene (both modes, every
# corner loaded), would keep at least the margin without the cell's own delay in that scene.
# Cells are judged one at a time on the timing as it stands, so two cells of one path are never
# both counted on the same slack. Cells that the flow fixed by hand (dont_touch) stay.
proc path_cell_delay {path_end cell} {
  set into ""
  set out ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {$name eq "$cell/A"} {
      set into [get_property $point arrival]
    } elseif {$name eq "$cell/Y"} {
      set out [get_property $point arrival]
    }
  }
  if {$into eq "" || $out eq ""} {
    error "hold path through $cell has no arrival at its pins"
  }
  return [expr {$out - $into}]
}

proc recover_hold_cells {margin} {
  set scenes {}
  foreach mode $::modes {
    foreach corner $::corners {
      lappend scenes ${mode}_$corner
    }
  }
  set removed 0
  set kept 0
  set block [ord::get_db_block]
  foreach cell [get_cells -filter "ref_name =~ HB*"] {
    set name [get_full_name $cell]
    if {[[$block findInst $name] isDoNotTouch]} {
      continue
    }
    set spare inf
    foreach scene $scenes {
      # the worst path of each path group through the cell
      foreach path [find_timing_paths -path_delay min -through [get_pins $name/A] -scenes $scene] {
        set slack [get_property $path slack]
        set spare [expr {min($spare, $slack - [path_cell_delay $path $name])}]
      }
    }
    if {$spare >= $margin} {
      remove_buffers $cell
      incr removed
    } else {
      incr kept
    }
  }
  puts [format "hold cells: %d taken out with %.1f ps to spare or more, %d kept" $removed $margin $kept]
  return $removed
}
