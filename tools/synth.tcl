set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set_thread_count $env(TOOL_THREADS)

# LIBRARIES
# RVT goes first: it sets the units and gives the only flip-flops (no LVT or SLVT sequential file is read).
set platform $env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set libraries [list $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
foreach vt {RVT LVT SLVT} {
    lappend libraries \
        $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $env(SYNTH_MACROS) {
    lappend libraries $nldm/$macro.lib
}
read_liberty $libraries

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $env(SYNTH_MACROS) {
    read_lef -library $platform/lef/$macro.lef
}

# Scan swaps each DFFHQN for its SDFH twin after the floorplan. DFFHQx4 has no twin, and the layout
# maps no negative-edge flip-flop. The small xp cells follow the platform's own list.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* SDF*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# DESIGN
set read_options [list -top $top -include rtl]
foreach box $env(SYNTH_BLACKBOXES) {
    lappend read_options -blackbox $box
}
foreach parameter $env(SYNTH_PARAMETERS) {
    lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}$env(SYNTH_FILES)

# Registers stay as the RTL names them, so that the sign-off comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# A level may add constraints for synthesis alone, such as a wider setup uncertainty.
if {[info exists env(SYNTH_EXTRA_SDC)] && $env(SYNTH_EXTRA_SDC) ne ""} {
    read_sdc $env(SYNTH_EXTRA_SDC)
}

# The clock_gate wrapper's cells stay, also one that a constant holds open.
set_dont_touch [get_cells *.u_icg]

# SYNTHESIS
synthesize -stages $out/stages

report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_cell_usage > $out/synth_cells.txt

# Worst setup slack at the data pins that each clock captures, as report_checks times them.
set slacks [open $out/synth_clocks.txt w]
foreach clock [all_clocks] {
    set worst 1e30
    foreach pin [all_registers -clock $clock -data_pins] {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    if {$worst < 1e29} {
        puts $slacks [format "%-10s %8.1f ps" [get_name $clock] $worst]
    } else {
        puts $slacks [format "%-10s %8s" [get_name $clock] none]
    }
}
close $slacks
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
