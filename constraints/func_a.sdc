# Functional mode A: cal_clk runs on clk_sa (90 MHz, the speed grade of release 1.3)

set cal_source clk_sa
set cal_period 11.111
set cal_setup_uncertainty 0.40

source [file join [file dirname [info script]] functional.sdc]
