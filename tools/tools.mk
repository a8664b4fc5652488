# TOOLS
# Synthesis is gatesyn, layout is laypnr (which runs OpenROAD Tcl), simulation
# is poppy and equivalence is eqcheck. Pictures come from OpenROAD itself,
# which reads the layouts as DEF because it cannot read laypnr's databases.
SYNTHESIZE   = gatesyn tools/synth.tcl
LAYOUT       = laypnr -exit
VIEWER       = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
EQUIVALENCE  = bash tools/equivalence.sh
