# SHIFT MODE OF THE WIDE-MEMORY DERIVATIVE
set sram_macros {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64}
source [file join [file dirname [info script]] shift.sdc]
