source $::env(FLOW_ROOT)/flow/common.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
# One session reads one corner, because with several loaded every view gets the slow corner's clock
# to output. The SRAMs have a typical view only, which serves every corner. Each cell group is read from
# one file, as sign-off reads it: the kit ships a second SIMPLE library at FF alone.
set corner $::env(VIEW_CORNER)
set views [dict get {slow SS typical TT fast FF} $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${views}_nldm_*.lib*]] 0]
    }
}
foreach master $sram_masters {
    read_liberty $lib_dir/$master.lib
}

# DESIGN
read_db $::env(VIEW_DATABASE)
source $platform/setRC.tcl

# PARASITICS
# The views rest on the parasitics that sign-off extracted from this layout and timed it with. Our layout
# tool's own extraction from the same rules gives more wire capacitance, and its port timing would not
# match sign-off's. The kit has one set of extraction rules, so every corner reads the same wires.
read_spef $::env(VIEW_PARASITICS)

# CONSTRAINTS
# Read after the tree and its wires, so that port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# VIEWS
# By default the layout tool times two inputs of a gate that carry one signal as switching together. Its
# model writer does so even where one input follows the other by 46 ps, as at the AO21 behind 15 AXI
# inputs of the wide-memory derivative, which its flat analysis times apart. That put the hold of
# axi_awaddr[2] 15.4 ps above its flat figure, so there the inputs are timed one by one.
if {$::env(VIEW_LIBERTY) ne ""} {
    if {[info exists ::env(VIEW_SEPARATE_INPUTS)] && $::env(VIEW_SEPARATE_INPUTS) ne ""} {
        run_hook separate_inputs
    }
    write_timing_model -library_name archerfish_cpm_$corner $::env(VIEW_LIBERTY)
}
if {$::env(VIEW_CONSTRAINTS) ne ""} {
    write_sdc $::env(VIEW_CONSTRAINTS)
}

# ABSTRACT
# The notch is kept free by blockages on every layer, which the abstract would hand on as obstructions of
# ours and so close the notch to the block that sits in it. They are removed in this session first, so
# that the obstructions are the metal that is really there.
if {$::env(VIEW_ABSTRACT) ne ""} {
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
    foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
    write_abstract_lef $::env(VIEW_ABSTRACT)
}
