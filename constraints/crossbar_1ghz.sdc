# crossbar at the 1.0 GHz speed grade: the constraints of crossbar.sdc with a
# 1000 ps core clock (and a 2000 ps aclk at the top). The layout is built to
# these, and signed off under both grades.
set clk_period 1000
source [file join [file dirname [info script]] crossbar.sdc]
unset clk_period
