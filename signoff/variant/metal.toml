design = "designs/eider_xbar$grade-eco.json"

[files]
synth = "build/eider_xbar_metal/1_synth.v"
odb = "build/eider_xbar_metal/7_final.odb"
gds = "build/eider_xbar_metal/final.gds"

# A metal-only change: spare cells of the base are wired by V1 and M2 to M7
# alone, so every cell, its place and the M1 layer stay as the base has them.
[frozen]
start = "build/eider_xbar/7_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1"]

[power]
workload = "test=workload,revision=eco$period_arg"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
