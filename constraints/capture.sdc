# Scan capture: scan_clk at the cal_clk, hclk and rc_clk roots, scan_en timed

source /opt/signoff/sdc.tcl

# Clocks
# clk_sa and clk_sb run as in shift, for the clock mux's own flops, which are on no chain.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set sa_period 11.111
create_clock -name clk_sa -period $sa_period [get_ports clk_sa]
create_clock -name clk_sb -period 20.0 [get_ports clk_sb]

# Capture
# scan_mode selects scan_clk at the three clock roots and closes both source gates of the clock
# mux, as in shift. scan_en is left free and timed as an input, so that every scan flop is timed
# through D for the capture edge and through SCD for the shift edges on either side of it, and
# scan_en itself through its tree to every SCE pin.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_pins u_clock_mux.u_gate_a.u_cell/GCLK]
set_case_analysis 0 [get_pins u_clock_mux.u_gate_b.u_cell/GCLK]

# Forwarded clocks
# dec_clk and gd_clk carry scan_clk during capture.
set cal_root [get_pins -of_objects [get_cells u_clock_mux.u_clock_or] -filter "direction == output"]
create_generated_clock -name dec_clk -source $cal_root -master_clock scan_clk -divide_by 1 [get_ports dec_clk]
create_generated_clock -name gd_clk -source $cal_root -master_clock scan_clk -divide_by 1 [get_ports gd_clk]

# Uncertainty: setup 3% of each period, hold 50 ps
set_clock_uncertainty -setup 1.20 [get_clocks {scan_clk dec_clk gd_clk}]
set_clock_uncertainty -setup 0.40 [get_clocks clk_sa]
set_clock_uncertainty -setup 0.60 [get_clocks clk_sb]
set_clock_uncertainty -hold 0.05 [all_clocks]

source [file join [file dirname [info script]] environment.sdc]

# Ports, half the scan_clk period each side, as in shift
set scan_clock [at_mean_arrival scan_clk]
set inputs [get_ports {scan_in* rc_in* dec_valid dec_sof dec_i* dec_q* gd_ready hresetn}]
set inputs [concat $inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]]
set_input_delay {*}$scan_clock -max 20.0 $inputs
set_input_delay {*}$scan_clock -min 0.0 $inputs
set outputs [get_ports {scan_out* rc_out* gd_valid gd_data* hrdata* hreadyout hresp}]
set_output_delay {*}$scan_clock -max 20.0 $outputs
set_output_delay {*}$scan_clock -min 0.0 $outputs

# Scan enable
# The tester changes scan_en once after the last load edge and once after the capture edge, from
# the same timing set as the other inputs, so it has their budgets.
set_input_delay {*}$scan_clock -max 20.0 [get_ports scan_en]
set_input_delay {*}$scan_clock -min 0.0 [get_ports scan_en]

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
# clk_req_b reaches the core's synchronizer, on scan_clk during capture, and is bounded to one
# scan_clk period without a hold check.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_sa] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk_sa] -to [get_clocks scan_clk]
