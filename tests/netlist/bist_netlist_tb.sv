`timescale 1ns/1ps

module bist_netlist_tb;

  `include "clocks.svh"  // PIX_PERIOD_NS and PM_PERIOD_NS from design.json
  localparam real PM_PHASE_NS = 7.9;
  localparam int WAKE_LIMIT = 2000;       // pix_clk clocks for pm_hdr_ack to rise
  localparam int START_CLOCKS = 8;        // bist_start held high
  localparam int BIST_MIN_CLOCKS = 5120;  // March C-, two backgrounds, 256 words
  localparam int BIST_LIMIT = 20000;
  localparam int REPORT_LIMIT = 20;

  logic pix_clk = 1'b0;
  logic pm_clk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic pm_rst_n = 1'b0;
  logic pm_hdr_req = 1'b0;
  logic bist_start = 1'b0;
  logic po_valid;
  logic po_sof;
  logic po_eol;
  logic [39:0] po_data;
  logic pm_hdr_ack;
  logic [9:0] scan_out;
  logic bist_done;
  logic bist_fail;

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
    .pm_hdr_req (pm_hdr_req),
    .pm_hdr_ack (pm_hdr_ack),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (10'd0),
    .scan_out   (scan_out),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // Stuck memory cell, if this run has one (STUCK_CELL names it)
  `include "bist_hooks.svh"

  initial $display("clocks: pix_clk %0.3f ns, pm_clk %0.3f ns", PIX_PERIOD_NS, PM_PERIOD_NS);

  always #(PIX_PERIOD_NS / 2.0) pix_clk = ~pix_clk;

  initial begin
    #(PM_PHASE_NS);
    forever #(PM_PERIOD_NS / 2.0) pm_clk = ~pm_clk;
  end

  longint cycle = 0;
  bit checks_on = 1'b0;
  int errors = 0;

  always @(posedge pix_clk)
    cycle++;

  task automatic fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("FAIL %0.1f ns: %s", $realtime, text);
  endtask

  // STATUS MONITOR
  always @(negedge pix_clk) begin
    if (checks_on && $isunknown({bist_done, bist_fail, pm_hdr_ack}))
      fail($sformatf("unknown bist_done %b bist_fail %b pm_hdr_ack %b", bist_done, bist_fail, pm_hdr_ack));
  end

  initial begin
    bit expect_fail;
    longint start_cycle;
    longint done_cycle;
    int waited;

    if (!$value$plusargs("expect_fail=%b", expect_fail)) begin
      $display("RESULT FAIL no +expect_fail given");
      $error("memory test");
      $finish;
    end
    if (STUCK_CELL != "")
      $display("stuck cell: %s", STUCK_CELL);

    // RESET
    #100.0;
    pix_rst_n = 1'b1;
    pm_rst_n = 1'b1;
    repeat (4) @(negedge pix_clk);
    checks_on = 1'b1;

    // WAKE
    pm_hdr_req = 1'b1;
    waited = 0;
    while (pm_hdr_ack !== 1'b1 && waited < WAKE_LIMIT) begin
      @(negedge pix_clk);
      waited++;
    end
    if (pm_hdr_ack !== 1'b1)
      fail("pm_hdr_ack did not rise");
    repeat (16) @(negedge pix_clk);

    // TEST
    if (bist_done !== 1'b0)
      fail($sformatf("bist_done %b before the first request", bist_done));
    bist_start = 1'b1;
    start_cycle = cycle;
    repeat (START_CLOCKS) @(negedge pix_clk);
    bist_start = 1'b0;
    while (bist_done !== 1'b1 && cycle - start_cycle < BIST_LIMIT)
      @(negedge pix_clk);
    done_cycle = cycle;
    repeat (16) @(negedge pix_clk);

    // VERDICT
    if (bist_done !== 1'b1)
      fail($sformatf("bist_done did not rise within %0d clocks", BIST_LIMIT));
    else begin
      $display("bist_done rose %0d clocks after bist_start, bist_fail %b", done_cycle - start_cycle, bist_fail);
      if (done_cycle - start_cycle < BIST_MIN_CLOCKS)
        fail($sformatf("bist_done rose after %0d clocks, under the %0d accesses of the test", done_cycle - start_cycle,
                       BIST_MIN_CLOCKS));
      if (bist_fail !== expect_fail)
        fail($sformatf("bist_fail %b, %b expected", bist_fail, expect_fail));
    end
    if (errors == 0)
      $display("RESULT PASS memory test done after %0d clocks with bist_fail %b as expected", done_cycle - start_cycle,
               bist_fail);
    else begin
      $display("RESULT FAIL %0d faults in the memory test run", errors);
      $error("memory test");
    end
    $finish;
  end

endmodule
