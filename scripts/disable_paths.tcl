set ::clock_tree_built [expr {[file rootname [file tail $::env(INPUT_DB)]] ni {floorplan place detail}}]
source [file dirname [info script]]/stage_timing.tcl

set report [open $::env(DISABLE_REPORT) w]
proc say {line} {
    puts $::report $line
    puts "disable: $line"
}
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
say "$::env(DESIGN_NAME) at [file rootname [file tail $::env(INPUT_DB)]], $parasitics, $clocks"

# PATH GROUPS
# The disable bits into the pass commands and the packet's mask, the start
# hold into the scheduler's start, and the read-back into the AXI read data.
set disable_clocks [get_pins -quiet $::env(DISABLE_REGISTERS)/CLK]
set groups [list \
    mask      [list -from $disable_clocks -to [get_pins -quiet $::env(DISABLE_MASK_TO)/D]] \
    hold      [list -to [get_pins -quiet $::env(DISABLE_START)/D]] \
    read_back [list -from [concat $disable_clocks [get_pins -quiet $::env(DISABLE_READ_SELECT)/CLK]] \
                    -to [get_pins -quiet $::env(DISABLE_READ_TO)/D]]]

set failed 0
foreach {group selection} $groups {
    set empty 0
    foreach {option pins} $selection {
        if {![llength $pins]} {
            set empty 1
        }
    }
    if {$empty || ($group eq "read_back" && ![llength [get_pins -quiet $::env(DISABLE_READ_SELECT)/CLK]])} {
        say "FAIL  $group: no pin matches the group"
        set failed 1
        continue
    }
    foreach {delay corner} {max slow min fast} {
        set paths [find_timing_paths -path_delay $delay -corner $corner {*}$selection -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
            say "FAIL  $group: no $delay path at $corner"
            set failed 1
            continue
        }
        set path [lindex $paths 0]
        foreach candidate $paths {
            if {[get_property $candidate slack] < [get_property $path slack]} {
                set path $candidate
            }
        }
        set slack [expr {[get_property $path slack]}]
        set kind [expr {$delay eq "max" ? "setup" : "hold"}]
        say [format "%s %s at %s: %.1f ps, %s to %s" $group $kind $corner $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        if {$slack < $::env(DISABLE_SLACK_FLOOR)} {
            say [format "FAIL  %s %s slack %.1f ps under %s ps" $group $kind $slack $::env(DISABLE_SLACK_FLOOR)]
            set failed 1
        }
        if {$delay eq "max"} {
            report_checks -path_delay max -corner $corner {*}$selection -format full_clock_expanded -digits 1 > $::env(DISABLE_REPORT).$group.rpt
        }
    }
}
close $report
if {$failed} {
    puts "disable: FAIL"
    exit 1
}
puts "disable: PASS"
