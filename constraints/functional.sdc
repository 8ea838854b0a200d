# Functional modes, read by func_a.sdc and func_b.sdc after they set cal_source

source /opt/signoff/sdc.tcl

set cal_idle [expr {$cal_source eq "clk_sa" ? "clk_sb" : "clk_sa"}]
set idle_gate [expr {$cal_source eq "clk_sa" ? "u_gate_b" : "u_gate_a"}]

# Source clocks
# clk_sa runs at 90 MHz, the speed grade of release 1.3 (specification, Speed grade). A part closed
# at 90 MHz also runs at the 75 MHz of release 1.2.
set sa_period 11.111
create_clock -name clk_sa -period $sa_period [get_ports clk_sa]
create_clock -name clk_sb -period 20.0 [get_ports clk_sb]
create_clock -name hclk -period 20.0 [get_ports hclk]
create_clock -name rc_clk -period 10.0 [get_ports rc_clk]

# Test inputs held off
# Outside scan test scan_mode, scan_en and scan_clk are held low, so the clock_mux2 cells pass hclk
# and rc_clk and the scan_clk gate of the clock mux stays closed.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

# cal_clk
# The mux has settled on cal_source, so the gate of the other source is held closed. The timer
# can't see that through the gate's latch, hence the constant on its output. cal_clk is then
# cal_source behind the NOR and NAND gates that join the gated clocks.
set_case_analysis 0 [get_pins u_clock_mux.$idle_gate.u_cell/GCLK]
set cal_root [get_pins -of_objects [get_cells u_clock_mux.u_clock_or] -filter "direction == output"]
create_generated_clock -name cal_clk -combinational -source [get_ports $cal_source] -master_clock $cal_source $cal_root

# Forwarded clocks
# dec_clk and gd_clk carry cal_clk to the decimators and to the gain and delay receiver, which
# launch the samples and take gd_* on these pins. As generated clocks on the ports they time each
# budget from the edge that the neighbour sees, wherever the tree taps the pin. Budgets from the
# mean register arrival would match that only with both pins tapped exactly at the mean latency.
create_generated_clock -name dec_clk -source $cal_root -master_clock cal_clk -divide_by 1 [get_ports dec_clk]
create_generated_clock -name gd_clk -source $cal_root -master_clock cal_clk -divide_by 1 [get_ports gd_clk]

# Uncertainty: setup 3% of each period, hold 50 ps
set_clock_uncertainty -setup 0.40 [get_clocks clk_sa]
set_clock_uncertainty -setup 0.60 [get_clocks {clk_sb hclk}]
set_clock_uncertainty -setup 0.30 [get_clocks rc_clk]
set_clock_uncertainty -setup $cal_setup_uncertainty [get_clocks {cal_clk dec_clk gd_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]

source [file join [file dirname [info script]] environment.sdc]

# Radar-cube bus, rc_clk
# Output budgets give the receiver's setup as -max and its hold, negated, as -min (forum thread
# "how to write output delay constraints with device setup hold specified").
set rc_clock [at_mean_arrival rc_clk]
set_input_delay {*}$rc_clock -max 5.0 [get_ports rc_in*]
set_input_delay {*}$rc_clock -min 0.8 [get_ports rc_in*]
set_output_delay {*}$rc_clock -max 4.5 [get_ports rc_out*]
set_output_delay {*}$rc_clock -min -0.2 [get_ports rc_out*]

# Decimator samples, dec_clk
set samples [get_ports {dec_valid dec_sof dec_i* dec_q*}]
set_input_delay -clock dec_clk -max 6.0 $samples
set_input_delay -clock dec_clk -min 0.5 $samples

# Gain and delay, gd_clk
set gd_outputs [get_ports {gd_valid gd_data*}]
set_output_delay -clock gd_clk -max 6.5 $gd_outputs
set_output_delay -clock gd_clk -min -0.3 $gd_outputs
set_input_delay -clock gd_clk -max [expr {0.5 * $cal_period}] [get_ports gd_ready]
set_input_delay -clock gd_clk -min 0.0 [get_ports gd_ready]

# AHB-Lite, hclk
set hclk_clock [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_input_delay {*}$hclk_clock -max 9.0 $ahb_inputs
set_input_delay {*}$hclk_clock -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$hclk_clock -max 10.0 $ahb_outputs
set_output_delay {*}$hclk_clock -min -0.3 $ahb_outputs

# hresetn is released synchronously to hclk by the fabric. Its fall comes at any time and is taken
# by one flop and by the configuration's clock gate, so the budget times its rise.
set_input_delay {*}$hclk_clock -max 10.0 [get_ports hresetn]
set_input_delay {*}$hclk_clock -min 0.0 [get_ports hresetn]

# Scan ports
# Outside shift, scan_in reaches only the idle scan inputs of the first flops and scan_out shows
# the last flop of each chain. Every chain begins and ends on a cal_clk flop, so both ports are
# timed against cal_clk at half its period.
set cal_clock [at_mean_arrival cal_clk]
set_input_delay {*}$cal_clock -max [expr {0.5 * $cal_period}] [get_ports scan_in*]
set_input_delay {*}$cal_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$cal_clock -max [expr {0.5 * $cal_period}] [get_ports scan_out*]
set_output_delay {*}$cal_clock -min 0.0 [get_ports scan_out*]

# Chains across clock trees
# A chain passes from one clock tree to another through a lockup latch. Outside shift these paths
# carry nothing, since scan_en is low, so they are bounded to one rc_clk period, the shortest,
# without a hold check. The latches exist once the chains are stitched.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
    set_max_delay -ignore_clock_latency 10.0 -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
}

# Asynchronous inputs
# cal_clk_sel and cal_rst_n meet two-flop synchronizers first. They are bounded to one clk_sa
# period so that every synchronizer sees a change within one of its cycles, and have no hold check.
set_max_delay -ignore_clock_latency $sa_period -from [get_ports {cal_clk_sel cal_rst_n}]
set_false_path -hold -from [get_ports {cal_clk_sel cal_rst_n}]

# Clock mux handshake
# The cross-coupled enables and the request cross between clk_sa and clk_sb through two-flop
# synchronizers. Each is bounded to one period of the receiving clock, without a hold check.
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks clk_sa] -to [get_clocks clk_sb]
set_max_delay -ignore_clock_latency $sa_period -from [get_clocks clk_sb] -to [get_clocks clk_sa]
set_false_path -hold -from [get_clocks clk_sa] -to [get_clocks clk_sb]
set_false_path -hold -from [get_clocks clk_sb] -to [get_clocks clk_sa]

# Clock request into cal_clk
# clk_req_b is synchronized into cal_clk to abort the frame in flight. It crosses only when
# cal_clk runs on clk_sb, and is bounded to one cal_clk period without a hold check.
set_max_delay -ignore_clock_latency $cal_period -from [get_clocks $cal_idle] -to [get_clocks cal_clk]
set_false_path -hold -from [get_clocks $cal_idle] -to [get_clocks cal_clk]

# AHB handshakes, configuration and status
# Requests and acknowledges cross as four-phase handshakes through two-flop synchronizers, and
# the address and read data that they carry are held until acknowledged. The configuration is
# static while the core uses it. core_busy and the core reset meet synchronizers. Every
# path is bounded to one period of the receiving clock, without a hold check.
set_max_delay -ignore_clock_latency $cal_period -from [get_clocks hclk] -to [get_clocks cal_clk]
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks cal_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks cal_clk]
set_false_path -hold -from [get_clocks cal_clk] -to [get_clocks hclk]
