# Sign-off of the hardened partition
include = "signoff/ulc_part.limits.toml"
design = "designs/ulc_part.json"
patience = 3

[files]
synth = "build/ulc_part/1_synth.v"
odb = "build/ulc_part/6_final.odb"
gds = "build/ulc_part/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ulc_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulc_part_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched after it"
