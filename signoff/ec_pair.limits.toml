kind = "block"
kit = "ihp-sg13g2"
cells = 58000                  # twice the planned 29,000 cells of one partition

[limits]
ir_drop_pct = 1.5              # half of the 3% rail budget; the top level holds the other half

[routing]
top_layer = "Metal5"           # partitions route Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1

[[timing.clock]]
name = "clk_sym"               # the gated symbol clock at the partition's clock pin
modes = ["func"]
period_ns = 8.0                # 125 MHz
uncertainty_ns = [0.05, 0.24]  # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "clk_scan"              # the test clock on the same pin in scan shift
modes = ["shift"]
period_ns = 20.0               # 50 MHz
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_scan"              # the same test clock in scan capture
modes = ["capture"]
optional = true                # binds once the capture mode is timed
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# GOALS

[[goal]]
figure = "die_area_um2"        # the outline at 66% utilization: 891,641 um2 of routed cells and macros at the RTL freeze
max = 1363100                  # over 0.66 is 1,350,971 um2 of core, plus one site and one row of margin on each side
