// ============================================================================
// update_loop_tb.sv
// Update loop of every frame, seen at the lanes and tap memories
// ============================================================================

`timescale 1ns / 1ps

module update_loop_tb
    import frame_schedule_pkg::*;
;

    `include "core_eqic_counts.svh"

    localparam int PAIRS = pair_count(LANES);

    // The core scenario bench drives the block and ends the run
    core_eqic_tb u_bench ();

    // ========================================================================
    // Events at each clock edge
    // ========================================================================

    // Values are read at the rising edge, before the design's registers
    // take their new values
    logic [LANES-1:0] filter_operand;
    logic [LANES-1:0] filter_product_next = '0;
    logic [LANES-1:0] update_operand;
    logic [PAIRS-1:0] update_write;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        candidate_t source;

        assign source = candidate(LANES, lane, int'(u_bench.u_eqic.g_lane[lane].u_lane.op_select));
        assign filter_operand[lane] = u_bench.u_eqic.g_lane[lane].u_lane.op_valid
                                   && !u_bench.u_eqic.g_lane[lane].u_lane.op_update
                                   && !u_bench.u_eqic.g_lane[lane].u_lane.op_chip_b
                                   && source.window == 2'd0;
        assign update_operand[lane] = u_bench.u_eqic.g_lane[lane].u_lane.op_valid
                                   && u_bench.u_eqic.g_lane[lane].u_lane.op_update;
    end

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
        assign update_write[pair] = u_bench.u_eqic.g_tap[pair].u_tap_memory.lane_enable
                                 && u_bench.u_eqic.g_tap[pair].u_tap_memory.lane_write;
    end

    // ========================================================================
    // Loop of each frame
    // ========================================================================

    int edge_count = 0;
    int frame = -1;
    bit equalizer_active = 1'b0;
    int last_product = -1;
    int error_edge = -1;
    int first_update = -1;
    int first_write = -1;
    int frames_with_filter = 0;
    int measured = 0;
    int worst = 0;
    int faults = 0;

    // Frames before the equalizer starts run on zeros and write nothing
    task automatic close_frame();
        if (last_product < 0 || !equalizer_active) begin
            return;
        end
        frames_with_filter++;
        if (first_write < 0) begin
            faults++;
            $display("FAULT frame %0d: no tap write after the last chip-2f product at edge %0d",
                     frame, last_product);
            return;
        end
        if (!(last_product < error_edge && error_edge < first_update && first_update < first_write)) begin
            faults++;
            $display("FAULT frame %0d: product %0d, error %0d, update operand %0d, write %0d out of order",
                     frame, last_product, error_edge, first_update, first_write);
        end
        measured++;
        if (first_write - last_product > worst) begin
            worst = first_write - last_product;
        end
        $display("frame %0d: product %0d error %0d update %0d write %0d loop %0d", frame,
                 last_product, error_edge, first_update, first_write, first_write - last_product);
    endtask

    always @(posedge u_bench.clk) begin
        edge_count++;

        // A frame begins when the sequencer decodes its row 0
        if (u_bench.u_eqic.u_frame_sequencer.running && u_bench.u_eqic.u_frame_sequencer.row == 7'd0) begin
            close_frame();
            frame++;
            equalizer_active = u_bench.u_eqic.u_frame_sequencer.equalizer_active_q;
            last_product = -1;
            error_edge = -1;
            first_update = -1;
            first_write = -1;
        end

        // A product register loads one edge after its operands
        if (|filter_product_next) begin
            last_product = edge_count;
            error_edge = -1;
            first_update = -1;
            first_write = -1;
        end
        filter_product_next = filter_operand;

        if (last_product >= 0 && u_bench.u_eqic.u_lms_error.y_valid && error_edge < 0) begin
            error_edge = edge_count;
        end
        if (last_product >= 0 && |update_operand && first_update < 0) begin
            first_update = edge_count;
        end
        if (last_product >= 0 && |update_write && first_write < 0) begin
            first_write = edge_count;
        end
    end

    // A frame cut off by the end of the run is left out
    final begin
        if (first_write >= 0) begin
            close_frame();
        end
        $display("update loop: %0d frames with a chip-2f filter, %0d measured, worst %0d cycles, %0d faults",
                 frames_with_filter, measured, worst, faults);
    end

endmodule
