# HOLD REPAIR
# laypnr's hold repair also pads ends that already meet the hold margin, and
# most of that padding lands on the partitions' ports, where it costs the
# port budgets setup time. Only ends that miss the margin are repaired, as in
# OpenROAD's own repair.
set ::hold_repair_options {-hold_missed_only}
