# Tool commands for the Makefile. Only this folder names the tools.

THREADS ?= 8

# Synthesis: SYNTH TOP OUT_DIR, with the files in the environment
SYNTH = gatesyn tools/synth.tcl

# Layout: a stage script run in a fresh session
LAYOUT = laypnr -exit -no_init -threads $(THREADS)

# Pictures and reads of DEF
VIEWER = openroad -exit -no_init -threads $(THREADS)

# Equivalence of the placed netlist with the RTL
EQUIVALENCE = tools/eqcheck_tile.sh
CHECK_LOG = tools/check_log.sh
