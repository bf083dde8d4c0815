set top ""
set sdc ""
set netlist ""
set reports ""
set stages ""
set flavors {R}
set extra_libs {}
set blackboxes {}
set params {}
set threads 4
set files {}
while {[llength $argv]} {
  set argv [lassign $argv word]
  switch -- $word {
    -top      { set argv [lassign $argv top] }
    -sdc      { set argv [lassign $argv sdc] }
    -netlist  { set argv [lassign $argv netlist] }
    -reports  { set argv [lassign $argv reports] }
    -stages   { set argv [lassign $argv stages] }
    -vt       { set argv [lassign $argv flavors] }
    -lib      { set argv [lassign $argv value]; lappend extra_libs $value }
    -blackbox { set argv [lassign $argv value]; lappend blackboxes $value }
    -param    { set argv [lassign $argv value]; lappend params $value }
    -threads  { set argv [lassign $argv threads] }
    default   { lappend files $word }
  }
}
foreach {name value} [list top $top sdc $sdc netlist $netlist reports $reports] {
  if {$value eq ""} { error "synth.tcl: -$name is required" }
}
file mkdir $reports
set_thread_count $threads

# slow corner, primary flavour first so that it sets the units and the flops
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor $flavors {
  set tag [dict get {R RVT L LVT SL SLVT} $flavor]
  foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${tag}_SS_nldm] $group].lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
foreach lib $extra_libs {
  read_liberty $lib
}

# cells kept out of the netlist
#   DFFHQx4 has no scan twin, scan flops come only from the scan swap,
#   the fractional drives follow the platform's choice against congestion
set_dont_use {*DFFHQx4_ASAP7* SDF*_ASAP7* *x1p*_ASAP7* *xp*_ASAP7*}
foreach flavor [lrange $flavors 1 end] {
  set_dont_use [list DFF*_ASAP7_75t_$flavor DHL*_ASAP7_75t_$flavor DLL*_ASAP7_75t_$flavor]
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers pair one to one with the RTL, each storing its own value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set read_options [list -top $top]
foreach param $params {
  lappend read_options -parameter $param
}
foreach box $blackboxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$files
read_sdc -read_dir /opt/signoff $sdc

set synth_options {-effort medium}
if {$stages ne ""} {
  lappend synth_options -stages $stages
}
synthesize {*}$synth_options

write_netlist $netlist
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 4 > $reports/synth_paths.txt
