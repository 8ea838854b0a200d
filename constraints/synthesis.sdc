# Synthesis target: func_a with a setup margin on cal_clk
# Synthesis spends every path's spare time on area, and it can't see the scan flops, the clock
# tree or the derates that layout adds. The margin keeps about a nanosecond of that time for
# them and for a faster speed grade, which a 16-bit phase accumulator built as a ripple of full
# adders had used up.

set cal_source clk_sa
set cal_period 11.111
set cal_setup_uncertainty 1.40

source [file join [file dirname [info script]] functional.sdc]
