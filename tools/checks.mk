# CHECK TOOLS
# The checks fill in {files} (a file list), {top} (the bench) and {script} (a Tcl file).
CHECK_SIMULATOR = poppy sim --threads 4 --timescale 1ps/1ps -nospecify -f {files} --top {top}
CHECK_LAYOUT_TOOL = laypnr -exit -no_init -no_splash -threads 4 {script}
