include = ["signoff/eider_xbar_1ghz.limits.toml", "signoff/variant/$variant.toml", "signoff/eider_xbar.common.toml"]
name = "eider_xbar_1ghz-$variant"
patience = 4
related_clocks = [["clk", "aclk"]]

# the bench and the workload run at the period of this grade
[vars]
variant = "base"
grade = "_1ghz"
period_arg = ",period_ns=1.0"

[[mode]]
name = "func"
sdc = ["constraints/eider_xbar_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eider_xbar_1ghz.sdc"]
