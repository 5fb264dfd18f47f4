# Tools of the flow, their commands and options

THREADS := 8

# Synthesis: gatesyn, run as a script
GATESYN := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = $(GATESYN) $(SYNTH_SCRIPT)
SYNTH_KEEP := apb_regs async_fifo descriptor_unit axi_read unpacker partition scatter scatter_alloc scatter_window crossbar stage_bank emitter line_table credit_counters line_output

# Place and route: laypnr, with OpenROAD's command line
LAYPNR := laypnr
LAYPNR_FLAGS := -no_init -no_splash -threads $(THREADS) -exit
LAYOUT = $(LAYPNR) $(LAYPNR_FLAGS)

# Simulation: poppy
POPPY := poppy

# Equivalence: eqcheck against gatesyn's reference of the RTL
EQCHECK := eqcheck
EQCHECK_SCRIPT := tools/eqcheck.sh
EQUIVALENCE = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(EQCHECK_SCRIPT)

TOOL_INPUTS := tools/tools.mk $(SYNTH_SCRIPT)
