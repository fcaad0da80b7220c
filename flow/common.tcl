# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set sram_masters {fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64}

# The wide-memory derivative holds the history in 256x256 macros and the tracker state in register files.
proc widemem_derivative {} {
    return [expr {[info exists ::env(DERIVATIVE)] && $::env(DERIVATIVE) eq "widemem"}]
}
if {[widemem_derivative]} {
    set sram_masters {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64}
}

# Setup is judged and repaired at the slow corner and hold at both, so every step reads both corners'
# views. The SRAMs have a typical view only, which serves both.
proc read_libraries {} {
    global platform lib_dir sram_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $sram_masters {
        read_lef $platform/lef/$master.lef
    }
    define_corners slow fast
    foreach {corner views} {slow SS fast FF} {
        foreach vt {LVT RVT SLVT} {
            foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${views}_nldm_*.lib*]] {
                read_liberty -corner $corner $file
            }
        }
        foreach master $sram_masters {
            read_liberty -corner $corner $lib_dir/$master.lib
        }
    }
}

# Cells that the layout steps may not add. SLVT is held back until a repair step allows it.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICG*}

proc restrict_cells {} {
    set_dont_use [concat $::barred_cells *_ASAP7_75t_SL]
}

# Timing repair may take SLVT cells on the paths that still fail, and nowhere else.
proc allow_slvt {} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $::barred_cells
}

# Steps that only our layout tool offers live in its hook folder, which the make include names.
proc run_hook {name} {
    if {![info exists ::env(LAYOUT_HOOKS)]} return
    set file $::env(LAYOUT_HOOKS)/$name.tcl
    if {[file exists $file]} { uplevel #0 [list source $file] }
}

# Signals stay on M2 to M7, since M8 and M9 carry only the supply. Clocks keep off the two lowest layers.
proc set_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}

proc load_stage {stage} {
    read_libraries
    read_db $::env(FLOW_DIR)/$stage/archerfish_cpm.odb
    read_sdc $::env(SDC_FILE)
    source $::platform/setRC.tcl
    run_hook estimates
    restrict_cells
}

# Port budgets count from the register nearest the mean clock arrival, so the constraints are read again
# once the tree is built and its wires are estimated or extracted, and that register is chosen on them.
# From then on scan_en is also freed, so that every hold repair covers its tree.
proc time_with_tree {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    read_sdc $::env(FLOW_ROOT)/constraints/layout.sdc
    set_propagated_clock [all_clocks]
}

proc save_stage {stage} {
    set folder $::env(FLOW_DIR)/$stage
    file mkdir $folder
    write_db $folder/archerfish_cpm.odb
    write_def $folder/archerfish_cpm.def
    write_verilog $folder/archerfish_cpm.v
}

proc report_stage {stage} {
    set folder $::env(FLOW_DIR)/$stage
    report_checks -path_delay max -group_path_count 20 -format end > $folder/setup_ends.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $folder/setup_paths.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast > $folder/hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
    set summary [open $folder/summary.txt w]
    foreach corner {slow fast} {
        puts $summary "hold_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]"
    }
    puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
    puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
    puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
    puts $summary "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
    with_output_to_variable area_text { report_design_area }
    puts $summary [string trim $area_text]
    puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
    close $summary
}
