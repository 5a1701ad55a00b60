module two_flops (
  input  clk,
  input  d,
  output q
);
  wire [6:0] chain;

  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(d), .QN(chain[0]));
  INVx1_ASAP7_75t_R inverter1 (.A(chain[0]), .Y(chain[1]));
  INVx1_ASAP7_75t_R inverter2 (.A(chain[1]), .Y(chain[2]));
  INVx1_ASAP7_75t_R inverter3 (.A(chain[2]), .Y(chain[3]));
  INVx1_ASAP7_75t_R inverter4 (.A(chain[3]), .Y(chain[4]));
  INVx1_ASAP7_75t_R inverter5 (.A(chain[4]), .Y(chain[5]));
  INVx1_ASAP7_75t_R inverter6 (.A(chain[5]), .Y(chain[6]));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(chain[6]), .QN(q));
endmodule
