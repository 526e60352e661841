// The same, with the held scan link also feeding logic: the copy must stop
module tateyama_emu (clk, d, scan_en, q);
  input clk;
  input d;
  input scan_en;
  output q;
  wire link;
  wire link_held;
  wire q_n;
  SDFHx1_ASAP7_75t_L spare_1_flop0 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0),
    .QN(link));
  BUFx2_ASAP7_75t_L hold1 (.A(link),
    .Y(link_held));
  SDFHx1_ASAP7_75t_L data_reg (.CLK(clk),
    .D(d),
    .SE(scan_en),
    .SI(link_held),
    .QN(q_n));
  NAND2xp5_ASAP7_75t_L out_nand (.A(q_n),
    .B(link_held),
    .Y(q));
endmodule
