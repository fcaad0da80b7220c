source $::env(FLOW_ROOT)/flow/common.tcl
set_thread_count $::env(THREADS)
load_stage floorplan
set block [ord::get_db_block]

# BROADCAST STAGES
source $::env(FLOW_ROOT)/flow/broadcast.tcl

# GLOBAL PLACEMENT
set density 0.60
global_placement -timing_driven -routability_driven -density $density
foreach inst $broadcast_registers { $inst setPlacementStatus PLACED }

# MEMORY INPUT REGISTERS
# In the wide-memory derivative a register that feeds a macro input and lies more than memory_reach from
# the macro is moved beside the pin that it drives and held there while placement settles. The placer
# otherwise pulls such a register towards its fan-in: the profile memory's four exponent bits stood
# 190 um away, beside the history, where the macro's clock cannot lead them as it leads the rest.
set guided_registers {}
if {[widemem_derivative]} {
    set memory_reach 25.0
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach pin [$macro getITerms] {
            if {![$pin isInputSignal] || [[$pin getMTerm] getName] in {clk rclk wclk}} continue
            set net [$pin getNet]
            set register ""
            while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
                set inst [$driver getInst]
                if {[[$inst getMaster] isSequential]} { set register $inst; break }
                if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
                set net [[$inst findITerm A] getNet]
            }
            if {$register eq "" || $register in $guided_registers} continue
            lassign [$register getLocation] x y
            set gap [expr {max([$box xMin] - $x, 0, $x - [$box xMax]) + max([$box yMin] - $y, 0, $y - [$box yMax])}]
            if {$gap <= $memory_reach * $dbu} continue
            lassign [$pin getAvgXY] found pin_x pin_y
            set side [expr {$pin_x < $middle ? -1 : 1}]
            set width [[$register getMaster] getWidth]
            set x [expr {$side < 0 ? $pin_x - round(3 * $dbu) - $width : $pin_x + round(3 * $dbu)}]
            $register setLocation $x $pin_y
            $register setPlacementStatus FIRM
            lappend guided_registers $register
        }
    }
    puts "memory registers: [llength $guided_registers] held beside their macros"
}

# SCAN CHAINS
source $::env(FLOW_ROOT)/flow/scan_stitch.tcl
global_placement -incremental -timing_driven -routability_driven -density $density
foreach inst $guided_registers { $inst setPlacementStatus PLACED }

# REPAIR
estimate_parasitics -placement
buffer_ports

# buffer_ports passes by scan_en, which the functional constraints hold low.
insert_buffer -net scan_en -buffer_cell BUFx3_ASAP7_75t_L -buffer_name scan_en_input

# Timing repair can rebuffer a port's own net and leave logic on the port with no buffer between, as it
# did on rst_n at five lanes. The nets from the ports to their buffers are therefore kept as they are.
set port_nets {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [get_nets [get_full_name $port]]
    if {[llength [get_pins -of_objects $net]] == 1} {
        lappend port_nets $net
    }
}
set_dont_touch $port_nets
repair_design
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H

# SPARE CELLS
# The spares go in after the tie repair, which would give each of their inputs a tie cell of its own, and
# before legalization, which moves the logic cells off their slots.
source $::env(FLOW_ROOT)/flow/spare_cells.tcl

# LEGALIZATION
detailed_placement
optimize_mirroring
estimate_parasitics -placement
allow_slvt
repair_timing -setup -repair_tns 100
restrict_cells
detailed_placement
check_placement

report_stage place
save_stage place
