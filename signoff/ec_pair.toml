include = "signoff/ec_pair.limits.toml"
design = "designs/ec_pair.json"

[files]
synth = "build/ec_pair/synth.v"
def = "build/ec_pair/final.def"
gds = "build/ec_pair/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ec_pair.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ec_pair.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ec_pair.capture.sdc"]

# PORT BUDGETS
# Derived from the top's timing in the partition's own constraints.
[[timing.port]]
name = "est_*"
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "symbol*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "error_*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "dead_zone*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "memtest_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = "rst_n"
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_64x32_c2"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# CROSSINGS
# The specification's sections are those of the echo and NEXT canceller specification.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta_n", "u_reset_sync.sync_n"]
modes = ["func"]
stages = 2
reason = "Specification, Resets: the raw partition reset (rst_sym_n AND rst_pair_n[p]) asserts asynchronously and is released through the two-flop synchronizer ec_reset_sync on the partition clock; the SDC bounds it by one clk_sym period (set_max_delay 8.0) and has no hold relation for it"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "Specification, Resets in scan: with scan_mode high the synchronizer is bypassed and rst_n reaches every flop's reset pin. The tester changes the top's reset ports 0 to 5.0 ns after a rising clk_scan edge and the top adds up to 3.0 ns, so rst_n is an input of clk_scan and the SDC times recovery and removal on every reset pin from 0 to 8.0 ns"

# VIEWS
[[rebuilt]]
committed = "views/ec_pair/ec_pair.lef"
built = "build/ec_pair/views/ec_pair.lef"

[[rebuilt]]
committed = "views/ec_pair/ec_pair_slow.lib"
built = "build/ec_pair/views/ec_pair_slow.lib"

[[rebuilt]]
committed = "views/ec_pair/ec_pair_typ.lib"
built = "build/ec_pair/views/ec_pair_typ.lib"

[[rebuilt]]
committed = "views/ec_pair/ec_pair_fast.lib"
built = "build/ec_pair/views/ec_pair_fast.lib"

# POWER
# Release 2.0's goal, 10% below release 1.2's 58.31 mW under the same workload run.
[[goal]]
figure = "power_mw"
max = 52.3

# FAULTS
[[fault]]
patch = "tests/faults/one_stage_reset_sync.patch"
build = "make final-pair"
fails = "crossings"
