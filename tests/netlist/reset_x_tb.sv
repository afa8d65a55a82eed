`timescale 1ns/1ps

module reset_x_tb;

  `include "clocks.svh"  // PIX_PERIOD_NS and PM_PERIOD_NS from design.json
  `include "new_flops.svh"  // an ECO's new flops, from its gate table
  localparam real PM_PHASE_NS = 11.3;
  localparam int HELD_CLOCKS = 12;       // pix_clk clocks with both resets low
  localparam int AFTER_CLOCKS = 200;     // pix_clk clocks checked after the release
  localparam int REPORT_LIMIT = 20;

  logic pix_clk = 1'b0;
  logic pm_clk = 1'b0;
  logic pix_rst_n = 1'b1;
  logic pm_rst_n = 1'b1;
  logic po_valid;
  logic po_sof;
  logic po_eol;
  logic [39:0] po_data;
  logic pm_hdr_ack;
  logic [9:0] scan_out;
  logic bist_done;
  logic bist_fail;

  // Every input but the resets is held at its functional value from time 0.
  teignmouth_hdr dut (
    .pix_clk    (pix_clk),
    .pix_rst_n  (pix_rst_n),
    .pm_clk     (pm_clk),
    .pm_rst_n   (pm_rst_n),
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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (10'd0),
    .scan_out   (scan_out),
    .bist_start (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  bit clocks_on = 1'b0;
  int checks = 0;
  int errors = 0;
  int scan_out_unknown = 0;
  int new_flop_looks = 0;

  initial $display("clocks: pix_clk %0.3f ns, pm_clk %0.3f ns", PIX_PERIOD_NS, PM_PERIOD_NS);

  always begin
    wait (clocks_on);
    #(PIX_PERIOD_NS / 2.0);
    pix_clk = ~pix_clk;
  end

  always begin
    wait (clocks_on);
    #(PM_PHASE_NS);
    forever begin
      #(PM_PERIOD_NS / 2.0);
      pm_clk = ~pm_clk;
    end
  end

  // The control outputs must be known and po_data zero at every look, and
  // the new flops of an ECO known.
  task automatic look(string when);
    bit control_fault;
    bit new_flop_fault;
    checks++;
    control_fault = $isunknown({po_valid, po_sof, po_eol, pm_hdr_ack, bist_done, bist_fail}) || po_data !== '0;
    new_flop_fault = new_flops_unknown() != 0;
    if (control_fault || new_flop_fault)
      errors++;
    if (control_fault && errors <= REPORT_LIMIT)
      $display("FAIL %s (%0.1f ns): po_valid %b po_sof %b po_eol %b pm_hdr_ack %b bist_done %b bist_fail %b po_data %h",
               when, $realtime, po_valid, po_sof, po_eol, pm_hdr_ack, bist_done, bist_fail, po_data);
    if (new_flop_fault) begin
      new_flop_looks++;
      if (errors <= REPORT_LIMIT)
        $display("FAIL %s (%0.1f ns): %0d of %0d new flops unknown", when, $realtime, new_flops_unknown(), NEW_FLOPS);
    end
    if ($isunknown(scan_out))
      scan_out_unknown++;
  endtask

  initial begin
    // Power-up: every register unknown, clocks stopped.
    #20.0;
    pix_rst_n = 1'b0;
    pm_rst_n = 1'b0;

    // Both resets act at once, with no clock edge.
    #2.0;
    look("resets asserted, no clock yet");

    clocks_on = 1'b1;
    repeat (HELD_CLOCKS) begin
      @(negedge pix_clk);
      look("resets held");
    end

    // Release away from either clock's edge, pm_rst_n a little later.
    #1.0;
    pix_rst_n = 1'b1;
    #(PM_PERIOD_NS * 0.3);
    pm_rst_n = 1'b1;
    repeat (AFTER_CLOCKS) begin
      @(negedge pix_clk);
      look("after release");
    end

    $display("scan_out unknown at %0d of %0d looks (not a control output, not judged)", scan_out_unknown, checks);
    if (NEW_FLOPS > 0)
      $display("new flops unknown at %0d of %0d looks (%0d new flops)", new_flop_looks, checks, NEW_FLOPS);
    if (errors == 0)
      $display("RESULT PASS control outputs%s known and po_data zero at %0d looks, from 2 ns after reset to %0d clocks after release",
               NEW_FLOPS > 0 ? $sformatf(" and %0d new flops", NEW_FLOPS) : "", checks, AFTER_CLOCKS);
    else begin
      $display("RESULT FAIL %0d of %0d looks found an unknown control output%s or po_data not zero", errors, checks,
               NEW_FLOPS > 0 ? " or new flop" : "");
      $error("reset");
    end
    $finish;
  end

endmodule
