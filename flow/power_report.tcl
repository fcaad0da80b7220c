set_thread_count $::env(THREADS)
set run $::env(POWER_RUN)
foreach file [list $::env(POWER_DATABASE) $run/parasitics/TT.spef $run/activity/activity.tcl] {
    if {![file isfile $file]} { error "power report: $file is missing" }
}

# LIBRARIES
# Power is reported at the typical corner, as sign-off measures it. The SRAM views are typical only.
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64 fakeram7_256x256 fakeregfile_128x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
read_db $::env(POWER_DATABASE)
read_spef $run/parasitics/TT.spef
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# ACTIVITY
# The sign-off run leaves the gate-level activity of its workload as a Tcl file of densities in
# transitions per second and duties, applied through two procedures that our layout tool does not have.
# They are given here on top of set_power_activity, whose densities count per time unit.
set per_time_unit [sta::time_ui_sta 1.0]
namespace eval ::so {}
proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * $::per_time_unit}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * $::per_time_unit}] -duty $duty
}
source $run/activity/activity.tcl
report_activity_annotation > $::env(POWER_OUT).annotation

# REPORTS
report_power -digits 6 -format json > $::env(POWER_OUT).groups.json
set memories [get_cells -filter "ref_name =~ fake*" *]
report_power -instances $memories -digits 6 > $::env(POWER_OUT).macros.txt
