# Usage: gatesyn tools/difference.tcl OUT_FILE SOURCE TOP CELLS
# Maps a logic change onto the spare cells' masters alone, for an ECO on metal layers.
lassign $argv out_file source_file top cells
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]
}
set_dont_use *
unset_dont_use $cells
read_rtl -top $top $source_file
synthesize -goal area
report_cell_usage
write_netlist $out_file
