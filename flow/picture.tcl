# Picture of a stage: cells and macros, and with MARB_WIRES set the routed
# layers and power grid too
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(MARB_DEF)
set wires [expr {[info exists ::env(MARB_WIRES)] && $::env(MARB_WIRES)}]
# The routed picture goes into the run records, so it is drawn coarser.
set resolution [expr {$wires ? 0.5 : 0.25}]
save_image -resolution $resolution -display_option [list Layers/* $wires] -display_option [list Nets/* $wires] \
    -display_option {Instances/* true} $::env(MARB_PNG)
