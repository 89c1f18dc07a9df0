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

    localparam int COMPILED_COUNTS [3] = '{NB_CHIPS, SRV_CHIPS, SYMBOLS};
    int file_counts [3];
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
        regen_ready <= (cycle < REGEN_STALL_START || cycle > REGEN_STALL_END)
                       && ($urandom_range(0, 99) < 70);
        sym_ready <= (cycle < SYM_STALL_START || cycle > SYM_STALL_END)
                     && ($urandom_range(0, 99) < 80);
    end

    // Decision latency: last neighbor chip accepted to the block's first
    // regeneration chip, for blocks whose predecessor had drained
    always @(posedge clk) begin
        if (nb_valid && nb_ready && nb_last && checking) begin
            last_accept_cycle.push_back(cycle);
        end
        if (regen_valid && block_first_chip.size() > 0 && regen_seen == block_first_chip[0]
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

    // Output checks
    always @(posedge clk) begin
        if (checking && regen_valid && regen_ready) begin
            if (regen_seen >= NB_CHIPS) begin
                $error("extra regeneration chip %h", regen_chip);
                errors++;
            end else if (regen_chip !== regen_expect[regen_seen]) begin
                $error("regeneration chip %0d: got %h, expected %h",
                       regen_seen, regen_chip, regen_expect[regen_seen]);
                errors++;
            end
            regen_seen++;
        end
        if (checking && sym_valid && sym_ready) begin
            if (sym_seen >= SYMBOLS) begin
                $error("extra symbol %h", {sym_code, sym_i, sym_q});
                errors++;
            end else if ({sym_code, sym_i, sym_q} !== sym_expect[sym_seen]) begin
                $error("symbol %0d: got %h, expected %h",
                       sym_seen, {sym_code, sym_i, sym_q}, sym_expect[sym_seen]);
                errors++;
            end
            sym_seen++;
        end
    end

    // Producers: pairs of chips as a frame gives them, then a gap
    task automatic send_neighbor(input int number);
        logic accepted;
        #0.5;
        nb_z = nb_vector[number][23:0];
        nb_zq = nb_vector[number][24];
        nb_zi = nb_vector[number][25];
        nb_index = nb_vector[number][29:26];
        nb_last = nb_vector[number][30];
        nb_mask = nb_vector[number][46:31];
        nb_valid = 1'b1;
        do begin
            @(negedge clk);
            accepted = nb_ready;
            @(posedge clk);
        end while (!accepted);
        #0.5;
        nb_valid = 1'b0;
    endtask

    task automatic send_serving(input int number);
        logic accepted;
        #0.5;
        srv_y = srv_vector[number][23:0];
        srv_zq = srv_vector[number][24];
        srv_zi = srv_vector[number][25];
        srv_index = srv_vector[number][29:26];
        srv_last = srv_vector[number][30];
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

    initial begin
        repeat (300000) @(posedge clk);
        $fatal(1, "FAIL stream_despreader: watchdog, %0d of %0d regeneration chips, %0d of %0d symbols",
               regen_seen, NB_CHIPS, sym_seen, SYMBOLS);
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
        block_first_chip.push_back(0);
        for (int number = 0; number < NB_CHIPS - 1; number++) begin
            if (nb_vector[number][30]) begin
                block_first_chip.push_back(number + 1);
            end
        end
        repeat (5) @(posedge clk);
        #0.5;
        rst_n = 1'b1;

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
                send_neighbor(number);
            end
            for (int number = 0; number < SRV_CHIPS; number++) begin
                repeat (gap(number + 7)) @(posedge clk);
                send_serving(number);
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
