# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M1 rails doubled on M2, M5 straps that cross the SRAMs, and M6 straps that
# are the partition's supply pins.
define_pdn_grid -name core -pins $SUPPLY_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $PDN_M5_WIDTH -spacing $PDN_M5_SPACING -pitch $PDN_M5_PITCH -offset [expr {$PDN_M5_PITCH / 2}]
add_pdn_stripe -grid core -layer M6 -width $PDN_M6_WIDTH -spacing $PDN_M6_SPACING -pitch $PDN_M6_PITCH -offset [expr {$PDN_M6_PITCH / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM power pins are M4 bars across the macro. The M5 straps pick them up.
define_pdn_grid -name sram -macro -cells $SRAM_MASTER -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
