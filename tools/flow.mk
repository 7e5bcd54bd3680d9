# Tool commands and options of the flow

THREADS := 4

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Place and route, and the hooks that hold its own commands
PNR := laypnr -exit -no_splash -threads $(THREADS)
LAYOUT_HOOKS := tools/layout_hooks.tcl

# Pictures from DEF
DRAW := env QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

# Equivalence

# Log lines of a constraint that matches nothing
SDC_UNMATCHED := \[WARNING STA-0(349|351|361|363|366)\]|does nothing: one of its lists is empty
EQUIV_RUN := tools/eqcheck.sh

# Clocks that the equivalence check ticks, by level
EQUIV_CLOCKS_mask_slice := clk
EQUIV_CLOCKS_fragment_writer := clk
EQUIV_CLOCKS_rop_backend := clk reg_clk
