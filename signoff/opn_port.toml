include = "signoff/opn_port.limits.toml"
design = "designs/opn_port.json"

[files]
synth = "build/opn_port/synth/opn_port.v"
odb = "build/opn_port/final/opn_port.odb"
gds = "build/opn_port/final/opn_port.gds"

[[mode]]
name = "func"
sdc = ["constraints/opn_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/opn_port.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and stitched after synthesis"
