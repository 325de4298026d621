module ric_output_gate_check (
    input logic       clk,
    input logic       rst_n,
    input logic       enable,
    input logic [3:0] lane_busy,
    input logic [3:0] block_valid,
    input logic [3:0] stage_valid,
    input logic [3:0] fifo_count,
    input logic [1:0] gearbox_phase,
    input logic       out_valid
);

    localparam logic [1:0] GEARBOX_START = 2'd0;    // no half block held

    logic idle;
    int   idle_cycles = 0;

    // No lane working, nothing held or arriving
    assign idle = (lane_busy == 4'd0) && (block_valid == 4'd0) && (stage_valid == 4'd0) && (fifo_count == 4'd0)
                  && !out_valid && (gearbox_phase == GEARBOX_START);

    assert property (@(posedge clk) disable iff (!rst_n) idle |-> !enable)
        else $error("WHITE BOX FAIL %m: output clock gate open while the output unit is idle");

    always @(posedge clk) begin
        if (rst_n && idle) begin
            idle_cycles <= idle_cycles + 1;
        end
    end

    final begin
        $display("WHITE BOX %m: %0d idle cycles", idle_cycles);
    end

endmodule

module ric_lane_feed_check (
    input logic clk,
    input logic rst_n,
    input logic read_valid,
    input logic row_mid_reference,
    input logic beat_mid
);

    int beats = 0;
    int held_cycles = 0;

    // LOAD AND HOLD
    assert property (@(posedge clk) disable iff (!rst_n) read_valid |=> beat_mid == $past(row_mid_reference))
        else $error("WHITE BOX FAIL %m: beat_mid differs from the mid-scale tag of the beat that loaded it");

    assert property (@(posedge clk) disable iff (!rst_n) !read_valid |=> $stable(beat_mid))
        else $error("WHITE BOX FAIL %m: beat_mid changed between beats");

    // COUNTS
    always @(posedge clk) begin
        if (rst_n && read_valid) begin
            beats <= beats + 1;
        end
        if (rst_n && !read_valid) begin
            held_cycles <= held_cycles + 1;
        end
    end

    final begin
        $display("WHITE BOX %m: %0d beats, %0d cycles between beats", beats, held_cycles);
    end

endmodule

// BINDS
// The output gate is checked on every edge of the ungated clock, so the binding sits in
// ric_top, where that clock, the gate enable and the lane flags meet.
bind ric_top ric_output_gate_check u_output_gate_check (
    .clk           (clk_pix),
    .rst_n         (pix_rst_n),
    .enable        (output_clock_enable),
    .lane_busy     (lane_busy),
    .block_valid   (block_valid),
    .stage_valid   (u_output.stage_valid),
    .fifo_count    (u_output.count),
    .gearbox_phase (u_output.phase),
    .out_valid     (out_valid)
);

bind ric_lane_feed ric_lane_feed_check u_feed_check (
    .clk               (clk),
    .rst_n             (rst_n),
    .read_valid        (read_valid),
    .row_mid_reference (row_mid_reference),
    .beat_mid          (beat_mid)
);
