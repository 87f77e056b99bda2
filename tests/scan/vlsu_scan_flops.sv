// Kit scan flops with a clock-to-output delay, so that a zero-delay clock tree can't race the chain.
`timescale 1ns/1ps

module scan_flop_x1 (output wire QN, input wire D, SE, SI, CLK);
  wire cell_qn;
  SDFHx1_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = cell_qn;
endmodule

module scan_flop_x2 (output wire QN, input wire D, SE, SI, CLK);
  wire cell_qn;
  SDFHx2_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = cell_qn;
endmodule

module scan_flop_x3 (output wire QN, input wire D, SE, SI, CLK);
  wire cell_qn;
  SDFHx3_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = cell_qn;
endmodule

module scan_flop_x4 (output wire QN, input wire D, SE, SI, CLK);
  wire cell_qn;
  SDFHx4_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = cell_qn;
endmodule
