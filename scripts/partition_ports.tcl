# INPUTS
foreach name {LIB_FILES PARTITION_NETLIST PARTITION_SPEF SDC_FILE} {
    foreach file $::env($name) {
        if {![file readable $file]} {
            error "partition ports: missing $name file $file"
        }
    }
}
set corner $::env(CORNER)
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir
set_thread_count $::env(NUM_CORES)

# DESIGN
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set_cmd_units -time ps -capacitance fF
read_verilog $::env(PARTITION_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(PARTITION_SPEF)

# CONSTRAINTS
# The budgets count from the tree's mean arrival, so the clock is propagated
# and the parasitics are read before the SDC.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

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
        set worst {}
        foreach path_end [find_timing_paths -path_delay max -group_path_count 1 $side $ports] {
            set slack [expr {[$path_end slack] * 1e12}]
            if {![llength $worst] || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
            }
        }
        if {![llength $worst] || abs([lindex $worst 0]) > 1e9} {
            error "partition ports: no setup path $side $group ($direction)"
        }
        set fields [list $corner $group $direction [llength $ports] [format %.1f [lindex $worst 0]] {*}[lrange $worst 1 2]]
        puts $file [join [lmap field $fields {expr {[string first , $field] >= 0 ? "\"$field\"" : $field}}] ,]
        puts [format "partition ports: %s %s %s slack %.1f ps (%s to %s)" $corner $group $direction {*}$worst]
    }
}
close $file
