include = ["signoff/ingress.limits.toml", "signoff/ingress.sources.toml", "signoff/ingress.common.toml"]
design = "designs/ingress.json"

[[mode]]
name = "func"
sdc = ["constraints/ingress.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ingress.sdc"]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
