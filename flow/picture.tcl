# Picture of a placed stage: cells and macros, no wires
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(MARB_DEF)
save_image -resolution 0.25 -display_option {Layers/* false} -display_option {Nets/* false} \
    -display_option {Instances/* true} $::env(MARB_PNG)
