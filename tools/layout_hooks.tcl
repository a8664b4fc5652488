# HOLD REPAIR
# laypnr's hold repair also pads ends that already meet the hold margin, and
# most of that padding lands on the partitions' ports, where it costs the
# port budgets setup time. Only ends that miss the margin are repaired, as in
# OpenROAD's own repair.
set ::hold_repair_options {-hold_missed_only}

# LEVEL OPTIONS
# Applied once the design and the level's settings are loaded. laypnr's
# repairs weigh cell area against slack and stop where buffers cost more area
# than the slack that they win is priced at. A level whose core has room sets
# REPAIR_AREA_PER_PERIOD, the percent of area that one percent of the period
# is worth.
proc ::layout_options {} {
    if {[info exists ::REPAIR_AREA_PER_PERIOD]} {
        set_opt_config -area_per_period $::REPAIR_AREA_PER_PERIOD
    }
}
