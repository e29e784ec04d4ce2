design = "designs/eider_xbar$grade-eco.json"

[files]
synth = "build/eider_xbar_eco/1_synth.v"
odb = "build/eider_xbar_eco/7_final.odb"
gds = "build/eider_xbar_eco/final.gds"

# The ECO starts from the base top's final database. The eight flags are
# new sinks of the leaves of their inputs' hit0 registers.
[frozen]
start = "build/eider_xbar/7_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_allocator.g_input*.u_input.won*"]
reason = "the flags join existing clock leaves as new sinks"

[power]
workload = "test=workload,revision=eco$period_arg"

# at most 300 top-level cells added or moved
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0
