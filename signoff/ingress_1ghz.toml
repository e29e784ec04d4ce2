include = ["signoff/ingress_1ghz.limits.toml", "signoff/ingress.sources.toml", "signoff/ingress.common.toml"]
design = "designs/ingress_1ghz.json"

[[mode]]
name = "func"
sdc = ["constraints/ingress_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ingress_1ghz.sdc"]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# the workload runs at the period of this grade
[power]
workload = "test=workload,period_ns=1.0"
