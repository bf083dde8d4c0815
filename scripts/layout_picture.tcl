# Draws a placed or routed DEF to a PNG: openroad -exit with DEF, PNG and LEFS set.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef [split [string trim [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : ""}]]] {
  read_lef $lef
}
read_def $::env(DEF)
save_image -width 640 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/*  false} \
  $::env(PNG)
