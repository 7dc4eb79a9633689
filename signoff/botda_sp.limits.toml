# Alappuzha-BOTDA top level: the derivative strip with four single-port partitions and the spine
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                      # twice the spine's 16,000-cell estimate

[limits]
ir_drop_pct = 1.5                  # top's share of the 3% per rail; the partition holds the other 1.5%

[routing]
top_layer = "TopMetal2"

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

[[timing.port]]
name = ["adc*"]                    # capture block abuts the south edge
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]    # packet fabric on the north edge
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["*"]                       # scan and test ports, and every port in shift
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_fit_cycles_per_bin"   # fitter throughput, one bin per 8 cycles
max = 8.0
