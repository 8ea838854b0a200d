# Sumbawa-CAL: the specification's limits for the top level

kind = "block"
kit = "sky130hd"
cells = 80000                  # ceiling: twice the planned 40,000 cells

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "met5"             # signals on met1 to met5
top_supply_layer = "met5"      # grid on met4 and met5

[power]                        # SRAM power assumed for IR analysis
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# Clocks: setup uncertainty 3% of each period, hold 50 ps

[[timing.clock]]
name = "clk_sa"                # the clock mux's own flops run on it in shift too
modes = ["func_a", "func_b", "shift"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "clk_sb"
modes = ["func_a", "func_b", "shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = "cal_clk"
modes = ["func_a"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "cal_clk"
modes = ["func_b"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = "hclk"
modes = ["func_a", "func_b"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = "rc_clk"
modes = ["func_a", "func_b"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# Port budgets, in the receiver's terms: an output's hold is a negative minimum delay

[[timing.port]]
name = ["rc_in*"]              # radar-cube write bus, west, on rc_clk
modes = ["func_a", "func_b"]
input_ns = [0.8, 5.0]

[[timing.port]]
name = ["rc_out*"]             # radar-cube write bus, east, on rc_clk
modes = ["func_a", "func_b"]
output_ns = [-0.2, 4.5]

[[timing.port]]
name = ["dec_*"]               # decimator samples, north, on the selected sample clock
modes = ["func_a", "func_b"]
input_ns = [0.5, 6.0]

[[timing.port]]
name = ["gd_valid", "gd_data*"] # gain and delay, south, on cal_clk
modes = ["func_a", "func_b"]
output_ns = [-0.3, 6.5]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready"]
modes = ["func_a", "func_b"]   # AHB-Lite inputs, south, on hclk
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp"]
modes = ["func_a", "func_b"]   # AHB-Lite outputs, south, on hclk
output_ns = [-0.3, 10.0]

[[timing.port]]
name = "*"                     # every other port, every mode: half the period each side
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# RLS update time after a frame's last chirp: 3,400 cycles on three lanes,
# 2,700 on four and 2,000 on six, which is 600 + 8,400 / lanes in each case
[[goal]]
figure = "update_cycles_over_budget"
value = "bench_max_update_cycles - (600 + 8400 / bench_rls_lanes)"
max = 0

[[goal]]
figure = "bench_rls_lanes"
min = 3
max = 6

# Outline, frozen with the RTL: a 2:1 die at 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3362000
