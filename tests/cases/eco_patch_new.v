// Path choice with a tie split by the tie bit
module path_choice (clk, credit0, credit1, tie_bit, hold_in, choice, bank, hold_out);
  input clk;
  input [1:0] credit0;
  input [1:0] credit1;
  input tie_bit;
  input hold_in;
  output choice;
  output bank;
  output hold_out;
  wire [1:0] credit0_qn;
  wire [1:0] credit1_qn;
  wire tie_qn;
  wire hold_qn;
  wire choice_qn;
  wire credit0_high;
  wire credit1_high;
  wire credit1_low;
  wire high_wins;
  wire high_equal;
  wire low_wins;
  wire greater;
  wire credit0_low;
  wire low_equal;
  wire equal;
  wire tie_set;
  wire tie;
  wire choice_next;

  // Registers
  DFFHQNx1_ASAP7_75t_R credit0_q_0 (.CLK(clk), .D(credit0[0]), .QN(credit0_qn[0]));
  DFFHQNx1_ASAP7_75t_R credit0_q_1 (.CLK(clk), .D(credit0[1]), .QN(credit0_qn[1]));
  DFFHQNx1_ASAP7_75t_R credit1_q_0 (.CLK(clk), .D(credit1[0]), .QN(credit1_qn[0]));
  DFFHQNx1_ASAP7_75t_R credit1_q_1 (.CLK(clk), .D(credit1[1]), .QN(credit1_qn[1]));
  DFFHQNx1_ASAP7_75t_R tie_q (.CLK(clk), .D(tie_bit), .QN(tie_qn));
  DFFHQNx1_ASAP7_75t_R hold_q (.CLK(clk), .D(hold_in), .QN(hold_qn));
  DFFHQNx1_ASAP7_75t_R choice_q (.CLK(clk), .D(choice_next), .QN(choice_qn));

  // Credit 1 greater than credit 0
  INVx1_ASAP7_75t_R credit0_high_inv (.A(credit0_qn[1]), .Y(credit0_high));
  INVx1_ASAP7_75t_R credit1_high_inv (.A(credit1_qn[1]), .Y(credit1_high));
  INVx1_ASAP7_75t_R credit1_low_inv (.A(credit1_qn[0]), .Y(credit1_low));
  AND2x2_ASAP7_75t_R high_wins_and (.A(credit1_high), .B(credit0_qn[1]), .Y(high_wins));
  XNOR2xp5_ASAP7_75t_R high_equal_xnor (.A(credit1_high), .B(credit0_high), .Y(high_equal));
  AND3x1_ASAP7_75t_R low_wins_and (.A(high_equal), .B(credit1_low), .C(credit0_qn[0]), .Y(low_wins));
  OR2x2_ASAP7_75t_R greater_or (.A(high_wins), .B(low_wins), .Y(greater));

  // Equal credit and the tie bit set
  INVx1_ASAP7_75t_R credit0_low_inv (.A(credit0_qn[0]), .Y(credit0_low));
  XNOR2xp5_ASAP7_75t_R low_equal_xnor (.A(credit1_low), .B(credit0_low), .Y(low_equal));
  AND2x2_ASAP7_75t_R equal_and (.A(high_equal), .B(low_equal), .Y(equal));
  INVx1_ASAP7_75t_R tie_set_inv (.A(tie_qn), .Y(tie_set));
  AND2x2_ASAP7_75t_R tie_and (.A(equal), .B(tie_set), .Y(tie));
  OR2x2_ASAP7_75t_R choice_or (.A(greater), .B(tie), .Y(choice_next));

  // Outputs
  INVx1_ASAP7_75t_R choice_inv (.A(choice_qn), .Y(choice));
  INVx1_ASAP7_75t_R bank_inv (.A(tie_qn), .Y(bank));
  INVx1_ASAP7_75t_R hold_inv (.A(hold_qn), .Y(hold_out));
endmodule
