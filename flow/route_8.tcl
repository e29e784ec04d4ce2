# flow/route.tcl on 8 threads in place of 4, for the levels whose detailed
# route is most of their run (the crossbar took 2 h 58 min at 4 threads in
# run F2, with 10 h 18 min of CPU; the top 59 min in run T4). The count stays
# fixed at 8, since the router repeats its result exactly only at one count.
set_thread_count 8
rename set_thread_count set_thread_count_default
proc set_thread_count {count} {}

source flow/route.tcl
