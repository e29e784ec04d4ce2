include = ["signoff/crossbar.limits.toml", "signoff/crossbar.sources.toml", "signoff/crossbar.common.toml"]
design = "designs/crossbar.json"

[[mode]]
name = "func"
sdc = ["constraints/crossbar.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crossbar.sdc"]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
