include = "signoff/rs_slice.limits.toml"
design = "designs/rs_slice.json"

[files]
synth = "build/rs_slice/1_synth.v"
odb = "build/rs_slice/6_final.odb"
gds = "build/rs_slice/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]
# The run-time copy without the placeholder internal power, so that each
# macro counts the specification's 2 mW alone
lib = { typical = "build/platform/fakeregfile_64x64.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rs_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rs_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Port budgets of the slice, one pair per port group over the four contexts
# (latest at SS, earliest at FF less 5 ps), as revised once from the first
# flat run in the budget table. A named entry may only tighten the "*" entry,
# so "*" holds the loosest pair and every group is named.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.095, 0.38]
output_ns = [0.025, 0.41]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.095, 0.895]

[[timing.port]]
name = "reset"
modes = ["func"]
input_ns = [0.09, 0.38]

[[timing.port]]
name = "north_wr_data*"
modes = ["func"]
input_ns = [0.0, 0.515]

[[timing.port]]
name = "north_wr_valid"
modes = ["func"]
input_ns = [0.06, 0.655]

[[timing.port]]
name = "north_rd_ready"
modes = ["func"]
input_ns = [0.04, 0.58]

[[timing.port]]
name = "north_rd_data*"
modes = ["func"]
output_ns = [0.025, 0.41]

[[timing.port]]
name = "south_in_data*"
modes = ["func"]
input_ns = [0.0, 0.69]

[[timing.port]]
name = "south_in_valid"
modes = ["func"]
input_ns = [0.035, 0.7]

[[timing.port]]
name = "south_out_data*"
modes = ["func"]
output_ns = [0.025, 0.57]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.03, 0.57]
output_ns = [0.025, 0.41]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.03, 0.57]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.095, 0.38]
output_ns = [0.03, 2.99]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.095, 0.895]

[[timing.port]]
name = "reset"
modes = ["shift"]
input_ns = [0.09, 0.38]

[[timing.port]]
name = "north_wr_data*"
modes = ["shift"]
input_ns = [0.0, 3.135]

[[timing.port]]
name = "north_wr_valid"
modes = ["shift"]
input_ns = [0.06, 3.275]

[[timing.port]]
name = "south_in_data*"
modes = ["shift"]
input_ns = [0.0, 3.16]

[[timing.port]]
name = "north_rd_data*"
modes = ["shift"]
output_ns = [0.025, 2.99]

[[timing.port]]
name = "south_out_data*"
modes = ["shift"]
output_ns = [0.03, 3.0]

[[timing.port]]
name = "north_rd_ready"
modes = ["shift"]
input_ns = [0.04, 3.2]

[[timing.port]]
name = "south_in_valid"
modes = ["shift"]
input_ns = [0.035, 3.165]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.03, 3.315]
output_ns = [0.025, 2.99]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.03, 3.315]
