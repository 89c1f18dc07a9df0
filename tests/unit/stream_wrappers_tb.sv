// ============================================================================
// stream_wrappers_tb.sv
// Reset synchronizer and clock gate behavior
// ============================================================================

`timescale 1ns / 1ps

module stream_wrappers_tb;

    logic clk = 1'b0;
    logic rst_n_in = 1'b0;
    logic scan_mode = 1'b0;
    logic rst_n_out;
    logic enable = 1'b0;
    logic test_enable = 1'b0;
    logic gated_clk;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n_in),
        .scan_mode (scan_mode),
        .rst_n_out (rst_n_out)
    );

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    always #3.635 clk = ~clk;

    int errors = 0;
    int gated_edges = 0;

    always @(posedge gated_clk) begin
        gated_edges++;
    end

    task automatic expect_reset(input logic value, input string what);
        if (rst_n_out !== value) begin
            $error("%s: rst_n_out %b", what, rst_n_out);
            errors++;
        end
    endtask

    task automatic expect_edges(input int count, input string what);
        if (gated_edges != count) begin
            $error("%s: %0d gated edges, expected %0d", what, gated_edges, count);
            errors++;
        end
        gated_edges = 0;
    endtask

    initial begin
        // Release takes two rising edges
        repeat (3) @(posedge clk);
        #1.0;
        expect_reset(1'b0, "in reset");
        rst_n_in = 1'b1;
        @(posedge clk);
        #0.5;
        expect_reset(1'b0, "one edge after release");
        @(posedge clk);
        #0.5;
        expect_reset(1'b1, "two edges after release");

        // Assertion acts at once, between edges
        #1.0;
        rst_n_in = 1'b0;
        #0.1;
        expect_reset(1'b0, "asynchronous assertion");
        @(posedge clk);
        #0.5;
        rst_n_in = 1'b1;

        // Scan mode passes the port straight through
        scan_mode = 1'b1;
        #0.1;
        expect_reset(1'b1, "scan mode, released");
        rst_n_in = 1'b0;
        #0.1;
        expect_reset(1'b0, "scan mode, asserted");
        rst_n_in = 1'b1;
        #0.1;
        expect_reset(1'b1, "scan mode, released again");
        scan_mode = 1'b0;

        // Gate: enable is taken while the clock is low
        @(posedge clk);
        #0.5;
        gated_edges = 0;
        repeat (5) @(posedge clk);
        #0.5;
        expect_edges(0, "disabled");
        enable = 1'b1;
        repeat (5) @(posedge clk);
        #0.5;
        expect_edges(5, "enabled");
        enable = 1'b0;
        test_enable = 1'b1;
        repeat (4) @(posedge clk);
        #0.5;
        expect_edges(4, "test enable");
        test_enable = 1'b0;

        // A glitch on enable while the clock is high must not pass
        @(posedge clk);
        #0.5;
        enable = 1'b1;
        #1.0;
        enable = 1'b0;
        repeat (3) @(posedge clk);
        #0.5;
        expect_edges(0, "enable pulse while clock high");

        if (errors != 0) begin
            $fatal(1, "FAIL stream_wrappers: %0d errors", errors);
        end
        $display("PASS stream_wrappers");
        $finish;
    end

endmodule
