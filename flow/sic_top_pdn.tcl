# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -pins $SUPPLY_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $PDN_M5_WIDTH -spacing $PDN_M5_SPACING -pitch $PDN_M5_PITCH -offset [expr {$PDN_M5_PITCH / 2}]
add_pdn_stripe -grid core -layer M6 -width $PDN_M6_WIDTH -spacing $PDN_M6_SPACING -pitch $PDN_M6_PITCH -offset [expr {$PDN_M6_PITCH / 2}]
add_pdn_stripe -grid core -layer M7 -width $PDN_M7_WIDTH -spacing $PDN_M7_SPACING -pitch $PDN_M7_PITCH -offset [expr {$PDN_M7_PITCH / 2}]
add_pdn_stripe -grid core -layer M8 -width $PDN_M8_WIDTH -spacing $PDN_M8_SPACING -pitch $PDN_M8_PITCH -offset [expr {$PDN_M8_PITCH / 2}]
add_pdn_stripe -grid core -layer M9 -width $PDN_M9_WIDTH -spacing $PDN_M9_SPACING -pitch $PDN_M9_PITCH -offset [expr {$PDN_M9_PITCH / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $PDN_V6_CUT_PITCH
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $PDN_V8_CUT_PITCH

# PARTITION GRID
# The partitions' supply pins are their M6 straps, met by the M7 straps. The
# top's own M5 and M6 straps stop short of the partitions, since a strap that
# ends on a partition's strap of the other supply breaks M6 spacing.
set halo $PARTITION_PDN_HALO
define_pdn_grid -name partition -macro -cells $PARTITION_MASTER -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $PDN_V6_CUT_PITCH

pdngen
