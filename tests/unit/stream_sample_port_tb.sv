// ============================================================================
// stream_sample_port_tb.sv
// Sample port order, joined backpressure, pairs and flush
// ============================================================================

`timescale 1ns / 1ps

module stream_sample_port_tb;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         running = 1'b0;
    logic         flush = 1'b0;
    logic [63:0]  s_samp_data = '0;
    logic         s_samp_valid = 1'b0;
    logic         s_samp_ready;
    logic         raw_push;
    logic [63:0]  raw_data;
    logic         raw_room = 1'b0;
    logic         pair_valid;
    logic [127:0] pair_data;
    logic         pair_take = 1'b0;

    sample_port u_sample_port (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .running      (running),
        .flush        (flush),
        .s_samp_data  (s_samp_data),
        .s_samp_valid (s_samp_valid),
        .s_samp_ready (s_samp_ready),
        .raw_push     (raw_push),
        .raw_data     (raw_data),
        .raw_room     (raw_room),
        .pair_valid   (pair_valid),
        .pair_data    (pair_data),
        .pair_take    (pair_take)
    );

    always #3.635 clk = ~clk;

    logic [63:0] raw_expect [$];
    logic [63:0] pair_expect [$];
    int errors = 0;
    int accepted = 0;
    int raw_count = 0;
    int pairs = 0;
    int in_stager = 0;
    int stalls = 0;
    int unknown_edges = 0;
    bit random_consumers = 1'b1;
    bit count_stalls = 1'b0;

    // Ready and valid are stable by the falling edge, so check and count there.
    // The sender takes an unknown ready as a handshake, so it must be known.
    always @(negedge clk) begin
        if (rst_n && $isunknown({s_samp_ready, raw_push, pair_valid})) begin
            if (unknown_edges == 0) begin
                $error("handshake unknown: ready %b, raw push %b, pair valid %b", s_samp_ready, raw_push, pair_valid);
            end
            unknown_edges++;
            errors++;
        end
        if (s_samp_ready && !running) begin
            $error("ready while not running");
            errors++;
        end
        if (count_stalls && s_samp_valid && !s_samp_ready) begin
            stalls++;
        end
    end

    always @(posedge clk) begin
        if (rst_n && s_samp_valid && s_samp_ready) begin
            raw_expect.push_back(s_samp_data);
            pair_expect.push_back(s_samp_data);
            accepted++;
        end
        if (rst_n && raw_push) begin
            if (raw_expect.size() == 0 || raw_data !== raw_expect[0]) begin
                $error("raw beat %0d: got %h", raw_count, raw_data);
                errors++;
            end else begin
                void'(raw_expect.pop_front());
            end
            raw_count++;
            in_stager++;
        end
        if (rst_n && pair_take) begin
            if (pair_expect.size() < 2 || pair_data !== {pair_expect[0], pair_expect[1]}) begin
                $error("pair %0d: got %h", pairs, pair_data);
                errors++;
            end else begin
                void'(pair_expect.pop_front());
                void'(pair_expect.pop_front());
            end
            pairs++;
            in_stager -= 2;
        end
        if (in_stager < 0 || in_stager > 2) begin
            $error("the forks disagree: %0d beats staged", in_stager);
            errors++;
        end
    end

    // Consumers
    always @(negedge clk) begin
        if (random_consumers) begin
            raw_room <= $urandom_range(0, 99) < 60;
            pair_take <= pair_valid && $urandom_range(0, 99) < 30;
        end
    end

    task automatic send(input int gap);
        logic taken;
        repeat (gap) @(posedge clk);
        #0.5;
        s_samp_data = {$urandom(), $urandom()};
        s_samp_valid = 1'b1;
        do begin
            @(negedge clk);
            taken = s_samp_ready;
            @(posedge clk);
        end while (!taken);
        #0.5;
        s_samp_valid = 1'b0;
    endtask

    initial begin
        repeat (3) @(posedge clk);
        #0.5;
        rst_n = 1'b1;

        // Not running: nothing is taken
        s_samp_valid = 1'b1;
        repeat (10) @(posedge clk);
        #0.5;
        s_samp_valid = 1'b0;
        if (accepted != 0) begin
            $error("beats taken while stopped");
            errors++;
        end

        // Random traffic and consumers, running toggled on the way
        running = 1'b1;
        fork
            for (int number = 0; number < 1500; number++) begin
                send($urandom_range(0, 3));
            end
            repeat (5) begin
                repeat ($urandom_range(500, 900)) @(posedge clk);
                #0.5;
                running = 1'b0;
                repeat (40) @(posedge clk);
                #0.5;
                running = 1'b1;
            end
        join

        // Line rate: a beat every 36 cycles, the window takes a pair every
        // frame, and the input must never wait
        repeat (300) @(posedge clk);
        random_consumers = 1'b0;
        @(negedge clk);
        raw_room <= 1'b1;
        count_stalls = 1'b1;
        fork
            for (int number = 0; number < 200; number++) begin
                send(35);
            end
            forever begin
                @(negedge clk);
                pair_take <= 1'b0;
                if (pair_valid) begin
                    repeat (54) @(negedge clk);
                    pair_take <= 1'b1;
                end
            end
        join_any
        disable fork;
        count_stalls = 1'b0;
        @(negedge clk);
        pair_take <= 1'b0;

        // Flush with beats inside
        random_consumers = 1'b1;
        repeat (20) @(posedge clk);
        #0.5;
        random_consumers = 1'b0;
        raw_room = 1'b0;
        pair_take = 1'b0;
        fork
            send(0);
            send(2);
        join
        running = 1'b0;
        flush = 1'b1;
        @(posedge clk);
        #0.5;
        flush = 1'b0;
        raw_expect.delete();
        pair_expect.delete();
        in_stager = 0;
        running = 1'b1;
        random_consumers = 1'b1;
        for (int number = 0; number < 200; number++) begin
            send($urandom_range(0, 3));
        end
        repeat (200) @(posedge clk);

        if (stalls != 0) begin
            $error("input waited %0d cycles at line rate", stalls);
            errors++;
        end
        if (errors != 0) begin
            $fatal(1, "FAIL stream_sample_port: %0d errors", errors);
        end
        $display("PASS stream_sample_port: %0d beats, %0d raw words, %0d pairs", accepted, raw_count, pairs);
        $finish;
    end

endmodule
