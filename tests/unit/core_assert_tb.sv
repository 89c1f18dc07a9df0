// ============================================================================
// core_assert_tb.sv
// Core assertions seen to fire on bad inputs
// ============================================================================

`timescale 1ns / 1ps

module core_assert_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #(3.635) clk = ~clk;

    // ========================================================================
    // Update loop bound, checked against a limit below the schedule's loop
    // ========================================================================

    logic frame_start = 1'b0;
    logic can_start;
    logic running;

    frame_sequencer #(
        .LANES             (6),
        .UPDATE_LOOP_LIMIT (`LOOP_LIMIT)
    ) u_frame_sequencer (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .frame_start       (frame_start),
        .matched_active    (1'b1),
        .regen_active      (1'b1),
        .equalizer_active  (1'b1),
        .matched_bank      (1'b0),
        .regen_bank        (1'b1),
        .can_start         (can_start),
        .running           (running),
        .row               (),
        .memory_enable     (),
        .memory_write      (),
        .memory_address    (),
        .port_free         (),
        .equalizer_window  (),
        .op_valid          (),
        .op_read           (),
        .op_update         (),
        .op_conj           (),
        .op_matched        (),
        .op_chip_b         (),
        .op_first          (),
        .op_select         (),
        .collect           (),
        .collect_matched   (),
        .collect_regen     (),
        .collect_equalizer ()
    );

    // ========================================================================
    // Tap memory port, with a service access forced onto a lane access
    // ========================================================================

    logic lane_enable = 1'b0;
    logic service_enable = 1'b0;

    tap_memory u_tap_memory (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .scan_mode          (1'b0),
        .lane_enable        (lane_enable),
        .lane_write         (1'b0),
        .lane_address       (6'd3),
        .lane_write_data    (64'd0),
        .service_enable     (service_enable),
        .service_write      (1'b0),
        .service_address    (6'd4),
        .service_write_data (64'd0),
        .read_data          (),
        .test_mode          (1'b0),
        .test_enable        (1'b0),
        .test_write         (1'b0),
        .test_read          (1'b0),
        .test_address       (6'd0),
        .test_data          (1'b0),
        .compare_enable     (1'b0),
        .compare_expected   (1'b0),
        .mismatch           ()
    );

    initial begin
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        frame_start = 1'b1;
        @(negedge clk);
        frame_start = 1'b0;
        repeat (60) @(negedge clk);
        lane_enable = 1'b1;
        service_enable = `DOUBLE_ACCESS;
        @(negedge clk);
        lane_enable = 1'b0;
        service_enable = 1'b0;
        repeat (4) @(negedge clk);
        $display("core_assert_tb: no assertion fired");
        $finish;
    end

endmodule
