set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir

# BANKS
# Bank b is its two SRAMs, A on the west and B on the east, found by master
# and name.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $SRAM_MASTER} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $SRAM_BANK_PATTERN $name -> bank]} {
        error "congestion: no bank index in SRAM $name"
    }
    set side [expr {[string match $SRAM_A_PATTERN $name] ? "A" : "B"}]
    if {[dict exists $banks $bank $side]} {
        error "congestion: bank $bank has two SRAMs $side"
    }
    dict set banks $bank $side [$inst getBBox]
}
if {[dict size $banks] != 4} {
    error "congestion: [dict size $banks] banks of $SRAM_MASTER found, not 4"
}
dict for {bank sides} $banks {
    foreach side {A B} {
        if {![dict exists $sides $side]} {
            error "congestion: bank $bank has no SRAM $side"
        }
    }
    if {[[dict get $sides A] xMax] >= [[dict get $sides B] xMin]} {
        error "congestion: SRAM A of bank $bank is not west of its SRAM B"
    }
}

# REGIONS
# Each bank's window spans both SRAMs and the middle column between them,
# and reaches half way to the next bank north and south. The lanes' column
# is the middle column between the SRAM pin faces over the height of the
# SRAM columns, so it crosses every bank's window.
set order [lsort -integer -decreasing [dict keys $banks]]
set spans {}
foreach bank $order {
    set a [dict get $banks $bank A]
    set b [dict get $banks $bank B]
    dict set spans $bank [list [$a xMin] [expr {min([$a yMin], [$b yMin])}] [$b xMax] [expr {max([$a yMax], [$b yMax])}]]
}
set by_height [lsort -integer -index 1 [lmap bank $order {list $bank [lindex [dict get $spans $bank] 1]}]]
set gaps {}
for {set i 1} {$i < [llength $by_height]} {incr i} {
    set lower [dict get $spans [lindex $by_height $i-1 0]]
    set upper [dict get $spans [lindex $by_height $i 0]]
    lappend gaps [expr {[lindex $upper 1] - [lindex $lower 3]}]
}
set half_gap [expr {[tcl::mathfunc::min {*}$gaps] / 2}]
if {$half_gap < 0} {
    error "congestion: the banks overlap in height"
}
set core [$block getCoreArea]
set regions {}
foreach bank [lsort -integer [dict keys $banks]] {
    lassign [dict get $spans $bank] x0 y0 x1 y1
    dict set regions "bank $bank" [list $x0 [expr {max($y0 - $half_gap, [$core yMin])}] $x1 [expr {min($y1 + $half_gap, [$core yMax])}]]
}
set west_face [tcl::mathfunc::max {*}[lmap bank [dict keys $banks] {[dict get $banks $bank A] xMax}]]
set east_face [tcl::mathfunc::min {*}[lmap bank [dict keys $banks] {[dict get $banks $bank B] xMin}]]
set bottom [tcl::mathfunc::min {*}[lmap bank [dict keys $spans] {lindex [dict get $spans $bank] 1}]]
set top [tcl::mathfunc::max {*}[lmap bank [dict keys $spans] {lindex [dict get $spans $bank] 3}]]
dict set regions "lanes' column" [list $west_face $bottom $east_face $top]
dict set regions "partition" [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set file [open $output_dir/regions.txt w]
dict for {region box} $regions {
    set line [format "%s: x %.2f to %.2f um, y %.2f to %.2f um" $region \
        [expr {double([lindex $box 0]) / $dbu}] [expr {double([lindex $box 2]) / $dbu}] \
        [expr {double([lindex $box 1]) / $dbu}] [expr {double([lindex $box 3]) / $dbu}]]
    puts $file $line
    puts "congestion: region $line"
}
close $file

# GLOBAL ROUTE
# The router keeps a net that already has wires and counts them as used, so
# every signal wire is removed first. The routing of the final placement is
# then global alone, as the flow's global route stage made it. Nothing is
# written back.
set signal_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $net clearGuides
    lappend signal_nets $net
}
puts "congestion: signal wires removed from [llength $signal_nets] nets"
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
dict for {layers adjustment} $ROUTING_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layers $adjustment
}

set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]} {
        lappend layers $layer
    }
}

# The gcell grid counts the tracks that macros, supplies and pins block as
# used. A first route with every signal net marked special, which the router
# leaves alone, gives those blocked tracks, so that the nets' own demand can
# be told from them.
foreach net $signal_nets {
    $net setSpecial
}
global_route -allow_congestion
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
    error "congestion: the global route left no gcell grid"
}
foreach layer $layers {
    for {set i 0} {$i < [llength $grid_x]} {incr i} {
        for {set j 0} {$j < [llength $grid_y]} {incr j} {
            set blocked([$layer getName],$i,$j) [$grid getUsage $layer $i $j]
        }
    }
}
foreach net $signal_nets {
    $net clearSpecial
}
global_route -allow_congestion -congestion_report_file [file normalize $output_dir/congestion.rpt] -verbose

# USAGE BY REGION AND LAYER
# A gcell belongs to a region when its centre lies inside it. Its free tracks
# are those that nothing blocks, and its demand is what the nets use of them.
set grid [$block getGCellGrid]
if {[$grid getGridX] ne $grid_x || [$grid getGridY] ne $grid_y} {
    error "congestion: the second global route changed the gcell grid"
}
proc centres {lines limit} {
    set result {}
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set next [expr {$i + 1 < [llength $lines] ? [lindex $lines $i+1] : $limit}]
        lappend result [expr {([lindex $lines $i] + $next) / 2}]
    }
    return $result
}
set centre_x [centres $grid_x [[$block getDieArea] xMax]]
set centre_y [centres $grid_y [[$block getDieArea] yMax]]
set routed_from [[$tech findLayer $MIN_ROUTING_LAYER] getRoutingLevel]

set csv [open $output_dir/congestion.csv w]
puts $csv "region,layer,gcells,tracks,free,blocked_pct,demand,usage_pct,peak_pct,hot_x_um,hot_y_um,overflow_gcells,overflow_tracks"
set rows {}
dict for {region box} $regions {
    lassign $box x0 y0 x1 y1
    set columns {}
    for {set i 0} {$i < [llength $centre_x]} {incr i} {
        if {[lindex $centre_x $i] >= $x0 && [lindex $centre_x $i] <= $x1} {
            lappend columns $i
        }
    }
    set lines {}
    for {set j 0} {$j < [llength $centre_y]} {incr j} {
        if {[lindex $centre_y $j] >= $y0 && [lindex $centre_y $j] <= $y1} {
            lappend lines $j
        }
    }
    if {![llength $columns] || ![llength $lines]} {
        error "congestion: region $region holds no gcell"
    }
    foreach layer $layers {
        set name [$layer getName]
        set tracks 0
        set free 0
        set demand 0
        set peak -1
        set hot {}
        set overflow_gcells 0
        set overflow 0
        foreach i $columns {
            foreach j $lines {
                set cap [$grid getCapacity $layer $i $j]
                set open [expr {$cap - $blocked($name,$i,$j)}]
                set use [expr {[$grid getUsage $layer $i $j] - $blocked($name,$i,$j)}]
                set tracks [expr {$tracks + $cap}]
                set free [expr {$free + max($open, 0)}]
                set demand [expr {$demand + $use}]
                if {$use > $open} {
                    incr overflow_gcells
                    set overflow [expr {$overflow + $use - max($open, 0)}]
                }
                if {$open > 0} {
                    set share [expr {100.0 * $use / $open}]
                    if {$share > $peak} {
                        set peak $share
                        set hot [list [lindex $centre_x $i] [lindex $centre_y $j]]
                    }
                }
            }
        }
        set gcells [expr {[llength $columns] * [llength $lines]}]
        if {[$layer getRoutingLevel] < $routed_from} {
            lappend rows [list $region $name "" "" "" "" "" "" "" ""]
            puts $csv [join [list $region $name $gcells [format %.0f $tracks] "" "" "" "" "" "" "" 0 0] ,]
            continue
        }
        if {$tracks <= 0} {
            error "congestion: $name has no tracks in region $region"
        }
        set blocked_pct [format %.1f [expr {100.0 * ($tracks - $free) / $tracks}]]
        if {$free > 0} {
            set usage_pct [format %.1f [expr {100.0 * $demand / $free}]]
            set peak_pct [format %.0f $peak]
            set hot_x [format %.1f [expr {double([lindex $hot 0]) / $dbu}]]
            set hot_y [format %.1f [expr {double([lindex $hot 1]) / $dbu}]]
            set hot_text "$hot_x, $hot_y"
        } else {
            lassign {"" "" "" "" "all blocked"} usage_pct peak_pct hot_x hot_y hot_text
        }
        puts $csv [join [list $region $name $gcells [format %.0f $tracks] [format %.0f $free] $blocked_pct \
            [format %.0f $demand] $usage_pct $peak_pct $hot_x $hot_y $overflow_gcells [format %.0f $overflow]] ,]
        lappend rows [list $region $name [format %.0f $free] $blocked_pct [format %.0f $demand] $usage_pct $peak_pct \
            $hot_text $overflow_gcells [format %.0f $overflow]]
        puts [format "congestion: %s %s blocked %s%%, usage %s%% of the free tracks, peak %s%% at (%s) um, %d gcells over, %s tracks over" \
            $region $name $blocked_pct $usage_pct $peak_pct $hot_text $overflow_gcells [format %.0f $overflow]]
    }
}
close $csv

# TABLE
set file [open $output_dir/congestion.rst w]
puts $file ".. list-table:: Global route of the final placement, by region and layer"
puts $file "   :header-rows: 1"
puts $file ""
set headings {Region Layer "Free tracks" "Blocked (%)" "Demand (tracks)" "Usage of free (%)" "Peak gcell (%)"
    "Peak at (x, y um)" "Gcells over" "Overflow (tracks)"}
puts $file "   * - [lindex $headings 0]"
foreach heading [lrange $headings 1 end] {
    puts $file "     - $heading"
}
foreach row $rows {
    lassign $row region name
    puts $file "   * - $region"
    puts $file "     - $name"
    if {[lindex $row 2] eq ""} {
        puts $file "     - not a signal routing layer"
        foreach _ [lrange $headings 3 end] {
            puts $file "     -"
        }
        continue
    }
    foreach value [lrange $row 2 end] {
        puts $file [string trimright "     - $value"]
    }
}
close $file
puts "congestion: [dict size $regions] regions by [llength $layers] layers, written to $output_dir/congestion.rst"
