`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int PM_CHAIN = 9;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam real PM_LAG_NS = 10.0;       // pm_clk edges fall between pix_clk edges
  localparam int REPORT_LIMIT = 20;

  logic pix_clk = 1'b0;
  logic pm_clk = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;
  logic po_valid;
  logic po_sof;
  logic po_eol;
  logic [39:0] po_data;
  logic pm_hdr_ack;
  logic bist_done;
  logic bist_fail;

  // Test mode takes the resets straight from the pins, so they stay
  // released and every flop shifts.
  teignmouth_hdr dut (
    .pix_clk    (pix_clk),
    .pix_rst_n  (1'b1),
    .pm_clk     (pm_clk),
    .pm_rst_n   (1'b1),
    .pi_valid   (1'b0),
    .pi_sof     (1'b0),
    .pi_eol     (1'b0),
    .pi_pkt     (1'b0),
    .pi_data    (24'd0),
    .po_valid   (po_valid),
    .po_sof     (po_sof),
    .po_eol     (po_eol),
    .po_data    (po_data),
    .pm_hdr_req (1'b0),
    .pm_hdr_ack (pm_hdr_ack),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_start (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // SETTINGS
  int length [CHAINS];
  int longest = 0;
  int unsigned seed = 1;
  int shifts;

  // STIMULUS AND RESULTS
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_mismatch [CHAINS];
  int reported = 0;
  int errors = 0;
  bit pix_finished = 1'b0;
  bit pm_finished = 1'b0;

  int unsigned random_state;

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[7];
  endfunction

  // Each chain gets alternating bits for its first length plus margin, then
  // random bits for as long again, then alternating bits in the other phase,
  // so every stage carries both kinds of pattern and both transitions.
  function automatic void make_patterns();
    int segment;
    segment = longest + 16;
    shifts = 3 * segment + longest;
    random_state = 32'h9E37_79B9 ^ seed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[shifts];
      for (int n = 0; n < shifts; n++) begin
        if (n < segment)
          pattern[chain][n] = (n + chain) % 2;
        else if (n < 2 * segment)
          pattern[chain][n] = random_bit();
        else
          pattern[chain][n] = (n + chain + 1) % 2;
      end
    end
  endfunction

  // Bit n enters at shift edge n; a chain of length L gives it out after
  // edge n + L - 1.
  function automatic void compare(int chain, int edge_count, logic value);
    int n;
    n = edge_count - length[chain];
    if (n < 0 || n >= shifts)
      return;
    compared[chain]++;
    if (value !== pattern[chain][n]) begin
      if ($isunknown(value))
        unknown[chain]++;
      mismatches[chain]++;
      if (first_mismatch[chain] < 0)
        first_mismatch[chain] = n;
      if (reported < REPORT_LIMIT) begin
        reported++;
        $display("FAIL chain %0d: bit %0d came out as %b, %b expected", chain, n, value, pattern[chain][n]);
      end
    end
  endfunction

  initial $display("clocks: pix_clk %0.3f ns, pm_clk %0.3f ns", SHIFT_PERIOD_NS, SHIFT_PERIOD_NS);

  // PIX_CLK CHAINS
  initial begin : pix_shift
    int edges;
    wait (shifts > 0);
    edges = 0;
    for (int n = 0; n < shifts + longest; n++) begin
      for (int chain = 0; chain < PM_CHAIN; chain++)
        scan_in[chain] = n < shifts ? pattern[chain][n] : 1'b0;
      #(SHIFT_PERIOD_NS / 2.0);
      pix_clk = 1'b1;
      edges++;
      #(SHIFT_PERIOD_NS / 2.0);
      pix_clk = 1'b0;
      for (int chain = 0; chain < PM_CHAIN; chain++)
        compare(chain, edges, scan_out[chain]);
    end
    pix_finished = 1'b1;
  end

  // PM_CLK CHAIN
  initial begin : pm_shift
    int edges;
    wait (shifts > 0);
    #(PM_LAG_NS);
    edges = 0;
    for (int n = 0; n < shifts + longest; n++) begin
      scan_in[PM_CHAIN] = n < shifts ? pattern[PM_CHAIN][n] : 1'b0;
      #(SHIFT_PERIOD_NS / 2.0);
      pm_clk = 1'b1;
      edges++;
      #(SHIFT_PERIOD_NS / 2.0);
      pm_clk = 1'b0;
      compare(PM_CHAIN, edges, scan_out[PM_CHAIN]);
    end
    pm_finished = 1'b1;
  end

  // SETUP AND VERDICT
  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      length[chain] = 0;
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $display("RESULT FAIL no length given for chain %0d", chain);
        $error("scan shift");
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      first_mismatch[chain] = -1;
    end
    make_patterns();

    wait (pix_finished && pm_finished);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0)
        $display("chain %0d: length %0d, %0d bits compared, none wrong", chain, length[chain], compared[chain]);
      else
        $display("chain %0d: length %0d, %0d bits compared, %0d wrong (%0d unknown), first wrong bit %0d",
                 chain, length[chain], compared[chain], mismatches[chain], unknown[chain], first_mismatch[chain]);
      if (mismatches[chain] > 0 || compared[chain] != shifts)
        errors++;
    end
    if (errors == 0)
      $display("RESULT PASS %0d chains shifted %0d bits each at %0.0f ns, seed %0d", CHAINS, shifts,
               SHIFT_PERIOD_NS, seed);
    else begin
      $display("RESULT FAIL %0d of %0d chains gave wrong bits", errors, CHAINS);
      $error("scan shift");
    end
    $finish;
  end

endmodule
