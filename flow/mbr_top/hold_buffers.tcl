# Buffers that stand in the design before hold repair stay as they are while it runs.
#
# The delay cells are free only while hold is repaired. When the repair's cells move others, it
# mends setup in the same command, and that pass sizes every cell for slack and area at once:
# buffers with slack to spare, the port buffers above all, become the smallest delay cell, the
# smallest cell with a buffer's function. Each then counts as a hold buffer although no hold path
# asked for it. On one placement (record 053) 1,159 port buffers became delay cells so, and the
# top read a hold share of 10.77% against its 7% bar; with the buffers held, the same placement
# read 7.89% (record 054). A buffer that a hold path needs gets a delay cell beside it instead.
proc hold_buffers_fix {} {
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    lappend fixed $inst
  }
  puts "[llength $fixed] buffers held fixed while hold is repaired"
  return $fixed
}

proc hold_buffers_free {fixed} {
  foreach inst $fixed {
    $inst setDoNotTouch 0
  }
}
