set clocks {}
set constants {}
set removed {}
set params {}
set libs {}
set threads 4
set budget 1800
set files {}
while {[llength $argv]} {
  set argv [lassign $argv word]
  switch -- $word {
    -top      { set argv [lassign $argv top] }
    -netlist  { set argv [lassign $argv netlist] }
    -stages   { set argv [lassign $argv stages] }
    -work     { set argv [lassign $argv work] }
    -clock    { set argv [lassign $argv value]; lappend clocks $value }
    -constant { set argv [lassign $argv value]; lappend constants $value }
    -remove   { set argv [lassign $argv value]; lappend removed $value }
    -param    { set argv [lassign $argv value]; lappend params $value }
    -lib      { set argv [lassign $argv value]; lappend libs [file normalize $value] }
    -threads  { set argv [lassign $argv threads] }
    -budget   { set argv [lassign $argv budget] }
    default   { lappend files $word }
  }
}

# eqcheck refuses links on its path and inputs in its own folder
file delete -force $work
file mkdir $work/in
set work [exec realpath $work]

# reference, without the removed outputs
set ref_words [list gatesyn ref --top $top -o $work/in/ref.v --findings $work/in/ref.findings]
foreach lib $libs {
  lappend ref_words --lib $lib
}
foreach port $removed {
  lappend ref_words --remove-port $port
}
foreach param $params {
  lappend ref_words -G $param
}
exec {*}$ref_words {*}$files 2>@stderr

# netlist copy: outputs that only the netlist drives (the scan outputs) become wires
set in [open $netlist]
set text [read $in]
close $in
set open [string first "(" $text]
set close [string first ");" $text $open]
set ports {}
foreach port [split [string range $text [expr {$open + 1}] [expr {$close - 1}]] ,] {
  if {[string trim $port] ni $removed} {
    lappend ports [string trim $port]
  }
}
set text "[string range $text 0 $open][join $ports ",\n    "][string range $text $close end]"
foreach port $removed {
  regsub "\n\\s*output\\s+((\\\[\[^\]\]*\\\]\\s*)?)$port;" $text "\n wire \\1$port;" text
}
set out [open $work/in/net.v w]
puts -nonewline $out $text
close $out
file copy $stages $work/in/stages

# x in the reference lets any value pass there
set in [open $work/in/ref.findings]
set findings [read $in]
close $in
set golden_x free
if {[regexp -line {^(x|undriven|full_case|parallel_case)\s} $findings]} {
  set golden_x dont_care
}

set in [open [file join [file dirname [info script]] job.yaml.in]]
set job [read $in]
close $in
set job [string map [list \
  @TOP@ $top \
  @LIBS@ [join [lmap lib $libs {string cat ' $lib '}] ", "] \
  @GOLDEN_X@ $golden_x \
  @CLOCKS@ [join $clocks ", "] \
  @CONSTANTS@ [join [lmap constant $constants {string map {= ": "} $constant}] ", "] \
  @THREADS@ $threads \
  @BUDGET@ $budget] $job]
set out [open $work/job.yaml w]
puts -nonewline $out $job
close $out

# only exit code 0 is a proof
cd $work
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]
if {$status} {
  set code [lindex [dict get $options -errorcode] end]
  puts stderr "equivalence: not proved (eqcheck exit $code)"
  exit [expr {[string is integer -strict $code] && $code > 0 ? $code : 5}]
}
puts "equivalence: proved"
