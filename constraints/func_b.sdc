# Functional mode B: cal_clk runs on clk_sb (50 MHz)

set cal_source clk_sb
set cal_period 20.0
set cal_setup_uncertainty 0.60

source [file join [file dirname [info script]] functional.sdc]
