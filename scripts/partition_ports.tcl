source [file join [file dirname [info script]] timing_session.tcl]

# INPUTS
set message_prefix "partition ports"
check_inputs {LIB_FILES PARTITION_NETLIST PARTITION_SPEF SDC_FILE}
set corner $::env(CORNER)
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir
set_thread_count $::env(NUM_CORES)

# DESIGN
load_design [list $::env(PARTITION_NETLIST)]
read_spef $::env(PARTITION_SPEF)

# CONSTRAINTS
# The budgets count from the tree's mean arrival, so the clock is propagated
# and the parasitics are read before the SDC.
read_constraints

# PORT GROUPS
# Worst setup slack from each group's inputs and to its outputs, under the
# partition's own budgets.
set file [open $output_dir/ports.csv w]
puts $file "corner,group,direction,ports,setup_ps,startpoint,endpoint"
foreach group $::env(PORT_GROUPS) {
    foreach direction {input output} {
        set ports [get_ports -quiet -filter "direction == $direction" $group]
        if {![llength $ports]} {
            continue
        }
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set worst [worst_path max "$side $group ($direction)" $side $ports]
        set fields [list $corner $group $direction [llength $ports] [format %.1f [lindex $worst 0]] {*}[lrange $worst 1 2]]
        puts $file [csv_row $fields]
        puts [format "partition ports: %s %s %s slack %.1f ps (%s to %s)" $corner $group $direction {*}$worst]
    }
}
close $file
