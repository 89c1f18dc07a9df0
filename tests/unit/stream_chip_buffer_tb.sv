// ============================================================================
// stream_chip_buffer_tb.sv
// Chip buffer FIFO order, fill level, flush and reset
// ============================================================================

`timescale 1ns / 1ps

module stream_chip_buffer_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        flush = 1'b0;
    logic        push = 1'b0;
    logic [31:0] push_data = '0;
    logic        pop = 1'b0;
    logic [31:0] pop_data;
    logic [8:0]  count;

    chip_buffer u_chip_buffer (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .scan_mode        (1'b0),
        .flush            (flush),
        .push             (push),
        .push_data        (push_data),
        .pop              (pop),
        .pop_data         (pop_data),
        .count            (count),
        .test_mode        (1'b0),
        .test_write       (1'b0),
        .test_read        (1'b0),
        .test_address     (8'd0),
        .test_data        (1'b0),
        .compare_enable   (1'b0),
        .compare_expected (1'b0),
        .mismatch         ()
    );

    always #3.635 clk = ~clk;

    logic [31:0] model_queue [$];
    logic [31:0] expect_pipe [2];
    logic        check_pipe [2];
    int errors = 0;
    int checked = 0;
    int max_count = 0;

    // Data check two cycles after each pop
    always @(negedge clk) begin
        if (check_pipe[1]) begin
            checked++;
            if (pop_data !== expect_pipe[1]) begin
                $error("pop data %h, expected %h", pop_data, expect_pipe[1]);
                errors++;
            end
        end
        if (rst_n && count !== 9'(model_queue.size())) begin
            $error("count %0d, expected %0d", count, model_queue.size());
            errors++;
        end
        if (count > max_count) begin
            max_count = count;
        end
    end

    task automatic cycle(input logic do_push, input logic do_pop);
        logic [31:0] word;
        word = $urandom();
        push = do_push;
        push_data = word;
        pop = do_pop;
        @(posedge clk);
        check_pipe[1] = check_pipe[0];
        expect_pipe[1] = expect_pipe[0];
        check_pipe[0] = do_pop;
        if (do_pop) begin
            expect_pipe[0] = model_queue.pop_front();
        end
        if (do_push) begin
            model_queue.push_back(word);
        end
        #0.5;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) cycle(1'b0, 1'b0);
    endtask

    initial begin
        check_pipe = '{1'b0, 1'b0};
        repeat (3) @(posedge clk);
        #0.5;
        rst_n = 1'b1;
        @(posedge clk);
        #0.5;

        // Never written: the output reads zero after reset
        if (pop_data !== 32'd0) begin
            $error("pop data %h after reset", pop_data);
            errors++;
        end

        // Bad input for the protocol check, run on request only
        if ($test$plusargs("illegal_pop")) begin
            cycle(1'b0, 1'b1);
        end

        // Delay line of 30 chips with a gap pattern
        for (int number = 0; number < 2000; number++) begin
            logic do_push;
            do_push = $urandom_range(0, 3) != 0;
            cycle(do_push, model_queue.size() > 30 && $urandom_range(0, 3) != 0);
        end
        while (model_queue.size() > 0) begin
            cycle(1'b0, 1'b1);
        end
        idle(3);

        // Fill completely, then drain with pushes in between
        while (model_queue.size() < 256) begin
            cycle(1'b1, 1'b0);
        end
        for (int number = 0; number < 600; number++) begin
            logic do_pop;
            do_pop = model_queue.size() > 0 && $urandom_range(0, 1) == 1;
            cycle(model_queue.size() < 256 - 1 && $urandom_range(0, 2) == 0, do_pop);
        end

        // Flush with words inside, then reuse
        idle(3);
        flush = 1'b1;
        @(posedge clk);
        #0.5;
        flush = 1'b0;
        model_queue.delete();
        check_pipe = '{1'b0, 1'b0};
        if (pop_data !== 32'd0) begin
            $error("pop data %h after flush", pop_data);
            errors++;
        end
        for (int number = 0; number < 500; number++) begin
            cycle($urandom_range(0, 1) == 1, model_queue.size() > 0 && $urandom_range(0, 1) == 1);
        end
        while (model_queue.size() > 0) begin
            cycle(1'b0, 1'b1);
        end
        idle(3);

        if (max_count != 256) begin
            $error("buffer never filled: %0d", max_count);
            errors++;
        end
        if (errors != 0) begin
            $fatal(1, "FAIL stream_chip_buffer: %0d errors", errors);
        end
        $display("PASS stream_chip_buffer: %0d words checked", checked);
        $finish;
    end

endmodule
