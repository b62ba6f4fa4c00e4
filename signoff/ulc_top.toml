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

# coverage points that no input in functional operation reaches
[[coverage.exclude]]
module = "ulc_part_combiner"
text = ["end else if (total < $signed({2'b11, {(PSUM_BITS-1){1'b0}}})) begin"]
reason = "the most negative real part of one chain's product is 32767 x -2048 - (-32768) x (-2048) = -2^27 + 2^11 (the imaginary part's is -2^27 + 2^12). Eight chains give at least -2^30 + 2^14, which rounds by 8 bits to -2^22 + 2^6 a partition, so the sum of two partitions is at least -2^23 + 2^7 and never falls below the lower 24-bit limit of -2^23. The upper limit is reached, by weights of -32768 on samples of -2048 (run extremes)"

[[coverage.exclude]]
module = "ulc_part_downdate"
text = ["end else if (update) begin"]
reason = "the word buffer's clock gate opens only for a load or an update while scan_en is 0, so a clock with neither comes only in scan shift"

[[coverage.exclude]]
module = "ulc_detector"
text = ["assign clips_next[l] = (clips_read == '1) ? clips_read : clips_read + CLIP_BITS'(sum_clip[l]);"]
reason = "a chain has one sample a subcarrier and a symbol at most 3,456 subcarriers, so its clip count never reaches the saturation value 4,095"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_status_receive.acknowledge_reg", "u_ctrl.u_status_send.request_reg", "u_ctrl.u_threshold_receive.acknowledge_reg", "u_ctrl.u_threshold_send.request_reg"]
reason = "request and acknowledge of the threshold and status handshakes between clk and ring_clk, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ctrl.ring_rst_reg", "u_reset.core_rst_reg"]
reason = "each domain learns of the other's reset through a synchronizer, as the specification's Resets section states"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_threshold_send.hold[*]_reg", "u_ctrl.u_status_send.hold[*]_reg"]
reason = "handshake data held by the sender until acknowledged and loaded by the receiver only on its synchronized request"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan data reaches the partitions' scan flops, which take it only while shifting; scan_en is 0 in this mode"
