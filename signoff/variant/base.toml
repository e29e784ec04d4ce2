design = "designs/eider_xbar$grade.json"

[files]
synth = "build/eider_xbar/1_synth.v"
odb = "build/eider_xbar/7_final.odb"
gds = "build/eider_xbar/final.gds"

[power]
workload = "test=workload$period_arg"
