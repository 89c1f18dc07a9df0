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
    logic        head_offered = 1'b0;
    int errors = 0;
    int pushed = 0;
    int popped = 0;
    int max_level = 0;
    int push_percent = 50;
    int pop_percent = 50;
    int hold_toggle_percent = 0;
    int flush_percent = 0;

    // Event counts
    int transfers = 0;
    int flush_transfers = 0;
    int flush_keeps = 0;
    int stalled_offers = 0;
    int late_takes = 0;
    int flush_edge_takes = 0;
    int reset_drops = 0;
    int watched_transfer = 0;
    logic [23:0] watched_symbol = '0;

    // Cycle checks print their first dozen errors, phase results every one
    task automatic fail(input string message, input bit always_shown = 1'b0);
        errors++;
        if (errors <= 12 || always_shown) begin
            $error("%s", message);
        end
    endtask

    // Handshakes settle by the falling edge, the transfer happens at the rising one
    logic        model_valid;
    logic        push_now;
    logic        pop_now;
    logic        flush_now;
    logic        offer_held = 1'b0;
    logic [23:0] held_symbol = '0;
    logic [23:0] port_symbol;

    assign port_symbol = {m_sym_i, m_sym_q, m_sym_code};

    always @(negedge clk) begin
        model_valid = model_queue.size() > 0 && (!hold || head_offered);
        push_now = sym_valid && sym_ready;
        pop_now = model_valid && m_sym_ready;
        flush_now = flush;

        if (!rst_n) begin
            if (m_sym_valid !== 1'b0) begin
                fail($sformatf("valid %b in reset", m_sym_valid));
            end
        end else begin
            // Port rule, whatever the model holds
            if (offer_held) begin
                if (m_sym_valid !== 1'b1) begin
                    fail($sformatf("valid fell without a transfer, symbol %h", held_symbol));
                end else if (port_symbol !== held_symbol) begin
                    fail($sformatf("offered symbol changed from %h to %h", held_symbol, port_symbol));
                end
            end else if (hold && m_sym_valid !== 1'b0) begin
                fail($sformatf("new symbol offered while held, valid %b", m_sym_valid));
            end

            // Against the model
            if (sym_ready !== (model_queue.size() < 16)) begin
                fail($sformatf("ready %b at level %0d", sym_ready, model_queue.size()));
            end
            if (m_sym_valid !== model_valid) begin
                fail($sformatf("valid %b, expected %b at level %0d, hold %b, head offered %b",
                               m_sym_valid, model_valid, model_queue.size(), hold, head_offered));
            end
            if (model_valid && port_symbol !== model_queue[0]) begin
                fail($sformatf("head %h, expected %h", port_symbol, model_queue[0]));
            end

            if (m_sym_valid === 1'b1 && m_sym_ready) begin
                transfers++;
                if (transfers == watched_transfer) begin
                    watched_symbol = port_symbol;
                end
                if (flush) begin
                    flush_transfers++;
                end
            end else if (m_sym_valid === 1'b1 && flush) begin
                flush_keeps++;
            end
        end

        offer_held = rst_n && m_sym_valid === 1'b1 && !m_sym_ready;
        held_symbol = port_symbol;
    end

    // Reference model. A head stays offered from the first edge at which
    // it is valid until it is taken, and only that head survives a flush.
    always @(posedge clk) begin
        if (!rst_n) begin
            model_queue.delete();
            head_offered = 1'b0;
        end else begin
            if (pop_now) begin
                void'(model_queue.pop_front());
                popped++;
                head_offered = 1'b0;
            end else if (model_valid) begin
                head_offered = 1'b1;
            end

            if (flush_now) begin
                if (head_offered) begin
                    while (model_queue.size() > 1) begin
                        void'(model_queue.pop_back());
                    end
                end else begin
                    model_queue.delete();
                end
            end else if (push_now) begin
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
        if (hold_toggle_percent > 0 && $urandom_range(0, 99) < hold_toggle_percent) begin
            hold = !hold;
        end
        if (flush_percent > 0) begin
            flush = $urandom_range(0, 99) < flush_percent;
        end
    end

    task automatic wait_for_offer(output bit found);
        int cycles = 0;

        do begin
            @(negedge clk);
            cycles++;
        end while (m_sym_valid !== 1'b1 && cycles < 50);
        found = m_sym_valid === 1'b1;
    endtask

    // Sink stalled through a hold and a flush, ready either at the flush
    // edge or some cycles after it
    task automatic stall_through_flush(input bit ready_at_flush);
        logic [23:0] offered_symbol;
        bit          found;
        int          first_transfer;
        int          cycles = 0;

        @(posedge clk);
        #0.2;
        hold = 1'b0;
        push_percent = 50;
        pop_percent = 0;
        wait_for_offer(found);
        if (!found) begin
            fail("no symbol offered to the stalled sink", 1'b1);
            return;
        end
        offered_symbol = port_symbol;
        stalled_offers++;

        repeat (3) @(posedge clk);
        #0.2;
        hold = 1'b1;
        repeat (4) @(posedge clk);
        #0.2;
        flush = 1'b1;
        first_transfer = transfers + 1;
        watched_transfer = first_transfer;
        if (ready_at_flush) begin
            pop_percent = 100;
        end
        @(posedge clk);
        #0.2;
        flush = 1'b0;

        if (ready_at_flush) begin
            if (transfers >= first_transfer) begin
                flush_edge_takes++;
            end
        end else begin
            repeat (5) @(posedge clk);
            #0.2;
            pop_percent = 100;
        end

        while (transfers < first_transfer && cycles < 20) begin
            @(negedge clk);
            cycles++;
        end
        if (transfers < first_transfer) begin
            fail($sformatf("offered symbol %h never taken", offered_symbol), 1'b1);
        end else if (watched_symbol !== offered_symbol) begin
            fail($sformatf("took %h, offered %h", watched_symbol, offered_symbol), 1'b1);
        end else if (!ready_at_flush) begin
            late_takes++;
        end

        // Symbols written after the flush wait for the hold to end
        repeat (8) @(posedge clk);
        #0.2;
        hold = 1'b0;
        pop_percent = 50;
    endtask

    // Only the reset drops an offered symbol
    task automatic reset_with_offer();
        bit found;

        @(posedge clk);
        #0.2;
        hold = 1'b0;
        pop_percent = 0;
        wait_for_offer(found);
        if (!found) begin
            fail("no symbol offered before the reset", 1'b1);
            return;
        end

        @(posedge clk);
        #0.2;
        rst_n = 1'b0;
        @(negedge clk);
        if (m_sym_valid === 1'b0) begin
            reset_drops++;
        end
        repeat (4) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        pop_percent = 50;
    endtask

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
        push_percent = 50;
        pop_percent = 50;
        repeat (1000) @(posedge clk);

        // Hold and flush at random
        hold_toggle_percent = 5;
        flush_percent = 3;
        repeat (2000) @(posedge clk);
        #0.2;
        hold_toggle_percent = 0;
        flush_percent = 0;
        hold = 1'b0;
        flush = 1'b0;

        // Stalled sink through hold and flush
        for (int round = 0; round < 8; round++) begin
            stall_through_flush(round[0]);
        end

        reset_with_offer();
        repeat (500) @(posedge clk);

        if (max_level != 16) begin
            fail($sformatf("never full: level %0d", max_level), 1'b1);
        end
        if (stalled_offers != 8 || late_takes != 4 || flush_edge_takes != 4) begin
            fail($sformatf("stalled sink: %0d of 8 offers, %0d of 4 late takes, %0d of 4 takes at the flush edge",
                           stalled_offers, late_takes, flush_edge_takes), 1'b1);
        end
        if (flush_keeps == 0 || flush_transfers == 0 || reset_drops != 1) begin
            fail($sformatf("flush kept %0d offers and saw %0d transfers, reset dropped %0d",
                           flush_keeps, flush_transfers, reset_drops), 1'b1);
        end
        if (errors != 0) begin
            $fatal(1, "FAIL stream_symbol_fifo: %0d errors", errors);
        end
        $display("PASS stream_symbol_fifo: %0d pushed, %0d popped, %0d offers kept by a flush, %0d taken at a flush edge",
                 pushed, popped, flush_keeps, flush_transfers);
        $finish;
    end

endmodule
