# vendace: limits from the specification (revision A; revision B includes them too)

kind = "block"
kit = "ihp-sg13g2"

# planned size 31,000 cells; the ceiling is twice that
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, functional
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.8
uncertainty_ns = [0.05, 0.264]

# bus clock, functional
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz on both clocks
[[timing.clock]]
name = ["core_clk", "hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# raw streams from the adjacent deserializers
[[timing.port]]
name = ["r_raw_*", "phi_raw_*"]
modes = ["func"]
input_ns = [0.0, 3.4]

# space points; sp_ready gets the same budget outside the block
[[timing.port]]
name = ["sp_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# AHB-Lite against hclk; hresetn is released synchronously to hclk
[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# scan ports in both modes: a quarter of the period outside
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# every port in shift: a quarter of the 40 ns period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# on-chip neighbours drive and load every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# sustained workload: one event every 256 cycles with 256 pair tests per lane, at LANES = 6
[[goal]]
figure = "bench_event_cycles"
max = 256

[[goal]]
figure = "bench_pair_tests_per_event"
min = 1536

# outline fixed at RTL freeze: 1.3:1 at 52% starting utilization, die 2,456.64 x 1,890.00 um
[[goal]]
figure = "die_area_um2"
max = 4643050
