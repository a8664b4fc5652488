include = "signoff/sic_beam.limits.toml"
design = "designs/sic_beam.json"

[[mode]]
name = "func"
sdc = ["constraints/sic_beam_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sic_beam_shift.sdc"]

# PORT BUDGETS
# As derived in the partition's SDC of each mode, after the one rebudget from
# the first flat timing run.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rep_*"
modes = ["func"]
input_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["corr_*", "win_*"]
modes = ["func"]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "beam_in_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "res_out_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[files]
synth = "build/sic_beam/synth.v"
def = "build/sic_beam/final.def"
gds = "build/sic_beam/final.gds"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
reason = "the scan flops are swapped in and the chains stitched on the placed database, and the RTL ties the scan outputs low"

# HAND-OFF VIEWS
# The committed abstract, timing views and scan chains equal those that make
# handoff writes from the final layout (make handoff-views copies them over).
[[rebuilt]]
committed = "views/sic_beam.lef"
built = "build/handoff/sic_beam/sic_beam.lef"

[[rebuilt]]
committed = "views/sic_beam_*.lib"
built = "build/handoff/sic_beam/sic_beam_*.lib"

[[rebuilt]]
committed = "views/sic_beam_scan_chains.txt"
built = "build/handoff/sic_beam/sic_beam_scan_chains.txt"
