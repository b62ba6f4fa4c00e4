// A weak buffer whose wire runs about 265 um to two registers, and a short net that keeps under the slew
// limit: the ECO stage's drivers step must put repeaters on the long wire and leave the short net alone.
module long_wire (input clk, input a, input b, output q_far, output q_near, output q_short);
  wire [3:0] far_net;
  wire short_net;
  BUFx2_ASAP7_75t_R far_driver (.A(a), .Y(far_net[2]));
  DFFHQNx1_ASAP7_75t_R \far_load[0]_reg  (.CLK(clk), .D(far_net[2]), .QN(q_far));
  DFFHQNx1_ASAP7_75t_R \far_load[1]_reg  (.CLK(clk), .D(far_net[2]), .QN(q_near));
  BUFx2_ASAP7_75t_R short_driver (.A(b), .Y(short_net));
  DFFHQNx1_ASAP7_75t_R short_load (.CLK(clk), .D(short_net), .QN(q_short));
endmodule
