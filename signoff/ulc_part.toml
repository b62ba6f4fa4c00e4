# Sign-off of the hardened partition
include = "signoff/ulc_part.limits.toml"
design = "designs/ulc_part.json"
patience = 3

[files]
synth = "build/ulc_part/1_synth.v"
odb = "build/ulc_part/6_final.odb"
gds = "build/ulc_part/6_final.gds"

# Partition budgets: the spine keeps 60% of the period for its side of every spine-facing port,
# and the partial-sum hop splits the period evenly between the two partitions. Spine data arrives no
# earlier than 30 ps after the partition's mean register arrival, since the spine's launching registers
# are clocked that much later (Shishi-ULC design review, row R11), so the spine-facing inputs' minimum
# delay may stand at 30 ps.
[[timing.port]]
name = ["ps_*"]
modes = ["func"]
input_ns = [0.0, 0.4521]
output_ns = [0.0, 0.4521]
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.03, 0.5425]
output_ns = [0.0, 0.5425]
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.03, 5.0]
output_ns = [0.0, 5.0]
against = "mean"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/ulc_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulc_part_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# the spine's Gram SRAMs, for the top-level bench that tests the partition where it stands
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched after it"

# coverage points that no input in functional operation reaches
[[coverage.exclude]]
module = "ulc_part_combiner"
text = ["end else if (total < $signed({2'b11, {(PSUM_BITS-1){1'b0}}})) begin"]
reason = "the most negative real part of one chain's product is 32767 x -2048 - (-32768) x (-2048) = -2^27 + 2^11 (the imaginary part's is -2^27 + 2^12). Eight chains give at least -2^30 + 2^14, which rounds by 8 bits to -2^22 + 2^6 a partition, so the sum of two partitions is at least -2^23 + 2^7 and never falls below the lower 24-bit limit of -2^23. The upper limit is reached, by weights of -32768 on samples of -2048 (run extremes)"

[[coverage.exclude]]
module = "ulc_part_downdate"
text = ["end else if (update) begin"]
reason = "the word buffer's clock gate opens only for a load or an update while scan_en is 0, so a clock with neither comes only in scan shift"

# The partition has no logic that changes in test mode: its clock gates take their test enable from
# scan_en, and its reset arrives synchronously from the spine. scan_mode stays on its ports so that the
# partition's test controls match the top's, and sign-off's modes hold it by case analysis.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no test-mode logic; the port keeps its test controls the same as the top's"
