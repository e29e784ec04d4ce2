include = ["signoff/eider_xbar.limits.toml", "signoff/variant/$variant.toml"]
name = "eider_xbar-$variant"
patience = 4
related_clocks = [["clk", "aclk"]]

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/eider_xbar.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eider_xbar.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "ingress"
lef = "build/ingress/abstract/ingress.lef"
gds = "build/ingress/final.gds"
lib = { slow = "build/ingress/abstract/ingress_SS.lib", typical = "build/ingress/abstract/ingress_TT.lib", fast = "build/ingress/abstract/ingress_FF.lib" }

[[macro]]
name = "crossbar"
lef = "build/crossbar/abstract/crossbar.lef"
gds = "build/crossbar/final.gds"
lib = { slow = "build/crossbar/abstract/crossbar_SS.lib", typical = "build/crossbar/abstract/crossbar_TT.lib", fast = "build/crossbar/abstract/crossbar_FF.lib" }

# both resets are pins, each synchronised in its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, released through a two-stage synchroniser"

# The raw AXI reset also blocks the handshakes as it falls, so that no write
# lands in the two aclk cycles before the synchronised reset takes the slave.
# Release is taken by the synchroniser alone.
[[crossing]]
scheme = "other"
from = ["aresetn"]
modes = ["func"]
reason = "raw pin gates AXI4-Lite accepts at assertion only; release through a two-stage synchroniser"

# Chains 0 to 19 are the partitions' own and are wired in the RTL, so only the
# top's four chains are rewired by the flow.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in[20]", "scan_in[21]", "scan_in[22]", "scan_in[23]",
         "scan_out[20]", "scan_out[21]", "scan_out[22]", "scan_out[23]"]
stage = "layout"
reason = "the top's flops become scan flops at the floorplan, and its chains 20 to 23 are stitched after global placement"

[power]
workload = "test=workload"

# scan ports are timed in shift only
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

# the tester holds the functional ports in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

# every pin faces a neighbour's repeater or register about 20 um away
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# die outline at RTL freeze, 483.84 x 166.86 um
[[goal]]
figure = "die_area_um2"
max = 80733.54
