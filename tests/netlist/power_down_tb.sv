`timescale 1ns/1ps

module power_down_tb;
  import hdr_model_pkg::*;

  `include "clocks.svh"  // PIX_PERIOD_NS and PM_PERIOD_NS from design.json
  localparam real PM_PHASE_NS = 13.7;
  localparam int LINE_PERIOD = 1124;
  localparam int ROWS = 8;
  localparam int D_HDR = 36;
  localparam int HDR_LATENCY = 3 * LINE_PERIOD + D_HDR;
  localparam int BYPASS_LATENCY = 3;
  localparam int OFF_LINES = 8;
  localparam int WAKE_LIMIT = 2000;        // pix_clk clocks from pm_hdr_req to pm_hdr_ack, either way
  localparam int REPORT_LIMIT = 20;

  // PINS
  logic pix_clk = 1'b0;
  logic pm_clk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic pm_rst_n = 1'b0;
  logic pi_valid = 1'b0;
  logic pi_sof = 1'b0;
  logic pi_eol = 1'b0;
  logic pi_pkt = 1'b0;
  logic [23:0] pi_data = '0;
  logic pm_hdr_req = 1'b0;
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
    .pi_valid   (pi_valid),
    .pi_sof     (pi_sof),
    .pi_eol     (pi_eol),
    .pi_pkt     (pi_pkt),
    .pi_data    (pi_data),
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
    .bist_start (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // RAIL
  // Made from the netlist: rail_flush() starts shifting X into the switched
  // flops, forces the switched tie outputs to X and clears the SRAMs,
  // rail_hold() stops the shift after FLUSH_CLOCKS and holds the reset at
  // X, rail_on() releases the reset and the ties, and rail_unknown() counts
  // the switched flops at X, spares included. The spare flops are counted
  // at X or at 0 by their own functions. boundary is the clamp outputs.
  // An ECO's gate table adds used_switched_unknown() over the outputs of
  // the used switched spares and new_always_on_unknown() and
  // new_always_on_at() over the new always-on flops, and defines
  // HDR_RAW_CLIP_OFF where the model has that register.
  `include "rail.svh"

  initial $display("clocks: pix_clk %0.3f ns, pm_clk %0.3f ns", PIX_PERIOD_NS, PM_PERIOD_NS);

  always #(PIX_PERIOD_NS / 2.0) pix_clk = ~pix_clk;

  initial begin
    #(PM_PHASE_NS);
    forever #(PM_PERIOD_NS / 2.0) pm_clk = ~pm_clk;
  end

  // BENCH STATE
  typedef struct packed {
    bit sof;
    bit eol;
    bit [39:0] data;
  } pair_t;

  longint cycle = 0;
  bit checks_on = 1'b0;
  bit rail_is_off = 1'b0;
  longint off_start = 0;
  longint on_start = 0;
  int errors = 0;
  int unknown_looks = 0;
  int boundary_looks = 0;
  int spare_looks_off = 0;
  int spare_looks_on = 0;
  int used_spare_looks = 0;
  int pairs_checked = 0;
  pair_t expected [longint];                // po_* expected at the look after that clock
  int unsigned random_state = 32'h2545_F491;
  hdr_config_t programmed;

  always @(posedge pix_clk)
    cycle++;

  task automatic fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("FAIL %0.1f ns clock %0d: %s", $realtime, cycle, text);
  endtask

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // OUTPUT MONITOR
  // Outputs are looked at on the falling edge: a pair driven in clock n
  // with latency L is seen at the look of clock n + L.
  always @(negedge pix_clk) begin
    if (checks_on) begin
      if ($isunknown({po_valid, po_sof, po_eol, po_data, pm_hdr_ack, bist_done, bist_fail})) begin
        unknown_looks++;
        fail($sformatf("unknown always-on output: po_valid %b po_sof %b po_eol %b pm_hdr_ack %b bist_done %b bist_fail %b po_data %h",
                       po_valid, po_sof, po_eol, pm_hdr_ack, bist_done, bist_fail, po_data));
      end
      if (rail_is_off) begin
        boundary_looks++;
        if ($isunknown(boundary))
          fail($sformatf("clamp outputs unknown with the rail off: %b", boundary));
      end

      // Spare flops. The clock in which the rail goes off or comes back is
      // left out, since its forces and this look fall on one edge.
      if (always_on_spares_low() != ALWAYS_ON_SPARES)
        fail($sformatf("%0d of %0d always-on spare flops not at 0", ALWAYS_ON_SPARES - always_on_spares_low(),
                       ALWAYS_ON_SPARES));
      if (rail_is_off && cycle > off_start) begin
        spare_looks_off++;
        if (switched_spares_unknown() != SWITCHED_SPARES)
          fail($sformatf("%0d of %0d switched spare flops known with the rail off",
                         SWITCHED_SPARES - switched_spares_unknown(), SWITCHED_SPARES));
      end
      else if (!rail_is_off && cycle > on_start) begin
        spare_looks_on++;
        if (switched_spares_low() != SWITCHED_SPARES)
          fail($sformatf("%0d of %0d switched spare flops not at 0 with the rail on",
                         SWITCHED_SPARES - switched_spares_low(), SWITCHED_SPARES));
      end

      // ECO cells. The used switched spares take X from the switched flops
      // once the flush has reached every flop, and the clock in which the
      // rail comes back is left out, as for the spare flops.
      if (new_always_on_unknown() != 0)
        fail($sformatf("%0d of %0d new always-on flops unknown", new_always_on_unknown(), NEW_ALWAYS_ON_FLOPS));
      if (rail_is_off && cycle > off_start + FLUSH_CLOCKS && cycle < off_start + OFF_LINES * LINE_PERIOD &&
          USED_SWITCHED_OUTPUTS > 0) begin
        used_spare_looks++;
        if (used_switched_unknown() != USED_SWITCHED_OUTPUTS)
          fail($sformatf("%0d of %0d outputs of used switched spares known with the rail off",
                         USED_SWITCHED_OUTPUTS - used_switched_unknown(), USED_SWITCHED_OUTPUTS));
      end
      if (expected.exists(cycle)) begin
        pair_t want;
        want = expected[cycle];
        expected.delete(cycle);
        if (po_valid !== 1'b1 || po_sof !== want.sof || po_eol !== want.eol || po_data !== want.data)
          fail($sformatf("po_valid %b sof %b eol %b data %h, expected a pair with sof %b eol %b data %h",
                         po_valid, po_sof, po_eol, po_data, want.sof, want.eol, want.data));
        else
          pairs_checked++;
      end
      else if (po_valid !== 1'b0 || po_sof !== 1'b0 || po_eol !== 1'b0 || po_data !== '0)
        fail($sformatf("output without an expected pair: po_valid %b sof %b eol %b data %h",
                       po_valid, po_sof, po_eol, po_data));
    end
  end

  // PIN DRIVERS
  task automatic idle(int clocks);
    repeat (clocks) begin
      @(negedge pix_clk);
      pi_valid = 1'b0;
      pi_sof = 1'b0;
      pi_eol = 1'b0;
      pi_pkt = 1'b0;
      pi_data = '0;
    end
  endtask

  // Waits without driving the pins
  task automatic idle_clocks(int clocks);
    repeat (clocks)
      @(negedge pix_clk);
  endtask

  task automatic send_packet(bit [7:0] address, bit [15:0] data);
    @(negedge pix_clk);
    pi_valid = 1'b1;
    pi_pkt = 1'b1;
    pi_data = {address, data};
    programmed = hdr_config_write(programmed, address, data);
    idle(1);
  endtask

  task automatic expect_pair(longint at, bit sof, bit eol, bit [39:0] data);
    pair_t want;
    if (expected.exists(at))
      fail($sformatf("bench: two pairs expected at clock %0d", at));
    want.sof = sof;
    want.eol = eol;
    want.data = data;
    expected[at] = want;
  endtask

  // One frame of ROWS lines at LINE_PERIOD. An HDR frame is expected as the
  // model forms it with the programmed set, a bypass frame as its raw pairs.
  task automatic drive_frame(hdr_raw_frame_t raw, bit hdr, output longint last_row_start);
    hdr_out_frame_t model_out;
    if (hdr)
      hdr_frame(programmed, raw, model_out);
    for (int row = 0; row < ROWS; row++)
      for (int offset = 0; offset < LINE_PERIOD; offset++) begin
        @(negedge pix_clk);
        if (offset < HDR_PAIRS) begin
          pi_valid = 1'b1;
          pi_pkt = 1'b0;
          pi_sof = row == 0 && offset == 0;
          pi_eol = offset == HDR_PAIRS - 1;
          pi_data = hdr_raw_pair(raw, row, offset);
          if (offset == 0)
            last_row_start = cycle;
          if (hdr)
            expect_pair(cycle + HDR_LATENCY, pi_sof, pi_eol, hdr_output_pair(model_out, row, offset));
          else
            expect_pair(cycle + BYPASS_LATENCY, pi_sof, pi_eol, {8'd0, pi_data[23:12], 8'd0, pi_data[11:0]});
        end
        else begin
          pi_valid = 1'b0;
          pi_sof = 1'b0;
          pi_eol = 1'b0;
          pi_data = '0;
        end
      end
    idle(1);
  endtask

  // Striped edges at several angles, a ramp under texture, random samples
  // across the whole range (flags included) and saturated blocks.
  function automatic hdr_raw_frame_t paint(int variant);
    hdr_raw_frame_t raw;
    raw = new[ROWS * HDR_COLUMNS];
    for (int row = 0; row < ROWS; row++)
      for (int column = 0; column < HDR_COLUMNS; column++) begin
        int value;
        if (column < 512)
          value = ((column + (2 + variant) * row) % 40 < 20) ? 200 : 3500;
        else if (column < 1024)
          value = (column - 512) * 6 + random_range(-60, 60);
        else if (column < 1536)
          value = random_range(0, 4095);
        else
          value = (((column >> 4) + row + variant) % 3 == 0) ? 4095 : random_range(30, 900);
        raw[row * HDR_COLUMNS + column] = 12'(value < 0 ? 0 : (value > 4095 ? 4095 : value));
      end
    return raw;
  endfunction

`ifdef HDR_RAW_CLIP_OFF
  // A frame must tell the two values of RAW_CLIP_OFF apart in its output,
  // or a lost bit would go unseen.
  task automatic expect_rule_seen(hdr_raw_frame_t raw, string name);
    hdr_config_t flipped;
    hdr_out_frame_t taken;
    hdr_out_frame_t other;
    int differ;
    flipped = programmed;
    flipped.raw_clip_off = !programmed.raw_clip_off;
    hdr_frame(programmed, raw, taken);
    hdr_frame(flipped, raw, other);
    differ = 0;
    foreach (taken[i])
      differ += taken[i] != other[i];
    $display("raw clip: %s frame with RAW_CLIP_OFF %0d, %0d output pixels differ under the other value",
             name, programmed.raw_clip_off, differ);
    if (differ == 0)
      fail($sformatf("bench: the %s frame does not tell RAW_CLIP_OFF's values apart", name));
  endtask

  task automatic expect_clip_kept(string when);
    int kept;
    kept = new_always_on_at(programmed.raw_clip_off);
    $display("raw clip: %s, %0d of %0d new always-on flops at RAW_CLIP_OFF's programmed %0d", when, kept,
             NEW_ALWAYS_ON_FLOPS, programmed.raw_clip_off);
    if (kept != NEW_ALWAYS_ON_FLOPS)
      fail($sformatf("%0d of %0d new always-on flops lost RAW_CLIP_OFF's programmed %0d %s",
                     NEW_ALWAYS_ON_FLOPS - kept, NEW_ALWAYS_ON_FLOPS, programmed.raw_clip_off, when));
  endtask
`endif

  task automatic wait_ack(bit level, string what, output longint waited);
    waited = 0;
    while (pm_hdr_ack !== level && waited < WAKE_LIMIT) begin
      idle(1);
      waited++;
    end
    if (pm_hdr_ack !== level)
      fail($sformatf("pm_hdr_ack did not %s within %0d clocks", what, WAKE_LIMIT));
  endtask

  // SEQUENCE
  initial begin
    hdr_raw_frame_t first_raw;
    hdr_raw_frame_t bypass_raw;
    hdr_raw_frame_t second_raw;
    longint row_start;
    longint last_output;
    longint waited;
    int unknown;

    void'($value$plusargs("seed=%d", random_state));
    if (random_state == 0)
      random_state = 1;
    first_raw = paint(0);
    bypass_raw = paint(1);
    second_raw = paint(2);
    programmed = hdr_config_reset();

    // RESET
    #100.0;
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    pm_rst_n = 1'b1;
    idle(8);
    checks_on = 1'b1;

    // CONFIGURATION, never sent again
    send_packet(HDR_ADDR_FRAME_ROWS, 16'(ROWS));
    send_packet(HDR_ADDR_RATIO0, 16'd2);
    send_packet(HDR_ADDR_RATIO1, 16'd5);
    send_packet(HDR_ADDR_RATIO2, 16'd11);
    send_packet(HDR_ADDR_RATIO3, 16'd37);
    send_packet(HDR_ADDR_SAT_LEVEL, 16'd3900);
    send_packet(HDR_ADDR_NOISE_LEVEL, 16'd48);
    send_packet(HDR_ADDR_KNEE1, 16'd1024);
    send_packet(HDR_ADDR_BASE1, 16'd1024);
    send_packet(HDR_ADDR_SLOPE1, 16'd28);
    send_packet(HDR_ADDR_KERNEL_SCALE, 16'd28);
    send_packet(HDR_ADDR_REGULARIZER, 16'd200);
    if (hdr_frame_rows(programmed) != ROWS)
      fail("bench: FRAME_ROWS does not give the frame's rows");
`ifdef HDR_RAW_CLIP_OFF
    // Upper segments that take raw 4095 to 3772, below SAT_LEVEL, so that
    // the full-scale rule alone saturates it
    send_packet(HDR_ADDR_KNEE2, 16'd2500);
    send_packet(HDR_ADDR_BASE2, 16'd3605);
    send_packet(HDR_ADDR_SLOPE2, 16'd2);
    send_packet(HDR_ADDR_KNEE3, 16'd3600);
    send_packet(HDR_ADDR_BASE3, 16'd3742);
    send_packet(HDR_ADDR_SLOPE3, 16'd1);
    expect_rule_seen(first_raw, "first HDR");
`endif

    // WAKE AND FIRST HDR FRAME
    pm_hdr_req = 1'b1;
    wait_ack(1'b1, "rise", waited);
    $display("wake: pm_hdr_ack rose %0d clocks after pm_hdr_req", waited);
    idle(32);
    drive_frame(first_raw, 1'b1, row_start);
    last_output = row_start + HDR_LATENCY + HDR_PAIRS - 1;
`ifdef HDR_RAW_CLIP_OFF
    // The first frame ran with the rule, the second runs without it
    send_packet(HDR_ADDR_RAW_CLIP_OFF, 16'd1);
`endif

    // POWER-DOWN with the frame's last three rows still to come
    pm_hdr_req = 1'b0;
    waited = 0;
    while (pm_hdr_ack !== 1'b0 && waited < 4 * LINE_PERIOD + WAKE_LIMIT) begin
      idle(1);
      waited++;
    end
    if (pm_hdr_ack !== 1'b0)
      fail("pm_hdr_ack did not fall after the HDR frame");
    else if (cycle <= last_output)
      fail($sformatf("pm_hdr_ack fell at clock %0d, before the frame's last output pair at %0d", cycle, last_output));
    $display("power-down: pm_hdr_ack fell %0d clocks after the frame's last output pair", cycle - last_output);
    idle(4);

    // RAIL OFF for eight lines while a bypass frame streams
    rail_flush();
    rail_is_off = 1'b1;
    off_start = cycle;
    fork
      begin
        idle_clocks(FLUSH_CLOCKS);
        rail_hold();
      end
    join_none
    drive_frame(bypass_raw, 1'b0, row_start);
    idle(int'(off_start + OFF_LINES * LINE_PERIOD - cycle));
    unknown = rail_unknown();
    $display("rail off: %0d clocks (%0d lines), %0d of %0d switched flops unknown at the end, %0d SRAMs cleared",
             cycle - off_start, OFF_LINES, unknown, RAIL_FLOPS, MEMORIES);
    $display("rail off: %0d of %0d switched spare flops and %0d of %0d switched tie outputs unknown, %0d of %0d always-on spare flops at 0 at the end",
             switched_spares_unknown(), SWITCHED_SPARES, rail_ties_unknown(), RAIL_TIES, always_on_spares_low(),
             ALWAYS_ON_SPARES);
    if (rail_ties_unknown() != RAIL_TIES)
      fail($sformatf("only %0d of %0d switched tie outputs were unknown with the rail off", rail_ties_unknown(),
                     RAIL_TIES));
    if (unknown != RAIL_FLOPS)
      fail($sformatf("only %0d of %0d switched flops were unknown with the rail off", unknown, RAIL_FLOPS));
    if (USED_SWITCHED_OUTPUTS > 0)
      $display("rail off: %0d of %0d outputs of used switched spares unknown at the end, looked at in %0d clocks",
               used_switched_unknown(), USED_SWITCHED_OUTPUTS, used_spare_looks);
    rail_on();
    rail_is_off = 1'b0;
    on_start = cycle;

    // WAKE AND SECOND HDR FRAME, without packets
    pm_hdr_req = 1'b1;
    wait_ack(1'b1, "rise", waited);
    $display("wake: pm_hdr_ack rose %0d clocks after pm_hdr_req", waited);
`ifdef HDR_RAW_CLIP_OFF
    expect_clip_kept("after wake");
    expect_rule_seen(second_raw, "second HDR");
`endif
    idle(32);
    if (cycle < row_start + 4 * LINE_PERIOD)
      idle(int'(row_start + 4 * LINE_PERIOD - cycle));
    drive_frame(second_raw, 1'b1, row_start);
    idle(int'(row_start + HDR_LATENCY + HDR_PAIRS + 64 - cycle));

    // VERDICT
    if (expected.size() != 0)
      fail($sformatf("%0d expected pairs never came", expected.size()));
    if (pairs_checked != 3 * ROWS * HDR_PAIRS)
      fail($sformatf("%0d pairs checked, %0d expected", pairs_checked, 3 * ROWS * HDR_PAIRS));
    if (boundary_looks == 0)
      fail("bench: the clamp outputs were never looked at");
    if (spare_looks_off == 0 || spare_looks_on == 0)
      fail("bench: the spare flops were not looked at both with the rail off and on");
    if (USED_SWITCHED_OUTPUTS > 0 && used_spare_looks == 0)
      fail("bench: the used switched spares were never looked at with the rail off");
`ifdef HDR_RAW_CLIP_OFF
    expect_clip_kept("at the end");
`endif
    $display("spares: %0d switched spare flops checked at %0d clocks with the rail off (unknown expected) and %0d with it on (0 expected), %0d always-on spare flops checked for 0 at every clock; %0d switched spare flops at 0 at the end",
             SWITCHED_SPARES, spare_looks_off, spare_looks_on, ALWAYS_ON_SPARES, switched_spares_low());
    if (errors == 0)
      $display("RESULT PASS two HDR frames match the model around %0d lines with the rail off, bypass right and always-on outputs known at every clock (%0d pairs)",
               OFF_LINES, pairs_checked);
    else begin
      $display("RESULT FAIL %0d faults (%0d looks with an unknown always-on output)", errors, unknown_looks);
      $error("power-down");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(60 * ROWS * LINE_PERIOD * PIX_PERIOD_NS);
    $display("RESULT FAIL watchdog at %0.1f ns", $realtime);
    $error("power-down");
    $finish;
  end

endmodule
