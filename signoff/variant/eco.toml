design = "designs/eider_xbar$grade-eco.json"

[files]
synth = "build/eider_xbar_eco/1_synth.v"
odb = "build/eider_xbar_eco/7_final.odb"
gds = "build/eider_xbar_eco/final.gds"

# The all-layer revision starts from the base top's final database: the
# metal-only revision's wiring of the base's spares, with Vt swaps on the
# allocator's failing paths (flow/eider_xbar_eco/settings.mk). Its flags are
# spare flops of the base, so the tree keeps its sinks.
[frozen]
start = "build/eider_xbar/7_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

[power]
workload = "test=workload,revision=eco$period_arg"

# at most 300 top-level cells added or moved
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0
