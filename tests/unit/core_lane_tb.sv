// ============================================================================
// core_lane_tb.sv
// Lane operations against model vectors
// ============================================================================

`timescale 1ns / 1ps

module core_lane_tb;

    `include "core_lane_counts.svh"

    localparam int CANDIDATES = 4;
    localparam int LATENCY = 3;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #(3.635) clk = ~clk;

    // Vector fields, see core_run.py
    logic [255:0] vectors [VECTORS];
    logic [255:0] vector;

    logic                      op_valid;
    logic                      op_read;
    logic                      op_update;
    logic                      op_conj;
    logic                      op_matched;
    logic                      op_chip_b;
    logic                      op_first;
    logic [4:0]                op_select;
    logic [CANDIDATES*16-1:0]  candidates;
    logic [31:0]               tap_word;
    logic [23:0]               error;
    logic [4:0]                shift;
    logic [99:0]               accum;
    logic [49:0]               hold;
    logic [31:0]               update_word;

    lane #(
        .CANDIDATES (CANDIDATES)
    ) u_lane (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .op_valid    (op_valid),
        .op_read     (op_read),
        .op_update   (op_update),
        .op_conj     (op_conj),
        .op_matched  (op_matched),
        .op_chip_b   (op_chip_b),
        .op_first    (op_first),
        .op_select   (op_select),
        .candidates  (candidates),
        .tap_word    (tap_word),
        .error       (error),
        .shift       (shift),
        .accum       (accum),
        .update_word (update_word)
    );

    assign vector = vectors[index];

    int index = 0;
    int checks = 0;
    int failures = 0;

    assign op_valid = vector[0];
    assign op_read = vector[1];
    assign op_update = vector[2];
    assign op_conj = vector[3];
    assign op_matched = vector[4];
    assign op_chip_b = vector[5];
    assign op_first = vector[6];
    assign op_select = {3'd0, vector[9:8]};
    assign candidates = vector[79:16];
    assign tap_word = vector[111:80];
    assign error = vector[135:112];
    assign shift = vector[140:136];

    initial begin
        $readmemh("lane.hex", vectors);
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            if (index >= LATENCY) begin
                logic [255:0] past;
                past = vectors[index - LATENCY];
                // The group's sum is read from the accumulator of its chip
                hold = past[5] ? accum[49:0] : accum[99:50];
                if (past[141]) begin
                    checks++;
                    if (hold !== past[192:143]) begin
                        failures++;
                        $display("vector %0d: hold %h, expected %h", index - LATENCY, hold, past[192:143]);
                    end
                end
                if (past[142]) begin
                    checks++;
                    if (update_word !== past[224:193]) begin
                        failures++;
                        $display("vector %0d: update %h, expected %h", index - LATENCY, update_word,
                                 past[224:193]);
                    end
                end
            end
            if (index == VECTORS - 1) begin
                $display("lane: %0d checks, %0d failures", checks, failures);
                if (failures != 0 || checks == 0) begin
                    $error("lane vectors failed");
                end
                $finish;
            end
            index <= index + 1;
        end
    end

endmodule
