include = ["signoff/eider_xbar.limits.toml", "signoff/variant/$variant.toml", "signoff/eider_xbar.common.toml"]
name = "eider_xbar-$variant"
patience = 4
related_clocks = [["clk", "aclk"]]

[vars]
variant = "base"
grade = ""
period_arg = ""

[[mode]]
name = "func"
sdc = ["constraints/eider_xbar.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eider_xbar.sdc"]
