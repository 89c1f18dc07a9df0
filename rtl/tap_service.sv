// ============================================================================
// tap_service.sv
// Tap window accesses and tap memory clearing
// ============================================================================

module tap_service
    import frame_schedule_pkg::*;
#(
    parameter int LANES = 6,
    parameter int PAIRS = pair_count(LANES)
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    input  logic                clearing,
    input  logic [5:0]          clear_address,

    input  logic                tap_req,
    input  logic                tap_write,
    input  logic [6:0]          tap_addr,
    input  logic [31:0]         tap_wdata,
    output logic                tap_ack,
    output logic [31:0]         tap_rdata,
    output logic                busy,
    output logic                frame_hold,

    input  logic [PAIRS-1:0]    port_free,
    input  logic [PAIRS-1:0]    equalizer_window,
    input  logic [PAIRS*64-1:0] read_data,

    output logic [PAIRS-1:0]    service_enable,
    output logic [PAIRS-1:0]    service_write,
    output logic [5:0]          service_address,
    output logic [63:0]         service_write_data
);

    typedef enum logic [2:0] {
        IDLE,
        WAIT_DATA,
        MERGE,
        WRITE,
        ACK
    } state_t;

    state_t        state_q;
    tap_location_t location;
    logic [1:0]    pair_q;
    logic          half_q;
    logic [5:0]    word_q;
    logic          write_q;
    logic [31:0]   wdata_q;
    logic [1:0]    wait_q;
    logic [63:0]   merged_q;
    logic [31:0]   rdata_q;
    logic          ack_q;
    logic          read_slot;
    logic          write_slot;
    logic          outside_window;
    logic [63:0]   pair_data;

    localparam int WINDOWED = windowed_pairs(LANES);

    assign location = tap_location(LANES, tap_addr);

    // Equalizer words are changed by the update, so their read and write both
    // fall after the frame's last update write
    always_comb begin
        read_slot = 1'b0;
        write_slot = 1'b0;
        outside_window = 1'b0;
        pair_data = '0;
        for (int pair = 0; pair < PAIRS; pair++) begin
            if (location.pair == 2'(pair)) begin
                read_slot = tap_addr[6] ? port_free[pair] : equalizer_window[pair];
                outside_window = !tap_addr[6] && !WINDOWED[pair];
            end
            if (pair_q == 2'(pair)) begin
                write_slot = port_free[pair];
                pair_data = read_data[64 * pair +: 64];
            end
        end
    end

    // The sequence holds while idle with no request or acknowledge
    logic sequence_clk;

    clock_gate u_gate_sequence (
        .clk         (clk),
        .enable      (tap_req || ack_q || state_q != IDLE || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (sequence_clk)
    );

    // Synchronous reset, because the acknowledge and read data cross to the
    // control side. A request that a control reset withdraws is dropped
    // before its write, so that no late acknowledge answers the next one.
    always_ff @(posedge sequence_clk) begin
        if (!rst_n) begin
            state_q <= IDLE;
            pair_q <= '0;
            half_q <= 1'b0;
            word_q <= '0;
            write_q <= 1'b0;
            wdata_q <= '0;
            wait_q <= '0;
            merged_q <= '0;
            rdata_q <= '0;
            ack_q <= 1'b0;
        end else begin
            ack_q <= 1'b0;
            case (state_q)
                IDLE: begin
                    if (tap_req && !clearing && !ack_q && read_slot) begin
                        pair_q <= location.pair;
                        half_q <= location.half;
                        word_q <= location.word;
                        write_q <= tap_write;
                        wdata_q <= tap_wdata;
                        wait_q <= 2'd2;
                        state_q <= WAIT_DATA;
                    end
                end
                WAIT_DATA: begin
                    if (!tap_req) begin
                        state_q <= IDLE;
                    end else if (wait_q != 2'd0) begin
                        wait_q <= wait_q - 2'd1;
                    end else begin
                        rdata_q <= half_q ? pair_data[63:32] : pair_data[31:0];
                        merged_q <= half_q ? {wdata_q, pair_data[31:0]} : {pair_data[63:32], wdata_q};
                        state_q <= write_q ? WRITE : ACK;
                    end
                end
                WRITE: begin
                    if (!tap_req) begin
                        state_q <= IDLE;
                    end else if (write_slot) begin
                        state_q <= ACK;
                    end
                end
                default: begin
                    ack_q <= 1'b1;
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // ========================================================================
    // Port requests, registered with the lane accesses
    // ========================================================================

    logic [PAIRS-1:0] enable_q;
    logic [PAIRS-1:0] write_enable_q;
    logic [5:0]       address_q;
    logic [63:0]      data_q;
    logic             port_clk;

    // The port holds without a clear, a request or an access to end
    clock_gate u_gate_port (
        .clk         (clk),
        .enable      (clearing || tap_req || enable_q != '0 || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= '0;
            write_enable_q <= '0;
            address_q <= '0;
            data_q <= '0;
        end else begin
            enable_q <= '0;
            write_enable_q <= '0;
            if (clearing) begin
                enable_q <= '1;
                write_enable_q <= '1;
                address_q <= clear_address;
                data_q <= '0;
            end else if (state_q == IDLE && tap_req && !ack_q && read_slot) begin
                for (int pair = 0; pair < PAIRS; pair++) begin
                    enable_q[pair] <= location.pair == 2'(pair);
                end
                address_q <= location.word;
            end else if (state_q == WRITE && write_slot && tap_req) begin
                for (int pair = 0; pair < PAIRS; pair++) begin
                    enable_q[pair] <= pair_q == 2'(pair);
                    write_enable_q[pair] <= pair_q == 2'(pair);
                end
                address_q <= word_q;
                data_q <= merged_q;
            end
        end
    end

    assign service_enable = enable_q;
    assign service_write = write_enable_q;
    assign service_address = address_q;
    assign service_write_data = data_q;
    assign tap_ack = ack_q;
    assign tap_rdata = rdata_q;
    assign busy = state_q != IDLE;

    // At five and seven lanes some pairs get no equalizer window in a frame.
    // A request for such a pair holds back the next frame, so that frames
    // running back to back leave a gap in which it is served.
    assign frame_hold = tap_req && outside_window;

endmodule
