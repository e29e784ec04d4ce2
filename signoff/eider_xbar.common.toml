[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# each partition as its own run at the same grade judged it
[[macro]]
name = "ingress"
lef = "build/ingress/abstract/ingress.lef"
gds = "build/ingress/final.gds"
report = "build/signoff/ingress$grade/report.json"
lib = { slow = "build/ingress/abstract/ingress_SS.lib", typical = "build/ingress/abstract/ingress_TT.lib", fast = "build/ingress/abstract/ingress_FF.lib" }

[[macro]]
name = "crossbar"
lef = "build/crossbar/abstract/crossbar.lef"
gds = "build/crossbar/final.gds"
report = "build/signoff/crossbar$grade/report.json"
lib = { slow = "build/crossbar/abstract/crossbar_SS.lib", typical = "build/crossbar/abstract/crossbar_TT.lib", fast = "build/crossbar/abstract/crossbar_FF.lib" }

# Each partition takes the raw core reset at its rst_n pin and releases it
# through a two-stage synchroniser of its own, which its own run judges
# (crossings passes in the ingress and crossbar runs). The top sees no
# further than the pin, so these five ends are listed here, ahead of the
# top's own synchroniser.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_crossbar.rst_n", "u_ingress0.rst_n", "u_ingress1.rst_n", "u_ingress2.rst_n", "u_ingress3.rst_n"]
modes = ["func"]
reason = "raw core reset into a partition's rst_n pin, released by the partition's own two-stage synchroniser"

# both resets are pins, each synchronised in its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, released through a two-stage synchroniser"

# The raw AXI reset also gates the slave's handshakes as it falls, so that no
# transfer is taken in the two aclk cycles before the synchronised reset
# reaches the slave. Through write_open and read_ready it enters the next
# state of these registers, and release is taken by the synchroniser alone.
[[crossing]]
scheme = "other"
from = ["aresetn"]
to = ["u_axi_lite_slave.address_held_q", "u_axi_lite_slave.data_held_q",
      "u_axi_lite_slave.bvalid_q", "u_axi_lite_slave.bresp_q",
      "u_axi_lite_slave.rvalid_q", "u_axi_lite_slave.rresp_q",
      "u_axi_lite_slave.port_enable_q", "u_axi_lite_slave.clear_q",
      "u_axi_lite_slave.awaddr_q", "u_axi_lite_slave.wdata_q",
      "u_axi_lite_slave.wstrb_q", "u_axi_lite_slave.rdata_q"]
modes = ["func"]
reason = "raw AXI reset pin in the AXI4-Lite slave's handshake and state registers (write_open, read_ready), which block every transfer as the reset falls; release goes through the two-stage synchroniser u_axi_reset"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
modes = ["func"]
reason = "asynchronous AXI reset pin, released through the two-stage synchroniser u_axi_reset"

# Chains 0 to 19 are the partitions' own and are wired in the RTL, so only the
# top's four chains are rewired by the flow.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in[20]", "scan_in[21]", "scan_in[22]", "scan_in[23]",
         "scan_out[20]", "scan_out[21]", "scan_out[22]", "scan_out[23]"]
stage = "layout"
reason = "the top's flops become scan flops at the floorplan, and its chains 20 to 23 are stitched after global placement"

# AXI4-Lite register bus (doc/interface.rst, section AXI4-Lite): address
# bits [1:0] are ignored, the RW registers are 8 bits wide, so only wstrb[0]
# and wdata[7:0] are read, and responses are OKAY (0b00) or SLVERR (0b10),
# whose low bit is always 0.
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
         "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_wdata[8]", "s_axi_wdata[9]",
         "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]",
         "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
         "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]",
         "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
         "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "word-aligned 8-bit registers: byte offsets, upper strobes and upper data bits are not read"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY (00) or SLVERR (10) only, so bit 0 is always 0"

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
