# Tool command lines of the project's own checks, read by checks.mk

# Four-state simulation, with the file list and the bench filled in by the check
CHECK_SIMULATE = poppy sim -f {files} --top {top} -nospecify -D FUNCTIONAL --threads $(THREADS)

# One layout or timing session running a Tcl script
CHECK_LAYOUT = laypnr -no_splash -exit -threads $(THREADS)
CHECK_TIMING = laypnr -no_splash -exit -threads 2 -log {log} {script} > /dev/null
