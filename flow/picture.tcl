set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master {fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64} { read_lef $platform/lef/$master.lef }

# The supply straps would hide the cells at this size, so the picture is drawn from a copy without them.
set source [open $::env(PICTURE_DEF)]
set copy_name [file rootname $::env(PICTURE_PNG)].def
set copy [open $copy_name w]
set in_supplies 0
while {[gets $source line] >= 0} {
    if {[string match "SPECIALNETS *" $line]} { set in_supplies 1 }
    if {!$in_supplies} { puts $copy $line }
    if {[string match "END SPECIALNETS*" $line]} { set in_supplies 0 }
}
close $source
close $copy
read_def $copy_name
file delete $copy_name

# The viewer skips cells smaller than a few pixels, so the picture is drawn at 0.1 um a pixel and scaled
# down afterwards.
gui::set_display_controls "Misc/Instances/Pins" visible false
save_image -resolution 0.1 $::env(PICTURE_PNG)
