include = "signoff/greengage_ec.limits.toml"
design = "designs/greengage_ec.json"

[files]
synth = "build/greengage_ec/synth.v"
def = "build/greengage_ec/final.def"
gds = "build/greengage_ec/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/greengage_ec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/greengage_ec.shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "ec_pair"
lef = "build/ec_pair/views/ec_pair.lef"
gds = "build/ec_pair/final.gds"
lib = { slow = "build/ec_pair/views/ec_pair_slow.lib", typical = "build/ec_pair/views/ec_pair_typ.lib", fast = "build/ec_pair/views/ec_pair_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
