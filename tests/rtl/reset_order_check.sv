`timescale 1ns/1ps

// Order of the switched reset against pix_clk, the output clamps and the reset synchronizer.
module reset_order_check (
    input logic pix_clk,
    input logic pix_rst_n,
    input logic test_mode,
    input logic core_rst_n,
    input logic core_reset_sync_n,
    input logic output_clamp_enable
);

    realtime pix_edge_time = -1.0;
    realtime sync_rise_time = -1.0;
    realtime clamp_change_time = -1.0;
    realtime test_mode_time = -1.0;

    // EVENT TIMES
    always @(posedge pix_clk)
        pix_edge_time = $realtime;

    always @(posedge core_reset_sync_n)
        sync_rise_time = $realtime;

    always @(output_clamp_enable)
        clamp_change_time = $realtime;

    always @(test_mode)
        test_mode_time = $realtime;

    // Each change of core_rst_n is judged at the next edge of pix_clk, a later time step, so that
    // every event of its own time step has been recorded in whatever order it ran. A change in the
    // time step where test_mode changes is not judged.

    // ASSERTION
    always @(negedge core_rst_n) begin
        realtime fall_time;
        logic in_reset;
        fall_time = $realtime;
        in_reset = pix_rst_n !== 1'b1;
        @(pix_clk);
        if (!in_reset && test_mode_time != fall_time) begin
            if (pix_edge_time != fall_time)
                $error("core_rst_n fell at %0.3f ns with pix_rst_n high, away from a rising edge of pix_clk",
                       fall_time);
            else if (output_clamp_enable !== 1'b0 || clamp_change_time > fall_time)
                $error("core_rst_n fell at %0.3f ns with the output clamps open", fall_time);
        end
    end

    // RELEASE
    // In test mode the switched reset follows pix_rst_n alone.
    always @(posedge core_rst_n) begin
        realtime rise_time;
        rise_time = $realtime;
        @(pix_clk);
        if (test_mode_time != rise_time) begin
            if (test_mode === 1'b1) begin
                if (pix_rst_n !== 1'b1)
                    $error("core_rst_n rose at %0.3f ns in test mode with pix_rst_n low", rise_time);
            end else if (pix_edge_time != rise_time || sync_rise_time != rise_time)
                $error("core_rst_n rose at %0.3f ns, not with the reset synchronizer's second stage on a rising edge of pix_clk",
                       rise_time);
        end
    end

endmodule
