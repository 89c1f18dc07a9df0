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

    // The synchronized reset moves only on a rising clock edge outside scan
    realtime last_edge = -1.0;
    bit      scan_section = 1'b0;

    always @(posedge clk) begin
        last_edge = $realtime;
    end

    always @(rst_n_out) begin
        if (!scan_section && $realtime > 0 && $realtime != last_edge) begin
            $error("rst_n_out changed to %b at %0.3f ns, between clock edges", rst_n_out, $realtime);
            errors++;
        end
    end

    always @(posedge gated_clk) begin
        gated_edges++;
    end

    task automatic expect_reset(input logic value, input string what);
        if (rst_n_out !== value) begin
            $error("%s: rst_n_out %b", what, rst_n_out);
            errors++;
        end
    endtask

    // The port changes offset ns after a rising edge. The output must keep
    // its value through the first edge after the change and take the new
    // value by the third.
    task automatic expect_synchronized(input logic value, input real offset);
        string what;
        what = $sformatf("assertion %0.2f ns after an edge", offset);
        if (value) begin
            what = $sformatf("release %0.2f ns after an edge", offset);
        end
        @(posedge clk);
        #(offset);
        rst_n_in = value;
        @(posedge clk);
        #0.5;
        expect_reset(!value, {what, ", first edge"});
        repeat (2) @(posedge clk);
        #0.5;
        expect_reset(value, {what, ", third edge"});
    endtask

    task automatic expect_edges(input int count, input string what);
        if (gated_edges != count) begin
            $error("%s: %0d gated edges, expected %0d", what, gated_edges, count);
            errors++;
        end
        gated_edges = 0;
    endtask

    // Points of the 7.27 ns cycle at which the port changes
    real offsets [6] = '{0.1, 1.0, 2.5, 3.6, 5.0, 7.1};

    initial begin
        // Both edges of the port are synchronized, from any point of the cycle
        repeat (3) @(posedge clk);
        #1.0;
        expect_reset(1'b0, "in reset");
        foreach (offsets[index]) begin
            expect_synchronized(1'b1, offsets[index]);
            repeat (2) @(posedge clk);
            expect_synchronized(1'b0, offsets[index]);
            repeat (2) @(posedge clk);
        end
        expect_synchronized(1'b1, 2.0);

        // Scan mode passes the port straight through
        @(posedge clk);
        #0.5;
        scan_section = 1'b1;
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
        @(posedge clk);
        #0.5;
        scan_section = 1'b0;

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
