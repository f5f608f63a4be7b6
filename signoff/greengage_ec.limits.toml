kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # twice the planned 16,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5              # the top's half of the 3% rail budget; each partition holds the other half

[routing]
top_layer = "TopMetal2"        # the top adds TopMetal1 and TopMetal2 to the partitions' layers
top_supply_layer = "TopMetal2"

# CLOCKS

[[timing.clock]]
name = "clk_sym"
modes = ["func"]
period_ns = 8.0                # 125 MHz symbol clock from the AFE
uncertainty_ns = [0.05, 0.24]  # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "clk_mgmt"
modes = ["func"]
period_ns = 40.0               # 25 MHz management reference
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 20.0               # 50 MHz test clock, scan shift only
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_scan"              # the same test clock in scan capture
modes = ["capture"]
optional = true                # binds once the capture mode is timed
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# PORTS

[[timing.port]]
name = "afe_*"                 # west: four 10-bit ADC samples
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "pcs_*"                 # north: symbols, valid, LPI quiet and wake
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "dec_*"                 # east: errors in, cancelled samples out
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "cfg_*"                 # south: configuration packets on clk_mgmt
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# GOALS

[[goal]]
figure = "bench_samples_per_cycle"      # FIGURE samples_per_cycle: cancelled samples per pair per cycle, workload run
min = 1.0

[[goal]]
figure = "bench_tap0_latency_cycles"    # FIGURE tap0_latency_cycles: symbol on the port to its tap-0 estimate at the subtractor
max = 8

[[goal]]
figure = "bench_sample_latency_cycles"  # FIGURE sample_latency_cycles: sample on the port to its cancelled sample on the port
max = 4

[[goal]]
figure = "bench_wake_to_valid_cycles"   # FIGURE wake_to_valid_cycles: LPI wake request to first valid cancelled sample
max = 16

[[goal]]
figure = "die_area_um2"        # the 3:2 outline with the four partitions at 66% utilization
max = 6018000                  # around them the 170.10 um strip and the 29.76 um channel of the first full layout

[[goal]]
figure = "bench_memtest_cycles"         # FIGURE memtest_cycles: memory test start to done, refill and LMS hold included
max = 8000
