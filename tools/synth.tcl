# Synthesis of marb at the slow corner (SS, 0.63 V, 100 C)
# Words: output folder, SDC, then the RTL files in compile order.
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out_dir

# Libraries
# Three thresholds at SS, RVT first for the port driver named in the SDC. The
# register file comes last, since the first library sets the time unit.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_lef -tech $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Cells
# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the
# RTL wrappers and the scan swap. The thin cells crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DFFLQ* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Registers
# Every register keeps its name and polarity, so the scan swap finds one plain
# flop for each RTL bit and the equivalence checks pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count 8

# Design
read_rtl -top marb {*}$sources
read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc_file] $sdc_file

# Build
synthesize -stages $out_dir/stages
report_results
write_netlist $out_dir/marb.v
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate > $out_dir/estimate.rpt
