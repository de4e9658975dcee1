// fails: port command_cell not found
module pcc_partition (clk, rst_n, command_valid, command_ready);
  input clk;
  input rst_n;
  input command_valid;
  output command_ready;

  DFFHQNx1_ASAP7_75t_L command_ready_q (.CLK(clk), .D(command_valid), .QN(command_ready));
endmodule
