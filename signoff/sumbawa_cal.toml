# Sign-off of sumbawa_cal, the flat top level

include = "signoff/sumbawa_cal.limits.toml"
design = "design.json"

# A layout kept apart from the working build can be judged with -D layout=FOLDER.
[vars]
layout = "build/final"

[files]
synth = "build/synth/sumbawa_cal.v"
def = "$layout/sumbawa_cal.def"
gds = "$layout/sumbawa_cal.gds"

# Modes, all from one routed database

[[mode]]
name = "func_a"
sdc = ["constraints/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan capture, the project's own test mode: scan_clk at every clock root as in shift, with
# scan_en timed as an input of scan_clk

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Forwarded clocks
# dec_clk and gd_clk are cal_clk at the decimator and gain/delay pins, with its uncertainty.

[[timing.clock]]
name = ["dec_clk", "gd_clk"]
modes = ["func_a"]
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = ["dec_clk", "gd_clk"]
modes = ["func_b"]
uncertainty_ns = [0.05, 0.60]

# Clocks of capture, with shift's periods and uncertainties

[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

[[timing.clock]]
name = "clk_sa"
modes = ["capture"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "clk_sb"
modes = ["capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = ["dec_clk", "gd_clk"]
modes = ["capture"]
uncertainty_ns = [0.05, 1.20]

# SRAMs
# The layout reads a copy of their LEF that gives each input an antenna gate area.

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/wmask0*", "*u_macro/addr1*"]
reason = """The SRAMs' Liberty limits address and mask slews to 0.04 ns, which no cell of the kit \
meets. These pins are held to the SDC's design-wide 0.5 ns, the limit that the same Liberty gives \
the macros' other inputs."""

# Asynchronous inputs and crossings

[[crossing]]
scheme = "synchroniser"
from = ["cal_clk_sel"]
reason = "The clock select is asynchronous and enters the clock mux through a two-flop synchronizer in clk_sa."

[[crossing]]
scheme = "reset"
from = ["cal_rst_n"]
reason = "The core reset is asserted asynchronously and released through reset synchronizers in clk_sb and cal_clk, and reaches the clk_sa side of the clock mux through a four-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.en_a*", "u_clock_mux.en_b*", "u_clock_mux.req*"]
to = ["u_clock_mux.*"]
reason = "The clock mux's cross-coupled enables and its request cross between clk_sa and clk_sb through two-flop synchronizers."

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.req*"]
reason = "clk_req_b changes only at a clock switch and is synchronized into cal_clk, where a change aborts the frame in flight."

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_h*", "u_ahb.ack_c*"]
reason = "The AHB read and restart requests cross as a four-phase handshake, each side through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_ahb.addr_h*", "u_ahb.restart_h*", "u_ahb.data_c*"]
reason = "Address, restart flag and read data are held while the handshake that carries them is high, and are taken under its synchronized request or acknowledge."

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.enable*"]
reason = "CTRL.ENABLE reaches cal_clk through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.stop_toggle*", "u_ahb.stop_done_c*"]
reason = "Each fall of ENABLE sends a toggle to cal_clk, which the core returns to hclk once it is idle, each way through a two-flop synchronizer."

[[crossing]]
scheme = "static"
from = ["u_ahb.cfg_*"]
reason = "The configuration registers take writes only while ENABLE is low, STATUS.busy is low in hclk and the core has returned the last fall of ENABLE, which it does only once it has seen ENABLE low for two cycles and is idle. A frame that starts just before ENABLE falls therefore never sees a write, so the registers are static whenever the core uses them. The bench run test=enable_fall places a dec_sof and a write in every cycle around a fall."

[[crossing]]
scheme = "synchroniser"
from = ["u_frame.core_busy*"]
reason = "core_busy is a register of frame control and reaches hclk through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.*"]
reason = "The core reset state reaches hclk through a two-flop synchronizer, which refuses writes and core accesses while the core is in reset."

# Coverage: branches that no input reaches

[[coverage.exclude]]
module = "ahb_regs"
text = ["default: begin", "default: ;"]
reason = "Every state of the slave and every configuration word has its own case item, so the defaults of the two case statements are never taken."

[[coverage.exclude]]
module = "frame_ctrl"
text = ["default: stat_data <= 32'd0;"]
reason = "The slave forwards only STATUS and the counters at 0x0028 to 0x003C to the core, and each of those words has its own case item."

[[coverage.exclude]]
module = "rls_engine"
text = ["weight <= (rx_noise == 16'd0) ? 16'd1 : rx_noise;"]
reason = "The despreader never gives a noise weight below R_MIN, and R_MIN is stored as 1 when 0 is written, so the guard against a zero weight is never taken."

# Scan, stitched after global placement

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain ones after the floorplan, and the chains and their lockup latches are stitched after global placement."

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "Lockup latches join chain segments that run on different clock trees."

# Bus inputs that the slave does not need

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]",
         "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]",
         "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = """The slave takes single word transfers and has no protection, so HBURST and HPROT are not \
read, HTRANS[0] (SEQ against NONSEQ) makes no difference, and no register is wider than 16 bits."""

# Power
# The solver feeds each supply net over its block pins. Those are the met5 strap ends on the west
# and east die edges, where the chip's ring meets the grid, so no other sources are given.

# The workload runs clk_sa at the speed grade's 11.111 ns, so that the activity is that of 90 MHz.
# The other runs of the testbench keep its 13.333 ns, which checks the same cycles.
[power]
workload = "test=workload +period_ns=11.111"

# Speed grade of release 1.3: clk_sa, and cal_clk in func_a, at 90 MHz. The limits allow 75 MHz.

[[goal]]
figure = "period_ns"
max = 11.111

# Workload power at the 90 MHz period: release 1.2's 67.5 mW of cells scaled to 90 MHz, the
# 32 mW SRAM allowance and 5 mW for the sizes that the grade adds.

[[goal]]
figure = "power_mw"
max = 118.0

# Clock slew at tt with a margin under the 150 ps limit, which an rc_clk leaf reached in release 1.2.

[[goal]]
figure = "clock_slew_ps"
max = 140.0
