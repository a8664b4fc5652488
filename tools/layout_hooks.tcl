# HOLD REPAIR
# laypnr's hold repair also pads ends that already meet the hold margin, and
# most of that padding lands on the partitions' ports, where it costs the
# port budgets setup time. Only ends that miss the margin are repaired, as in
# OpenROAD's own repair.
set ::hold_repair_options {-hold_missed_only}

# REPAIR PRICING
# laypnr's repairs weigh cell area against slack and stop where buffers cost
# more area than the slack that they win is priced at. A level whose core has
# room sets, after its design is loaded, how many percent of area one percent
# of the period is worth.
proc repair_area_per_period {percent} {
    set_opt_config -area_per_period $percent
}
