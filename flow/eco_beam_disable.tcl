set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
foreach corner $corners {
    read_spef -corner $corner $::env(INPUT_SPEF)
}
report_stage eco_start
report_hold eco_start

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_NETS)

# LOOK-UPS
proc inst_of {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc net_of {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc pin_net {inst pin} {
    set net [[[inst_of $inst] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: $inst/$pin is not connected"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SPARES
# A spare is free while its output is open. A function takes the nearest
# free spare of its kind, or a whole group for a register bit, and an input
# that the function leaves free stays on its tie net.
set spares {}
set groups {}
foreach inst [$block getInsts] {
    if {![regexp "^${SPARE_PREFIX}_(.+)_(\[A-Za-z0-9\]+)_(\\d+)\$" [$inst getName] -> group kind index]} continue
    if {[string match TIE* $kind]} continue
    dict lappend spares $kind $inst
    dict set groups $group $kind$index $inst
}

proc spare_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: spare [$inst getName] has no output"
}

proc distance {inst point} {
    lassign [centre $inst] x y
    return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

proc free {inst} {
    return [expr {[lsearch $::used $inst] < 0 && [[spare_output $inst] getNet] eq "NULL"}]
}

proc take_spare {kind point} {
    set best ""
    foreach inst [dict get $::spares $kind] {
        if {![free $inst]} continue
        if {$best eq "" || [distance $inst $point] < [distance $best $point]} {
            set best $inst
        }
    }
    if {$best eq ""} {
        error "eco: no free spare $kind"
    }
    lappend ::used $best
    return $best
}

# The nearest group that has every member of kinds free.
proc take_group {kinds point} {
    set best ""
    dict for {group members} $::groups {
        set ok 1
        foreach kind $kinds {
            if {![dict exists $members $kind] || ![free [dict get $members $kind]]} {
                set ok 0
            }
        }
        if {!$ok} continue
        set distance [distance [dict get $members [lindex $kinds 0]] $point]
        if {$best eq "" || $distance < $best_distance} {
            set best $group
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no spare group with $kinds free"
    }
    set taken {}
    foreach kind $kinds {
        set inst [dict get $::groups $best $kind]
        lappend ::used $inst
        dict set taken $kind $inst
    }
    return $taken
}

# Nets are made with the prefix eco_, and every net whose pins change is
# kept for the router.
proc new_net {name} {
    set net [odb::dbNet_create $::block eco_$name]
    if {$net eq "NULL"} {
        error "eco: net eco_$name exists"
    }
    lappend ::touched $net
    return $net
}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
        lappend ::touched $old
    }
    $iterm connect $net
    lappend ::touched $net
}

# Drives output with a spare inst and connects its inputs.
proc wire_gate {inst output args} {
    $inst setDoNotTouch 0
    foreach {pin net} $args {
        move_pin $inst $pin $net
    }
    [spare_output $inst] connect $output
    lappend ::touched $output
    return $inst
}

proc gate {kind point output args} {
    return [wire_gate [take_spare $kind $point] $output {*}$args]
}

set used {}
set touched {}
global_route -start_incremental

# REGISTER GROUPS
# Each bit takes a whole group near the read data registers, and so does
# the read-back select. The shared decode stands at the middle of the six
# bit groups.
set bit_kinds {SDFHx10 NOR2x10 AO22x10 OAI21x10 INVx40}
lassign {0 0} x_sum y_sum
for {set bit 0} {$bit < 6} {incr bit} {
    set read_flop [inst_of $eco_flop(read_data_$bit)]
    set bit_group($bit) [take_group $bit_kinds [centre $read_flop]]
    lassign [centre [dict get $bit_group($bit) SDFHx10]] x y
    incr x_sum $x
    incr y_sum $y
}
set register_point [list [expr {$x_sum / 6}] [expr {$y_sum / 6}]]
set select_group [take_group {SDFHx10 AO22x10 INVx20 BUFx40} $register_point]

# ACCESS
# The access out of reset, and with a write of byte 0, from the registers
# and the reset tree's first nets. They arrive well before the address, so
# they take the deeper logic. A NAND2 with its B left on the tie-high is an
# inverter.
set access_n [new_net access_n]
set access [new_net access]
set access_n_reset [new_net access_n_reset]
set strobe_write_n [new_net strobe_write_n]
set strobe_write [new_net strobe_write]
set write_access_n [new_net write_access_n]
gate NAND2x1 $register_point $access_n A [net_of $eco_net(request)] B [net_of $eco_net(acknowledge_n)]
gate NOR2x1 $register_point $access A $access_n B [net_of $eco_net(in_reset)]
gate NAND2x1 $register_point $access_n_reset A $access
gate NAND2x1 $register_point $strobe_write_n A [net_of $eco_net(request_write)] B [net_of $eco_net(strobe_0)]
gate NAND2x1 $register_point $strobe_write A $strobe_write_n
gate NAND2x1 $register_point $write_access_n A $access B $strobe_write

# DECODE
# BEAM_DISABLE is word 0x00C. The address arrives last, so it meets the
# access in the last two gates, and buffers drive the write enable to the
# six bits.
set decode_low [new_net decode_low]
set word_bits_n [new_net word_bits_n]
set read_word [new_net read_word]
set write_word [new_net write_word]
set write_enable_n_gate [new_net write_enable_n_gate]
set write_enable_n [new_net write_enable_n]
set write_enable_gate [new_net write_enable_gate]
set write_enable [new_net write_enable]
gate NOR2x1 $register_point $decode_low A [net_of $eco_net(address_high_set)] B [net_of $eco_net(address_low_set)]
gate NAND2x1 $register_point $word_bits_n A [net_of $eco_net(address_3)] B [net_of $eco_net(address_2)]
gate NOR2x1 $register_point $read_word A $word_bits_n B $access_n_reset
gate NOR2x1 $register_point $write_word A $word_bits_n B $write_access_n
gate NAND2x1 $register_point $write_enable_n_gate A $decode_low B $write_word
gate BUFx4 $register_point $write_enable_n A $write_enable_n_gate
gate NAND2x1 $register_point $write_enable_gate A $write_enable_n_gate
gate BUFx4 $register_point $write_enable A $write_enable_gate

# READ-BACK SELECT
# A flop that an access loads with its match of the word, held like the
# read data register. Its group's BUFx4 drives the six bits' OR gates.
set select_flop [dict get $select_group SDFHx10]
set select_n [new_net disable_read_n]
set select [new_net disable_read]
set select_next [new_net disable_read_next]
$select_flop setDoNotTouch 0
move_pin $select_flop D $select_next
[$select_flop findITerm QN] connect $select_n
wire_gate [dict get $select_group INVx20] $select A $select_n
wire_gate [dict get $select_group AO22x10] $select_next A1 $decode_low A2 $read_word B1 [net_of $eco_net(hold)] B2 $select
set select_n_drive [new_net disable_read_n_drive]
wire_gate [dict get $select_group BUFx40] $select_n_drive A $select_n

# REGISTER BITS
# The write multiplexer keeps the bit, cleared in reset, while no write
# enables it. The read data toward the slave becomes the read data register
# or the bit while the select is set, which the OAI21 makes from the three
# inverted outputs. The register's own hold still reads the register.
set new_flops [list $select_flop]
for {set bit 0} {$bit < 6} {incr bit} {
    set flop [dict get $bit_group($bit) SDFHx10]
    lappend new_flops $flop
    set stored_n [new_net beam_disable_n_$bit]
    set stored [new_net beam_disable_$bit]
    set kept [new_net beam_disable_kept_$bit]
    set next [new_net beam_disable_next_$bit]
    set read [new_net read_data_$bit]

    $flop setDoNotTouch 0
    move_pin $flop D $next
    [$flop findITerm QN] connect $stored_n
    wire_gate [dict get $bit_group($bit) NOR2x10] $kept A $stored_n B [net_of $eco_net(in_reset)]
    wire_gate [dict get $bit_group($bit) AO22x10] $next A1 $write_enable A2 [net_of $eco_net(write_data_$bit)] \
        B1 $write_enable_n B2 $kept
    wire_gate [dict get $bit_group($bit) OAI21x10] $read A1 $select_n_drive A2 $stored_n B [net_of $eco_net(read_data_n_$bit)]
    lassign $eco_pin(read_data_slave_$bit) slave_name slave_pin
    move_pin [inst_of $slave_name] $slave_pin $read
    wire_gate [dict get $bit_group($bit) INVx40] $stored A $stored_n
    set disable($bit) $stored
    set disable_n($bit) $stored_n
}

# MASK USES
# The window checks and the pass command registers read the candidate mask
# through inverters of the register's QN. Each such inverter gives way to a
# NOR2 of the QN and the disable bit, which drives its net, so the users get
# the mask less the disabled beams at no more depth. A user that reads the
# QN polarity gets the NOR2's inverse. The empty-mask check and the
# register's own hold keep the mask as sent.
for {set bit 0} {$bit < 6} {incr bit} {
    set users $eco_pins(mask_users_$bit)
    set point [centre [inst_of [lindex $users 0 0]]]
    set beams [new_net packet_beam_$bit]
    set beams_n ""
    gate NOR2x1 $point $beams A [net_of $eco_net(candidate_mask_n_$bit)] B $disable($bit)
    foreach user $users {
        lassign $user name pin polarity
        set inst [inst_of $name]
        if {$pin eq "Y"} {
            # The inverter's net keeps its loads and takes the NOR2 as driver.
            set net [[$inst findITerm Y] getNet]
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    move_pin [$iterm getInst] [[$iterm getMTerm] getName] $beams
                }
            }
            $inst setDoNotTouch 0
            [$inst findITerm Y] disconnect
            lappend touched $net
        } elseif {$polarity eq "inverse"} {
            if {$beams_n eq ""} {
                set beams_n [new_net packet_beam_n_$bit]
                gate NAND2x1 [centre $inst] $beams_n A $beams
            }
            move_pin $inst $pin $beams_n
        } else {
            move_pin $inst $pin $beams
        }
    }
}

# START HOLD
# The window flags are two cycles behind the register, so a write while
# some bit is set, the only kind that can enable a beam, holds back the
# start in its own cycle and the next. A flop beside the start register
# keeps the inverse of such a write for the second cycle, and the start
# register's D gives way to its AND with neither.
set start_flop [inst_of $eco_flop(start_ready)]
set start_point [centre $start_flop]
set clear_01 [new_net clear_01]
set clear_23 [new_net clear_23]
set clear_45 [new_net clear_45]
set low_set [new_net low_set]
set low_clear [new_net low_clear]
set some_set [new_net some_set]
set start_group [take_group {AOI21x10 AO22x10 NAND2x10} $start_point]
set hold_point [centre [dict get $start_group AOI21x10]]
set tree_group [take_group {NOR2x10 NOR2x11 NAND2x10 NAND2x11} $hold_point]
wire_gate [dict get $tree_group NOR2x10] $clear_01 A $disable(0) B $disable(1)
wire_gate [dict get $tree_group NOR2x11] $clear_23 A $disable(2) B $disable(3)
gate NOR2x1 $hold_point $clear_45 A $disable(4) B $disable(5)
wire_gate [dict get $tree_group NAND2x10] $low_set A $clear_01 B $clear_23
wire_gate [dict get $tree_group NAND2x11] $low_clear A $low_set
gate NAND2x1 $hold_point $some_set A $low_clear B $clear_45

# A buffer of its own takes the write enable to the start register, and
# the AO22 with its B inputs left on the tie-low is the AND.
set no_hold_flop [take_spare SDFHx1 $hold_point]
lappend new_flops $no_hold_flop
set write_enable_far [new_net write_enable_far]
set hold_write_n [new_net hold_write_n]
set held_last [new_net held_last]
set start_free [new_net start_free]
set start_old [[$start_flop findITerm D] getNet]
set start_new [new_net start_ready_new]
lappend touched $start_old
gate BUFx4 $register_point $write_enable_far A $write_enable_gate
wire_gate [dict get $start_group NAND2x10] $hold_write_n A $write_enable_far B $some_set
$no_hold_flop setDoNotTouch 0
move_pin $no_hold_flop D $hold_write_n
[$no_hold_flop findITerm QN] connect $held_last
wire_gate [dict get $start_group AOI21x10] $start_free A1 $write_enable_far A2 $some_set B $held_last
wire_gate [dict get $start_group AO22x10] $start_new A1 $start_old A2 $start_free
move_pin $start_flop D $start_new

# SCAN
# The new flops join the chain whose flop lies nearest to them, between that
# flop and its predecessor, in the order of a walk from the predecessor. The
# flops take that flop's scan enable.
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
lassign {0 0} x_sum y_sum
foreach flop $new_flops {
    lassign [centre $flop] x y
    incr x_sum $x
    incr y_sum $y
}
set flop_count [llength $new_flops]
set middle [list [expr {$x_sum / $flop_count}] [expr {$y_sum / $flop_count}]]
set follower ""
set follower_distance 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch $new_flops $inst] >= 0} continue
    if {[string match ${SPARE_PREFIX}_* [$inst getName]]} continue
    set scan_net [[$inst findITerm SI] getNet]
    if {$scan_net eq "NULL" || [$scan_net isDoNotTouch]} continue
    set source [$scan_net getFirstOutput]
    if {$source eq "NULL" || ![string match SDFH* [[[$source getInst] getMaster] getName]]} continue
    if {[string match ${SPARE_PREFIX}_* [[$source getInst] getName]]} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1])}]
    if {$follower eq "" || $distance < $follower_distance} {
        set follower $inst
        set follower_distance $distance
    }
}
set chain_net [[$follower findITerm SI] getNet]
set predecessor [[$chain_net getFirstOutput] getInst]
set enable_net [[$follower findITerm SE] getNet]

set order {}
set left $new_flops
set point [centre $predecessor]
while {[llength $left]} {
    set best ""
    foreach flop $left {
        lassign [centre $flop] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    set point [centre $best]
}

# A buffer beside each new flop drives the scan wire to the next, so that
# the flop's QN carries only its own group's loads.
set scan_source $chain_net
set link 0
foreach flop $order {
    move_pin $flop SI $scan_source
    move_pin $flop SE $enable_net
    set scan_source [new_net scan_[incr link]]
    gate BUFx2 [centre $flop] $scan_source A [[$flop findITerm QN] getNet]
}
move_pin $follower SI $scan_source

# The chain report of the ECO: the chain of the follower gains the new
# flops after the predecessor.
set report_in [open $::env(INPUT_SCAN_REPORT)]
set report_out [open $::env(SCAN_CHAIN_REPORT) w]
set predecessor_line "  [$predecessor getName]"
set inserted 0
while {[gets $report_in line] >= 0} {
    lappend lines $line
}
close $report_in
set chain_of ""
set current ""
foreach line $lines {
    if {[regexp {^chain (\d+) } $line -> current]} continue
    if {$line eq $predecessor_line} {
        set chain_of $current
    }
}
if {$chain_of eq ""} {
    error "eco: predecessor [$predecessor getName] is in no chain of $::env(INPUT_SCAN_REPORT)"
}
foreach line $lines {
    if {[regexp {^chain (\d+) flops (\d+) inversions (\d+)} $line -> chain count inversions] && $chain == $chain_of} {
        set line "chain $chain flops [expr {$count + $flop_count}] inversions [expr {$inversions + $flop_count}]"
    }
    puts $report_out $line
    if {$line eq $predecessor_line} {
        foreach flop $order {
            puts $report_out "  [$flop getName]"
        }
        incr inserted
    }
}
close $report_out
if {$inserted != 1} {
    error "eco: predecessor found $inserted times in the chain report"
}

# KEEP
# The used gates keep the dont_touch of the spares, so that no repair
# resizes them.
foreach inst $used {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
set touched [lsort -unique $touched]
puts "eco: [llength $used] spares used, [llength $new_flops] of them flops"
puts "eco: scan chain $chain_of gains the flops between [$predecessor getName] and [$follower getName]"

# GLOBAL ROUTE
# Only the nets whose pins changed lose their wires and are routed again.
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file [file normalize $::env(REPORT_DIR)/eco_congestion.rpt]
puts "eco: global route of [llength $touched] nets"
estimate_parasitics -global_routing
report_stage eco_groute
report_hold eco_groute
set new_pins [get_pins -quiet -of_objects [get_cells [lmap inst $used {$inst getName}]]]
report_checks -path_delay max -through $new_pins -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/eco_groute_new_paths.txt
report_checks -path_delay min -through $new_pins -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -digits 1 > $::env(REPORT_DIR)/eco_groute_new_hold_paths.txt
write_db $::env(OUTPUT_GROUTE_DB)

# DETAILED ROUTE
set violations [route_in_detail [file normalize $::env(REPORT_DIR)/eco_drc.rpt]]
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file normalize $::env(OUTPUT_SPEF)]
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
report_stage eco
report_hold eco
report_checks -path_delay max -through $new_pins -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/eco_new_paths.txt
report_checks -path_delay min -through $new_pins -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -digits 1 > $::env(REPORT_DIR)/eco_new_hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $::env(REPORT_DIR)/eco_electrical.rpt
puts "eco: drc violations $violations"
puts "eco: unrouted nets [unrouted_nets]"
