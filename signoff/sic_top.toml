include = "signoff/sic_top.limits.toml"
design = "designs/sic_top.json"

[[mode]]
name = "func"
sdc = ["constraints/sic_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sic_top_shift.sdc"]

[files]
synth = "build/sic_top/synth.v"
def = "build/sic_top/final.def"
gds = "build/sic_top/final.gds"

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
reason = "the scan flops are swapped in and the top's chains stitched on the placed database, and the RTL ties the top's scan outputs low"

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
# The committed scan chains equal those that make handoff traces from the
# final layout (make handoff-views copies them over).
[[rebuilt]]
committed = "views/sic_top_scan_chains.txt"
built = "build/handoff/sic_top/sic_top_scan_chains.txt"
