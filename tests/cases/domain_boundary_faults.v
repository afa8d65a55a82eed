module teignmouth_hdr (pix_clk, pi_valid, po_valid);
  input pix_clk;
  input pi_valid;
  output po_valid;
  wire gated;
  wire ungated;
  wire inverted;
  wire core_out;
  wire clamped;
  wire leak;
  wire port_inverted;
  wire port_buffered;
  wire core_buffered;
  sg13g2_and2_1 \u_aon.u_in_gate.g_bit[0].u_gate  (
    .X(gated),
    .A(pi_valid),
    .B(pi_valid)
  );
  sg13g2_inv_1 \u_aon._0001_  (
    .Y(inverted),
    .A(gated)
  );
  sg13g2_buf_1 \u_aon._0002_  (
    .X(ungated),
    .A(pi_valid)
  );
  sg13g2_nand2_1 \u_core._0003_  (
    .Y(core_out),
    .A(inverted),
    .B(ungated)
  );
  sg13g2_inv_1 _0005_  (
    .Y(port_inverted),
    .A(pi_valid)
  );
  sg13g2_inv_2 _0006_  (
    .Y(port_buffered),
    .A(port_inverted)
  );
  sg13g2_buf_1 \u_core._0007_  (
    .X(core_buffered),
    .A(port_buffered)
  );
  sg13g2_and2_1 \u_aon.u_out_clamp.g_bit[0].u_gate  (
    .X(clamped),
    .A(core_out),
    .B(pi_valid)
  );
  sg13g2_buf_1 \u_aon._0004_  (
    .X(leak),
    .A(core_out)
  );
  sg13g2_dfrbpq_1 \u_aon.out_reg  (
    .Q(po_valid),
    .D(leak),
    .CLK(pix_clk),
    .RESET_B(clamped)
  );
endmodule
