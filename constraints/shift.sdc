# Scan shift: scan_clk at the cal_clk, hclk and rc_clk roots

source /opt/signoff/sdc.tcl

# Clocks
# clk_sa and clk_sb keep running during shift for the clock mux's own flops, which are on no chain.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set sa_period 11.111
create_clock -name clk_sa -period $sa_period [get_ports clk_sa]
create_clock -name clk_sb -period 20.0 [get_ports clk_sb]

# Shift
# scan_mode selects scan_clk at the three clock roots and scan_en holds every chain in shift.
# scan_mode also closes both source gates of the clock mux. The timer can't see that through the
# gates' latches, hence the constants on their outputs: only scan_clk reaches cal_clk.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_pins u_clock_mux.u_gate_a.u_cell/GCLK]
set_case_analysis 0 [get_pins u_clock_mux.u_gate_b.u_cell/GCLK]

# Forwarded clocks
# dec_clk and gd_clk carry scan_clk during shift.
set cal_root [get_pins -of_objects [get_cells u_clock_mux.u_clock_or] -filter "direction == output"]
create_generated_clock -name dec_clk -source $cal_root -master_clock scan_clk -divide_by 1 [get_ports dec_clk]
create_generated_clock -name gd_clk -source $cal_root -master_clock scan_clk -divide_by 1 [get_ports gd_clk]

# Uncertainty: setup 3% of each period, hold 50 ps
set_clock_uncertainty -setup 1.20 [get_clocks {scan_clk dec_clk gd_clk}]
set_clock_uncertainty -setup 0.40 [get_clocks clk_sa]
set_clock_uncertainty -setup 0.60 [get_clocks clk_sb]
set_clock_uncertainty -hold 0.05 [all_clocks]

source [file join [file dirname [info script]] environment.sdc]

# Ports, half the scan_clk period each side
set scan_clock [at_mean_arrival scan_clk]
set inputs [get_ports {scan_in* rc_in* dec_valid dec_sof dec_i* dec_q* gd_ready hresetn}]
set inputs [concat $inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]]
set_input_delay {*}$scan_clock -max 20.0 $inputs
set_input_delay {*}$scan_clock -min 0.0 $inputs
set outputs [get_ports {scan_out* rc_out* gd_valid gd_data* hrdata* hreadyout hresp}]
set_output_delay {*}$scan_clock -max 20.0 $outputs
set_output_delay {*}$scan_clock -min 0.0 $outputs

# Functional inputs of the scan flops
# In shift scan_en is high at every scan flop's SCE, so the flop takes SCD and never D. The
# library's hold check on D has no condition on SCE, and would otherwise ask for hold buffers on
# functional paths, so hold from registers to D is not checked in this mode. Setup to D stays
# checked, and so does hold from the ports, which keep their budgets. The scan shift simulation
# asserts that scan_en is high at every shift edge. The same holds for the data enable DE of the
# flops that have one. The scan flops exist once the floorplan has swapped them in.
set scan_flops [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdf* || ref_name =~ sky130_fd_sc_hd__sedf*"]
if {[llength $scan_flops]} {
    set_false_path -hold -from [all_registers] -to [get_pins -of_objects $scan_flops -filter "name == D || name == DE"]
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

# Clock request into the core
# clk_req_b reaches the core's synchronizer, on scan_clk during shift, and is bounded to one
# scan_clk period without a hold check.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_sa] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk_sa] -to [get_clocks scan_clk]
