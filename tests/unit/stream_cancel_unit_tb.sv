// ============================================================================
// stream_cancel_unit_tb.sv
// Cancel unit against the model's saturation
// ============================================================================

`timescale 1ns / 1ps

module stream_cancel_unit_tb;

    `include "cancel_unit_counts.svh"

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        in_valid = 1'b0;
    logic [31:0] raw_data_0 = '0;
    logic [31:0] raw_data_1 = '0;
    logic [63:0] regen_data = '0;
    logic        out_valid;
    logic [31:0] cancel_data_0;
    logic [31:0] cancel_data_1;

    cancel_unit u_cancel_unit (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .in_valid      (in_valid),
        .raw_data_0    (raw_data_0),
        .raw_data_1    (raw_data_1),
        .regen_data    (regen_data),
        .out_valid     (out_valid),
        .cancel_data_0 (cancel_data_0),
        .cancel_data_1 (cancel_data_1)
    );

    always #3.635 clk = ~clk;

    logic [191:0] vector [VECTORS];
    localparam int COMPILED_COUNTS [1] = '{VECTORS};
    int file_counts [1];
    int errors = 0;
    int checked = 0;

    initial begin
        $readmemh("cancel_unit_counts.hex", file_counts);
        foreach (file_counts[index]) begin
            if (file_counts[index] != COMPILED_COUNTS[index]) begin
                $fatal(1, "vector files do not match the compiled counts");
            end
        end
        $readmemh("cancel_unit.hex", vector);
        repeat (3) @(posedge clk);
        #0.5;
        rst_n = 1'b1;
        for (int number = 0; number < VECTORS; number++) begin
            in_valid = number % 3 != 2;
            {raw_data_0, raw_data_1} = vector[number][191:128];
            regen_data = vector[number][127:64];
            @(posedge clk);
            #0.5;
            if (out_valid !== in_valid) begin
                $error("vector %0d: out_valid %b", number, out_valid);
                errors++;
            end
            if (in_valid) begin
                checked++;
                if ({cancel_data_0, cancel_data_1} !== vector[number][63:0]) begin
                    $error("vector %0d: got %h, expected %h", number,
                           {cancel_data_0, cancel_data_1}, vector[number][63:0]);
                    errors++;
                end
            end
        end
        if (errors != 0) begin
            $fatal(1, "FAIL stream_cancel_unit: %0d errors", errors);
        end
        $display("PASS stream_cancel_unit: %0d vectors", checked);
        $finish;
    end

endmodule
