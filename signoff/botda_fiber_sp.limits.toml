# Alappuzha-BOTDA fiber partition, placed four times: the derivative with two single-port sum banks
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                      # twice the partition's 15,000-cell estimate

[limits]
ir_drop_pct = 1.5                  # partition's share of the 3% per rail; the top holds the other 1.5%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 9.5238              # asynchronous reset bound, one functional period

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 9.5238                 # 105 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.3]

[[goal]]
figure = "bench_updates_per_cycle"    # one read-modify-write every cycle of a window
min = 1.0
