// Models of the kit's clock gates and scan flip-flops for simulation
// The kit's own models are built on UDP tables, which Verilator cannot read.
// These are the RVT names; the other Vts are copied from them at run time.

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  // Latch transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5p33DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx6p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  SDFHx1_ASAP7_75t_R u_flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  SDFHx1_ASAP7_75t_R u_flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  SDFHx1_ASAP7_75t_R u_flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule
