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
# The routed picture leaves out the mesh on M8 and M9 and its vias, which
# covers the whole block and hides the signal layers under it.
set options [list -display_option [list Layers/* $wires] -display_option [list Nets/* $wires] \
    -display_option {Instances/* true}]
if {$wires} {
    foreach layer {V7 M8 V8 M9} {
        lappend options -display_option [list Layers/$layer false]
    }
}
save_image -resolution 0.25 {*}$options $::env(MARB_PNG)
