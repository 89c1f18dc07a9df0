// ============================================================================
// stream_symbol_fifo_tb.sv
// Symbol FIFO order, depth, hold and flush
// ============================================================================

`timescale 1ns / 1ps

module stream_symbol_fifo_tb;

    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       flush = 1'b0;
    logic       hold = 1'b1;
    logic       sym_valid = 1'b0;
    logic       sym_ready;
    logic [9:0] sym_i = '0;
    logic [9:0] sym_q = '0;
    logic [3:0] sym_code = '0;
    logic       m_sym_valid;
    logic       m_sym_ready = 1'b0;
    logic [9:0] m_sym_i;
    logic [9:0] m_sym_q;
    logic [3:0] m_sym_code;

    symbol_fifo u_symbol_fifo (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .flush       (flush),
        .hold        (hold),
        .sym_valid   (sym_valid),
        .sym_ready   (sym_ready),
        .sym_i       (sym_i),
        .sym_q       (sym_q),
        .sym_code    (sym_code),
        .m_sym_valid (m_sym_valid),
        .m_sym_ready (m_sym_ready),
        .m_sym_i     (m_sym_i),
        .m_sym_q     (m_sym_q),
        .m_sym_code  (m_sym_code)
    );

    always #3.635 clk = ~clk;

    logic [23:0] model_queue [$];
    int errors = 0;
    int pushed = 0;
    int popped = 0;
    int max_level = 0;
    int push_percent = 50;
    int pop_percent = 50;

    // Handshakes settle by the falling edge, the transfer happens at the rising one
    logic push_now;
    logic pop_now;

    always @(negedge clk) begin
        push_now = sym_valid && sym_ready;
        pop_now = m_sym_valid && m_sym_ready;
        if (hold && m_sym_valid) begin
            $error("valid while held");
            errors++;
        end
        if (rst_n && !flush) begin
            if (sym_ready !== (model_queue.size() < 16)) begin
                $error("ready %b at level %0d", sym_ready, model_queue.size());
                errors++;
            end
            if (m_sym_valid !== (model_queue.size() > 0 && !hold)) begin
                $error("valid %b at level %0d", m_sym_valid, model_queue.size());
                errors++;
            end
            if (m_sym_valid && {m_sym_i, m_sym_q, m_sym_code} !== model_queue[0]) begin
                $error("head %h, expected %h", {m_sym_i, m_sym_q, m_sym_code}, model_queue[0]);
                errors++;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n && !flush) begin
            if (pop_now) begin
                void'(model_queue.pop_front());
                popped++;
            end
            if (push_now) begin
                model_queue.push_back({sym_i, sym_q, sym_code});
                pushed++;
            end
            if (model_queue.size() > max_level) begin
                max_level = model_queue.size();
            end
        end
        #0.5;
        sym_valid = $urandom_range(0, 99) < push_percent;
        {sym_i, sym_q, sym_code} = 24'($urandom());
        m_sym_ready = $urandom_range(0, 99) < pop_percent;
    end

    initial begin
        repeat (3) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        repeat (20) @(posedge clk);
        #0.2;
        hold = 1'b0;
        repeat (2000) @(posedge clk);

        // Full for a long time, then empty
        push_percent = 90;
        pop_percent = 10;
        repeat (1000) @(posedge clk);
        #0.2;
        hold = 1'b1;
        repeat (100) @(posedge clk);
        #0.2;
        hold = 1'b0;
        push_percent = 10;
        pop_percent = 90;
        repeat (1000) @(posedge clk);

        // Flush with symbols inside
        push_percent = 70;
        pop_percent = 20;
        repeat (100) @(posedge clk);
        #0.2;
        flush = 1'b1;
        @(posedge clk);
        #0.2;
        flush = 1'b0;
        model_queue.delete();
        push_percent = 50;
        pop_percent = 50;
        repeat (2000) @(posedge clk);

        if (max_level != 16) begin
            $error("never full: level %0d", max_level);
            errors++;
        end
        if (errors != 0) begin
            $fatal(1, "FAIL stream_symbol_fifo: %0d errors", errors);
        end
        $display("PASS stream_symbol_fifo: %0d pushed, %0d popped", pushed, popped);
        $finish;
    end

endmodule
