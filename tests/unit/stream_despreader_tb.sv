// ============================================================================
// stream_despreader_tb.sv
// Despreader against the model's transform, with stalls
// ============================================================================

`timescale 1ns / 1ps

module stream_despreader_tb;

    `include "despreader_counts.svh"

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        flush = 1'b0;

    logic        nb_valid = 1'b0;
    logic        nb_ready;
    logic [23:0] nb_z = '0;
    logic        nb_zi = 1'b0;
    logic        nb_zq = 1'b0;
    logic [3:0]  nb_index = '0;
    logic        nb_last = 1'b0;
    logic [15:0] nb_mask = '0;
    logic        regen_valid;
    logic        regen_ready = 1'b0;
    logic [13:0] regen_chip;
    logic        srv_valid = 1'b0;
    logic        srv_ready;
    logic [23:0] srv_y = '0;
    logic        srv_zi = 1'b0;
    logic        srv_zq = 1'b0;
    logic [3:0]  srv_index = '0;
    logic        srv_last = 1'b0;
    logic        sym_valid;
    logic        sym_ready = 1'b0;
    logic [9:0]  sym_i;
    logic [9:0]  sym_q;
    logic [3:0]  sym_code;

    despreader u_despreader (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .flush       (flush),
        .nb_valid    (nb_valid),
        .nb_ready    (nb_ready),
        .nb_z        (nb_z),
        .nb_zi       (nb_zi),
        .nb_zq       (nb_zq),
        .nb_index    (nb_index),
        .nb_last     (nb_last),
        .nb_mask     (nb_mask),
        .regen_valid (regen_valid),
        .regen_ready (regen_ready),
        .regen_chip  (regen_chip),
        .srv_valid   (srv_valid),
        .srv_ready   (srv_ready),
        .srv_y       (srv_y),
        .srv_zi      (srv_zi),
        .srv_zq      (srv_zq),
        .srv_index   (srv_index),
        .srv_last    (srv_last),
        .sym_valid   (sym_valid),
        .sym_ready   (sym_ready),
        .sym_i       (sym_i),
        .sym_q       (sym_q),
        .sym_code    (sym_code)
    );

    always #3.635 clk = ~clk;

    logic [46:0] nb_vector [NB_CHIPS];
    logic [13:0] regen_expect [NB_CHIPS];
    logic [30:0] srv_vector [SRV_CHIPS];
    logic [23:0] sym_expect [SYMBOLS];

    localparam int COMPILED_COUNTS [7] = '{NB_CHIPS, SRV_CHIPS, SYMBOLS, PLAN_STEPS,
                                           DIRECTED_NB_CHIPS, DIRECTED_SRV_CHIPS,
                                           DIRECTED_SYMBOLS};
    int file_counts [7];
    int errors = 0;
    int regen_seen = 0;
    int sym_seen = 0;
    int cycle = 0;
    int nb_stall_cycles = 0;
    int srv_stall_cycles = 0;
    int seed;
    bit checking = 1'b0;
    int last_accept_cycle [$];
    int block_first_chip [$];
    int latency_max = 0;
    int latency_blocks = 0;
    int regen_drained_cycle = 0;
    bit directed = 1'b0;
    int regen_total = NB_CHIPS;
    int sym_total = SYMBOLS;

    // Consumer pacing, with one long stall on each output
    localparam int REGEN_STALL_START = 3000;
    localparam int REGEN_STALL_END = 6000;
    localparam int SYM_STALL_START = 5000;
    localparam int SYM_STALL_END = 9000;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (nb_valid && !nb_ready) begin
            nb_stall_cycles <= nb_stall_cycles + 1;
        end
        if (srv_valid && !srv_ready) begin
            srv_stall_cycles <= srv_stall_cycles + 1;
        end
    end

    always @(negedge clk) begin
        if (directed) begin
            regen_ready <= 1'b1;
            sym_ready <= 1'b1;
        end else begin
            regen_ready <= (cycle < REGEN_STALL_START || cycle > REGEN_STALL_END)
                           && ($urandom_range(0, 99) < 70);
            sym_ready <= (cycle < SYM_STALL_START || cycle > SYM_STALL_END)
                         && ($urandom_range(0, 99) < 80);
        end
    end

    // Decision latency: last neighbor chip accepted to the block's first
    // regeneration chip, for blocks whose predecessor had drained
    always @(posedge clk) begin
        if (nb_valid && nb_ready && nb_last && checking && !directed) begin
            last_accept_cycle.push_back(cycle);
        end
        if (regen_valid && !directed && block_first_chip.size() > 0 && regen_seen == block_first_chip[0]
            && last_accept_cycle.size() > 0) begin
            if (regen_drained_cycle < last_accept_cycle[0]) begin
                latency_blocks++;
                if (cycle - last_accept_cycle[0] > latency_max) begin
                    latency_max = cycle - last_accept_cycle[0];
                end
            end
            void'(block_first_chip.pop_front());
            void'(last_accept_cycle.pop_front());
        end
        if (regen_valid && regen_ready) begin
            regen_drained_cycle <= cycle;
        end
    end

    // Directed vectors and the cycles of every transfer
    logic [15:0] plan [PLAN_STEPS];
    logic [46:0] directed_nb [DIRECTED_NB_CHIPS];
    logic [13:0] directed_regen [DIRECTED_NB_CHIPS];
    logic [30:0] directed_srv [DIRECTED_SRV_CHIPS];
    logic [23:0] directed_sym [DIRECTED_SYMBOLS];
    int nb_accept_cycle [DIRECTED_NB_CHIPS];
    int srv_accept_cycle [DIRECTED_SRV_CHIPS];
    int regen_cycle [DIRECTED_NB_CHIPS];
    int sym_cycle [DIRECTED_SYMBOLS];
    int nb_taken = 0;
    int srv_taken = 0;

    function automatic logic [13:0] regen_expected(input int number);
        return directed ? directed_regen[number] : regen_expect[number];
    endfunction

    function automatic logic [23:0] sym_expected(input int number);
        return directed ? directed_sym[number] : sym_expect[number];
    endfunction

    always @(posedge clk) begin
        if (directed && checking && nb_valid && nb_ready) begin
            if (nb_taken < DIRECTED_NB_CHIPS) begin
                nb_accept_cycle[nb_taken] = cycle;
            end
            nb_taken++;
        end
        if (directed && checking && srv_valid && srv_ready) begin
            if (srv_taken < DIRECTED_SRV_CHIPS) begin
                srv_accept_cycle[srv_taken] = cycle;
            end
            srv_taken++;
        end
    end

    // Output checks
    always @(posedge clk) begin
        if (checking && regen_valid && regen_ready) begin
            if (regen_seen >= regen_total) begin
                $error("extra regeneration chip %h", regen_chip);
                errors++;
            end else begin
                if (regen_chip !== regen_expected(regen_seen)) begin
                    $error("regeneration chip %0d: got %h, expected %h",
                           regen_seen, regen_chip, regen_expected(regen_seen));
                    errors++;
                end
                if (directed) begin
                    regen_cycle[regen_seen] = cycle;
                end
            end
            regen_seen++;
        end
        if (checking && sym_valid && sym_ready) begin
            if (sym_seen >= sym_total) begin
                $error("extra symbol %h", {sym_code, sym_i, sym_q});
                errors++;
            end else begin
                if ({sym_code, sym_i, sym_q} !== sym_expected(sym_seen)) begin
                    $error("symbol %0d: got %h, expected %h",
                           sym_seen, {sym_code, sym_i, sym_q}, sym_expected(sym_seen));
                    errors++;
                end
                if (directed) begin
                    sym_cycle[sym_seen] = cycle;
                end
            end
            sym_seen++;
        end
    end

    // Producers: pairs of chips as a frame gives them, then a gap
    task automatic send_neighbor(input logic [46:0] word);
        logic accepted;
        #0.5;
        nb_z = word[23:0];
        nb_zq = word[24];
        nb_zi = word[25];
        nb_index = word[29:26];
        nb_last = word[30];
        nb_mask = word[46:31];
        nb_valid = 1'b1;
        do begin
            @(negedge clk);
            accepted = nb_ready;
            @(posedge clk);
        end while (!accepted);
        #0.5;
        nb_valid = 1'b0;
    endtask

    task automatic send_serving(input logic [30:0] word);
        logic accepted;
        #0.5;
        srv_y = word[23:0];
        srv_zq = word[24];
        srv_zi = word[25];
        srv_index = word[29:26];
        srv_last = word[30];
        srv_valid = 1'b1;
        do begin
            @(negedge clk);
            accepted = srv_ready;
            @(posedge clk);
        end while (!accepted);
        #0.5;
        srv_valid = 1'b0;
    endtask

    task automatic send_junk(input int index, input logic last);
        logic nb_taken;
        logic srv_taken;
        #0.5;
        {nb_z, nb_zi, nb_zq, nb_mask} = 42'({$urandom(), $urandom()});
        {srv_y, srv_zi, srv_zq} = 26'($urandom());
        nb_index = 4'(index);
        srv_index = 4'(index);
        nb_last = last;
        srv_last = last;
        nb_valid = 1'b1;
        srv_valid = 1'b1;
        while (nb_valid || srv_valid) begin
            @(negedge clk);
            nb_taken = nb_valid && nb_ready;
            srv_taken = srv_valid && srv_ready;
            @(posedge clk);
            #0.5;
            if (nb_taken) begin
                nb_valid = 1'b0;
            end
            if (srv_taken) begin
                srv_valid = 1'b0;
            end
        end
    endtask

    function automatic int gap(input int number);
        // A stretch with no gaps at all stresses the shared transform
        if (number >= 40 && number < 90) begin
            return 0;
        end
        return (number % 2 == 0) ? $urandom_range(0, 3) : $urandom_range(20, 60);
    endfunction

    // ========================================================================
    // Directed runs of the transform order
    // ========================================================================

    localparam int PLAN_ALONE = 0;
    localparam int PLAN_COLLISION = 1;
    localparam int PLAN_EARLIER = 2;

    localparam int BLOCK_STEPS = 16;
    localparam int TAKE_OVER_STEPS = 12;

    // From the serving block's last chip taken by the input register (edge
    // E_F + 50) to code 1 taken by a ready sink (edge E_F + 66), interface
    // description, section 1.1
    localparam int SERVING_LATENCY = 16;

    // Code 15 leaves the last stage 27 steps after the first step, which is
    // two edges after the last chip at the earliest, and the regeneration
    // chip is offered after that
    localparam int NEIGHBOR_LATENCY_MIN = 30;

    // The serving block of an earlier-block run closes while the neighbor
    // block before it is fed
    localparam int EARLIER_SERVING_DELAY = 2;

    int nb_sent = 0;
    int srv_sent = 0;
    int sym_due = 0;
    int alone_nb_latency = -1;
    int alone_sym_latency = -1;
    int directed_runs = 0;

    // Called between edges: the next edge records the current cycle count
    task automatic wait_for_cycle(input int target);
        while (cycle < target) begin
            @(posedge clk);
            #0.5;
        end
    endtask

    function automatic int nb_block_last(input int first);
        int number = first;
        while (number < DIRECTED_NB_CHIPS - 1 && !directed_nb[number][30]) begin
            number++;
        end
        return number;
    endfunction

    function automatic int srv_block_last(input int first);
        int number = first;
        while (number < DIRECTED_SRV_CHIPS - 1 && !directed_srv[number][30]) begin
            number++;
        end
        return number;
    endfunction

    task automatic send_nb_chips(input int count);
        repeat (count) begin
            send_neighbor(directed_nb[nb_sent]);
            nb_sent++;
        end
    endtask

    task automatic send_srv_chips(input int count);
        repeat (count) begin
            if (directed_srv[srv_sent][30]) begin
                sym_due += BLOCK_STEPS - 1;
            end
            send_serving(directed_srv[srv_sent]);
            srv_sent++;
        end
    endtask

    // Every output of the blocks sent so far, then an idle transform
    task automatic drain(input string name, output bit drained);
        int waited = 0;
        while ((regen_seen < nb_sent || sym_seen < sym_due) && waited < 2000) begin
            @(posedge clk);
            waited++;
        end
        repeat (40) @(posedge clk);
        #0.5;
        drained = regen_seen == nb_sent && sym_seen == sym_due;
        if (!drained) begin
            $display("FAIL directed %s: %0d of %0d regeneration chips, %0d of %0d symbols",
                     name, regen_seen, nb_sent, sym_seen, sym_due);
            errors++;
        end
    endtask

    task automatic check_cycles(input string name, input string what, input int got,
                                input int expected);
        if (got != expected) begin
            $display("FAIL directed %s: %s %0d cycles, expected %0d", name, what, got, expected);
            errors++;
        end
    endtask

    task automatic run_alone(output bit drained);
        int nb_first = nb_sent;
        int nb_last = nb_block_last(nb_first);
        int srv_first = srv_sent;
        int srv_last = srv_block_last(srv_first);
        int sym_first = sym_due;

        send_nb_chips(nb_last - nb_first + 1);
        drain("alone, neighbor block", drained);
        if (!drained) begin
            return;
        end
        alone_nb_latency = regen_cycle[nb_first] - nb_accept_cycle[nb_last];

        send_srv_chips(srv_last - srv_first + 1);
        drain("alone, serving block", drained);
        if (!drained) begin
            return;
        end
        alone_sym_latency = sym_cycle[sym_first] - srv_accept_cycle[srv_last];

        $display("directed alone: neighbor %0d cycles from last chip to first regeneration chip (L0), serving %0d cycles to first symbol (S0)",
                 alone_nb_latency, alone_sym_latency);
        check_cycles("alone", "serving block, last chip to first symbol",
                     alone_sym_latency, SERVING_LATENCY);
        if (alone_nb_latency < NEIGHBOR_LATENCY_MIN) begin
            $display("FAIL directed alone: neighbor block, last chip to first regeneration chip %0d cycles, expected at least %0d",
                     alone_nb_latency, NEIGHBOR_LATENCY_MIN);
            errors++;
        end
    endtask

    // Serving block, then a neighbor block whose last chip follows the
    // serving block's last chip by delay cycles
    task automatic run_collision(input int delay, output bit drained);
        string name = $sformatf("collision d=%0d", delay);
        int nb_first = nb_sent;
        int nb_last = nb_block_last(nb_first);
        int srv_first = srv_sent;
        int srv_last = srv_block_last(srv_first);
        int sym_first = sym_due;
        bit take_over = delay < TAKE_OVER_STEPS;
        int nb_latency;
        int sym_latency;
        int nb_expected;
        int sym_expected;

        send_nb_chips(nb_last - nb_first);
        send_srv_chips(srv_last - srv_first + 1);
        wait_for_cycle(srv_accept_cycle[srv_last] + delay);
        send_nb_chips(1);
        drain(name, drained);
        if (!drained) begin
            return;
        end

        // The neighbor input is taken to close a block one edge after its last
        // chip, as the serving input does, so the serving block has been fed
        // delay steps when the neighbor block closes
        check_cycles(name, "last chips apart",
                     nb_accept_cycle[nb_last] - srv_accept_cycle[srv_last], delay);
        nb_latency = regen_cycle[nb_first] - nb_accept_cycle[nb_last];
        sym_latency = sym_cycle[sym_first] - srv_accept_cycle[srv_last];
        if (take_over) begin
            nb_expected = alone_nb_latency;
            sym_expected = alone_sym_latency + delay + BLOCK_STEPS;
        end else begin
            nb_expected = alone_nb_latency + (delay < BLOCK_STEPS ? BLOCK_STEPS - delay : 0);
            sym_expected = alone_sym_latency;
        end
        $display("directed %s: neighbor %0d cycles (expected %0d), serving symbols %0d cycles (expected %0d), %s",
                 name, nb_latency, nb_expected, sym_latency, sym_expected,
                 take_over ? "take-over" : "no take-over");
        check_cycles(name, "neighbor block, last chip to first regeneration chip",
                     nb_latency, nb_expected);
        check_cycles(name, "serving block, last chip to first symbol", sym_latency, sym_expected);
    endtask

    // Neighbor block, a serving block that closes while it is fed, and a
    // short neighbor block that closes delay steps into the serving block,
    // while the first neighbor block still leaves the last stage
    task automatic run_earlier(input int delay, output bit drained);
        string name = $sformatf("earlier block j=%0d", delay);
        int first_nb_first = nb_sent;
        int first_nb_last = nb_block_last(first_nb_first);
        int srv_first = srv_sent;
        int srv_last = srv_block_last(srv_first);
        int sym_first = sym_due;
        int second_nb_first = first_nb_last + 1;
        int second_nb_last = nb_block_last(second_nb_first);
        int start;
        int first_latency;
        int second_latency;
        int sym_latency;
        int second_expected;
        int sym_expected;

        send_nb_chips(first_nb_last - first_nb_first);
        send_srv_chips(srv_last - srv_first);
        send_nb_chips(1);
        start = nb_accept_cycle[first_nb_last];
        wait_for_cycle(start + EARLIER_SERVING_DELAY);
        send_srv_chips(1);
        wait_for_cycle(start + BLOCK_STEPS + delay - (second_nb_last - second_nb_first));
        send_nb_chips(second_nb_last - second_nb_first + 1);
        drain(name, drained);
        if (!drained) begin
            return;
        end

        check_cycles(name, "serving block's last chip after the first neighbor block's",
                     srv_accept_cycle[srv_last] - start, EARLIER_SERVING_DELAY);
        check_cycles(name, "second neighbor block's last chip after the first's",
                     nb_accept_cycle[second_nb_last] - start, BLOCK_STEPS + delay);
        first_latency = regen_cycle[first_nb_first] - nb_accept_cycle[first_nb_last];
        second_latency = regen_cycle[second_nb_first] - nb_accept_cycle[second_nb_last];
        sym_latency = sym_cycle[sym_first] - srv_accept_cycle[srv_last];
        second_expected = alone_nb_latency + BLOCK_STEPS - delay;
        sym_expected = alone_sym_latency + BLOCK_STEPS - EARLIER_SERVING_DELAY;
        $display("directed %s: first neighbor %0d cycles (expected %0d), second neighbor %0d cycles (expected %0d), serving symbols %0d cycles (expected %0d), no take-over",
                 name, first_latency, alone_nb_latency, second_latency, second_expected,
                 sym_latency, sym_expected);
        check_cycles(name, "first neighbor block, last chip to first regeneration chip",
                     first_latency, alone_nb_latency);
        check_cycles(name, "second neighbor block, last chip to first regeneration chip",
                     second_latency, second_expected);
        check_cycles(name, "serving block, last chip to first symbol", sym_latency, sym_expected);
    endtask

    task automatic run_directed();
        bit drained;
        for (int step = 0; step < PLAN_STEPS; step++) begin
            if (int'(plan[step][15:8]) != PLAN_ALONE && alone_nb_latency < 0) begin
                $display("FAIL directed: plan entry %0d comes before an alone run", step);
                errors++;
                return;
            end
            case (int'(plan[step][15:8]))
                PLAN_ALONE:     run_alone(drained);
                PLAN_COLLISION: run_collision(int'(plan[step][7:0]), drained);
                PLAN_EARLIER:   run_earlier(int'(plan[step][7:0]), drained);
                default: begin
                    $display("FAIL directed: unknown plan entry %h", plan[step]);
                    errors++;
                    drained = 1'b0;
                end
            endcase
            if (!drained) begin
                return;
            end
            directed_runs++;
        end
        if (nb_sent != DIRECTED_NB_CHIPS || srv_sent != DIRECTED_SRV_CHIPS) begin
            $display("FAIL directed: %0d of %0d neighbor chips, %0d of %0d serving chips sent",
                     nb_sent, DIRECTED_NB_CHIPS, srv_sent, DIRECTED_SRV_CHIPS);
            errors++;
        end
    endtask

    initial begin
        repeat (300000) @(posedge clk);
        $fatal(1, "FAIL stream_despreader: watchdog, %0d of %0d regeneration chips, %0d of %0d symbols",
               regen_seen, regen_total, sym_seen, sym_total);
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        $readmemh("despreader_counts.hex", file_counts);
        foreach (file_counts[index]) begin
            if (file_counts[index] != COMPILED_COUNTS[index]) begin
                $fatal(1, "vector files do not match the compiled counts");
            end
        end
        $readmemh("despreader_nb.hex", nb_vector);
        $readmemh("despreader_regen.hex", regen_expect);
        $readmemh("despreader_srv.hex", srv_vector);
        $readmemh("despreader_sym.hex", sym_expect);
        $readmemh("despreader_directed_plan.hex", plan);
        $readmemh("despreader_directed_nb.hex", directed_nb);
        $readmemh("despreader_directed_regen.hex", directed_regen);
        $readmemh("despreader_directed_srv.hex", directed_srv);
        $readmemh("despreader_directed_sym.hex", directed_sym);
        directed = $test$plusargs("directed");
        if (directed) begin
            regen_total = DIRECTED_NB_CHIPS;
            sym_total = DIRECTED_SYMBOLS;
        end
        block_first_chip.push_back(0);
        for (int number = 0; number < NB_CHIPS - 1; number++) begin
            if (nb_vector[number][30]) begin
                block_first_chip.push_back(number + 1);
            end
        end
        repeat (5) @(posedge clk);
        #0.5;
        rst_n = 1'b1;

        // Directed runs, both consumers always ready
        if (directed) begin
            repeat (5) @(posedge clk);
            #0.5;
            checking = 1'b1;
            run_directed();
            if (regen_seen != DIRECTED_NB_CHIPS || sym_seen != DIRECTED_SYMBOLS) begin
                $display("FAIL directed: %0d of %0d regeneration chips, %0d of %0d symbols",
                         regen_seen, DIRECTED_NB_CHIPS, sym_seen, DIRECTED_SYMBOLS);
                errors++;
            end
            if (errors != 0) begin
                $fatal(1, "FAIL stream_despreader directed: %0d errors", errors);
            end
            $display("PASS stream_despreader directed: %0d runs, %0d regeneration chips, %0d symbols",
                     directed_runs, regen_seen, sym_seen);
            $finish;
        end

        // Flush with a serving block still in the transform, neighbor chips
        // waiting for regeneration and partial blocks in both collectors.
        // Nothing that leaves before the flush is checked.
        for (int number = 0; number < 18; number++) begin
            send_junk(number % 16, number == 15);
        end
        flush = 1'b1;
        @(posedge clk);
        #0.5;
        flush = 1'b0;
        checking = 1'b1;
        @(posedge clk);
        #0.5;
        fork
            for (int number = 0; number < NB_CHIPS; number++) begin
                repeat (gap(number)) @(posedge clk);
                send_neighbor(nb_vector[number]);
            end
            for (int number = 0; number < SRV_CHIPS; number++) begin
                repeat (gap(number + 7)) @(posedge clk);
                send_serving(srv_vector[number]);
            end
        join
        fork
            wait (regen_seen == NB_CHIPS && sym_seen == SYMBOLS);
            repeat (100000) @(posedge clk);
        join_any
        repeat (200) @(posedge clk);
        if (regen_seen != NB_CHIPS) begin
            $error("regeneration chips: %0d of %0d", regen_seen, NB_CHIPS);
            errors++;
        end
        if (sym_seen != SYMBOLS) begin
            $error("symbols: %0d of %0d", sym_seen, SYMBOLS);
            errors++;
        end
        if (errors != 0) begin
            $fatal(1, "FAIL stream_despreader: %0d errors", errors);
        end
        $display("PASS stream_despreader: %0d regeneration chips, %0d symbols, stalls nb %0d srv %0d cycles",
                 regen_seen, sym_seen, nb_stall_cycles, srv_stall_cycles);
        $display("decision latency: at most %0d cycles over %0d blocks", latency_max, latency_blocks);
        $finish;
    end

endmodule
