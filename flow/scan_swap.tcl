# SCAN FLOP SWAP
# Every DFFHQN becomes its SDFH twin with the data and clock kept, SE on scan_en and SI left for the stitch
# after global placement. The reset synchronizers stay plain, so that no chain starts or ends on them.
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en_net
}
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    if {[string match $::env(SYNC_PATTERN) [$inst getName]]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_en_net
    incr swapped
}

# Every clock gate takes its test enable from scan_en, so that shift clocks every flop.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $scan_en_net
    incr gates
}
global_connect
puts "scan swap: $swapped flops, $gates clock gates on scan_en"
