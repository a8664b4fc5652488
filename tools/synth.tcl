# SETTINGS FROM MAKE
set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set stages $::env(SYNTH_STAGES)
set reports $::env(SYNTH_REPORTS)

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The SRAM and any hardened block come last because the first file sets the units.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef $::env(SYNTH_LEFS)

# DESIGN
# Registers keep their names and polarity so that the scan swap and the
# equivalence proof can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# A count by module keeps every module's border but optimises across it.
if {[info exists ::env(SYNTH_BY_MODULE)] && $::env(SYNTH_BY_MODULE) ne ""} {
    set_keep_hierarchy -all -across
}
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        read_rtl -define $define
    }
}
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
link_design

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# A level may ask synthesis for more setup margin than its constraints give,
# for what its layout loses against the synthesis estimate.
if {[info exists ::env(SYNTH_SETUP_UNCERTAINTY)] && $::env(SYNTH_SETUP_UNCERTAINTY) ne ""} {
    set_clock_uncertainty -setup $::env(SYNTH_SETUP_UNCERTAINTY) [all_clocks]
}

# BUILD
synthesize -stages $stages
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
report_estimate -path_count 20 > $reports/estimate.txt
write_netlist $netlist
