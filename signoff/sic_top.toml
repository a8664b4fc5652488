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

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode holds both synchronized resets inactive during shift"
