# Sign-off of the top level: spine and four partition copies
include = "signoff/ulc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ulc_top/1_synth.v"
odb = "build/ulc_top/6_final.odb"
gds = "build/ulc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ulc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulc_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "ulc_part"
lef = "build/ulc_part_abstract/ulc_part.lef"
gds = "build/ulc_part/6_final.gds"
lib = { slow = "build/ulc_part_abstract/ulc_part_SS.lib", typical = "build/ulc_part_abstract/ulc_part_TT.lib", fast = "build/ulc_part_abstract/ulc_part_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched after it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a reset synchronizer in their own clock"
