module teignmouth_hdr_aon (pix_clk, test_mode, input_request, output_request, pi_valid, pi_sof, pi_eol, po_valid, po_sof,
    gated_valid, sof_gated, eol_gated, core_valid, core_sof);
 input pix_clk;
 input test_mode;
 input input_request;
 input output_request;
 input pi_valid;
 input pi_sof;
 input pi_eol;
 output po_valid;
 output po_sof;
 output gated_valid;
 output sof_gated;
 output eol_gated;
 input core_valid;
 input core_sof;
 wire input_enable_n;
 wire input_enable;
 wire clamp_enable_n;
 wire clamp_enable;
 wire clamped_valid;
 wire sof_nand;
 wire strip_lo0;
 wire strip_lo1;

 // ENABLES AND THE GATES OF THE RTL
 sg13g2_nor2_1 _0001_ (.Y(input_enable_n),
    .A(test_mode),
    .B(input_request));
 sg13g2_inv_2 _0002_ (.Y(input_enable),
    .A(input_enable_n));
 sg13g2_nor2_1 _0003_ (.Y(clamp_enable_n),
    .A(test_mode),
    .B(output_request));
 sg13g2_inv_2 _0004_ (.Y(clamp_enable),
    .A(clamp_enable_n));
 sg13g2_and2_1 \u_in_gate.g_bit[0].u_gate  (.X(gated_valid),
    .A(pi_valid),
    .B(input_enable));
 sg13g2_and2_1 \u_out_clamp.g_bit[0].u_gate  (.X(clamped_valid),
    .A(core_valid),
    .B(clamp_enable));
 sg13g2_dfrbpq_1 valid_reg (.Q(po_valid),
    .D(clamped_valid),
    .CLK(pix_clk),
    .RESET_B(test_mode));

 // NAND AND INVERTER IN PLACE OF AN AND GATE
 sg13g2_nand2_2 spare_strip_s01_nand0 (.Y(sof_nand),
    .A(pi_sof),
    .B(input_enable));
 sg13g2_inv_2 spare_strip_s01_inv0 (.Y(sof_gated),
    .A(sof_nand));

 // AND GATE WITH A TIE IN PLACE OF THE ENABLE
 sg13g2_tielo spare_strip_s02_tielo0 (.L_LO(strip_lo0));
 sg13g2_and2_1 spare_strip_s02_and0 (.X(eol_gated),
    .A(pi_eol),
    .B(strip_lo0));

 // CLAMP ON THE INPUT GATES' ENABLE
 sg13g2_and2_1 spare_strip_s02_and1 (.X(po_sof),
    .A(core_sof),
    .B(input_enable));

 // UNUSED SPARES
 sg13g2_tielo spare_strip_s02_tielo1 (.L_LO(strip_lo1));
 sg13g2_nor2_2 spare_strip_s02_nor0 (.Y(),
    .A(strip_lo1),
    .B(strip_lo1));
endmodule

module teignmouth_hdr_core (gated_valid, sof_gated, eol_gated, core_valid, core_sof);
 input gated_valid;
 input sof_gated;
 input eol_gated;
 output core_valid;
 output core_sof;
 wire grid_lo0;

 sg13g2_nand2_1 _0005_ (.Y(core_valid),
    .A(gated_valid),
    .B(sof_gated));
 sg13g2_nor2_1 _0006_ (.Y(core_sof),
    .A(eol_gated),
    .B(gated_valid));

 // UNUSED SPARES
 sg13g2_tielo spare_grid_r00c00_tielo0 (.L_LO(grid_lo0));
 sg13g2_nand2_2 spare_grid_r00c00_nand0 (.Y(),
    .A(grid_lo0),
    .B(grid_lo0));
endmodule

module teignmouth_hdr (pix_clk, test_mode, input_request, output_request, pi_valid, pi_sof, pi_eol, po_valid, po_sof);
 input pix_clk;
 input test_mode;
 input input_request;
 input output_request;
 input pi_valid;
 input pi_sof;
 input pi_eol;
 output po_valid;
 output po_sof;
 wire gated_valid;
 wire sof_gated;
 wire eol_gated;
 wire core_valid;
 wire core_sof;

 teignmouth_hdr_aon u_aon (.pix_clk(pix_clk),
    .test_mode(test_mode),
    .input_request(input_request),
    .output_request(output_request),
    .pi_valid(pi_valid),
    .pi_sof(pi_sof),
    .pi_eol(pi_eol),
    .po_valid(po_valid),
    .po_sof(po_sof),
    .gated_valid(gated_valid),
    .sof_gated(sof_gated),
    .eol_gated(eol_gated),
    .core_valid(core_valid),
    .core_sof(core_sof));
 teignmouth_hdr_core u_core (.gated_valid(gated_valid),
    .sof_gated(sof_gated),
    .eol_gated(eol_gated),
    .core_valid(core_valid),
    .core_sof(core_sof));
endmodule
