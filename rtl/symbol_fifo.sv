// ============================================================================
// symbol_fifo.sv
// Soft symbol output FIFO and symbol port
// ============================================================================

module symbol_fifo (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       flush,
    input  logic       hold,
    input  logic       sym_valid,
    output logic       sym_ready,
    input  logic [9:0] sym_i,
    input  logic [9:0] sym_q,
    input  logic [3:0] sym_code,
    output logic       m_sym_valid,
    input  logic       m_sym_ready,
    output logic [9:0] m_sym_i,
    output logic [9:0] m_sym_q,
    output logic [3:0] m_sym_code
);

    localparam int DEPTH = 16;

    logic [23:0] stored [DEPTH];
    logic [3:0]  write_pointer_q;
    logic [3:0]  read_pointer_q;
    logic [4:0]  count_q;
    logic        offered_q;
    logic        push;
    logic        pop;
    logic        keep;
    logic [23:0] head;

    assign sym_ready = count_q != 5'(DEPTH);
    assign push = sym_valid & sym_ready & ~flush;

    // A symbol once offered stays on the port until the sink takes it, through
    // a STOP and its flush. The synchronized reset drops valid at the edge at
    // which it acts, on a timed path, so that the asynchronous clears behind
    // it never reach the port.
    assign m_sym_valid = (count_q != 5'd0) & (~hold | offered_q) & rst_n;
    assign pop = m_sym_valid & m_sym_ready;
    assign keep = m_sym_valid & ~m_sym_ready;

    // Pointers and fill level. Every pop has the head valid, so the gate
    // opens on that and not on the port's late ready.
    logic pointer_clk;

    clock_gate u_gate_pointers (
        .clk         (clk),
        .enable      (flush || push || m_sym_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer_q <= '0;
            read_pointer_q <= '0;
            count_q <= '0;
            offered_q <= 1'b0;
        end else if (flush) begin
            offered_q <= keep;
            if (keep) begin
                write_pointer_q <= read_pointer_q + 4'd1;
                count_q <= 5'd1;
            end else begin
                write_pointer_q <= '0;
                read_pointer_q <= '0;
                count_q <= '0;
            end
        end else begin
            offered_q <= keep;
            if (push) begin
                write_pointer_q <= write_pointer_q + 4'd1;
            end
            if (pop) begin
                read_pointer_q <= read_pointer_q + 4'd1;
            end
            if (push && !pop) begin
                count_q <= count_q + 5'd1;
            end else if (pop && !push) begin
                count_q <= count_q - 5'd1;
            end
        end
    end

    // Storage, one clock gate per entry
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic        entry_clk;
        logic [23:0] symbol_q;

        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      ((push && write_pointer_q == 4'(entry)) || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                symbol_q <= '0;
            end else begin
                symbol_q <= {sym_i, sym_q, sym_code};
            end
        end

        assign stored[entry] = symbol_q;
    end

    assign head = stored[read_pointer_q];
    assign m_sym_i = head[23:14];
    assign m_sym_q = head[13:4];
    assign m_sym_code = head[3:0];

endmodule
