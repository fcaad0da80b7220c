
# BAD TAP
# One macro's tap is moved to the leaf net of an input register that sits behind a register-group gate
# other than the macro's own, which the gate check must refuse.
set moved ""
dict for {name root_name} $sram_clocks {
    foreach register [launch_registers [$block findInst $name]] {
        set net [[$register findITerm CLK] getNet]
        while {[set driver [$net getFirstOutput]] ne "NULL"} {
            set inst [$driver getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                if {$net ne [$block findNet $root_name]} { set moved [list $name $register] }
                break
            }
            if {![is_buffer $inst]} break
            set net [[$inst findITerm A] getNet]
        }
        if {$moved ne ""} break
    }
    if {$moved ne ""} break
}
if {$moved eq ""} { error "no macro input register behind another gate" }
lassign $moved name register
set tap [lindex [dict get $sram_buffers $name] 0]
[$tap findITerm A] disconnect
[$tap findITerm A] connect [[$register findITerm CLK] getNet]
check_sram_gates
