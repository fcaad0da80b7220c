# Usage: gatesyn tools/synth.tcl OUT_DIR LANES SDC RTL_FILES...
lassign $argv out_dir lanes sdc_file
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# LIBRARIES
# LVT comes first so that it sets the units and gives the flops and clock gates their first choice.
foreach vt {LVT RVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
# The wide-memory derivative holds its history and tracker state in other macros.
set macros {fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64}
if {[info exists ::env(DERIVATIVE)] && $::env(DERIVATIVE) eq "widemem"} {
    set macros {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64}
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# Scan swaps every DFFHQN for its SDFH twin after the floorplan, so only flops that have one are used. The
# only clock gate is the ICGx1 whose test enable the scan step ties to scan_en.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L}

# DESIGN
read_rtl -top archerfish_cpm -parameter LANES=$lanes {*}$rtl_files
set_design_rules -same_polarity

# The broadcast stages are equal copies on purpose, one per group of lanes, and must reach the layout as
# separate registers so that placement can put each beside its lanes.
set_register_policy keep
set_keep_registers

set_clock_gating -cells ICGx1_ASAP7_75t_R
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
report_results
report_cell_usage
report_checks -path_count 5 -group_path_count 5
write_netlist $out_dir/archerfish_cpm.v
