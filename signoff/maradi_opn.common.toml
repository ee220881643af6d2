# The top has about 150,000 cells flat, so every tool gets twice its time.
patience = 2

# cfg_clk has twice core_clk's period and is edge aligned with it, and
# the SDC times the two together both ways (specification, Clocks, modes
# and resets), so paths between them are synchronous and no crossing.
related_clocks = [["core_clk", "cfg_clk"]]

# The partition's views: those of its routed database for sign-off, those of
# its placed database for the early run of the placed top.
[vars]
port_views = "build/opn_port/final/views"

[[mode]]
name = "func"
sdc = ["constraints/maradi_opn.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/maradi_opn.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "opn_port"
lef = "$port_views/opn_port.lef"
gds = "build/opn_port/final/opn_port.gds"
lib = { slow = "$port_views/opn_port_ss.lib", fast = "$port_views/opn_port_ff.lib", typical = "$port_views/opn_port_tt.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and stitched after synthesis"

# Each domain's reset enters a two-stage synchronizer whose flip-flops clear
# asynchronously (specification, Clocks, modes and resets). Scan leaves them out, and shift mode
# is not searched.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core_rst_n clears the two-stage core reset synchronizer asynchronously"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "cfg_rst_n clears the two-stage cfg reset synchronizer asynchronously"

# The register map's words are 32 bits wide at word addresses, and no
# register has a field above bit 7 (interface note, Register block).
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "byte-offset address bits of word registers, and write data above the widest field (ERROR, bits 7:0)"

# The register block answers only OKAY (00) and SLVERR (10) (interface note,
# ports), so bit 0 of each response is always 0.
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only, whose bit 0 is 0"
