module teignmouth_hdr (pix_clk, test_mode, input_request, output_request, pi_valid, pi_sof, po_valid, po_sof);
  input pix_clk;
  input test_mode;
  input input_request;
  input output_request;
  input pi_valid;
  input pi_sof;
  output po_valid;
  output po_sof;
  wire input_enable_n;
  wire input_enable;
  wire input_enable_far;
  wire clamp_enable_n;
  wire clamp_enable;
  wire gated_valid;
  wire gated_sof;
  wire core_valid;
  wire core_sof;
  wire clamped_valid;
  wire clamped_sof;
  wire strip_lo0;
  wire grid_lo0;

  // ENABLES AND THE GATES OF THE RTL
  sg13g2_nor2_1 \u_aon._0001_  (
    .Y(input_enable_n),
    .A(test_mode),
    .B(input_request)
  );
  sg13g2_inv_2 \u_aon._0002_  (
    .Y(input_enable),
    .A(input_enable_n)
  );
  sg13g2_nor2_1 \u_aon._0003_  (
    .Y(clamp_enable_n),
    .A(test_mode),
    .B(output_request)
  );
  sg13g2_inv_2 \u_aon._0004_  (
    .Y(clamp_enable),
    .A(clamp_enable_n)
  );
  sg13g2_and2_1 \u_aon.u_in_gate.g_bit[0].u_gate  (
    .X(gated_valid),
    .A(pi_valid),
    .B(input_enable)
  );
  sg13g2_and2_1 \u_aon.u_out_clamp.g_bit[0].u_gate  (
    .X(clamped_valid),
    .A(core_valid),
    .B(clamp_enable)
  );
  sg13g2_dfrbpq_1 \u_aon.valid_reg  (
    .Q(po_valid),
    .D(clamped_valid),
    .CLK(pix_clk),
    .RESET_B(test_mode)
  );

  // SWITCHED LOGIC
  sg13g2_nand2_1 \u_core._0005_  (
    .Y(core_valid),
    .A(gated_valid),
    .B(gated_sof)
  );
  sg13g2_nor2_1 \u_core._0006_  (
    .Y(core_sof),
    .A(gated_sof),
    .B(gated_valid)
  );

  // INPUT GATE AND CLAMP FROM A STRIP MODULE
  sg13g2_buf_4 spare_strip_s03_buf (
    .X(input_enable_far),
    .A(input_enable)
  );
  sg13g2_and2_1 spare_strip_s03_and0 (
    .X(gated_sof),
    .A(input_enable_far),
    .B(pi_sof)
  );
  sg13g2_and2_1 spare_strip_s03_and1 (
    .X(clamped_sof),
    .A(core_sof),
    .B(clamp_enable)
  );
  sg13g2_dfrbpq_1 \u_aon.sof_reg  (
    .Q(po_sof),
    .D(clamped_sof),
    .CLK(pix_clk),
    .RESET_B(test_mode)
  );

  // UNUSED SPARES
  sg13g2_tielo spare_strip_s03_tielo0 (
    .L_LO(strip_lo0)
  );
  sg13g2_nand2_2 spare_strip_s03_nand0 (
    .Y(),
    .A(strip_lo0),
    .B(strip_lo0)
  );
  sg13g2_sdfrbp_1 spare_strip_s03_flop0 (
    .Q(),
    .Q_N(),
    .D(strip_lo0),
    .SCD(strip_lo0),
    .SCE(strip_lo0),
    .CLK(strip_lo0),
    .RESET_B(strip_lo0)
  );
  sg13g2_tielo spare_grid_r00c00_tielo0 (
    .L_LO(grid_lo0)
  );
  sg13g2_nand2_2 spare_grid_r00c00_nand0 (
    .Y(),
    .A(grid_lo0),
    .B(grid_lo0)
  );
  sg13g2_tiehi spare_grid_r00c00_tiehi (
    .L_HI()
  );
endmodule
