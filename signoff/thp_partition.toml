include = "signoff/thp_partition.limits.toml"
design = "designs/thp_partition.json"

[files]
synth = "build/flow/thp_partition/1_synth.v"
odb = "build/flow/thp_partition/final.odb"
gds = "build/flow/thp_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/thp_partition.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/thp_partition.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thp_partition.shift.sdc"]

# port budgets, derived from the top floorplan in the specification
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.02, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
input_ns = [0.02, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = "tb/models/fakeram_256x128.v"

[[macro]]
name = "fakeram_256x64"
model = "tb/models/fakeram_256x64.v"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after synthesis"

[[coverage.exclude]]
module = "thp_precoder"
text = ["4'd8: coefficient", "4'd9: coefficient", "4'd10: coefficient", "default: coefficient"]
reason = "the three-MAC schedule ROM issues sources 0 to 4, 11 and 12 only, so the first three fields of the previous word and the unused codes are never selected"
