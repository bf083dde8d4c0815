# A level's RTL files follow its hierarchy: the packages among the files given, then the files
# of the first word's module and of every module below it.

set argv [lassign $argv top]
set packages {}
set defined {}
set uses {}
foreach file $argv {
  set in [open $file]
  set text [regsub -all {//[^\n]*} [read $in] {}]
  close $in
  if {[regexp {(?n)^\s*package\s+\w+} $text]} {
    lappend packages $file
  }
  foreach {match name} [regexp -all -inline {(?n)^\s*module\s+(\w+)} $text] {
    dict set defined $name $file
  }
  foreach {match name} [regexp -all -inline {(?n)^\s*(\w+)\s+(?:#\s*\(|\w+\s*\()} $text] {
    dict lappend uses $file $name
  }
}

set wanted [list $top]
set files {}
while {[llength $wanted]} {
  set wanted [lassign $wanted module]
  if {![dict exists $defined $module]} {
    continue
  }
  set file [dict get $defined $module]
  if {$file in $files} {
    continue
  }
  lappend files $file
  if {[dict exists $uses $file]} {
    lappend wanted {*}[dict get $uses $file]
  }
}
puts [join [concat [lsort $packages] [lsort [lmap file $files {expr {$file in $packages ? [continue] : $file}}]]]]
