# FUNCTIONAL MODE OF THE WIDE-MEMORY DERIVATIVE
# The derivative holds the history in 256x256 macros and the tracker state in register files. Its SRAM
# masters are named here, and every other constraint is the 1.5 GHz grade's.
set sram_macros {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64}
source [file join [file dirname [info script]] func.sdc]
