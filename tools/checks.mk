# Tool commands of the project's own checks (scripts/checks.mk holds the targets)

CHECK_THREADS := 3

# Four-state simulation of a netlist from an unknown start, with kit cells from Liberty and no timing
FOUR_STATE_SIM := poppy sim -nospecify --threads 1 --build-threads 1 --seed 1

# Flat timing runs in the placer's timer, which reads a 120,000-cell hierarchy in seconds where
# OpenSTA alone takes minutes. scripts/flat_timing.tcl keeps to OpenSTA's commands, so
# FLAT_TIMER="sta -no_splash -exit -threads 3" runs it too.
FLAT_TIMER := laypnr -no_splash -exit -threads $(CHECK_THREADS)
