# TOOLS
# Synthesis is gatesyn, layout is laypnr (which runs OpenROAD Tcl), simulation
# is poppy and equivalence is eqcheck. Pictures come from OpenROAD itself,
# which reads the layouts as DEF because it cannot read laypnr's databases.
SYNTHESIZE   = gatesyn tools/synth.tcl
LAYOUT       = laypnr -exit
VIEWER       = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
EQUIVALENCE  = bash tools/equivalence.sh

# Options of laypnr's own, read by the flow's common loader.
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# $(call simulate,TOP,FILE_LIST,DEFINES,PLUSARGS) runs a testbench in four
# states and exits non-zero on $fatal, $error or a failed assertion. The gate
# version turns the cell models' delays and timing checks off.
simulate       = poppy sim --threads $(NUM_CORES) --top $(1) -f $(2) $(addprefix -D ,$(3)) $(4)
simulate_gates = poppy sim -nospecify --threads $(NUM_CORES) --top $(1) -f $(2) $(addprefix -D ,$(3)) $(4)

# $(MUTANT_EQUIVALENCE) TOP PATCH FOLDER LIBS RESETS RESET_CYCLES FILES proves
# the RTL with PATCH applied equal to the RTL after a reset, under the harness
# TOP among FILES.
MUTANT_EQUIVALENCE = bash tools/mutant_equivalence.sh
