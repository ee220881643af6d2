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

# PORT BUDGETS
# The partition's budgets follow from the top's, as the partition's SDC derives them.
[[timing.port]]
name = ["copy_value*", "copy_tag*", "copy_dest*"]
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["copy_valid*"]
modes = ["func"]
input_ns = [0.0, 0.630]

[[timing.port]]
name = ["credit_return*"]
modes = ["func"]
output_ns = [0.0, 0.680]

[[timing.port]]
name = ["link_in_*", "land_credit*"]
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["link_out_*"]
modes = ["func"]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["land_valid*", "land_tag*", "land_value*", "busy", "dest_error"]
modes = ["func"]
output_ns = [0.0, 0.740]

[[timing.port]]
name = ["reset_n", "cluster_id*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
