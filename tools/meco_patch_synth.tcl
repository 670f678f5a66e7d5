# Synthesis of the metal-only patch onto the masters that the spares offer
# Words: output netlist, the patch file, its module, the SDC, then the masters.
set out_file [lindex $argv 0]
set patch_file [lindex $argv 1]
set top [lindex $argv 2]
set sdc_file [lindex $argv 3]
set masters [lrange $argv 4 end]

# Libraries at SS, every threshold, as for the base
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}

# Cells
# Only the spares' masters, with the plain twin of the spare scan flop,
# which the mapping puts on a spare flop with its scan pins left in place.
set_dont_use *
unset_dont_use $masters

# Registers keep their names and polarity, as in the base.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count 4

read_rtl -top $top $patch_file
read_sdc $sdc_file
synthesize
report_results
write_netlist $out_file
report_cell_usage -flat
