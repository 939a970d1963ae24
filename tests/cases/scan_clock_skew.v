// One stitched scan chain whose middle flop sits on a deeper clock leaf
// The middle flop's clock passes six buffers more than its neighbours' clock. In a simulation without delays its
// clock edge therefore comes six cell models after theirs, later than its predecessor's output changes. The chain
// is correct: it shifts three flops, output inverted.
module scan_skew_case (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire leaf_a;
 wire branch_0;
 wire branch_1;
 wire branch_2;
 wire branch_3;
 wire branch_4;
 wire leaf_b;
 wire stage_a_qn;
 wire stage_b_qn;
 wire stage_c_qn;

 // clock tree: stage_a and stage_c on the root buffer, stage_b six buffers below it
 BUFx4_ASAP7_75t_SL root_buffer (.A(clk),
    .Y(leaf_a));
 BUFx4_ASAP7_75t_SL branch_buffer_0 (.A(leaf_a),
    .Y(branch_0));
 BUFx4_ASAP7_75t_SL branch_buffer_1 (.A(branch_0),
    .Y(branch_1));
 BUFx4_ASAP7_75t_SL branch_buffer_2 (.A(branch_1),
    .Y(branch_2));
 BUFx4_ASAP7_75t_SL branch_buffer_3 (.A(branch_2),
    .Y(branch_3));
 BUFx4_ASAP7_75t_SL branch_buffer_4 (.A(branch_3),
    .Y(branch_4));
 BUFx4_ASAP7_75t_SL leaf_buffer (.A(branch_4),
    .Y(leaf_b));
 SDFHx1_ASAP7_75t_L stage_a (.CLK(leaf_a),
    .QN(stage_a_qn),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L stage_b (.CLK(leaf_b),
    .QN(stage_b_qn),
    .D(1'b0),
    .SE(scan_en),
    .SI(stage_a_qn));
 SDFHx1_ASAP7_75t_L stage_c (.CLK(leaf_a),
    .QN(stage_c_qn),
    .D(1'b0),
    .SE(scan_en),
    .SI(stage_b_qn));
 assign scan_out[0] = stage_c_qn;
endmodule
