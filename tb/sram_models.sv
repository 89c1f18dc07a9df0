// ============================================================================
// sram_models.sv
// Behavioural models of both SRAM macros with planted faults
// ============================================================================

// ============================================================================
// Two-port 256x32
// ============================================================================

module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM,
    input  logic        B_CLK,
    input  logic        B_MEN,
    input  logic        B_WEN,
    input  logic        B_REN,
    input  logic [7:0]  B_ADDR,
    input  logic [31:0] B_DIN,
    input  logic        B_DLY,
    output logic [31:0] B_DOUT,
    input  logic [31:0] B_BM,
    input  logic        B_BIST_CLK,
    input  logic        B_BIST_EN,
    input  logic        B_BIST_MEN,
    input  logic        B_BIST_WEN,
    input  logic        B_BIST_REN,
    input  logic [7:0]  B_BIST_ADDR,
    input  logic [31:0] B_BIST_DIN,
    input  logic [31:0] B_BIST_BM
);

    localparam int WORDS = 256;
    localparam int WIDTH = 32;

    logic [WIDTH-1:0] memory [0:WORDS-1];
    logic [WIDTH-1:0] a_read_q;
    logic [WIDTH-1:0] b_read_q;

    assign A_DOUT = a_read_q;
    assign B_DOUT = b_read_q;

    // ------------------------------------------------------------------------
    // Planted fault
    // ------------------------------------------------------------------------

    string                  path;
    int                     number;
    sram_model_pkg::fault_t fault;
    bit                     faulty = 1'b0;
    string                  problem;

    initial begin
        path = $sformatf("%m");
        number = sram_model_pkg::add_instance(path);
        fault = sram_model_pkg::planted_fault(problem);
        if (problem != "") begin
            $error("%s: sram_fault: %s", path, problem);
        end else if (sram_model_pkg::names_instance(fault, path)) begin
            faulty = 1'b1;
            if (!sram_model_pkg::fault_fits(fault, WORDS, WIDTH)) begin
                $error("%s: %s does not fit %0d words of %0d bits", path,
                       sram_model_pkg::fault_text(fault), WORDS, WIDTH);
            end
            $display("%s: planted %s", path, sram_model_pkg::fault_text(fault));
        end
    end

    function automatic sram_model_pkg::fault_t acting();
        return faulty && sram_model_pkg::faults_armed ? fault : sram_model_pkg::no_fault();
    endfunction

    // ------------------------------------------------------------------------
    // Port selection
    // ------------------------------------------------------------------------

    logic             a_clock;
    logic             a_enable;
    logic             a_write;
    logic             a_read;
    logic [7:0]       a_address;
    logic [WIDTH-1:0] a_data;
    logic [WIDTH-1:0] a_mask;

    assign a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    assign a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    assign a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    assign a_read = A_BIST_EN ? A_BIST_REN : A_REN;
    assign a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    assign a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
    assign a_mask = A_BIST_EN ? A_BIST_BM : A_BM;

    logic             b_clock;
    logic             b_enable;
    logic             b_write;
    logic             b_read;
    logic [7:0]       b_address;
    logic [WIDTH-1:0] b_data;
    logic [WIDTH-1:0] b_mask;

    assign b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
    assign b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
    assign b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
    assign b_read = B_BIST_EN ? B_BIST_REN : B_REN;
    assign b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    assign b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
    assign b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

    // ------------------------------------------------------------------------
    // Array access
    // ------------------------------------------------------------------------

    // A write changes the masked bits. With read enable it is a write-through,
    // which puts the stored word on DOUT. A read puts the word on DOUT at the
    // clock edge, and DOUT holds between reads.
    always @(posedge a_clock) begin
        sram_model_pkg::fault_t now_fault;
        int                     word;
        logic [WIDTH-1:0]       merged;
        logic [63:0]            stored;
        logic [63:0]            victim;

        now_fault = acting();
        if (a_enable == 1'b1 && (a_write == 1'b1 || a_read == 1'b1)) begin
            sram_model_pkg::accesses++;
            if ($isunknown(a_address)) begin
                if (a_read == 1'b1) begin
                    a_read_q <= 'x;
                end
            end else begin
                word = sram_model_pkg::reached_word(now_fault, int'(a_address));
                if (a_write == 1'b1) begin
                    merged = (memory[word] & ~a_mask) | (a_data & a_mask);
                    stored = sram_model_pkg::held_word(now_fault, word, 64'(merged));
                    memory[word] <= stored[WIDTH-1:0];
                    if (sram_model_pkg::coupling_fires(now_fault, word, 64'(memory[word]), stored)) begin
                        victim = sram_model_pkg::victim_word(now_fault, 64'(memory[now_fault.other_address]));
                        memory[now_fault.other_address] <= victim[WIDTH-1:0];
                    end
                    if (a_read == 1'b1) begin
                        a_read_q <= stored[WIDTH-1:0];
                    end
                end else begin
                    stored = sram_model_pkg::held_word(now_fault, word, 64'(memory[word]));
                    a_read_q <= stored[WIDTH-1:0];
                end
                if (A_BIST_EN == 1'b1 && sram_model_pkg::bist_logging) begin
                    sram_model_pkg::bist_log.push_back('{sram_model_pkg::cycle, number, 1'b0,
                                                         a_write == 1'b1, int'(a_address),
                                                         a_write == 1'b1 ? 64'(a_data) : stored});
                end
            end
        end
    end

    always @(posedge b_clock) begin
        sram_model_pkg::fault_t now_fault;
        int                     word;
        logic [WIDTH-1:0]       merged;
        logic [63:0]            stored;
        logic [63:0]            victim;

        now_fault = acting();
        if (b_enable == 1'b1 && (b_write == 1'b1 || b_read == 1'b1)) begin
            sram_model_pkg::accesses++;
            if ($isunknown(b_address)) begin
                if (b_read == 1'b1) begin
                    b_read_q <= 'x;
                end
            end else begin
                word = sram_model_pkg::reached_word(now_fault, int'(b_address));
                if (b_write == 1'b1) begin
                    merged = (memory[word] & ~b_mask) | (b_data & b_mask);
                    stored = sram_model_pkg::held_word(now_fault, word, 64'(merged));
                    memory[word] <= stored[WIDTH-1:0];
                    if (sram_model_pkg::coupling_fires(now_fault, word, 64'(memory[word]), stored)) begin
                        victim = sram_model_pkg::victim_word(now_fault, 64'(memory[now_fault.other_address]));
                        memory[now_fault.other_address] <= victim[WIDTH-1:0];
                    end
                    if (b_read == 1'b1) begin
                        b_read_q <= stored[WIDTH-1:0];
                    end
                end else begin
                    stored = sram_model_pkg::held_word(now_fault, word, 64'(memory[word]));
                    b_read_q <= stored[WIDTH-1:0];
                end
                if (B_BIST_EN == 1'b1 && sram_model_pkg::bist_logging) begin
                    sram_model_pkg::bist_log.push_back('{sram_model_pkg::cycle, number, 1'b1,
                                                         b_write == 1'b1, int'(b_address),
                                                         b_write == 1'b1 ? 64'(b_data) : stored});
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Datasheet rules
    // ------------------------------------------------------------------------

    // Both ports are checked at A_CLK, because the block drives every clock
    // pin of the macro from one net
    bit   started = 1'b0;
    logic a_bist_en_last;
    logic b_bist_en_last;
    bit   a_idle_last = 1'b1;
    bit   b_idle_last = 1'b1;
    bit   scan_last = 1'b0;

    always @(posedge A_CLK) begin
        bit a_idle;
        bit b_idle;
        bit a_writes;
        bit a_reads;
        bit b_writes;
        bit b_reads;
        bit scan_near;

        a_idle = A_MEN !== 1'b1 && A_BIST_MEN !== 1'b1;
        b_idle = B_MEN !== 1'b1 && B_BIST_MEN !== 1'b1;
        scan_near = sram_model_pkg::scan_mode || scan_last;
        if (sram_model_pkg::checks_on && started) begin
            if (!$isunknown({A_BIST_EN, a_bist_en_last}) && A_BIST_EN != a_bist_en_last
                && !(a_idle && a_idle_last) && !scan_near) begin
                $error("%s: port A accessed in the cycle before or after A_BIST_EN changed to %b",
                       path, A_BIST_EN);
            end
            if (!$isunknown({B_BIST_EN, b_bist_en_last}) && B_BIST_EN != b_bist_en_last
                && !(b_idle && b_idle_last) && !scan_near) begin
                $error("%s: port B accessed in the cycle before or after B_BIST_EN changed to %b",
                       path, B_BIST_EN);
            end

            a_writes = a_enable === 1'b1 && a_write === 1'b1;
            a_reads = a_enable === 1'b1 && a_read === 1'b1;
            b_writes = b_enable === 1'b1 && b_write === 1'b1;
            b_reads = b_enable === 1'b1 && b_read === 1'b1;
            if ((a_writes && b_reads || b_writes && a_reads) && a_address === b_address) begin
                $error("%s: address %0d written on one port and read on the other in one cycle",
                       path, a_address);
            end

            if (sram_model_pkg::scan_mode && !(a_idle && b_idle)) begin
                $error("%s: memory enable high while scan_mode is high", path);
            end
            if (A_DLY !== 1'b1 || B_DLY !== 1'b1) begin
                $error("%s: A_DLY and B_DLY must be tied high", path);
            end
        end
        a_bist_en_last = A_BIST_EN;
        b_bist_en_last = B_BIST_EN;
        a_idle_last = a_idle;
        b_idle_last = b_idle;
        scan_last = sram_model_pkg::scan_mode;
        started = 1'b1;
    end

endmodule

// ============================================================================
// Single-port 64x64
// ============================================================================

module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [5:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [5:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    localparam int WORDS = 64;
    localparam int WIDTH = 64;

    logic [WIDTH-1:0] memory [0:WORDS-1];
    logic [WIDTH-1:0] read_q;

    assign A_DOUT = read_q;

    // ------------------------------------------------------------------------
    // Planted fault
    // ------------------------------------------------------------------------

    string                  path;
    int                     number;
    sram_model_pkg::fault_t fault;
    bit                     faulty = 1'b0;
    string                  problem;

    initial begin
        path = $sformatf("%m");
        number = sram_model_pkg::add_instance(path);
        fault = sram_model_pkg::planted_fault(problem);
        if (problem != "") begin
            $error("%s: sram_fault: %s", path, problem);
        end else if (sram_model_pkg::names_instance(fault, path)) begin
            faulty = 1'b1;
            if (!sram_model_pkg::fault_fits(fault, WORDS, WIDTH)) begin
                $error("%s: %s does not fit %0d words of %0d bits", path,
                       sram_model_pkg::fault_text(fault), WORDS, WIDTH);
            end
            $display("%s: planted %s", path, sram_model_pkg::fault_text(fault));
        end
    end

    function automatic sram_model_pkg::fault_t acting();
        return faulty && sram_model_pkg::faults_armed ? fault : sram_model_pkg::no_fault();
    endfunction

    // ------------------------------------------------------------------------
    // Port selection
    // ------------------------------------------------------------------------

    logic             clock;
    logic             enable;
    logic             write;
    logic             read;
    logic [5:0]       address;
    logic [WIDTH-1:0] data;
    logic [WIDTH-1:0] mask;

    assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    assign read = A_BIST_EN ? A_BIST_REN : A_REN;
    assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
    assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

    // ------------------------------------------------------------------------
    // Array access
    // ------------------------------------------------------------------------

    always @(posedge clock) begin
        sram_model_pkg::fault_t now_fault;
        int                     word;
        logic [63:0]            stored;
        logic [63:0]            victim;

        now_fault = acting();
        if (enable == 1'b1 && (write == 1'b1 || read == 1'b1)) begin
            sram_model_pkg::accesses++;
            if ($isunknown(address)) begin
                if (read == 1'b1) begin
                    read_q <= 'x;
                end
            end else begin
                word = sram_model_pkg::reached_word(now_fault, int'(address));
                if (write == 1'b1) begin
                    stored = sram_model_pkg::held_word(now_fault, word,
                                                       (memory[word] & ~mask) | (data & mask));
                    memory[word] <= stored;
                    if (sram_model_pkg::coupling_fires(now_fault, word, memory[word], stored)) begin
                        victim = sram_model_pkg::victim_word(now_fault, memory[now_fault.other_address]);
                        memory[now_fault.other_address] <= victim;
                    end
                    if (read == 1'b1) begin
                        read_q <= stored;
                    end
                end else begin
                    stored = sram_model_pkg::held_word(now_fault, word, memory[word]);
                    read_q <= stored;
                end
                if (A_BIST_EN == 1'b1 && sram_model_pkg::bist_logging) begin
                    sram_model_pkg::bist_log.push_back('{sram_model_pkg::cycle, number, 1'b0,
                                                         write == 1'b1, int'(address),
                                                         write == 1'b1 ? data : stored});
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Datasheet rules
    // ------------------------------------------------------------------------

    bit   started = 1'b0;
    logic bist_en_last;
    bit   idle_last = 1'b1;
    bit   scan_last = 1'b0;

    always @(posedge A_CLK) begin
        bit idle;

        idle = A_MEN !== 1'b1 && A_BIST_MEN !== 1'b1;
        if (sram_model_pkg::checks_on && started) begin
            if (!$isunknown({A_BIST_EN, bist_en_last}) && A_BIST_EN != bist_en_last
                && !(idle && idle_last) && !(sram_model_pkg::scan_mode || scan_last)) begin
                $error("%s: accessed in the cycle before or after A_BIST_EN changed to %b", path,
                       A_BIST_EN);
            end
            if (sram_model_pkg::scan_mode && !idle) begin
                $error("%s: memory enable high while scan_mode is high", path);
            end
            if (A_DLY !== 1'b1) begin
                $error("%s: A_DLY must be tied high", path);
            end
        end
        bist_en_last = A_BIST_EN;
        idle_last = idle;
        scan_last = sram_model_pkg::scan_mode;
        started = 1'b1;
    end

endmodule
