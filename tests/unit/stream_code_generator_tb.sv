// ============================================================================
// stream_code_generator_tb.sv
// Code generator against the model's Gold code sequence
// ============================================================================

`timescale 1ns / 1ps

module stream_code_generator_tb;

    `include "code_generator_counts.svh"

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        load = 1'b0;
    logic [17:0] load_x = '0;
    logic [17:0] load_y = '0;
    logic [15:0] load_pos = '0;
    logic [17:0] frame_x = '0;
    logic        advance = 1'b0;
    logic        chip_zi;
    logic        chip_zq;
    logic [15:0] position;

    code_generator u_code_generator (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (1'b0),
        .load     (load),
        .load_x   (load_x),
        .load_y   (load_y),
        .load_pos (load_pos),
        .frame_x  (frame_x),
        .advance  (advance),
        .chip_zi  (chip_zi),
        .chip_zq  (chip_zq),
        .position (position)
    );

    always #3.635 clk = ~clk;

    logic [71:0] command [COMMANDS];
    logic [17:0] expect_word [COMMANDS];
    localparam int COMPILED_COUNTS [1] = '{COMMANDS};
    int file_counts [1];
    int errors = 0;
    int wraps = 0;
    int loads_with_advance = 0;

    initial begin
        $readmemh("code_generator_counts.hex", file_counts);
        foreach (file_counts[index]) begin
            if (file_counts[index] != COMPILED_COUNTS[index]) begin
                $fatal(1, "vector files do not match the compiled counts");
            end
        end
        $readmemh("code_generator_commands.hex", command);
        $readmemh("code_generator_expect.hex", expect_word);
        repeat (3) @(posedge clk);
        #0.5;
        rst_n = 1'b1;
        for (int number = 0; number < COMMANDS; number++) begin
            load = command[number][71];
            advance = command[number][70];
            load_x = command[number][69:52];
            load_y = command[number][51:34];
            load_pos = command[number][33:18];
            frame_x = command[number][17:0];
            if (load && advance) begin
                loads_with_advance++;
            end
            @(posedge clk);
            #0.5;
            if ({chip_zi, chip_zq, position} !== expect_word[number]) begin
                $error("command %0d: got zi %b zq %b position %0d, expected %h",
                       number, chip_zi, chip_zq, position, expect_word[number]);
                errors++;
            end
            if (advance && position == 16'd0) begin
                wraps++;
            end
        end
        if (wraps < 2 || loads_with_advance < 1) begin
            $error("coverage: %0d frame restarts, %0d loads with advance", wraps, loads_with_advance);
            errors++;
        end
        if (errors != 0) begin
            $fatal(1, "FAIL stream_code_generator: %0d errors", errors);
        end
        $display("PASS stream_code_generator: %0d commands, %0d frame restarts", COMMANDS, wraps);
        $finish;
    end

endmodule
