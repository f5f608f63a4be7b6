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

[[mode]]
name = "capture"
sdc = ["constraints/greengage_ec.capture.sdc"]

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
modes = ["capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_64x32_c2"

[[macro]]
name = "ec_pair"
lef = "build/ec_pair/views/ec_pair.lef"
gds = "build/ec_pair/final.gds"
lib = { slow = "build/ec_pair/views/ec_pair_slow.lib", typical = "build/ec_pair/views/ec_pair_typ.lib", fast = "build/ec_pair/views/ec_pair_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_pair*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan. The stitch feeds each partition's scan_in pins from the top's chain segment through a lockup latch, where the RTL takes them from the scan_in ports. With scan_en low they reach only the SI pins of unselected scan flops: the partition's own equiv and rtl checks prove its registers and outputs independent of scan_in with scan_en held low, so the top holds these pins at one value in both designs"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Specification, Scan: lockup latches (sg13g2_dllrq_1) sit where a chain leaves one clock tree for another; they are transparent while clk_scan is low and hold while it is high, and take part in shift only"

# CROSSINGS
# The specification's sections are those of the echo and NEXT canceller specification.
# In func every raw reset is asynchronous (set_max_delay and a hold false path in the SDC). In shift and
# capture the resets bypass the synchronizers and are inputs of clk_scan.
[[crossing]]
scheme = "reset"
from = ["rst_sym_n"]
to = ["u_rst_sym.meta_n", "u_rst_sym.sync_n", "u_rst_sym_mgmt.meta_n", "u_rst_sym_mgmt.sync_n"]
modes = ["func"]
stages = 2
reason = "Specification, Resets and Configuration crossing: rst_sym_n asserts asynchronously and is released by a two-flop synchronizer on the clk_sym free branch (u_rst_sym) and, for the configuration decoder, by one on clk_mgmt (u_rst_sym_mgmt) whose output a retiming flop (rst_sym_mgmt_n) samples, so that the decoder's view of it also asserts at a clk_mgmt edge; the SDC bounds both paths by one clk_sym period"

[[crossing]]
scheme = "reset"
from = ["rst_mgmt_n"]
to = ["u_rst_mgmt.meta_n", "u_rst_mgmt.sync_n"]
modes = ["func"]
stages = 2
reason = "Specification, Resets: rst_mgmt_n asserts asynchronously and is released by a two-flop synchronizer on clk_mgmt (u_rst_mgmt); the SDC bounds it by one clk_mgmt period"

[[crossing]]
scheme = "other"
from = ["rst_pair_n", "rst_sym_n"]
to = ["u_pair*.rst_n"]
modes = ["func"]
reason = "Specification, Resets: partition p's raw reset is rst_sym_n AND rst_pair_n[p]; it enters the partition's rst_n pin and is released inside by the two-flop synchronizer ec_reset_sync on the partition clock, which the partition's own crossing check judges (scheme reset, 2 stages); here the partition is a macro, so the check sees no flop; the SDC bounds the path by one clk_sym period"

[[crossing]]
scheme = "other"
from = ["rst_sym_n", "rst_mgmt_n", "rst_pair_n"]
modes = ["shift", "capture"]
reason = "Specification, Resets in scan: with scan_mode high every synchronizer is bypassed, and the raw resets reach the top's reset pins and the partitions' rst_n pins. The tester changes them 0 to 5.0 ns after a rising clk_scan edge, so they are inputs of clk_scan and the SDC times recovery and removal on every reset pin from that window"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_packet.req", "u_cfg_regs.ack"]
stages = 2
reason = "Specification, Configuration crossing: the four-phase request (clk_mgmt to clk_sym) and acknowledge (clk_sym to clk_mgmt) are each synchronized by two flops (ec_sync); the SDC bounds each crossing by one period of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_packet.held_address", "u_cfg_packet.held_data", "u_cfg_packet.held_write"]
reason = "Specification, Configuration crossing: the held header, address and data load at the edge that raises req and stay until the synchronized ack is seen, so the clk_sym side reads them only after its synchronized req is high"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.held_status", "u_cfg_regs.held_rdata"]
reason = "Specification, Configuration crossing: the held status and read data load at the edge that raises ack and stay until the synchronized req falls, so the clk_mgmt side copies them only in WAIT at an edge where its synchronized ack is high"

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

[[rebuilt]]
committed = "views/greengage_ec/greengage_ec.lef"
built = "build/greengage_ec/views/greengage_ec.lef"

[[rebuilt]]
committed = "views/greengage_ec/greengage_ec_slow.lib"
built = "build/greengage_ec/views/greengage_ec_slow.lib"

[[rebuilt]]
committed = "views/greengage_ec/greengage_ec_typ.lib"
built = "build/greengage_ec/views/greengage_ec_typ.lib"

[[rebuilt]]
committed = "views/greengage_ec/greengage_ec_fast.lib"
built = "build/greengage_ec/views/greengage_ec_fast.lib"

[[rebuilt]]
committed = "views/greengage_ec/greengage_ec_shift_slow.lib"
built = "build/greengage_ec/views/greengage_ec_shift_slow.lib"

[[rebuilt]]
committed = "views/greengage_ec/greengage_ec_shift_typ.lib"
built = "build/greengage_ec/views/greengage_ec_shift_typ.lib"

[[rebuilt]]
committed = "views/greengage_ec/greengage_ec_shift_fast.lib"
built = "build/greengage_ec/views/greengage_ec_shift_fast.lib"

[[rebuilt]]
committed = "views/greengage_ec/greengage_ec_capture_slow.lib"
built = "build/greengage_ec/views/greengage_ec_capture_slow.lib"

[[rebuilt]]
committed = "views/greengage_ec/greengage_ec_capture_typ.lib"
built = "build/greengage_ec/views/greengage_ec_capture_typ.lib"

[[rebuilt]]
committed = "views/greengage_ec/greengage_ec_capture_fast.lib"
built = "build/greengage_ec/views/greengage_ec_capture_fast.lib"

# POWER
# Release 2.0's goal, 10% below release 1.2's 239.85 mW under the same workload run.
[[goal]]
figure = "power_mw"
max = 215.8

# FAULTS
[[fault]]
patch = "tests/faults/late_gate_enable.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/w1c_sets_flag.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/async_decoder_view.patch"
fails = "bench"
