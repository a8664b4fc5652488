include = "signoff/sic_top.limits.toml"
name = "sic_top_eco"
design = "designs/sic_top_eco.json"

[[mode]]
name = "func"
sdc = ["constraints/sic_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sic_top_shift.sdc"]

# The patched RTL's synthesis is the reference of the netlist checks, and
# the layout is the ECO's, made on the routed top of release 1.1.
[files]
synth = "build/eco/sic_top/synth.v"
def = "build/sic_top_eco/final.def"
gds = "build/sic_top_eco/final.gds"

# METAL-ONLY CHANGE
# Against the routed top of release 1.1, which the frozen flow rebuilds, only
# wires and vias on the signal layers may change.
[frozen]
start = "build/sic_top/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 1.2 adds BEAM_DISABLE from the spare cells of release 1.1, so no cell is added, removed, moved or resized, and only the nets of the change are routed again"

# The partition, hardened once and placed six times. Its timing views are
# written from its final routed database with extracted parasitics, one
# session a corner.
[[macro]]
name = "sic_beam"
lef = "build/sic_beam/views/sic_beam.lef"
gds = "build/sic_beam/final.gds"
lib = { slow = "build/sic_beam/routed_views/sic_beam_slow.lib", typical = "build/sic_beam/routed_views/sic_beam_typical.lib", fast = "build/sic_beam/routed_views/sic_beam_fast.lib" }

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
reason = "the scan flops are swapped in and the top's chains stitched on the placed database, the ECO's flops join a chain in the ECO, and the RTL ties the top's scan outputs low"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by a two-stage synchronizer on its own clock"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot*", "axi_awprot*"]
reason = "every register is a whole 32-bit word, so the two low address bits are not decoded, and the protection bits do not change an access (Interface, 'Registers')"

[[allow]]
what = "unread_input"
names = ["axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no writable register field lies above bit 19 (WAIT_LIMIT is bits 19:0, the others narrower), so a write ignores these data bits (Interface, 'Registers')"

[[allow]]
what = "unread_input"
names = ["axi_wstrb[3]"]
reason = "the strobe of byte 3 enables no register bits, because no writable field lies above bit 19 (Interface, 'Registers')"

[[allow]]
what = "unread_input"
names = ["desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "descriptor bits 63:58 are reserved and ignored (Interface, 'Descriptors')"

# HAND-OFF VIEWS
# The committed scan chains of the ECO top equal those that make handoff
# traces from its final layout.
[[rebuilt]]
committed = "views/sic_top_eco_scan_chains.txt"
built = "build/handoff/sic_top_eco/sic_top_eco_scan_chains.txt"

# ECO FIGURES
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
