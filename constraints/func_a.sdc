# Functional mode A: cal_clk runs on clk_sa (75 MHz)

set cal_source clk_sa
set cal_period 13.333
set cal_setup_uncertainty 0.40

source [file join [file dirname [info script]] functional.sdc]
