// ============================================================================
// frame_schedule_pkg.sv
// Lane frame schedule tables, generated
// ============================================================================

// Written by scripts/frame_schedule.py. Edit that script, not this file.

package frame_schedule_pkg;

    typedef struct packed {
        logic       read;
        logic       write;
        logic [1:0] region;
        logic [3:0] word;
        logic       free;
        logic       equalizer_window;
    } memory_row_t;

    typedef struct packed {
        logic valid;
        logic read;
        logic update;
        logic conj_sample;
        logic matched;
        logic chip_b;
        logic first;
    } slot_row_t;

    typedef struct packed {
        logic       valid;
        logic [6:0] lanes;
        logic [1:0] kind;
        logic [1:0] stream;
        logic       chip_b;
        logic [1:0] index;
        logic       first;
        logic       last;
    } collect_row_t;

    typedef struct packed {
        logic [1:0] window;
        logic [1:0] stream;
        logic [4:0] position;
    } candidate_t;

    typedef struct packed {
        logic [1:0] pair;
        logic       half;
        logic [5:0] word;
    } tap_location_t;

    function automatic int frame_cycles(input int lanes);
        case (lanes)
            5: return 64;
            6: return 54;
            7: return 46;
            default: return 54;
        endcase
    endfunction

    function automatic int pair_count(input int lanes);
        case (lanes)
            5: return 3;
            6: return 3;
            7: return 4;
            default: return 3;
        endcase
    endfunction

    function automatic int candidate_count(input int lanes);
        case (lanes)
            5: return 29;
            6: return 27;
            7: return 23;
            default: return 27;
        endcase
    endfunction

    function automatic int accumulator_count(input int lanes);
        case (lanes)
            5: return 3;
            6: return 2;
            7: return 3;
            default: return 2;
        endcase
    endfunction

    function automatic int last_write_row(input int lanes);
        case (lanes)
            5: return 59;
            6: return 43;
            7: return 45;
            default: return 43;
        endcase
    endfunction

    function automatic int regen_outputs(input int lanes);
        case (lanes)
            5: return 8;
            6: return 8;
            7: return 8;
            default: return 8;
        endcase
    endfunction

    function automatic int windowed_pairs(input int lanes);
        case (lanes)
            5: return 6;
            6: return 7;
            7: return 0;
            default: return 7;
        endcase
    endfunction

    function automatic memory_row_t memory_row(input int lanes, input int pair,
                                               input logic [6:0] row);
        memory_row_t entry;
        entry = '0;
        if (lanes == 5) begin
            if (pair == 0) begin
                case (row)
                    7'd0: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd0; end
                    7'd1: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd1; end
                    7'd2: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd2; end
                    7'd3: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd3; end
                    7'd4: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd4; end
                    7'd5: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd5; end
                    7'd6: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd6; end
                    7'd7: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd7; end
                    7'd8: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd8; end
                    7'd9: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd9; end
                    7'd10: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd10; end
                    7'd11: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd11; end
                    7'd12: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd0; end
                    7'd13: begin entry.free = 1'b1; end
                    7'd14: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd1; end
                    7'd15: begin entry.free = 1'b1; end
                    7'd16: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd2; end
                    7'd17: begin entry.free = 1'b1; end
                    7'd18: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd3; end
                    7'd19: begin entry.free = 1'b1; end
                    7'd20: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd0; end
                    7'd21: begin entry.free = 1'b1; end
                    7'd22: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd1; end
                    7'd23: begin entry.free = 1'b1; end
                    7'd24: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd2; end
                    7'd25: begin entry.free = 1'b1; end
                    7'd26: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd3; end
                    7'd27: begin entry.free = 1'b1; end
                    7'd28: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd4; end
                    7'd29: begin entry.free = 1'b1; end
                    7'd30: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd5; end
                    7'd31: begin entry.free = 1'b1; end
                    7'd32: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd0; end
                    7'd33: begin entry.free = 1'b1; end
                    7'd34: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd1; end
                    7'd35: begin entry.free = 1'b1; end
                    7'd36: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd2; end
                    7'd37: begin entry.write = 1'b1; entry.word = 4'd0; end
                    7'd38: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd3; end
                    7'd39: begin entry.write = 1'b1; entry.word = 4'd1; end
                    7'd40: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd4; end
                    7'd41: begin entry.write = 1'b1; entry.word = 4'd2; end
                    7'd42: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd5; end
                    7'd43: begin entry.write = 1'b1; entry.word = 4'd3; end
                    7'd44: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd6; end
                    7'd45: begin entry.write = 1'b1; entry.word = 4'd4; end
                    7'd46: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd7; end
                    7'd47: begin entry.write = 1'b1; entry.word = 4'd5; end
                    7'd48: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd8; end
                    7'd49: begin entry.write = 1'b1; entry.word = 4'd6; end
                    7'd50: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd9; end
                    7'd51: begin entry.write = 1'b1; entry.word = 4'd7; end
                    7'd52: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd10; end
                    7'd53: begin entry.write = 1'b1; entry.word = 4'd8; end
                    7'd54: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd11; end
                    7'd55: begin entry.write = 1'b1; entry.word = 4'd9; end
                    7'd56: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd4; end
                    7'd57: begin entry.write = 1'b1; entry.word = 4'd10; end
                    7'd58: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd5; end
                    7'd59: begin entry.write = 1'b1; entry.word = 4'd11; end
                    7'd60: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd6; end
                    7'd61: begin entry.free = 1'b1; end
                    7'd62: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd6; end
                    7'd63: begin entry.free = 1'b1; end
                    default: ;
                endcase
            end
            if (pair == 1) begin
                case (row)
                    7'd0: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd0; end
                    7'd1: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd1; end
                    7'd2: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd2; end
                    7'd3: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd3; end
                    7'd4: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd4; end
                    7'd5: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd5; end
                    7'd6: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd6; end
                    7'd7: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd7; end
                    7'd8: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd8; end
                    7'd9: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd9; end
                    7'd10: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd10; end
                    7'd11: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd11; end
                    7'd12: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd0; end
                    7'd13: begin entry.free = 1'b1; end
                    7'd14: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd1; end
                    7'd15: begin entry.free = 1'b1; end
                    7'd16: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd2; end
                    7'd17: begin entry.free = 1'b1; end
                    7'd18: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd0; end
                    7'd19: begin entry.free = 1'b1; end
                    7'd20: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd1; end
                    7'd21: begin entry.free = 1'b1; end
                    7'd22: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd2; end
                    7'd23: begin entry.free = 1'b1; end
                    7'd24: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd3; end
                    7'd25: begin entry.free = 1'b1; end
                    7'd26: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd0; end
                    7'd27: begin entry.free = 1'b1; end
                    7'd28: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd1; end
                    7'd29: begin entry.free = 1'b1; end
                    7'd30: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd2; end
                    7'd31: begin entry.write = 1'b1; entry.word = 4'd0; end
                    7'd32: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd3; end
                    7'd33: begin entry.write = 1'b1; entry.word = 4'd1; end
                    7'd34: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd4; end
                    7'd35: begin entry.write = 1'b1; entry.word = 4'd2; end
                    7'd36: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd5; end
                    7'd37: begin entry.write = 1'b1; entry.word = 4'd3; end
                    7'd38: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd6; end
                    7'd39: begin entry.write = 1'b1; entry.word = 4'd4; end
                    7'd40: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd7; end
                    7'd41: begin entry.write = 1'b1; entry.word = 4'd5; end
                    7'd42: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd8; end
                    7'd43: begin entry.write = 1'b1; entry.word = 4'd6; end
                    7'd44: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd9; end
                    7'd45: begin entry.write = 1'b1; entry.word = 4'd7; end
                    7'd46: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd10; end
                    7'd47: begin entry.write = 1'b1; entry.word = 4'd8; end
                    7'd48: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd11; end
                    7'd49: begin entry.write = 1'b1; entry.word = 4'd9; end
                    7'd50: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd3; end
                    7'd51: begin entry.write = 1'b1; entry.word = 4'd10; end
                    7'd52: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd4; end
                    7'd53: begin entry.write = 1'b1; entry.word = 4'd11; end
                    7'd54: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd5; end
                    7'd55: begin entry.free = 1'b1; entry.equalizer_window = 1'b1; end
                    7'd56: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd6; end
                    7'd57: begin entry.free = 1'b1; entry.equalizer_window = 1'b1; end
                    7'd58: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd4; end
                    7'd59: begin entry.free = 1'b1; entry.equalizer_window = 1'b1; end
                    7'd60: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd5; end
                    7'd61: begin entry.free = 1'b1; end
                    7'd62: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd6; end
                    7'd63: begin entry.free = 1'b1; end
                    default: ;
                endcase
            end
            if (pair == 2) begin
                case (row)
                    7'd0: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd0; end
                    7'd1: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd1; end
                    7'd2: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd2; end
                    7'd3: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd3; end
                    7'd4: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd4; end
                    7'd5: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd5; end
                    7'd6: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd6; end
                    7'd7: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd7; end
                    7'd8: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd8; end
                    7'd9: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd9; end
                    7'd10: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd10; end
                    7'd11: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd11; end
                    7'd12: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd12; end
                    7'd13: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd13; end
                    7'd14: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd14; end
                    7'd15: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd15; end
                    7'd16: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd0; end
                    7'd17: begin entry.free = 1'b1; end
                    7'd18: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd1; end
                    7'd19: begin entry.free = 1'b1; end
                    7'd20: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd2; end
                    7'd21: begin entry.free = 1'b1; end
                    7'd22: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd0; end
                    7'd23: begin entry.free = 1'b1; end
                    7'd24: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd1; end
                    7'd25: begin entry.free = 1'b1; end
                    7'd26: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd2; end
                    7'd27: begin entry.write = 1'b1; entry.word = 4'd0; end
                    7'd28: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd3; end
                    7'd29: begin entry.write = 1'b1; entry.word = 4'd1; end
                    7'd30: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd4; end
                    7'd31: begin entry.write = 1'b1; entry.word = 4'd2; end
                    7'd32: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd5; end
                    7'd33: begin entry.write = 1'b1; entry.word = 4'd3; end
                    7'd34: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd6; end
                    7'd35: begin entry.write = 1'b1; entry.word = 4'd4; end
                    7'd36: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd7; end
                    7'd37: begin entry.write = 1'b1; entry.word = 4'd5; end
                    7'd38: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd8; end
                    7'd39: begin entry.write = 1'b1; entry.word = 4'd6; end
                    7'd40: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd9; end
                    7'd41: begin entry.write = 1'b1; entry.word = 4'd7; end
                    7'd42: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd10; end
                    7'd43: begin entry.write = 1'b1; entry.word = 4'd8; end
                    7'd44: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd11; end
                    7'd45: begin entry.write = 1'b1; entry.word = 4'd9; end
                    7'd46: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd12; end
                    7'd47: begin entry.write = 1'b1; entry.word = 4'd10; end
                    7'd48: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd13; end
                    7'd49: begin entry.write = 1'b1; entry.word = 4'd11; end
                    7'd50: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd14; end
                    7'd51: begin entry.write = 1'b1; entry.word = 4'd12; end
                    7'd52: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd15; end
                    7'd53: begin entry.write = 1'b1; entry.word = 4'd13; end
                    7'd54: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd2; end
                    7'd55: begin entry.write = 1'b1; entry.word = 4'd14; end
                    7'd56: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd3; end
                    7'd57: begin entry.write = 1'b1; entry.word = 4'd15; end
                    7'd58: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd0; end
                    7'd59: begin entry.free = 1'b1; entry.equalizer_window = 1'b1; end
                    7'd60: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd1; end
                    7'd61: begin entry.free = 1'b1; end
                    7'd62: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd3; end
                    7'd63: begin entry.free = 1'b1; end
                    default: ;
                endcase
            end
        end
        if (lanes == 6) begin
            if (pair == 0) begin
                case (row)
                    7'd0: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd0; end
                    7'd1: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd1; end
                    7'd2: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd2; end
                    7'd3: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd3; end
                    7'd4: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd4; end
                    7'd5: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd5; end
                    7'd6: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd6; end
                    7'd7: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd7; end
                    7'd8: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd8; end
                    7'd9: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd9; end
                    7'd10: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd10; end
                    7'd11: begin entry.free = 1'b1; end
                    7'd12: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd0; end
                    7'd13: begin entry.free = 1'b1; end
                    7'd14: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd1; end
                    7'd15: begin entry.free = 1'b1; end
                    7'd16: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd4; end
                    7'd17: begin entry.free = 1'b1; end
                    7'd18: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd0; end
                    7'd19: begin entry.free = 1'b1; end
                    7'd20: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd1; end
                    7'd21: begin entry.free = 1'b1; end
                    7'd22: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd2; end
                    7'd23: begin entry.write = 1'b1; entry.word = 4'd0; end
                    7'd24: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd3; end
                    7'd25: begin entry.write = 1'b1; entry.word = 4'd1; end
                    7'd26: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd4; end
                    7'd27: begin entry.write = 1'b1; entry.word = 4'd2; end
                    7'd28: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd5; end
                    7'd29: begin entry.write = 1'b1; entry.word = 4'd3; end
                    7'd30: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd6; end
                    7'd31: begin entry.write = 1'b1; entry.word = 4'd4; end
                    7'd32: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd7; end
                    7'd33: begin entry.write = 1'b1; entry.word = 4'd5; end
                    7'd34: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd8; end
                    7'd35: begin entry.write = 1'b1; entry.word = 4'd6; end
                    7'd36: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd9; end
                    7'd37: begin entry.write = 1'b1; entry.word = 4'd7; end
                    7'd38: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd10; end
                    7'd39: begin entry.write = 1'b1; entry.word = 4'd8; end
                    7'd40: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd0; end
                    7'd41: begin entry.write = 1'b1; entry.word = 4'd9; end
                    7'd42: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd1; end
                    7'd43: begin entry.write = 1'b1; entry.word = 4'd10; end
                    7'd44: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd2; end
                    7'd45: begin entry.free = 1'b1; entry.equalizer_window = 1'b1; end
                    7'd46: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd3; end
                    7'd47: begin entry.free = 1'b1; entry.equalizer_window = 1'b1; end
                    7'd48: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd2; end
                    7'd49: begin entry.free = 1'b1; entry.equalizer_window = 1'b1; end
                    7'd50: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd3; end
                    7'd51: begin entry.free = 1'b1; end
                    7'd52: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd4; end
                    7'd53: begin entry.free = 1'b1; end
                    default: ;
                endcase
            end
            if (pair == 1) begin
                case (row)
                    7'd0: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd0; end
                    7'd1: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd1; end
                    7'd2: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd2; end
                    7'd3: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd3; end
                    7'd4: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd4; end
                    7'd5: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd5; end
                    7'd6: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd6; end
                    7'd7: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd7; end
                    7'd8: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd8; end
                    7'd9: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd9; end
                    7'd10: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd10; end
                    7'd11: begin entry.free = 1'b1; end
                    7'd12: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd0; end
                    7'd13: begin entry.free = 1'b1; end
                    7'd14: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd1; end
                    7'd15: begin entry.free = 1'b1; end
                    7'd16: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd4; end
                    7'd17: begin entry.free = 1'b1; end
                    7'd18: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd0; end
                    7'd19: begin entry.free = 1'b1; end
                    7'd20: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd1; end
                    7'd21: begin entry.free = 1'b1; end
                    7'd22: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd2; end
                    7'd23: begin entry.write = 1'b1; entry.word = 4'd0; end
                    7'd24: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd3; end
                    7'd25: begin entry.write = 1'b1; entry.word = 4'd1; end
                    7'd26: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd4; end
                    7'd27: begin entry.write = 1'b1; entry.word = 4'd2; end
                    7'd28: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd5; end
                    7'd29: begin entry.write = 1'b1; entry.word = 4'd3; end
                    7'd30: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd6; end
                    7'd31: begin entry.write = 1'b1; entry.word = 4'd4; end
                    7'd32: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd7; end
                    7'd33: begin entry.write = 1'b1; entry.word = 4'd5; end
                    7'd34: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd8; end
                    7'd35: begin entry.write = 1'b1; entry.word = 4'd6; end
                    7'd36: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd9; end
                    7'd37: begin entry.write = 1'b1; entry.word = 4'd7; end
                    7'd38: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd10; end
                    7'd39: begin entry.write = 1'b1; entry.word = 4'd8; end
                    7'd40: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd2; end
                    7'd41: begin entry.write = 1'b1; entry.word = 4'd9; end
                    7'd42: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd0; end
                    7'd43: begin entry.write = 1'b1; entry.word = 4'd10; end
                    7'd44: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd1; end
                    7'd45: begin entry.free = 1'b1; entry.equalizer_window = 1'b1; end
                    7'd46: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd2; end
                    7'd47: begin entry.free = 1'b1; entry.equalizer_window = 1'b1; end
                    7'd48: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd3; end
                    7'd49: begin entry.free = 1'b1; entry.equalizer_window = 1'b1; end
                    7'd50: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd3; end
                    7'd51: begin entry.free = 1'b1; end
                    7'd52: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd4; end
                    7'd53: begin entry.free = 1'b1; end
                    default: ;
                endcase
            end
            if (pair == 2) begin
                case (row)
                    7'd0: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd0; end
                    7'd1: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd1; end
                    7'd2: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd2; end
                    7'd3: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd3; end
                    7'd4: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd4; end
                    7'd5: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd5; end
                    7'd6: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd6; end
                    7'd7: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd7; end
                    7'd8: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd8; end
                    7'd9: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd9; end
                    7'd10: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd0; end
                    7'd11: begin entry.free = 1'b1; end
                    7'd12: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd1; end
                    7'd13: begin entry.free = 1'b1; end
                    7'd14: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd4; end
                    7'd15: begin entry.free = 1'b1; end
                    7'd16: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd5; end
                    7'd17: begin entry.free = 1'b1; end
                    7'd18: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd2; end
                    7'd19: begin entry.free = 1'b1; end
                    7'd20: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd0; end
                    7'd21: begin entry.free = 1'b1; end
                    7'd22: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd1; end
                    7'd23: begin entry.free = 1'b1; end
                    7'd24: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd2; end
                    7'd25: begin entry.write = 1'b1; entry.word = 4'd0; end
                    7'd26: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd3; end
                    7'd27: begin entry.write = 1'b1; entry.word = 4'd1; end
                    7'd28: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd4; end
                    7'd29: begin entry.write = 1'b1; entry.word = 4'd2; end
                    7'd30: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd5; end
                    7'd31: begin entry.write = 1'b1; entry.word = 4'd3; end
                    7'd32: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd6; end
                    7'd33: begin entry.write = 1'b1; entry.word = 4'd4; end
                    7'd34: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd7; end
                    7'd35: begin entry.write = 1'b1; entry.word = 4'd5; end
                    7'd36: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd8; end
                    7'd37: begin entry.write = 1'b1; entry.word = 4'd6; end
                    7'd38: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd9; end
                    7'd39: begin entry.write = 1'b1; entry.word = 4'd7; end
                    7'd40: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd3; end
                    7'd41: begin entry.write = 1'b1; entry.word = 4'd8; end
                    7'd42: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd4; end
                    7'd43: begin entry.write = 1'b1; entry.word = 4'd9; end
                    7'd44: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd0; end
                    7'd45: begin entry.free = 1'b1; entry.equalizer_window = 1'b1; end
                    7'd46: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd1; end
                    7'd47: begin entry.free = 1'b1; entry.equalizer_window = 1'b1; end
                    7'd48: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd2; end
                    7'd49: begin entry.free = 1'b1; entry.equalizer_window = 1'b1; end
                    7'd50: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd3; end
                    7'd51: begin entry.free = 1'b1; end
                    7'd52: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd5; end
                    7'd53: begin entry.free = 1'b1; end
                    default: ;
                endcase
            end
        end
        if (lanes == 7) begin
            if (pair == 0) begin
                case (row)
                    7'd0: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd0; end
                    7'd1: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd1; end
                    7'd2: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd2; end
                    7'd3: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd3; end
                    7'd4: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd4; end
                    7'd5: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd5; end
                    7'd6: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd6; end
                    7'd7: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd7; end
                    7'd8: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd8; end
                    7'd9: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd9; end
                    7'd10: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd0; end
                    7'd11: begin entry.free = 1'b1; end
                    7'd12: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd1; end
                    7'd13: begin entry.free = 1'b1; end
                    7'd14: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd0; end
                    7'd15: begin entry.free = 1'b1; end
                    7'd16: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd1; end
                    7'd17: begin entry.free = 1'b1; end
                    7'd18: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd2; end
                    7'd19: begin entry.free = 1'b1; end
                    7'd20: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd3; end
                    7'd21: begin entry.free = 1'b1; end
                    7'd22: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd0; end
                    7'd23: begin entry.free = 1'b1; end
                    7'd24: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd1; end
                    7'd25: begin entry.free = 1'b1; end
                    7'd26: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd2; end
                    7'd27: begin entry.write = 1'b1; entry.word = 4'd0; end
                    7'd28: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd3; end
                    7'd29: begin entry.write = 1'b1; entry.word = 4'd1; end
                    7'd30: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd4; end
                    7'd31: begin entry.write = 1'b1; entry.word = 4'd2; end
                    7'd32: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd5; end
                    7'd33: begin entry.write = 1'b1; entry.word = 4'd3; end
                    7'd34: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd6; end
                    7'd35: begin entry.write = 1'b1; entry.word = 4'd4; end
                    7'd36: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd7; end
                    7'd37: begin entry.write = 1'b1; entry.word = 4'd5; end
                    7'd38: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd8; end
                    7'd39: begin entry.write = 1'b1; entry.word = 4'd6; end
                    7'd40: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd9; end
                    7'd41: begin entry.write = 1'b1; entry.word = 4'd7; end
                    7'd42: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd2; end
                    7'd43: begin entry.write = 1'b1; entry.word = 4'd8; end
                    7'd44: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd3; end
                    7'd45: begin entry.write = 1'b1; entry.word = 4'd9; end
                    default: ;
                endcase
            end
            if (pair == 1) begin
                case (row)
                    7'd0: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd0; end
                    7'd1: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd1; end
                    7'd2: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd2; end
                    7'd3: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd3; end
                    7'd4: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd4; end
                    7'd5: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd5; end
                    7'd6: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd6; end
                    7'd7: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd7; end
                    7'd8: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd8; end
                    7'd9: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd9; end
                    7'd10: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd0; end
                    7'd11: begin entry.free = 1'b1; end
                    7'd12: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd0; end
                    7'd13: begin entry.free = 1'b1; end
                    7'd14: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd1; end
                    7'd15: begin entry.free = 1'b1; end
                    7'd16: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd2; end
                    7'd17: begin entry.free = 1'b1; end
                    7'd18: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd3; end
                    7'd19: begin entry.free = 1'b1; end
                    7'd20: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd0; end
                    7'd21: begin entry.free = 1'b1; end
                    7'd22: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd1; end
                    7'd23: begin entry.free = 1'b1; end
                    7'd24: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd2; end
                    7'd25: begin entry.write = 1'b1; entry.word = 4'd0; end
                    7'd26: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd3; end
                    7'd27: begin entry.write = 1'b1; entry.word = 4'd1; end
                    7'd28: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd4; end
                    7'd29: begin entry.write = 1'b1; entry.word = 4'd2; end
                    7'd30: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd5; end
                    7'd31: begin entry.write = 1'b1; entry.word = 4'd3; end
                    7'd32: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd6; end
                    7'd33: begin entry.write = 1'b1; entry.word = 4'd4; end
                    7'd34: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd7; end
                    7'd35: begin entry.write = 1'b1; entry.word = 4'd5; end
                    7'd36: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd8; end
                    7'd37: begin entry.write = 1'b1; entry.word = 4'd6; end
                    7'd38: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd9; end
                    7'd39: begin entry.write = 1'b1; entry.word = 4'd7; end
                    7'd40: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd1; end
                    7'd41: begin entry.write = 1'b1; entry.word = 4'd8; end
                    7'd42: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd2; end
                    7'd43: begin entry.write = 1'b1; entry.word = 4'd9; end
                    7'd44: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd3; end
                    7'd45: begin entry.free = 1'b1; end
                    default: ;
                endcase
            end
            if (pair == 2) begin
                case (row)
                    7'd0: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd0; end
                    7'd1: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd1; end
                    7'd2: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd2; end
                    7'd3: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd3; end
                    7'd4: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd4; end
                    7'd5: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd5; end
                    7'd6: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd6; end
                    7'd7: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd7; end
                    7'd8: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd8; end
                    7'd9: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd9; end
                    7'd10: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd0; end
                    7'd11: begin entry.free = 1'b1; end
                    7'd12: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd1; end
                    7'd13: begin entry.free = 1'b1; end
                    7'd14: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd2; end
                    7'd15: begin entry.free = 1'b1; end
                    7'd16: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd3; end
                    7'd17: begin entry.free = 1'b1; end
                    7'd18: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd0; end
                    7'd19: begin entry.free = 1'b1; end
                    7'd20: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd1; end
                    7'd21: begin entry.free = 1'b1; end
                    7'd22: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd2; end
                    7'd23: begin entry.write = 1'b1; entry.word = 4'd0; end
                    7'd24: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd3; end
                    7'd25: begin entry.write = 1'b1; entry.word = 4'd1; end
                    7'd26: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd4; end
                    7'd27: begin entry.write = 1'b1; entry.word = 4'd2; end
                    7'd28: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd5; end
                    7'd29: begin entry.write = 1'b1; entry.word = 4'd3; end
                    7'd30: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd6; end
                    7'd31: begin entry.write = 1'b1; entry.word = 4'd4; end
                    7'd32: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd7; end
                    7'd33: begin entry.write = 1'b1; entry.word = 4'd5; end
                    7'd34: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd8; end
                    7'd35: begin entry.write = 1'b1; entry.word = 4'd6; end
                    7'd36: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd9; end
                    7'd37: begin entry.write = 1'b1; entry.word = 4'd7; end
                    7'd38: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd0; end
                    7'd39: begin entry.write = 1'b1; entry.word = 4'd8; end
                    7'd40: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd1; end
                    7'd41: begin entry.write = 1'b1; entry.word = 4'd9; end
                    7'd42: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd2; end
                    7'd43: begin entry.free = 1'b1; end
                    7'd44: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd3; end
                    7'd45: begin entry.free = 1'b1; end
                    default: ;
                endcase
            end
            if (pair == 3) begin
                case (row)
                    7'd0: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd0; end
                    7'd1: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd1; end
                    7'd2: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd2; end
                    7'd3: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd3; end
                    7'd4: begin entry.free = 1'b1; end
                    7'd5: begin entry.free = 1'b1; end
                    7'd6: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd0; end
                    7'd7: begin entry.free = 1'b1; end
                    7'd8: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd1; end
                    7'd9: begin entry.free = 1'b1; end
                    7'd10: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd2; end
                    7'd11: begin entry.free = 1'b1; end
                    7'd12: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd3; end
                    7'd13: begin entry.free = 1'b1; end
                    7'd14: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd0; end
                    7'd15: begin entry.free = 1'b1; end
                    7'd16: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd1; end
                    7'd17: begin entry.free = 1'b1; end
                    7'd18: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd2; end
                    7'd19: begin entry.free = 1'b1; end
                    7'd20: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd3; end
                    7'd21: begin entry.free = 1'b1; end
                    7'd22: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd4; end
                    7'd23: begin entry.free = 1'b1; end
                    7'd24: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd5; end
                    7'd25: begin entry.free = 1'b1; end
                    7'd26: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd6; end
                    7'd27: begin entry.free = 1'b1; end
                    7'd28: begin entry.read = 1'b1; entry.region = 2'd2; entry.word = 4'd7; end
                    7'd29: begin entry.free = 1'b1; end
                    7'd30: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd0; end
                    7'd31: begin entry.free = 1'b1; end
                    7'd32: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd1; end
                    7'd33: begin entry.free = 1'b1; end
                    7'd34: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd2; end
                    7'd35: begin entry.write = 1'b1; entry.word = 4'd0; end
                    7'd36: begin entry.read = 1'b1; entry.region = 2'd0; entry.word = 4'd3; end
                    7'd37: begin entry.write = 1'b1; entry.word = 4'd1; end
                    7'd38: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd4; end
                    7'd39: begin entry.write = 1'b1; entry.word = 4'd2; end
                    7'd40: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd5; end
                    7'd41: begin entry.write = 1'b1; entry.word = 4'd3; end
                    7'd42: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd6; end
                    7'd43: begin entry.free = 1'b1; end
                    7'd44: begin entry.read = 1'b1; entry.region = 2'd1; entry.word = 4'd7; end
                    7'd45: begin entry.free = 1'b1; end
                    default: ;
                endcase
            end
        end
        return entry;
    endfunction

    function automatic slot_row_t slot_row(input int lanes, input int pair,
                                           input logic [6:0] row);
        slot_row_t entry;
        entry = '0;
        if (lanes == 5) begin
            if (pair == 0) begin
                case (row)
                    7'd0: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
                    7'd1: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd2: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd3: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd4: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd5: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd6: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd7: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd8: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd9: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd10: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd11: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd12: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
                    7'd13: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
                    7'd14: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd15: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd16: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd17: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd18: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd19: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd20: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
                    7'd21: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
                    7'd22: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd23: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    7'd24: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd25: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    7'd26: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd27: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    7'd28: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd29: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    7'd30: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd31: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    7'd32: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd33: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
                    7'd34: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd35: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd36: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd37: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd38: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd39: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd40: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd41: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd42: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd43: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd44: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd45: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd46: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd47: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd48: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd49: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd50: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd51: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd52: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd53: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd54: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd55: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd56: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
                    7'd57: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
                    7'd58: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd59: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd60: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd61: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd62: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
                    7'd63: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
                    default: ;
                endcase
            end
            if (pair == 1) begin
                case (row)
                    7'd0: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
                    7'd1: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd2: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd3: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd4: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd5: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd6: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd7: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd8: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd9: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd10: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd11: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd12: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
                    7'd13: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
                    7'd14: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd15: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    7'd16: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd17: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    7'd18: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
                    7'd19: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
                    7'd20: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd21: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd22: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd23: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd24: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd25: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd26: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd27: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
                    7'd28: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd29: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd30: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd31: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd32: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd33: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd34: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd35: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd36: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd37: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd38: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd39: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd40: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd41: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd42: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd43: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd44: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd45: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd46: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd47: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd48: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd49: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd50: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
                    7'd51: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
                    7'd52: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
                    7'd53: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
                    7'd54: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd55: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd56: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd57: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd58: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
                    7'd59: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
                    7'd60: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd61: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    7'd62: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd63: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    default: ;
                endcase
            end
            if (pair == 2) begin
                case (row)
                    7'd0: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
                    7'd1: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd2: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd3: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd4: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd5: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd6: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd7: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd8: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd9: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd10: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd11: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd12: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd13: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd14: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd15: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd16: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
                    7'd17: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
                    7'd18: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd19: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    7'd20: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd21: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    7'd22: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd23: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
                    7'd24: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd25: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd26: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd27: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd28: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd29: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd30: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd31: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd32: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd33: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd34: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd35: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd36: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd37: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd38: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd39: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd40: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd41: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd42: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd43: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd44: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd45: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd46: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd47: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd48: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd49: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd50: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd51: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd52: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd53: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd54: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
                    7'd55: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
                    7'd56: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd57: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd58: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
                    7'd59: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
                    7'd60: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd61: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd62: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
                    7'd63: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
                    default: ;
                endcase
            end
        end
        if (lanes == 6) begin
            if (pair == 0) begin
                case (row)
                    7'd0: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
                    7'd1: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd2: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd3: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd4: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd5: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd6: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd7: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd8: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd9: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd10: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd12: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
                    7'd13: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
                    7'd14: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd15: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    7'd16: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
                    7'd17: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
                    7'd18: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd19: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
                    7'd20: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd21: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd22: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd23: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd24: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd25: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd26: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd27: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd28: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd29: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd30: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd31: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd32: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd33: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd34: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd35: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd36: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd37: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd38: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd39: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd40: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
                    7'd41: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
                    7'd42: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd43: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd44: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd45: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd46: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd47: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd48: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
                    7'd49: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
                    7'd50: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd51: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    7'd52: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd53: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    default: ;
                endcase
            end
            if (pair == 1) begin
                case (row)
                    7'd0: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
                    7'd1: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd2: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd3: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd4: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd5: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd6: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd7: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd8: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd9: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd10: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd12: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
                    7'd13: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
                    7'd14: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd15: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    7'd16: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
                    7'd17: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
                    7'd18: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd19: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
                    7'd20: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd21: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd22: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd23: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd24: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd25: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd26: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd27: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd28: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd29: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd30: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd31: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd32: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd33: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd34: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd35: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd36: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd37: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd38: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd39: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd40: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
                    7'd41: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
                    7'd42: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
                    7'd43: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
                    7'd44: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd45: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd46: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd47: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd48: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd49: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd50: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
                    7'd51: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
                    7'd52: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd53: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    default: ;
                endcase
            end
            if (pair == 2) begin
                case (row)
                    7'd0: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
                    7'd1: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd2: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd3: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd4: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd5: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd6: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd7: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd8: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd9: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd10: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
                    7'd11: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
                    7'd12: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd13: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    7'd14: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
                    7'd15: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
                    7'd16: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd17: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd18: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
                    7'd19: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
                    7'd20: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd21: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
                    7'd22: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd23: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd24: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd25: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd26: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd27: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd28: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd29: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd30: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd31: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd32: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd33: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd34: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd35: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd36: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd37: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd38: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd39: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd40: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd41: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
                    7'd42: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd43: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    7'd44: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
                    7'd45: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
                    7'd46: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd47: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd48: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd49: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd50: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd51: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd52: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
                    7'd53: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
                    default: ;
                endcase
            end
        end
        if (lanes == 7) begin
            if (pair == 0) begin
                case (row)
                    7'd0: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
                    7'd1: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd2: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd3: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd4: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd5: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd6: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd7: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd8: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd9: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd10: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
                    7'd11: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
                    7'd12: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd13: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    7'd14: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
                    7'd15: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
                    7'd16: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd17: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd18: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd19: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd20: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd21: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd22: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd23: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
                    7'd24: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd25: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd26: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd27: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd28: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd29: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd30: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd31: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd32: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd33: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd34: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd35: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd36: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd37: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd38: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd39: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd40: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd41: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd42: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
                    7'd43: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
                    7'd44: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd45: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    default: ;
                endcase
            end
            if (pair == 1) begin
                case (row)
                    7'd0: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
                    7'd1: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd2: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd3: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd4: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd5: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd6: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd7: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd8: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd9: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd10: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
                    7'd11: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
                    7'd12: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
                    7'd13: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
                    7'd14: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd15: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd16: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd17: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd18: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd19: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd20: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd21: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
                    7'd22: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd23: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd24: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd25: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd26: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd27: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd28: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd29: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd30: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd31: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd32: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd33: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd34: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd35: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd36: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd37: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd38: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd39: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd40: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
                    7'd41: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
                    7'd42: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd43: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    7'd44: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd45: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    default: ;
                endcase
            end
            if (pair == 2) begin
                case (row)
                    7'd0: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
                    7'd1: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd2: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd3: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd4: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd5: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd6: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd7: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd8: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd9: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd10: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
                    7'd11: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
                    7'd12: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd13: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd14: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd15: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd16: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd17: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd18: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd19: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
                    7'd20: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd21: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd22: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd23: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd24: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd25: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd26: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd27: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd28: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd29: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd30: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd31: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd32: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd33: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd34: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd35: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd36: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd37: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd38: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
                    7'd39: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
                    7'd40: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd41: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    7'd42: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd43: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    7'd44: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd45: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    default: ;
                endcase
            end
            if (pair == 3) begin
                case (row)
                    7'd0: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
                    7'd1: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd2: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd3: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd6: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
                    7'd7: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
                    7'd8: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd9: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    7'd10: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd11: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    7'd12: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd13: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    7'd14: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
                    7'd15: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
                    7'd16: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd17: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd18: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd19: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd20: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd21: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd22: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd23: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd24: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd25: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd26: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd27: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd28: entry = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
                    7'd29: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd30: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd31: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
                    7'd32: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd33: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd34: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd35: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd36: entry = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
                    7'd37: entry = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
                    7'd38: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
                    7'd39: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
                    7'd40: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd41: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    7'd42: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd43: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    7'd44: entry = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
                    7'd45: entry = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
                    default: ;
                endcase
            end
        end
        return entry;
    endfunction

    function automatic logic [4:0] select_row(input int lanes, input int lane,
                                              input logic [6:0] row);
        logic [4:0] select;
        select = '0;
        if (lanes == 5) begin
            if (lane == 0) begin
                case (row)
                    7'd1: select = 5'd1;
                    7'd2: select = 5'd2;
                    7'd3: select = 5'd3;
                    7'd4: select = 5'd4;
                    7'd5: select = 5'd5;
                    7'd6: select = 5'd6;
                    7'd7: select = 5'd7;
                    7'd8: select = 5'd8;
                    7'd9: select = 5'd9;
                    7'd10: select = 5'd10;
                    7'd11: select = 5'd11;
                    7'd12: select = 5'd12;
                    7'd13: select = 5'd13;
                    7'd14: select = 5'd14;
                    7'd15: select = 5'd12;
                    7'd16: select = 5'd15;
                    7'd17: select = 5'd14;
                    7'd18: select = 5'd16;
                    7'd19: select = 5'd15;
                    7'd20: select = 5'd17;
                    7'd21: select = 5'd18;
                    7'd22: select = 5'd18;
                    7'd23: select = 5'd19;
                    7'd24: select = 5'd19;
                    7'd25: select = 5'd20;
                    7'd26: select = 5'd20;
                    7'd27: select = 5'd21;
                    7'd28: select = 5'd22;
                    7'd29: select = 5'd23;
                    7'd30: select = 5'd23;
                    7'd31: select = 5'd24;
                    7'd33: select = 5'd25;
                    7'd34: select = 5'd1;
                    7'd36: select = 5'd2;
                    7'd37: select = 5'd1;
                    7'd38: select = 5'd3;
                    7'd39: select = 5'd2;
                    7'd40: select = 5'd4;
                    7'd41: select = 5'd3;
                    7'd42: select = 5'd5;
                    7'd43: select = 5'd4;
                    7'd44: select = 5'd6;
                    7'd45: select = 5'd5;
                    7'd46: select = 5'd7;
                    7'd47: select = 5'd6;
                    7'd48: select = 5'd8;
                    7'd49: select = 5'd7;
                    7'd50: select = 5'd9;
                    7'd51: select = 5'd8;
                    7'd52: select = 5'd10;
                    7'd53: select = 5'd9;
                    7'd54: select = 5'd11;
                    7'd55: select = 5'd10;
                    7'd56: select = 5'd12;
                    7'd57: select = 5'd13;
                    7'd58: select = 5'd14;
                    7'd59: select = 5'd12;
                    7'd60: select = 5'd15;
                    7'd61: select = 5'd14;
                    7'd62: select = 5'd24;
                    7'd63: select = 5'd26;
                    default: ;
                endcase
            end
            if (lane == 1) begin
                case (row)
                    7'd1: select = 5'd1;
                    7'd2: select = 5'd2;
                    7'd3: select = 5'd3;
                    7'd4: select = 5'd4;
                    7'd5: select = 5'd5;
                    7'd6: select = 5'd6;
                    7'd7: select = 5'd7;
                    7'd8: select = 5'd8;
                    7'd9: select = 5'd9;
                    7'd10: select = 5'd10;
                    7'd11: select = 5'd11;
                    7'd12: select = 5'd12;
                    7'd13: select = 5'd13;
                    7'd14: select = 5'd14;
                    7'd15: select = 5'd12;
                    7'd16: select = 5'd15;
                    7'd17: select = 5'd14;
                    7'd18: select = 5'd16;
                    7'd19: select = 5'd15;
                    7'd20: select = 5'd17;
                    7'd21: select = 5'd18;
                    7'd22: select = 5'd18;
                    7'd23: select = 5'd19;
                    7'd24: select = 5'd19;
                    7'd25: select = 5'd20;
                    7'd26: select = 5'd20;
                    7'd27: select = 5'd21;
                    7'd28: select = 5'd22;
                    7'd29: select = 5'd23;
                    7'd30: select = 5'd23;
                    7'd31: select = 5'd24;
                    7'd33: select = 5'd25;
                    7'd34: select = 5'd1;
                    7'd36: select = 5'd2;
                    7'd37: select = 5'd1;
                    7'd38: select = 5'd3;
                    7'd39: select = 5'd2;
                    7'd40: select = 5'd4;
                    7'd41: select = 5'd26;
                    7'd42: select = 5'd5;
                    7'd43: select = 5'd4;
                    7'd44: select = 5'd6;
                    7'd45: select = 5'd5;
                    7'd46: select = 5'd7;
                    7'd47: select = 5'd6;
                    7'd48: select = 5'd8;
                    7'd49: select = 5'd7;
                    7'd50: select = 5'd9;
                    7'd51: select = 5'd8;
                    7'd52: select = 5'd10;
                    7'd53: select = 5'd9;
                    7'd54: select = 5'd11;
                    7'd55: select = 5'd10;
                    7'd56: select = 5'd13;
                    7'd57: select = 5'd27;
                    7'd58: select = 5'd12;
                    7'd59: select = 5'd13;
                    7'd60: select = 5'd14;
                    7'd61: select = 5'd12;
                    7'd62: select = 5'd24;
                    7'd63: select = 5'd28;
                    default: ;
                endcase
            end
            if (lane == 2) begin
                case (row)
                    7'd1: select = 5'd1;
                    7'd2: select = 5'd2;
                    7'd3: select = 5'd3;
                    7'd4: select = 5'd4;
                    7'd5: select = 5'd5;
                    7'd6: select = 5'd6;
                    7'd7: select = 5'd7;
                    7'd8: select = 5'd8;
                    7'd9: select = 5'd9;
                    7'd10: select = 5'd10;
                    7'd11: select = 5'd11;
                    7'd12: select = 5'd12;
                    7'd13: select = 5'd13;
                    7'd14: select = 5'd13;
                    7'd15: select = 5'd14;
                    7'd16: select = 5'd14;
                    7'd17: select = 5'd15;
                    7'd18: select = 5'd16;
                    7'd19: select = 5'd17;
                    7'd20: select = 5'd18;
                    7'd21: select = 5'd16;
                    7'd22: select = 5'd19;
                    7'd23: select = 5'd18;
                    7'd24: select = 5'd20;
                    7'd25: select = 5'd19;
                    7'd27: select = 5'd21;
                    7'd28: select = 5'd1;
                    7'd30: select = 5'd2;
                    7'd31: select = 5'd1;
                    7'd32: select = 5'd3;
                    7'd33: select = 5'd2;
                    7'd34: select = 5'd4;
                    7'd35: select = 5'd3;
                    7'd36: select = 5'd5;
                    7'd37: select = 5'd4;
                    7'd38: select = 5'd6;
                    7'd39: select = 5'd5;
                    7'd40: select = 5'd7;
                    7'd41: select = 5'd6;
                    7'd42: select = 5'd8;
                    7'd43: select = 5'd22;
                    7'd44: select = 5'd9;
                    7'd45: select = 5'd8;
                    7'd46: select = 5'd10;
                    7'd47: select = 5'd9;
                    7'd48: select = 5'd11;
                    7'd49: select = 5'd10;
                    7'd50: select = 5'd15;
                    7'd51: select = 5'd23;
                    7'd52: select = 5'd16;
                    7'd53: select = 5'd17;
                    7'd54: select = 5'd18;
                    7'd55: select = 5'd16;
                    7'd56: select = 5'd19;
                    7'd57: select = 5'd18;
                    7'd58: select = 5'd24;
                    7'd59: select = 5'd25;
                    7'd60: select = 5'd25;
                    7'd61: select = 5'd26;
                    7'd62: select = 5'd26;
                    7'd63: select = 5'd27;
                    default: ;
                endcase
            end
            if (lane == 3) begin
                case (row)
                    7'd1: select = 5'd1;
                    7'd2: select = 5'd2;
                    7'd3: select = 5'd3;
                    7'd4: select = 5'd4;
                    7'd5: select = 5'd5;
                    7'd6: select = 5'd6;
                    7'd7: select = 5'd7;
                    7'd8: select = 5'd8;
                    7'd9: select = 5'd9;
                    7'd10: select = 5'd10;
                    7'd11: select = 5'd11;
                    7'd12: select = 5'd12;
                    7'd13: select = 5'd13;
                    7'd14: select = 5'd13;
                    7'd15: select = 5'd14;
                    7'd16: select = 5'd14;
                    7'd17: select = 5'd15;
                    7'd18: select = 5'd16;
                    7'd19: select = 5'd17;
                    7'd20: select = 5'd18;
                    7'd21: select = 5'd16;
                    7'd22: select = 5'd19;
                    7'd23: select = 5'd18;
                    7'd24: select = 5'd20;
                    7'd25: select = 5'd19;
                    7'd27: select = 5'd21;
                    7'd28: select = 5'd1;
                    7'd30: select = 5'd2;
                    7'd31: select = 5'd1;
                    7'd32: select = 5'd3;
                    7'd33: select = 5'd2;
                    7'd34: select = 5'd4;
                    7'd35: select = 5'd3;
                    7'd36: select = 5'd5;
                    7'd37: select = 5'd4;
                    7'd38: select = 5'd6;
                    7'd39: select = 5'd5;
                    7'd40: select = 5'd7;
                    7'd41: select = 5'd6;
                    7'd42: select = 5'd8;
                    7'd43: select = 5'd7;
                    7'd44: select = 5'd9;
                    7'd45: select = 5'd8;
                    7'd46: select = 5'd10;
                    7'd47: select = 5'd9;
                    7'd48: select = 5'd11;
                    7'd49: select = 5'd10;
                    7'd50: select = 5'd15;
                    7'd51: select = 5'd22;
                    7'd52: select = 5'd17;
                    7'd53: select = 5'd23;
                    7'd54: select = 5'd16;
                    7'd55: select = 5'd17;
                    7'd56: select = 5'd18;
                    7'd57: select = 5'd16;
                    7'd58: select = 5'd24;
                    7'd59: select = 5'd25;
                    7'd60: select = 5'd25;
                    7'd61: select = 5'd26;
                    7'd62: select = 5'd26;
                    7'd63: select = 5'd27;
                    default: ;
                endcase
            end
            if (lane == 4) begin
                case (row)
                    7'd1: select = 5'd1;
                    7'd2: select = 5'd2;
                    7'd3: select = 5'd3;
                    7'd4: select = 5'd4;
                    7'd5: select = 5'd5;
                    7'd6: select = 5'd6;
                    7'd7: select = 5'd7;
                    7'd8: select = 5'd8;
                    7'd9: select = 5'd9;
                    7'd10: select = 5'd10;
                    7'd11: select = 5'd11;
                    7'd12: select = 5'd12;
                    7'd13: select = 5'd13;
                    7'd14: select = 5'd14;
                    7'd15: select = 5'd15;
                    7'd16: select = 5'd16;
                    7'd17: select = 5'd17;
                    7'd18: select = 5'd17;
                    7'd19: select = 5'd18;
                    7'd20: select = 5'd19;
                    7'd21: select = 5'd20;
                    7'd23: select = 5'd21;
                    7'd24: select = 5'd1;
                    7'd26: select = 5'd2;
                    7'd27: select = 5'd1;
                    7'd28: select = 5'd3;
                    7'd29: select = 5'd2;
                    7'd30: select = 5'd4;
                    7'd31: select = 5'd3;
                    7'd32: select = 5'd5;
                    7'd33: select = 5'd4;
                    7'd34: select = 5'd6;
                    7'd35: select = 5'd5;
                    7'd36: select = 5'd7;
                    7'd37: select = 5'd6;
                    7'd38: select = 5'd8;
                    7'd39: select = 5'd22;
                    7'd40: select = 5'd9;
                    7'd41: select = 5'd8;
                    7'd42: select = 5'd10;
                    7'd43: select = 5'd9;
                    7'd44: select = 5'd11;
                    7'd45: select = 5'd10;
                    7'd46: select = 5'd12;
                    7'd47: select = 5'd11;
                    7'd48: select = 5'd13;
                    7'd49: select = 5'd12;
                    7'd50: select = 5'd14;
                    7'd51: select = 5'd13;
                    7'd52: select = 5'd15;
                    7'd53: select = 5'd14;
                    7'd54: select = 5'd23;
                    7'd55: select = 5'd24;
                    7'd56: select = 5'd25;
                    7'd57: select = 5'd23;
                    7'd58: select = 5'd23;
                    7'd59: select = 5'd24;
                    7'd60: select = 5'd25;
                    7'd61: select = 5'd23;
                    7'd62: select = 5'd20;
                    7'd63: select = 5'd26;
                    default: ;
                endcase
            end
        end
        if (lanes == 6) begin
            if (lane == 0) begin
                case (row)
                    7'd1: select = 5'd1;
                    7'd2: select = 5'd2;
                    7'd3: select = 5'd3;
                    7'd4: select = 5'd4;
                    7'd5: select = 5'd5;
                    7'd6: select = 5'd6;
                    7'd7: select = 5'd7;
                    7'd8: select = 5'd8;
                    7'd9: select = 5'd9;
                    7'd10: select = 5'd10;
                    7'd12: select = 5'd11;
                    7'd13: select = 5'd12;
                    7'd14: select = 5'd12;
                    7'd15: select = 5'd13;
                    7'd16: select = 5'd14;
                    7'd17: select = 5'd15;
                    7'd19: select = 5'd16;
                    7'd20: select = 5'd1;
                    7'd22: select = 5'd2;
                    7'd23: select = 5'd1;
                    7'd24: select = 5'd3;
                    7'd25: select = 5'd2;
                    7'd26: select = 5'd4;
                    7'd27: select = 5'd3;
                    7'd28: select = 5'd5;
                    7'd29: select = 5'd4;
                    7'd30: select = 5'd6;
                    7'd31: select = 5'd5;
                    7'd32: select = 5'd7;
                    7'd33: select = 5'd6;
                    7'd34: select = 5'd8;
                    7'd35: select = 5'd7;
                    7'd36: select = 5'd9;
                    7'd37: select = 5'd8;
                    7'd38: select = 5'd10;
                    7'd39: select = 5'd9;
                    7'd40: select = 5'd14;
                    7'd41: select = 5'd15;
                    7'd42: select = 5'd17;
                    7'd43: select = 5'd14;
                    7'd44: select = 5'd18;
                    7'd45: select = 5'd17;
                    7'd46: select = 5'd19;
                    7'd47: select = 5'd18;
                    7'd48: select = 5'd13;
                    7'd49: select = 5'd20;
                    7'd50: select = 5'd20;
                    7'd51: select = 5'd21;
                    7'd52: select = 5'd22;
                    7'd53: select = 5'd23;
                    default: ;
                endcase
            end
            if (lane == 1) begin
                case (row)
                    7'd1: select = 5'd1;
                    7'd2: select = 5'd2;
                    7'd3: select = 5'd3;
                    7'd4: select = 5'd4;
                    7'd5: select = 5'd5;
                    7'd6: select = 5'd6;
                    7'd7: select = 5'd7;
                    7'd8: select = 5'd8;
                    7'd9: select = 5'd9;
                    7'd10: select = 5'd10;
                    7'd12: select = 5'd11;
                    7'd13: select = 5'd12;
                    7'd14: select = 5'd12;
                    7'd15: select = 5'd13;
                    7'd16: select = 5'd14;
                    7'd17: select = 5'd15;
                    7'd19: select = 5'd16;
                    7'd20: select = 5'd1;
                    7'd22: select = 5'd2;
                    7'd23: select = 5'd1;
                    7'd24: select = 5'd3;
                    7'd25: select = 5'd2;
                    7'd26: select = 5'd4;
                    7'd27: select = 5'd3;
                    7'd28: select = 5'd5;
                    7'd29: select = 5'd17;
                    7'd30: select = 5'd6;
                    7'd31: select = 5'd5;
                    7'd32: select = 5'd7;
                    7'd33: select = 5'd6;
                    7'd34: select = 5'd8;
                    7'd35: select = 5'd7;
                    7'd36: select = 5'd9;
                    7'd37: select = 5'd8;
                    7'd38: select = 5'd10;
                    7'd39: select = 5'd9;
                    7'd40: select = 5'd18;
                    7'd41: select = 5'd19;
                    7'd42: select = 5'd20;
                    7'd43: select = 5'd18;
                    7'd44: select = 5'd21;
                    7'd45: select = 5'd20;
                    7'd46: select = 5'd22;
                    7'd47: select = 5'd21;
                    7'd48: select = 5'd13;
                    7'd49: select = 5'd23;
                    7'd50: select = 5'd23;
                    7'd51: select = 5'd24;
                    7'd52: select = 5'd25;
                    7'd53: select = 5'd26;
                    default: ;
                endcase
            end
            if (lane == 2) begin
                case (row)
                    7'd1: select = 5'd1;
                    7'd2: select = 5'd2;
                    7'd3: select = 5'd3;
                    7'd4: select = 5'd4;
                    7'd5: select = 5'd5;
                    7'd6: select = 5'd6;
                    7'd7: select = 5'd7;
                    7'd8: select = 5'd8;
                    7'd9: select = 5'd9;
                    7'd10: select = 5'd10;
                    7'd12: select = 5'd11;
                    7'd13: select = 5'd12;
                    7'd14: select = 5'd12;
                    7'd15: select = 5'd13;
                    7'd16: select = 5'd14;
                    7'd17: select = 5'd15;
                    7'd19: select = 5'd16;
                    7'd20: select = 5'd1;
                    7'd22: select = 5'd2;
                    7'd23: select = 5'd1;
                    7'd24: select = 5'd3;
                    7'd25: select = 5'd2;
                    7'd26: select = 5'd4;
                    7'd27: select = 5'd3;
                    7'd28: select = 5'd5;
                    7'd29: select = 5'd4;
                    7'd30: select = 5'd6;
                    7'd31: select = 5'd17;
                    7'd32: select = 5'd7;
                    7'd33: select = 5'd6;
                    7'd34: select = 5'd8;
                    7'd35: select = 5'd7;
                    7'd36: select = 5'd9;
                    7'd37: select = 5'd8;
                    7'd38: select = 5'd10;
                    7'd39: select = 5'd9;
                    7'd40: select = 5'd13;
                    7'd41: select = 5'd18;
                    7'd42: select = 5'd19;
                    7'd43: select = 5'd20;
                    7'd44: select = 5'd15;
                    7'd45: select = 5'd19;
                    7'd46: select = 5'd14;
                    7'd47: select = 5'd15;
                    7'd48: select = 5'd21;
                    7'd49: select = 5'd14;
                    7'd50: select = 5'd18;
                    7'd51: select = 5'd22;
                    7'd52: select = 5'd23;
                    7'd53: select = 5'd24;
                    default: ;
                endcase
            end
            if (lane == 3) begin
                case (row)
                    7'd1: select = 5'd1;
                    7'd2: select = 5'd2;
                    7'd3: select = 5'd3;
                    7'd4: select = 5'd4;
                    7'd5: select = 5'd5;
                    7'd6: select = 5'd6;
                    7'd7: select = 5'd7;
                    7'd8: select = 5'd8;
                    7'd9: select = 5'd9;
                    7'd10: select = 5'd10;
                    7'd12: select = 5'd11;
                    7'd13: select = 5'd12;
                    7'd14: select = 5'd12;
                    7'd15: select = 5'd13;
                    7'd16: select = 5'd14;
                    7'd17: select = 5'd15;
                    7'd19: select = 5'd16;
                    7'd20: select = 5'd1;
                    7'd22: select = 5'd2;
                    7'd23: select = 5'd1;
                    7'd24: select = 5'd3;
                    7'd25: select = 5'd2;
                    7'd26: select = 5'd4;
                    7'd27: select = 5'd3;
                    7'd28: select = 5'd5;
                    7'd29: select = 5'd4;
                    7'd30: select = 5'd6;
                    7'd31: select = 5'd5;
                    7'd32: select = 5'd7;
                    7'd33: select = 5'd6;
                    7'd34: select = 5'd8;
                    7'd35: select = 5'd7;
                    7'd36: select = 5'd9;
                    7'd37: select = 5'd8;
                    7'd38: select = 5'd10;
                    7'd39: select = 5'd9;
                    7'd40: select = 5'd13;
                    7'd41: select = 5'd17;
                    7'd42: select = 5'd18;
                    7'd43: select = 5'd14;
                    7'd44: select = 5'd19;
                    7'd45: select = 5'd18;
                    7'd46: select = 5'd20;
                    7'd47: select = 5'd19;
                    7'd48: select = 5'd21;
                    7'd49: select = 5'd20;
                    7'd50: select = 5'd17;
                    7'd51: select = 5'd22;
                    7'd52: select = 5'd23;
                    7'd53: select = 5'd24;
                    default: ;
                endcase
            end
            if (lane == 4) begin
                case (row)
                    7'd1: select = 5'd1;
                    7'd2: select = 5'd2;
                    7'd3: select = 5'd3;
                    7'd4: select = 5'd4;
                    7'd5: select = 5'd5;
                    7'd6: select = 5'd6;
                    7'd7: select = 5'd7;
                    7'd8: select = 5'd8;
                    7'd9: select = 5'd9;
                    7'd10: select = 5'd10;
                    7'd11: select = 5'd11;
                    7'd12: select = 5'd11;
                    7'd13: select = 5'd12;
                    7'd14: select = 5'd13;
                    7'd15: select = 5'd14;
                    7'd16: select = 5'd15;
                    7'd17: select = 5'd13;
                    7'd18: select = 5'd12;
                    7'd19: select = 5'd16;
                    7'd21: select = 5'd17;
                    7'd22: select = 5'd1;
                    7'd24: select = 5'd2;
                    7'd25: select = 5'd1;
                    7'd26: select = 5'd3;
                    7'd27: select = 5'd2;
                    7'd28: select = 5'd4;
                    7'd29: select = 5'd3;
                    7'd30: select = 5'd5;
                    7'd31: select = 5'd4;
                    7'd32: select = 5'd6;
                    7'd33: select = 5'd5;
                    7'd34: select = 5'd7;
                    7'd35: select = 5'd6;
                    7'd36: select = 5'd8;
                    7'd37: select = 5'd7;
                    7'd38: select = 5'd9;
                    7'd39: select = 5'd8;
                    7'd40: select = 5'd16;
                    7'd41: select = 5'd18;
                    7'd42: select = 5'd19;
                    7'd43: select = 5'd20;
                    7'd44: select = 5'd21;
                    7'd45: select = 5'd22;
                    7'd46: select = 5'd23;
                    7'd47: select = 5'd21;
                    7'd48: select = 5'd24;
                    7'd49: select = 5'd23;
                    7'd50: select = 5'd14;
                    7'd51: select = 5'd24;
                    7'd52: select = 5'd20;
                    7'd53: select = 5'd25;
                    default: ;
                endcase
            end
            if (lane == 5) begin
                case (row)
                    7'd1: select = 5'd1;
                    7'd2: select = 5'd2;
                    7'd3: select = 5'd3;
                    7'd4: select = 5'd4;
                    7'd5: select = 5'd5;
                    7'd6: select = 5'd6;
                    7'd7: select = 5'd7;
                    7'd8: select = 5'd8;
                    7'd9: select = 5'd9;
                    7'd10: select = 5'd10;
                    7'd11: select = 5'd11;
                    7'd12: select = 5'd11;
                    7'd13: select = 5'd12;
                    7'd14: select = 5'd13;
                    7'd15: select = 5'd14;
                    7'd16: select = 5'd15;
                    7'd17: select = 5'd13;
                    7'd18: select = 5'd12;
                    7'd19: select = 5'd16;
                    7'd21: select = 5'd17;
                    7'd22: select = 5'd1;
                    7'd24: select = 5'd2;
                    7'd25: select = 5'd1;
                    7'd26: select = 5'd3;
                    7'd27: select = 5'd2;
                    7'd28: select = 5'd4;
                    7'd29: select = 5'd3;
                    7'd30: select = 5'd5;
                    7'd31: select = 5'd4;
                    7'd32: select = 5'd6;
                    7'd33: select = 5'd5;
                    7'd34: select = 5'd7;
                    7'd35: select = 5'd6;
                    7'd36: select = 5'd8;
                    7'd37: select = 5'd7;
                    7'd38: select = 5'd9;
                    7'd39: select = 5'd8;
                    7'd40: select = 5'd16;
                    7'd41: select = 5'd18;
                    7'd42: select = 5'd19;
                    7'd43: select = 5'd20;
                    7'd44: select = 5'd21;
                    7'd45: select = 5'd22;
                    7'd46: select = 5'd14;
                    7'd47: select = 5'd21;
                    7'd48: select = 5'd13;
                    7'd49: select = 5'd14;
                    7'd50: select = 5'd15;
                    7'd51: select = 5'd13;
                    7'd52: select = 5'd20;
                    7'd53: select = 5'd23;
                    default: ;
                endcase
            end
        end
        if (lanes == 7) begin
            if (lane == 0) begin
                case (row)
                    7'd1: select = 5'd1;
                    7'd2: select = 5'd2;
                    7'd3: select = 5'd3;
                    7'd4: select = 5'd4;
                    7'd5: select = 5'd5;
                    7'd6: select = 5'd6;
                    7'd7: select = 5'd7;
                    7'd8: select = 5'd8;
                    7'd9: select = 5'd9;
                    7'd10: select = 5'd10;
                    7'd11: select = 5'd11;
                    7'd12: select = 5'd11;
                    7'd13: select = 5'd12;
                    7'd14: select = 5'd13;
                    7'd15: select = 5'd14;
                    7'd16: select = 5'd15;
                    7'd17: select = 5'd13;
                    7'd18: select = 5'd16;
                    7'd19: select = 5'd15;
                    7'd20: select = 5'd17;
                    7'd21: select = 5'd16;
                    7'd23: select = 5'd18;
                    7'd24: select = 5'd1;
                    7'd26: select = 5'd2;
                    7'd27: select = 5'd1;
                    7'd28: select = 5'd3;
                    7'd29: select = 5'd2;
                    7'd30: select = 5'd4;
                    7'd31: select = 5'd3;
                    7'd32: select = 5'd5;
                    7'd33: select = 5'd4;
                    7'd34: select = 5'd6;
                    7'd35: select = 5'd5;
                    7'd36: select = 5'd7;
                    7'd37: select = 5'd6;
                    7'd38: select = 5'd8;
                    7'd39: select = 5'd7;
                    7'd40: select = 5'd9;
                    7'd41: select = 5'd8;
                    7'd42: select = 5'd12;
                    7'd43: select = 5'd19;
                    7'd44: select = 5'd19;
                    7'd45: select = 5'd20;
                    default: ;
                endcase
            end
            if (lane == 1) begin
                case (row)
                    7'd1: select = 5'd1;
                    7'd2: select = 5'd2;
                    7'd3: select = 5'd3;
                    7'd4: select = 5'd4;
                    7'd5: select = 5'd5;
                    7'd6: select = 5'd6;
                    7'd7: select = 5'd7;
                    7'd8: select = 5'd8;
                    7'd9: select = 5'd9;
                    7'd10: select = 5'd10;
                    7'd11: select = 5'd11;
                    7'd12: select = 5'd11;
                    7'd13: select = 5'd12;
                    7'd14: select = 5'd13;
                    7'd15: select = 5'd14;
                    7'd16: select = 5'd15;
                    7'd17: select = 5'd13;
                    7'd18: select = 5'd16;
                    7'd19: select = 5'd15;
                    7'd20: select = 5'd17;
                    7'd21: select = 5'd16;
                    7'd23: select = 5'd18;
                    7'd24: select = 5'd1;
                    7'd26: select = 5'd2;
                    7'd27: select = 5'd1;
                    7'd28: select = 5'd3;
                    7'd29: select = 5'd2;
                    7'd30: select = 5'd4;
                    7'd31: select = 5'd3;
                    7'd32: select = 5'd5;
                    7'd33: select = 5'd4;
                    7'd34: select = 5'd6;
                    7'd35: select = 5'd19;
                    7'd36: select = 5'd7;
                    7'd37: select = 5'd6;
                    7'd38: select = 5'd8;
                    7'd39: select = 5'd7;
                    7'd40: select = 5'd9;
                    7'd41: select = 5'd8;
                    7'd42: select = 5'd12;
                    7'd43: select = 5'd20;
                    7'd44: select = 5'd20;
                    7'd45: select = 5'd21;
                    default: ;
                endcase
            end
            if (lane == 2) begin
                case (row)
                    7'd1: select = 5'd1;
                    7'd2: select = 5'd2;
                    7'd3: select = 5'd3;
                    7'd4: select = 5'd4;
                    7'd5: select = 5'd5;
                    7'd6: select = 5'd6;
                    7'd7: select = 5'd7;
                    7'd8: select = 5'd8;
                    7'd9: select = 5'd9;
                    7'd10: select = 5'd10;
                    7'd11: select = 5'd11;
                    7'd12: select = 5'd12;
                    7'd13: select = 5'd13;
                    7'd14: select = 5'd14;
                    7'd15: select = 5'd12;
                    7'd16: select = 5'd15;
                    7'd17: select = 5'd14;
                    7'd18: select = 5'd16;
                    7'd19: select = 5'd15;
                    7'd21: select = 5'd17;
                    7'd22: select = 5'd1;
                    7'd24: select = 5'd2;
                    7'd25: select = 5'd1;
                    7'd26: select = 5'd3;
                    7'd27: select = 5'd2;
                    7'd28: select = 5'd4;
                    7'd29: select = 5'd3;
                    7'd30: select = 5'd5;
                    7'd31: select = 5'd4;
                    7'd32: select = 5'd6;
                    7'd33: select = 5'd5;
                    7'd34: select = 5'd7;
                    7'd35: select = 5'd6;
                    7'd36: select = 5'd8;
                    7'd37: select = 5'd18;
                    7'd38: select = 5'd9;
                    7'd39: select = 5'd8;
                    7'd40: select = 5'd11;
                    7'd41: select = 5'd19;
                    7'd42: select = 5'd19;
                    7'd43: select = 5'd20;
                    7'd44: select = 5'd20;
                    7'd45: select = 5'd21;
                    default: ;
                endcase
            end
            if (lane == 3) begin
                case (row)
                    7'd1: select = 5'd1;
                    7'd2: select = 5'd2;
                    7'd3: select = 5'd3;
                    7'd4: select = 5'd4;
                    7'd5: select = 5'd5;
                    7'd6: select = 5'd6;
                    7'd7: select = 5'd7;
                    7'd8: select = 5'd8;
                    7'd9: select = 5'd9;
                    7'd10: select = 5'd10;
                    7'd11: select = 5'd11;
                    7'd12: select = 5'd12;
                    7'd13: select = 5'd13;
                    7'd14: select = 5'd14;
                    7'd15: select = 5'd12;
                    7'd16: select = 5'd15;
                    7'd17: select = 5'd14;
                    7'd18: select = 5'd16;
                    7'd19: select = 5'd15;
                    7'd21: select = 5'd17;
                    7'd22: select = 5'd1;
                    7'd24: select = 5'd2;
                    7'd25: select = 5'd1;
                    7'd26: select = 5'd3;
                    7'd27: select = 5'd2;
                    7'd28: select = 5'd4;
                    7'd29: select = 5'd3;
                    7'd30: select = 5'd5;
                    7'd31: select = 5'd4;
                    7'd32: select = 5'd6;
                    7'd33: select = 5'd5;
                    7'd34: select = 5'd7;
                    7'd35: select = 5'd6;
                    7'd36: select = 5'd8;
                    7'd37: select = 5'd7;
                    7'd38: select = 5'd9;
                    7'd39: select = 5'd8;
                    7'd40: select = 5'd11;
                    7'd41: select = 5'd18;
                    7'd42: select = 5'd18;
                    7'd43: select = 5'd19;
                    7'd44: select = 5'd19;
                    7'd45: select = 5'd20;
                    default: ;
                endcase
            end
            if (lane == 4) begin
                case (row)
                    7'd1: select = 5'd1;
                    7'd2: select = 5'd2;
                    7'd3: select = 5'd3;
                    7'd4: select = 5'd4;
                    7'd5: select = 5'd5;
                    7'd6: select = 5'd6;
                    7'd7: select = 5'd7;
                    7'd8: select = 5'd8;
                    7'd9: select = 5'd9;
                    7'd10: select = 5'd10;
                    7'd11: select = 5'd11;
                    7'd12: select = 5'd12;
                    7'd13: select = 5'd10;
                    7'd14: select = 5'd13;
                    7'd15: select = 5'd12;
                    7'd16: select = 5'd14;
                    7'd17: select = 5'd13;
                    7'd19: select = 5'd15;
                    7'd20: select = 5'd1;
                    7'd22: select = 5'd2;
                    7'd23: select = 5'd1;
                    7'd24: select = 5'd3;
                    7'd25: select = 5'd2;
                    7'd26: select = 5'd4;
                    7'd27: select = 5'd3;
                    7'd28: select = 5'd5;
                    7'd29: select = 5'd4;
                    7'd30: select = 5'd6;
                    7'd31: select = 5'd5;
                    7'd32: select = 5'd7;
                    7'd33: select = 5'd6;
                    7'd34: select = 5'd8;
                    7'd35: select = 5'd7;
                    7'd36: select = 5'd9;
                    7'd37: select = 5'd8;
                    7'd38: select = 5'd16;
                    7'd39: select = 5'd17;
                    7'd40: select = 5'd17;
                    7'd41: select = 5'd18;
                    7'd42: select = 5'd18;
                    7'd43: select = 5'd19;
                    7'd44: select = 5'd19;
                    7'd45: select = 5'd20;
                    default: ;
                endcase
            end
            if (lane == 5) begin
                case (row)
                    7'd1: select = 5'd1;
                    7'd2: select = 5'd2;
                    7'd3: select = 5'd3;
                    7'd4: select = 5'd4;
                    7'd5: select = 5'd5;
                    7'd6: select = 5'd6;
                    7'd7: select = 5'd7;
                    7'd8: select = 5'd8;
                    7'd9: select = 5'd9;
                    7'd10: select = 5'd10;
                    7'd11: select = 5'd11;
                    7'd12: select = 5'd12;
                    7'd13: select = 5'd10;
                    7'd14: select = 5'd13;
                    7'd15: select = 5'd12;
                    7'd16: select = 5'd14;
                    7'd17: select = 5'd13;
                    7'd19: select = 5'd15;
                    7'd20: select = 5'd1;
                    7'd22: select = 5'd2;
                    7'd23: select = 5'd16;
                    7'd24: select = 5'd3;
                    7'd25: select = 5'd2;
                    7'd26: select = 5'd4;
                    7'd27: select = 5'd3;
                    7'd28: select = 5'd5;
                    7'd29: select = 5'd4;
                    7'd30: select = 5'd6;
                    7'd31: select = 5'd5;
                    7'd32: select = 5'd7;
                    7'd33: select = 5'd6;
                    7'd34: select = 5'd8;
                    7'd35: select = 5'd7;
                    7'd36: select = 5'd9;
                    7'd37: select = 5'd8;
                    7'd38: select = 5'd17;
                    7'd39: select = 5'd18;
                    7'd40: select = 5'd18;
                    7'd41: select = 5'd19;
                    7'd42: select = 5'd19;
                    7'd43: select = 5'd20;
                    7'd44: select = 5'd20;
                    7'd45: select = 5'd21;
                    default: ;
                endcase
            end
            if (lane == 6) begin
                case (row)
                    7'd1: select = 5'd1;
                    7'd2: select = 5'd2;
                    7'd3: select = 5'd3;
                    7'd6: select = 5'd4;
                    7'd7: select = 5'd5;
                    7'd8: select = 5'd5;
                    7'd9: select = 5'd6;
                    7'd10: select = 5'd6;
                    7'd11: select = 5'd7;
                    7'd12: select = 5'd7;
                    7'd13: select = 5'd8;
                    7'd14: select = 5'd9;
                    7'd15: select = 5'd10;
                    7'd16: select = 5'd11;
                    7'd17: select = 5'd9;
                    7'd18: select = 5'd12;
                    7'd19: select = 5'd11;
                    7'd20: select = 5'd13;
                    7'd21: select = 5'd12;
                    7'd22: select = 5'd14;
                    7'd23: select = 5'd13;
                    7'd24: select = 5'd15;
                    7'd25: select = 5'd14;
                    7'd26: select = 5'd16;
                    7'd27: select = 5'd15;
                    7'd28: select = 5'd17;
                    7'd29: select = 5'd16;
                    7'd31: select = 5'd18;
                    7'd32: select = 5'd1;
                    7'd34: select = 5'd2;
                    7'd35: select = 5'd1;
                    7'd36: select = 5'd3;
                    7'd37: select = 5'd2;
                    7'd38: select = 5'd8;
                    7'd39: select = 5'd19;
                    7'd40: select = 5'd19;
                    7'd41: select = 5'd20;
                    7'd42: select = 5'd20;
                    7'd43: select = 5'd21;
                    7'd44: select = 5'd21;
                    7'd45: select = 5'd22;
                    default: ;
                endcase
            end
        end
        return select;
    endfunction

    function automatic collect_row_t collect_row(input int lanes, input logic [6:0] row);
        collect_row_t entry;
        entry = '0;
        if (lanes == 5) begin
            case (row)
                7'd11: entry = '{1'b1, 7'd15, 2'd0, 2'd0, 1'b0, 2'd0, 1'b1, 1'b0};
                7'd15: entry = '{1'b1, 7'd16, 2'd0, 2'd0, 1'b0, 2'd0, 1'b0, 1'b1};
                7'd16: entry = '{1'b1, 7'd12, 2'd1, 2'd0, 1'b0, 2'd0, 1'b1, 1'b0};
                7'd17: entry = '{1'b1, 7'd12, 2'd1, 2'd0, 1'b1, 2'd1, 1'b1, 1'b0};
                7'd18: entry = '{1'b1, 7'd3, 2'd2, 2'd0, 1'b0, 2'd0, 1'b1, 1'b1};
                7'd19: entry = '{1'b1, 7'd3, 2'd2, 2'd0, 1'b1, 2'd0, 1'b1, 1'b1};
                7'd20: entry = '{1'b1, 7'd16, 2'd1, 2'd0, 1'b0, 2'd0, 1'b0, 1'b0};
                7'd21: entry = '{1'b1, 7'd16, 2'd1, 2'd0, 1'b1, 2'd1, 1'b0, 1'b0};
                7'd24: entry = '{1'b1, 7'd12, 2'd2, 2'd1, 1'b0, 2'd0, 1'b1, 1'b1};
                7'd25: entry = '{1'b1, 7'd12, 2'd2, 2'd1, 1'b1, 2'd0, 1'b1, 1'b1};
                7'd30: entry = '{1'b1, 7'd3, 2'd1, 2'd0, 1'b0, 2'd0, 1'b0, 1'b0};
                7'd31: entry = '{1'b1, 7'd3, 2'd1, 2'd0, 1'b1, 2'd1, 1'b0, 1'b0};
                7'd49: entry = '{1'b1, 7'd12, 2'd0, 2'd0, 1'b1, 2'd2, 1'b1, 1'b0};
                7'd50: entry = '{1'b1, 7'd12, 2'd1, 2'd0, 1'b0, 2'd0, 1'b0, 1'b0};
                7'd51: entry = '{1'b1, 7'd12, 2'd1, 2'd0, 1'b1, 2'd1, 1'b0, 1'b0};
                7'd53: entry = '{1'b1, 7'd16, 2'd0, 2'd0, 1'b1, 2'd2, 1'b0, 1'b0};
                7'd55: entry = '{1'b1, 7'd3, 2'd0, 2'd0, 1'b1, 2'd2, 1'b0, 1'b1};
                7'd56: entry = '{1'b1, 7'd28, 2'd2, 2'd3, 1'b0, 2'd0, 1'b1, 1'b1};
                7'd57: entry = '{1'b1, 7'd28, 2'd2, 2'd3, 1'b1, 2'd0, 1'b1, 1'b1};
                7'd60: entry = '{1'b1, 7'd19, 2'd2, 2'd2, 1'b0, 2'd0, 1'b1, 1'b1};
                7'd61: entry = '{1'b1, 7'd19, 2'd2, 2'd2, 1'b1, 2'd0, 1'b1, 1'b1};
                7'd62: entry = '{1'b1, 7'd31, 2'd1, 2'd0, 1'b0, 2'd0, 1'b0, 1'b1};
                7'd63: entry = '{1'b1, 7'd31, 2'd1, 2'd0, 1'b1, 2'd1, 1'b0, 1'b1};
                default: ;
            endcase
        end
        if (lanes == 6) begin
            case (row)
                7'd9: entry = '{1'b1, 7'd48, 2'd0, 2'd0, 1'b0, 2'd0, 1'b1, 1'b0};
                7'd10: entry = '{1'b1, 7'd15, 2'd0, 2'd0, 1'b0, 2'd0, 1'b0, 1'b1};
                7'd12: entry = '{1'b1, 7'd48, 2'd1, 2'd0, 1'b0, 2'd0, 1'b1, 1'b0};
                7'd13: entry = '{1'b1, 7'd48, 2'd1, 2'd0, 1'b1, 2'd1, 1'b1, 1'b0};
                7'd14: entry = '{1'b1, 7'd15, 2'd1, 2'd0, 1'b0, 2'd0, 1'b0, 1'b0};
                7'd15: entry = '{1'b1, 7'd15, 2'd1, 2'd0, 1'b1, 2'd1, 1'b0, 1'b0};
                7'd16: entry = '{1'b1, 7'd63, 2'd2, 2'd3, 1'b0, 2'd0, 1'b1, 1'b1};
                7'd17: entry = '{1'b1, 7'd63, 2'd2, 2'd3, 1'b1, 2'd0, 1'b1, 1'b1};
                7'd19: entry = '{1'b1, 7'd48, 2'd1, 2'd0, 1'b1, 2'd1, 1'b0, 1'b0};
                7'd39: entry = '{1'b1, 7'd63, 2'd0, 2'd0, 1'b1, 2'd0, 1'b1, 1'b1};
                7'd40: entry = '{1'b1, 7'd12, 2'd1, 2'd0, 1'b0, 2'd0, 1'b0, 1'b0};
                7'd41: entry = '{1'b1, 7'd12, 2'd1, 2'd0, 1'b1, 2'd1, 1'b0, 1'b0};
                7'd42: entry = '{1'b1, 7'd48, 2'd1, 2'd0, 1'b0, 2'd0, 1'b0, 1'b0};
                7'd43: entry = '{1'b1, 7'd48, 2'd1, 2'd0, 1'b1, 2'd1, 1'b0, 1'b0};
                7'd46: entry = '{1'b1, 7'd3, 2'd2, 2'd0, 1'b0, 2'd0, 1'b1, 1'b1};
                7'd47: entry = '{1'b1, 7'd3, 2'd2, 2'd0, 1'b1, 2'd0, 1'b1, 1'b1};
                7'd48: entry = '{1'b1, 7'd12, 2'd2, 2'd1, 1'b0, 2'd0, 1'b1, 1'b1};
                7'd49: entry = '{1'b1, 7'd12, 2'd2, 2'd1, 1'b1, 2'd0, 1'b1, 1'b1};
                7'd50: entry = '{1'b1, 7'd48, 2'd2, 2'd2, 1'b0, 2'd0, 1'b1, 1'b1};
                7'd51: entry = '{1'b1, 7'd48, 2'd2, 2'd2, 1'b1, 2'd0, 1'b1, 1'b1};
                7'd52: entry = '{1'b1, 7'd63, 2'd1, 2'd0, 1'b0, 2'd0, 1'b0, 1'b1};
                7'd53: entry = '{1'b1, 7'd63, 2'd1, 2'd0, 1'b1, 2'd1, 1'b0, 1'b1};
                default: ;
            endcase
        end
        if (lanes == 7) begin
            case (row)
                7'd3: entry = '{1'b1, 7'd64, 2'd0, 2'd0, 1'b0, 2'd0, 1'b1, 1'b0};
                7'd9: entry = '{1'b1, 7'd63, 2'd0, 2'd0, 1'b0, 2'd0, 1'b0, 1'b1};
                7'd10: entry = '{1'b1, 7'd12, 2'd1, 2'd0, 1'b0, 2'd0, 1'b1, 1'b0};
                7'd11: entry = '{1'b1, 7'd12, 2'd1, 2'd0, 1'b1, 2'd1, 1'b1, 1'b0};
                7'd12: entry = '{1'b1, 7'd67, 2'd1, 2'd0, 1'b0, 2'd0, 1'b0, 1'b0};
                7'd13: entry = '{1'b1, 7'd67, 2'd1, 2'd0, 1'b1, 2'd1, 1'b0, 1'b0};
                7'd16: entry = '{1'b1, 7'd48, 2'd2, 2'd2, 1'b0, 2'd0, 1'b1, 1'b1};
                7'd17: entry = '{1'b1, 7'd48, 2'd2, 2'd2, 1'b1, 2'd0, 1'b1, 1'b1};
                7'd18: entry = '{1'b1, 7'd12, 2'd2, 2'd1, 1'b0, 2'd0, 1'b1, 1'b1};
                7'd19: entry = '{1'b1, 7'd12, 2'd2, 2'd1, 1'b1, 2'd0, 1'b1, 1'b1};
                7'd20: entry = '{1'b1, 7'd3, 2'd2, 2'd0, 1'b0, 2'd0, 1'b1, 1'b1};
                7'd21: entry = '{1'b1, 7'd3, 2'd2, 2'd0, 1'b1, 2'd0, 1'b1, 1'b1};
                7'd28: entry = '{1'b1, 7'd64, 2'd2, 2'd3, 1'b0, 2'd0, 1'b1, 1'b1};
                7'd29: entry = '{1'b1, 7'd64, 2'd2, 2'd3, 1'b1, 2'd0, 1'b1, 1'b1};
                7'd37: entry = '{1'b1, 7'd112, 2'd0, 2'd0, 1'b1, 2'd2, 1'b1, 1'b0};
                7'd39: entry = '{1'b1, 7'd12, 2'd0, 2'd0, 1'b1, 2'd2, 1'b0, 1'b0};
                7'd41: entry = '{1'b1, 7'd3, 2'd0, 2'd0, 1'b1, 2'd2, 1'b0, 1'b1};
                7'd44: entry = '{1'b1, 7'd127, 2'd1, 2'd0, 1'b0, 2'd0, 1'b0, 1'b1};
                7'd45: entry = '{1'b1, 7'd127, 2'd1, 2'd0, 1'b1, 2'd1, 1'b0, 1'b1};
                default: ;
            endcase
        end
        return entry;
    endfunction

    function automatic candidate_t candidate(input int lanes, input int lane, input int index);
        candidate_t entry;
        entry = '0;
        if (lanes == 5) begin
            if (lane == 0) begin
                case (index)
                    0: entry = '{2'd0, 2'd0, 5'd15};
                    1: entry = '{2'd0, 2'd0, 5'd14};
                    2: entry = '{2'd0, 2'd0, 5'd13};
                    3: entry = '{2'd0, 2'd0, 5'd12};
                    4: entry = '{2'd0, 2'd0, 5'd11};
                    5: entry = '{2'd0, 2'd0, 5'd10};
                    6: entry = '{2'd0, 2'd0, 5'd9};
                    7: entry = '{2'd0, 2'd0, 5'd8};
                    8: entry = '{2'd0, 2'd0, 5'd7};
                    9: entry = '{2'd0, 2'd0, 5'd6};
                    10: entry = '{2'd0, 2'd0, 5'd5};
                    11: entry = '{2'd0, 2'd0, 5'd4};
                    12: entry = '{2'd2, 2'd0, 5'd7};
                    13: entry = '{2'd2, 2'd0, 5'd8};
                    14: entry = '{2'd2, 2'd0, 5'd6};
                    15: entry = '{2'd2, 2'd0, 5'd5};
                    16: entry = '{2'd2, 2'd0, 5'd4};
                    17: entry = '{2'd1, 2'd0, 5'd0};
                    18: entry = '{2'd1, 2'd0, 5'd1};
                    19: entry = '{2'd1, 2'd0, 5'd2};
                    20: entry = '{2'd1, 2'd0, 5'd3};
                    21: entry = '{2'd1, 2'd0, 5'd4};
                    22: entry = '{2'd1, 2'd2, 5'd0};
                    23: entry = '{2'd1, 2'd2, 5'd1};
                    24: entry = '{2'd1, 2'd2, 5'd2};
                    25: entry = '{2'd0, 2'd0, 5'd16};
                    26: entry = '{2'd1, 2'd2, 5'd3};
                    default: ;
                endcase
            end
            if (lane == 1) begin
                case (index)
                    0: entry = '{2'd0, 2'd0, 5'd3};
                    1: entry = '{2'd0, 2'd0, 5'd2};
                    2: entry = '{2'd0, 2'd0, 5'd1};
                    3: entry = '{2'd0, 2'd0, 5'd0};
                    4: entry = '{2'd0, 2'd1, 5'd15};
                    5: entry = '{2'd0, 2'd1, 5'd14};
                    6: entry = '{2'd0, 2'd1, 5'd13};
                    7: entry = '{2'd0, 2'd1, 5'd12};
                    8: entry = '{2'd0, 2'd1, 5'd11};
                    9: entry = '{2'd0, 2'd1, 5'd10};
                    10: entry = '{2'd0, 2'd1, 5'd9};
                    11: entry = '{2'd0, 2'd1, 5'd8};
                    12: entry = '{2'd2, 2'd0, 5'd3};
                    13: entry = '{2'd2, 2'd0, 5'd4};
                    14: entry = '{2'd2, 2'd0, 5'd2};
                    15: entry = '{2'd2, 2'd0, 5'd1};
                    16: entry = '{2'd2, 2'd0, 5'd0};
                    17: entry = '{2'd1, 2'd0, 5'd4};
                    18: entry = '{2'd1, 2'd0, 5'd5};
                    19: entry = '{2'd1, 2'd0, 5'd6};
                    20: entry = '{2'd1, 2'd0, 5'd7};
                    21: entry = '{2'd1, 2'd0, 5'd8};
                    22: entry = '{2'd1, 2'd2, 5'd3};
                    23: entry = '{2'd1, 2'd2, 5'd4};
                    24: entry = '{2'd1, 2'd2, 5'd5};
                    25: entry = '{2'd0, 2'd0, 5'd4};
                    26: entry = '{2'd0, 2'd1, 5'd16};
                    27: entry = '{2'd2, 2'd0, 5'd5};
                    28: entry = '{2'd1, 2'd2, 5'd6};
                    default: ;
                endcase
            end
            if (lane == 2) begin
                case (index)
                    0: entry = '{2'd0, 2'd2, 5'd7};
                    1: entry = '{2'd0, 2'd2, 5'd6};
                    2: entry = '{2'd0, 2'd2, 5'd5};
                    3: entry = '{2'd0, 2'd2, 5'd4};
                    4: entry = '{2'd0, 2'd2, 5'd3};
                    5: entry = '{2'd0, 2'd2, 5'd2};
                    6: entry = '{2'd0, 2'd2, 5'd1};
                    7: entry = '{2'd0, 2'd2, 5'd0};
                    8: entry = '{2'd0, 2'd3, 5'd15};
                    9: entry = '{2'd0, 2'd3, 5'd14};
                    10: entry = '{2'd0, 2'd3, 5'd13};
                    11: entry = '{2'd0, 2'd3, 5'd12};
                    12: entry = '{2'd1, 2'd1, 5'd0};
                    13: entry = '{2'd1, 2'd1, 5'd1};
                    14: entry = '{2'd1, 2'd1, 5'd2};
                    15: entry = '{2'd1, 2'd1, 5'd3};
                    16: entry = '{2'd2, 2'd0, 5'd7};
                    17: entry = '{2'd2, 2'd0, 5'd8};
                    18: entry = '{2'd2, 2'd0, 5'd6};
                    19: entry = '{2'd2, 2'd0, 5'd5};
                    20: entry = '{2'd2, 2'd0, 5'd4};
                    21: entry = '{2'd0, 2'd2, 5'd8};
                    22: entry = '{2'd0, 2'd3, 5'd16};
                    23: entry = '{2'd1, 2'd1, 5'd4};
                    24: entry = '{2'd1, 2'd3, 5'd0};
                    25: entry = '{2'd1, 2'd3, 5'd1};
                    26: entry = '{2'd1, 2'd3, 5'd2};
                    27: entry = '{2'd1, 2'd3, 5'd3};
                    default: ;
                endcase
            end
            if (lane == 3) begin
                case (index)
                    0: entry = '{2'd0, 2'd3, 5'd11};
                    1: entry = '{2'd0, 2'd3, 5'd10};
                    2: entry = '{2'd0, 2'd3, 5'd9};
                    3: entry = '{2'd0, 2'd3, 5'd8};
                    4: entry = '{2'd0, 2'd3, 5'd7};
                    5: entry = '{2'd0, 2'd3, 5'd6};
                    6: entry = '{2'd0, 2'd3, 5'd5};
                    7: entry = '{2'd0, 2'd3, 5'd4};
                    8: entry = '{2'd0, 2'd3, 5'd3};
                    9: entry = '{2'd0, 2'd3, 5'd2};
                    10: entry = '{2'd0, 2'd3, 5'd1};
                    11: entry = '{2'd0, 2'd3, 5'd0};
                    12: entry = '{2'd1, 2'd1, 5'd4};
                    13: entry = '{2'd1, 2'd1, 5'd5};
                    14: entry = '{2'd1, 2'd1, 5'd6};
                    15: entry = '{2'd1, 2'd1, 5'd7};
                    16: entry = '{2'd2, 2'd0, 5'd3};
                    17: entry = '{2'd2, 2'd0, 5'd4};
                    18: entry = '{2'd2, 2'd0, 5'd2};
                    19: entry = '{2'd2, 2'd0, 5'd1};
                    20: entry = '{2'd2, 2'd0, 5'd0};
                    21: entry = '{2'd0, 2'd3, 5'd12};
                    22: entry = '{2'd1, 2'd1, 5'd8};
                    23: entry = '{2'd2, 2'd0, 5'd5};
                    24: entry = '{2'd1, 2'd3, 5'd3};
                    25: entry = '{2'd1, 2'd3, 5'd4};
                    26: entry = '{2'd1, 2'd3, 5'd5};
                    27: entry = '{2'd1, 2'd3, 5'd6};
                    default: ;
                endcase
            end
            if (lane == 4) begin
                case (index)
                    0: entry = '{2'd0, 2'd1, 5'd7};
                    1: entry = '{2'd0, 2'd1, 5'd6};
                    2: entry = '{2'd0, 2'd1, 5'd5};
                    3: entry = '{2'd0, 2'd1, 5'd4};
                    4: entry = '{2'd0, 2'd1, 5'd3};
                    5: entry = '{2'd0, 2'd1, 5'd2};
                    6: entry = '{2'd0, 2'd1, 5'd1};
                    7: entry = '{2'd0, 2'd1, 5'd0};
                    8: entry = '{2'd0, 2'd2, 5'd15};
                    9: entry = '{2'd0, 2'd2, 5'd14};
                    10: entry = '{2'd0, 2'd2, 5'd13};
                    11: entry = '{2'd0, 2'd2, 5'd12};
                    12: entry = '{2'd0, 2'd2, 5'd11};
                    13: entry = '{2'd0, 2'd2, 5'd10};
                    14: entry = '{2'd0, 2'd2, 5'd9};
                    15: entry = '{2'd0, 2'd2, 5'd8};
                    16: entry = '{2'd1, 2'd2, 5'd6};
                    17: entry = '{2'd1, 2'd2, 5'd7};
                    18: entry = '{2'd1, 2'd2, 5'd8};
                    19: entry = '{2'd1, 2'd3, 5'd6};
                    20: entry = '{2'd1, 2'd3, 5'd7};
                    21: entry = '{2'd0, 2'd1, 5'd8};
                    22: entry = '{2'd0, 2'd2, 5'd16};
                    23: entry = '{2'd2, 2'd0, 5'd1};
                    24: entry = '{2'd2, 2'd0, 5'd2};
                    25: entry = '{2'd2, 2'd0, 5'd0};
                    26: entry = '{2'd1, 2'd3, 5'd8};
                    default: ;
                endcase
            end
        end
        if (lanes == 6) begin
            if (lane == 0) begin
                case (index)
                    0: entry = '{2'd0, 2'd0, 5'd15};
                    1: entry = '{2'd0, 2'd0, 5'd14};
                    2: entry = '{2'd0, 2'd0, 5'd13};
                    3: entry = '{2'd0, 2'd0, 5'd12};
                    4: entry = '{2'd0, 2'd0, 5'd11};
                    5: entry = '{2'd0, 2'd0, 5'd10};
                    6: entry = '{2'd0, 2'd0, 5'd9};
                    7: entry = '{2'd0, 2'd0, 5'd8};
                    8: entry = '{2'd0, 2'd0, 5'd7};
                    9: entry = '{2'd0, 2'd0, 5'd6};
                    10: entry = '{2'd0, 2'd0, 5'd5};
                    11: entry = '{2'd1, 2'd0, 5'd0};
                    12: entry = '{2'd1, 2'd0, 5'd1};
                    13: entry = '{2'd1, 2'd0, 5'd2};
                    14: entry = '{2'd2, 2'd0, 5'd7};
                    15: entry = '{2'd2, 2'd0, 5'd8};
                    16: entry = '{2'd0, 2'd0, 5'd16};
                    17: entry = '{2'd2, 2'd0, 5'd6};
                    18: entry = '{2'd2, 2'd0, 5'd5};
                    19: entry = '{2'd2, 2'd0, 5'd4};
                    20: entry = '{2'd1, 2'd0, 5'd3};
                    21: entry = '{2'd1, 2'd0, 5'd4};
                    22: entry = '{2'd1, 2'd3, 5'd0};
                    23: entry = '{2'd1, 2'd3, 5'd1};
                    default: ;
                endcase
            end
            if (lane == 1) begin
                case (index)
                    0: entry = '{2'd0, 2'd0, 5'd4};
                    1: entry = '{2'd0, 2'd0, 5'd3};
                    2: entry = '{2'd0, 2'd0, 5'd2};
                    3: entry = '{2'd0, 2'd0, 5'd1};
                    4: entry = '{2'd0, 2'd0, 5'd0};
                    5: entry = '{2'd0, 2'd1, 5'd15};
                    6: entry = '{2'd0, 2'd1, 5'd14};
                    7: entry = '{2'd0, 2'd1, 5'd13};
                    8: entry = '{2'd0, 2'd1, 5'd12};
                    9: entry = '{2'd0, 2'd1, 5'd11};
                    10: entry = '{2'd0, 2'd1, 5'd10};
                    11: entry = '{2'd1, 2'd0, 5'd4};
                    12: entry = '{2'd1, 2'd0, 5'd5};
                    13: entry = '{2'd1, 2'd0, 5'd6};
                    14: entry = '{2'd2, 2'd0, 5'd6};
                    15: entry = '{2'd2, 2'd0, 5'd7};
                    16: entry = '{2'd0, 2'd0, 5'd5};
                    17: entry = '{2'd0, 2'd1, 5'd16};
                    18: entry = '{2'd2, 2'd0, 5'd3};
                    19: entry = '{2'd2, 2'd0, 5'd4};
                    20: entry = '{2'd2, 2'd0, 5'd2};
                    21: entry = '{2'd2, 2'd0, 5'd1};
                    22: entry = '{2'd2, 2'd0, 5'd0};
                    23: entry = '{2'd1, 2'd0, 5'd7};
                    24: entry = '{2'd1, 2'd0, 5'd8};
                    25: entry = '{2'd1, 2'd3, 5'd1};
                    26: entry = '{2'd1, 2'd3, 5'd2};
                    default: ;
                endcase
            end
            if (lane == 2) begin
                case (index)
                    0: entry = '{2'd0, 2'd2, 5'd5};
                    1: entry = '{2'd0, 2'd2, 5'd4};
                    2: entry = '{2'd0, 2'd2, 5'd3};
                    3: entry = '{2'd0, 2'd2, 5'd2};
                    4: entry = '{2'd0, 2'd2, 5'd1};
                    5: entry = '{2'd0, 2'd2, 5'd0};
                    6: entry = '{2'd0, 2'd3, 5'd15};
                    7: entry = '{2'd0, 2'd3, 5'd14};
                    8: entry = '{2'd0, 2'd3, 5'd13};
                    9: entry = '{2'd0, 2'd3, 5'd12};
                    10: entry = '{2'd0, 2'd3, 5'd11};
                    11: entry = '{2'd1, 2'd1, 5'd0};
                    12: entry = '{2'd1, 2'd1, 5'd1};
                    13: entry = '{2'd1, 2'd1, 5'd2};
                    14: entry = '{2'd2, 2'd0, 5'd5};
                    15: entry = '{2'd2, 2'd0, 5'd6};
                    16: entry = '{2'd0, 2'd2, 5'd6};
                    17: entry = '{2'd0, 2'd3, 5'd16};
                    18: entry = '{2'd1, 2'd1, 5'd3};
                    19: entry = '{2'd2, 2'd0, 5'd7};
                    20: entry = '{2'd2, 2'd0, 5'd8};
                    21: entry = '{2'd2, 2'd0, 5'd4};
                    22: entry = '{2'd1, 2'd1, 5'd4};
                    23: entry = '{2'd1, 2'd3, 5'd2};
                    24: entry = '{2'd1, 2'd3, 5'd3};
                    default: ;
                endcase
            end
            if (lane == 3) begin
                case (index)
                    0: entry = '{2'd0, 2'd3, 5'd10};
                    1: entry = '{2'd0, 2'd3, 5'd9};
                    2: entry = '{2'd0, 2'd3, 5'd8};
                    3: entry = '{2'd0, 2'd3, 5'd7};
                    4: entry = '{2'd0, 2'd3, 5'd6};
                    5: entry = '{2'd0, 2'd3, 5'd5};
                    6: entry = '{2'd0, 2'd3, 5'd4};
                    7: entry = '{2'd0, 2'd3, 5'd3};
                    8: entry = '{2'd0, 2'd3, 5'd2};
                    9: entry = '{2'd0, 2'd3, 5'd1};
                    10: entry = '{2'd0, 2'd3, 5'd0};
                    11: entry = '{2'd1, 2'd1, 5'd4};
                    12: entry = '{2'd1, 2'd1, 5'd5};
                    13: entry = '{2'd1, 2'd1, 5'd6};
                    14: entry = '{2'd2, 2'd0, 5'd4};
                    15: entry = '{2'd2, 2'd0, 5'd5};
                    16: entry = '{2'd0, 2'd3, 5'd11};
                    17: entry = '{2'd1, 2'd1, 5'd7};
                    18: entry = '{2'd2, 2'd0, 5'd3};
                    19: entry = '{2'd2, 2'd0, 5'd2};
                    20: entry = '{2'd2, 2'd0, 5'd1};
                    21: entry = '{2'd2, 2'd0, 5'd0};
                    22: entry = '{2'd1, 2'd1, 5'd8};
                    23: entry = '{2'd1, 2'd3, 5'd3};
                    24: entry = '{2'd1, 2'd3, 5'd4};
                    default: ;
                endcase
            end
            if (lane == 4) begin
                case (index)
                    0: entry = '{2'd0, 2'd1, 5'd9};
                    1: entry = '{2'd0, 2'd1, 5'd8};
                    2: entry = '{2'd0, 2'd1, 5'd7};
                    3: entry = '{2'd0, 2'd1, 5'd6};
                    4: entry = '{2'd0, 2'd1, 5'd5};
                    5: entry = '{2'd0, 2'd1, 5'd4};
                    6: entry = '{2'd0, 2'd1, 5'd3};
                    7: entry = '{2'd0, 2'd1, 5'd2};
                    8: entry = '{2'd0, 2'd1, 5'd1};
                    9: entry = '{2'd0, 2'd1, 5'd0};
                    10: entry = '{2'd1, 2'd2, 5'd0};
                    11: entry = '{2'd1, 2'd2, 5'd1};
                    12: entry = '{2'd1, 2'd2, 5'd2};
                    13: entry = '{2'd2, 2'd0, 5'd3};
                    14: entry = '{2'd2, 2'd0, 5'd4};
                    15: entry = '{2'd2, 2'd0, 5'd2};
                    16: entry = '{2'd1, 2'd2, 5'd3};
                    17: entry = '{2'd0, 2'd1, 5'd10};
                    18: entry = '{2'd1, 2'd2, 5'd4};
                    19: entry = '{2'd1, 2'd3, 5'd4};
                    20: entry = '{2'd1, 2'd3, 5'd5};
                    21: entry = '{2'd2, 2'd0, 5'd7};
                    22: entry = '{2'd2, 2'd0, 5'd8};
                    23: entry = '{2'd2, 2'd0, 5'd6};
                    24: entry = '{2'd2, 2'd0, 5'd5};
                    25: entry = '{2'd1, 2'd3, 5'd6};
                    default: ;
                endcase
            end
            if (lane == 5) begin
                case (index)
                    0: entry = '{2'd0, 2'd2, 5'd15};
                    1: entry = '{2'd0, 2'd2, 5'd14};
                    2: entry = '{2'd0, 2'd2, 5'd13};
                    3: entry = '{2'd0, 2'd2, 5'd12};
                    4: entry = '{2'd0, 2'd2, 5'd11};
                    5: entry = '{2'd0, 2'd2, 5'd10};
                    6: entry = '{2'd0, 2'd2, 5'd9};
                    7: entry = '{2'd0, 2'd2, 5'd8};
                    8: entry = '{2'd0, 2'd2, 5'd7};
                    9: entry = '{2'd0, 2'd2, 5'd6};
                    10: entry = '{2'd1, 2'd2, 5'd4};
                    11: entry = '{2'd1, 2'd2, 5'd5};
                    12: entry = '{2'd1, 2'd2, 5'd6};
                    13: entry = '{2'd2, 2'd0, 5'd1};
                    14: entry = '{2'd2, 2'd0, 5'd2};
                    15: entry = '{2'd2, 2'd0, 5'd0};
                    16: entry = '{2'd1, 2'd2, 5'd7};
                    17: entry = '{2'd0, 2'd2, 5'd16};
                    18: entry = '{2'd1, 2'd2, 5'd8};
                    19: entry = '{2'd1, 2'd3, 5'd6};
                    20: entry = '{2'd1, 2'd3, 5'd7};
                    21: entry = '{2'd2, 2'd0, 5'd3};
                    22: entry = '{2'd2, 2'd0, 5'd4};
                    23: entry = '{2'd1, 2'd3, 5'd8};
                    default: ;
                endcase
            end
        end
        if (lanes == 7) begin
            if (lane == 0) begin
                case (index)
                    0: entry = '{2'd0, 2'd0, 5'd15};
                    1: entry = '{2'd0, 2'd0, 5'd14};
                    2: entry = '{2'd0, 2'd0, 5'd13};
                    3: entry = '{2'd0, 2'd0, 5'd12};
                    4: entry = '{2'd0, 2'd0, 5'd11};
                    5: entry = '{2'd0, 2'd0, 5'd10};
                    6: entry = '{2'd0, 2'd0, 5'd9};
                    7: entry = '{2'd0, 2'd0, 5'd8};
                    8: entry = '{2'd0, 2'd0, 5'd7};
                    9: entry = '{2'd0, 2'd0, 5'd6};
                    10: entry = '{2'd1, 2'd0, 5'd0};
                    11: entry = '{2'd1, 2'd0, 5'd1};
                    12: entry = '{2'd1, 2'd0, 5'd2};
                    13: entry = '{2'd2, 2'd0, 5'd7};
                    14: entry = '{2'd2, 2'd0, 5'd8};
                    15: entry = '{2'd2, 2'd0, 5'd6};
                    16: entry = '{2'd2, 2'd0, 5'd5};
                    17: entry = '{2'd2, 2'd0, 5'd4};
                    18: entry = '{2'd0, 2'd0, 5'd16};
                    19: entry = '{2'd1, 2'd0, 5'd3};
                    20: entry = '{2'd1, 2'd0, 5'd4};
                    default: ;
                endcase
            end
            if (lane == 1) begin
                case (index)
                    0: entry = '{2'd0, 2'd0, 5'd5};
                    1: entry = '{2'd0, 2'd0, 5'd4};
                    2: entry = '{2'd0, 2'd0, 5'd3};
                    3: entry = '{2'd0, 2'd0, 5'd2};
                    4: entry = '{2'd0, 2'd0, 5'd1};
                    5: entry = '{2'd0, 2'd0, 5'd0};
                    6: entry = '{2'd0, 2'd1, 5'd15};
                    7: entry = '{2'd0, 2'd1, 5'd14};
                    8: entry = '{2'd0, 2'd1, 5'd13};
                    9: entry = '{2'd0, 2'd1, 5'd12};
                    10: entry = '{2'd1, 2'd0, 5'd4};
                    11: entry = '{2'd1, 2'd0, 5'd5};
                    12: entry = '{2'd1, 2'd0, 5'd6};
                    13: entry = '{2'd2, 2'd0, 5'd3};
                    14: entry = '{2'd2, 2'd0, 5'd4};
                    15: entry = '{2'd2, 2'd0, 5'd2};
                    16: entry = '{2'd2, 2'd0, 5'd1};
                    17: entry = '{2'd2, 2'd0, 5'd0};
                    18: entry = '{2'd0, 2'd0, 5'd6};
                    19: entry = '{2'd0, 2'd1, 5'd16};
                    20: entry = '{2'd1, 2'd0, 5'd7};
                    21: entry = '{2'd1, 2'd0, 5'd8};
                    default: ;
                endcase
            end
            if (lane == 2) begin
                case (index)
                    0: entry = '{2'd0, 2'd2, 5'd7};
                    1: entry = '{2'd0, 2'd2, 5'd6};
                    2: entry = '{2'd0, 2'd2, 5'd5};
                    3: entry = '{2'd0, 2'd2, 5'd4};
                    4: entry = '{2'd0, 2'd2, 5'd3};
                    5: entry = '{2'd0, 2'd2, 5'd2};
                    6: entry = '{2'd0, 2'd2, 5'd1};
                    7: entry = '{2'd0, 2'd2, 5'd0};
                    8: entry = '{2'd0, 2'd3, 5'd15};
                    9: entry = '{2'd0, 2'd3, 5'd14};
                    10: entry = '{2'd1, 2'd1, 5'd0};
                    11: entry = '{2'd1, 2'd1, 5'd1};
                    12: entry = '{2'd2, 2'd0, 5'd7};
                    13: entry = '{2'd2, 2'd0, 5'd8};
                    14: entry = '{2'd2, 2'd0, 5'd6};
                    15: entry = '{2'd2, 2'd0, 5'd5};
                    16: entry = '{2'd2, 2'd0, 5'd4};
                    17: entry = '{2'd0, 2'd2, 5'd8};
                    18: entry = '{2'd0, 2'd3, 5'd16};
                    19: entry = '{2'd1, 2'd1, 5'd2};
                    20: entry = '{2'd1, 2'd1, 5'd3};
                    21: entry = '{2'd1, 2'd1, 5'd4};
                    default: ;
                endcase
            end
            if (lane == 3) begin
                case (index)
                    0: entry = '{2'd0, 2'd3, 5'd13};
                    1: entry = '{2'd0, 2'd3, 5'd12};
                    2: entry = '{2'd0, 2'd3, 5'd11};
                    3: entry = '{2'd0, 2'd3, 5'd10};
                    4: entry = '{2'd0, 2'd3, 5'd9};
                    5: entry = '{2'd0, 2'd3, 5'd8};
                    6: entry = '{2'd0, 2'd3, 5'd7};
                    7: entry = '{2'd0, 2'd3, 5'd6};
                    8: entry = '{2'd0, 2'd3, 5'd5};
                    9: entry = '{2'd0, 2'd3, 5'd4};
                    10: entry = '{2'd1, 2'd1, 5'd4};
                    11: entry = '{2'd1, 2'd1, 5'd5};
                    12: entry = '{2'd2, 2'd0, 5'd3};
                    13: entry = '{2'd2, 2'd0, 5'd4};
                    14: entry = '{2'd2, 2'd0, 5'd2};
                    15: entry = '{2'd2, 2'd0, 5'd1};
                    16: entry = '{2'd2, 2'd0, 5'd0};
                    17: entry = '{2'd0, 2'd3, 5'd14};
                    18: entry = '{2'd1, 2'd1, 5'd6};
                    19: entry = '{2'd1, 2'd1, 5'd7};
                    20: entry = '{2'd1, 2'd1, 5'd8};
                    default: ;
                endcase
            end
            if (lane == 4) begin
                case (index)
                    0: entry = '{2'd0, 2'd1, 5'd11};
                    1: entry = '{2'd0, 2'd1, 5'd10};
                    2: entry = '{2'd0, 2'd1, 5'd9};
                    3: entry = '{2'd0, 2'd1, 5'd8};
                    4: entry = '{2'd0, 2'd1, 5'd7};
                    5: entry = '{2'd0, 2'd1, 5'd6};
                    6: entry = '{2'd0, 2'd1, 5'd5};
                    7: entry = '{2'd0, 2'd1, 5'd4};
                    8: entry = '{2'd0, 2'd1, 5'd3};
                    9: entry = '{2'd0, 2'd1, 5'd2};
                    10: entry = '{2'd2, 2'd0, 5'd7};
                    11: entry = '{2'd2, 2'd0, 5'd8};
                    12: entry = '{2'd2, 2'd0, 5'd6};
                    13: entry = '{2'd2, 2'd0, 5'd5};
                    14: entry = '{2'd2, 2'd0, 5'd4};
                    15: entry = '{2'd0, 2'd1, 5'd12};
                    16: entry = '{2'd1, 2'd2, 5'd0};
                    17: entry = '{2'd1, 2'd2, 5'd1};
                    18: entry = '{2'd1, 2'd2, 5'd2};
                    19: entry = '{2'd1, 2'd2, 5'd3};
                    20: entry = '{2'd1, 2'd2, 5'd4};
                    default: ;
                endcase
            end
            if (lane == 5) begin
                case (index)
                    0: entry = '{2'd0, 2'd1, 5'd1};
                    1: entry = '{2'd0, 2'd1, 5'd0};
                    2: entry = '{2'd0, 2'd2, 5'd15};
                    3: entry = '{2'd0, 2'd2, 5'd14};
                    4: entry = '{2'd0, 2'd2, 5'd13};
                    5: entry = '{2'd0, 2'd2, 5'd12};
                    6: entry = '{2'd0, 2'd2, 5'd11};
                    7: entry = '{2'd0, 2'd2, 5'd10};
                    8: entry = '{2'd0, 2'd2, 5'd9};
                    9: entry = '{2'd0, 2'd2, 5'd8};
                    10: entry = '{2'd2, 2'd0, 5'd3};
                    11: entry = '{2'd2, 2'd0, 5'd4};
                    12: entry = '{2'd2, 2'd0, 5'd2};
                    13: entry = '{2'd2, 2'd0, 5'd1};
                    14: entry = '{2'd2, 2'd0, 5'd0};
                    15: entry = '{2'd0, 2'd1, 5'd2};
                    16: entry = '{2'd0, 2'd2, 5'd16};
                    17: entry = '{2'd1, 2'd2, 5'd4};
                    18: entry = '{2'd1, 2'd2, 5'd5};
                    19: entry = '{2'd1, 2'd2, 5'd6};
                    20: entry = '{2'd1, 2'd2, 5'd7};
                    21: entry = '{2'd1, 2'd2, 5'd8};
                    default: ;
                endcase
            end
            if (lane == 6) begin
                case (index)
                    0: entry = '{2'd0, 2'd3, 5'd3};
                    1: entry = '{2'd0, 2'd3, 5'd2};
                    2: entry = '{2'd0, 2'd3, 5'd1};
                    3: entry = '{2'd0, 2'd3, 5'd0};
                    4: entry = '{2'd1, 2'd3, 5'd0};
                    5: entry = '{2'd1, 2'd3, 5'd1};
                    6: entry = '{2'd1, 2'd3, 5'd2};
                    7: entry = '{2'd1, 2'd3, 5'd3};
                    8: entry = '{2'd1, 2'd3, 5'd4};
                    9: entry = '{2'd2, 2'd0, 5'd7};
                    10: entry = '{2'd2, 2'd0, 5'd8};
                    11: entry = '{2'd2, 2'd0, 5'd6};
                    12: entry = '{2'd2, 2'd0, 5'd5};
                    13: entry = '{2'd2, 2'd0, 5'd4};
                    14: entry = '{2'd2, 2'd0, 5'd3};
                    15: entry = '{2'd2, 2'd0, 5'd2};
                    16: entry = '{2'd2, 2'd0, 5'd1};
                    17: entry = '{2'd2, 2'd0, 5'd0};
                    18: entry = '{2'd0, 2'd3, 5'd4};
                    19: entry = '{2'd1, 2'd3, 5'd5};
                    20: entry = '{2'd1, 2'd3, 5'd6};
                    21: entry = '{2'd1, 2'd3, 5'd7};
                    22: entry = '{2'd1, 2'd3, 5'd8};
                    default: ;
                endcase
            end
        end
        return entry;
    endfunction

    function automatic tap_location_t tap_location(input int lanes, input logic [6:0] address);
        tap_location_t entry;
        entry = '0;
        if (lanes == 5) begin
            case (address)
                7'd0: entry = '{2'd0, 1'b0, 6'd0};
                7'd1: entry = '{2'd0, 1'b0, 6'd1};
                7'd2: entry = '{2'd0, 1'b0, 6'd2};
                7'd3: entry = '{2'd0, 1'b0, 6'd3};
                7'd4: entry = '{2'd0, 1'b0, 6'd4};
                7'd5: entry = '{2'd0, 1'b0, 6'd5};
                7'd6: entry = '{2'd0, 1'b0, 6'd6};
                7'd7: entry = '{2'd0, 1'b0, 6'd7};
                7'd8: entry = '{2'd0, 1'b0, 6'd8};
                7'd9: entry = '{2'd0, 1'b0, 6'd9};
                7'd10: entry = '{2'd0, 1'b0, 6'd10};
                7'd11: entry = '{2'd0, 1'b0, 6'd11};
                7'd12: entry = '{2'd0, 1'b1, 6'd0};
                7'd13: entry = '{2'd0, 1'b1, 6'd1};
                7'd14: entry = '{2'd0, 1'b1, 6'd2};
                7'd15: entry = '{2'd0, 1'b1, 6'd3};
                7'd16: entry = '{2'd0, 1'b1, 6'd4};
                7'd17: entry = '{2'd0, 1'b1, 6'd5};
                7'd18: entry = '{2'd0, 1'b1, 6'd6};
                7'd19: entry = '{2'd0, 1'b1, 6'd7};
                7'd20: entry = '{2'd0, 1'b1, 6'd8};
                7'd21: entry = '{2'd0, 1'b1, 6'd9};
                7'd22: entry = '{2'd0, 1'b1, 6'd10};
                7'd23: entry = '{2'd0, 1'b1, 6'd11};
                7'd24: entry = '{2'd2, 1'b0, 6'd0};
                7'd25: entry = '{2'd2, 1'b0, 6'd1};
                7'd26: entry = '{2'd2, 1'b0, 6'd2};
                7'd27: entry = '{2'd2, 1'b0, 6'd3};
                7'd28: entry = '{2'd2, 1'b0, 6'd4};
                7'd29: entry = '{2'd2, 1'b0, 6'd5};
                7'd30: entry = '{2'd2, 1'b0, 6'd6};
                7'd31: entry = '{2'd2, 1'b0, 6'd7};
                7'd32: entry = '{2'd2, 1'b0, 6'd8};
                7'd33: entry = '{2'd2, 1'b0, 6'd9};
                7'd34: entry = '{2'd2, 1'b0, 6'd10};
                7'd35: entry = '{2'd2, 1'b0, 6'd11};
                7'd36: entry = '{2'd2, 1'b0, 6'd12};
                7'd37: entry = '{2'd2, 1'b0, 6'd13};
                7'd38: entry = '{2'd2, 1'b0, 6'd14};
                7'd39: entry = '{2'd2, 1'b0, 6'd15};
                7'd40: entry = '{2'd1, 1'b0, 6'd0};
                7'd41: entry = '{2'd1, 1'b0, 6'd1};
                7'd42: entry = '{2'd1, 1'b0, 6'd2};
                7'd43: entry = '{2'd1, 1'b0, 6'd3};
                7'd44: entry = '{2'd1, 1'b0, 6'd4};
                7'd45: entry = '{2'd1, 1'b0, 6'd5};
                7'd46: entry = '{2'd1, 1'b0, 6'd6};
                7'd47: entry = '{2'd1, 1'b0, 6'd7};
                7'd48: entry = '{2'd1, 1'b0, 6'd8};
                7'd49: entry = '{2'd1, 1'b0, 6'd9};
                7'd50: entry = '{2'd1, 1'b0, 6'd10};
                7'd51: entry = '{2'd1, 1'b0, 6'd11};
                7'd52: entry = '{2'd1, 1'b1, 6'd0};
                7'd53: entry = '{2'd1, 1'b1, 6'd1};
                7'd54: entry = '{2'd1, 1'b1, 6'd2};
                7'd55: entry = '{2'd1, 1'b1, 6'd3};
                7'd56: entry = '{2'd1, 1'b1, 6'd4};
                7'd57: entry = '{2'd1, 1'b1, 6'd5};
                7'd58: entry = '{2'd1, 1'b1, 6'd6};
                7'd59: entry = '{2'd1, 1'b1, 6'd7};
                7'd60: entry = '{2'd1, 1'b1, 6'd8};
                7'd61: entry = '{2'd1, 1'b1, 6'd9};
                7'd62: entry = '{2'd1, 1'b1, 6'd10};
                7'd63: entry = '{2'd1, 1'b1, 6'd11};
                7'd64: entry = '{2'd0, 1'b0, 6'd16};
                7'd65: entry = '{2'd0, 1'b0, 6'd17};
                7'd66: entry = '{2'd0, 1'b0, 6'd18};
                7'd67: entry = '{2'd0, 1'b0, 6'd19};
                7'd68: entry = '{2'd0, 1'b1, 6'd16};
                7'd69: entry = '{2'd0, 1'b1, 6'd17};
                7'd70: entry = '{2'd0, 1'b1, 6'd18};
                7'd71: entry = '{2'd0, 1'b1, 6'd19};
                7'd72: entry = '{2'd1, 1'b0, 6'd16};
                7'd73: entry = '{2'd1, 1'b0, 6'd17};
                7'd74: entry = '{2'd1, 1'b0, 6'd18};
                7'd75: entry = '{2'd1, 1'b0, 6'd19};
                7'd76: entry = '{2'd1, 1'b1, 6'd16};
                7'd77: entry = '{2'd1, 1'b1, 6'd17};
                7'd78: entry = '{2'd1, 1'b1, 6'd18};
                7'd79: entry = '{2'd1, 1'b1, 6'd19};
                7'd80: entry = '{2'd0, 1'b0, 6'd20};
                7'd81: entry = '{2'd0, 1'b0, 6'd21};
                7'd82: entry = '{2'd0, 1'b0, 6'd22};
                7'd83: entry = '{2'd0, 1'b1, 6'd20};
                7'd84: entry = '{2'd0, 1'b1, 6'd21};
                7'd85: entry = '{2'd0, 1'b1, 6'd22};
                7'd86: entry = '{2'd2, 1'b0, 6'd16};
                7'd87: entry = '{2'd2, 1'b0, 6'd17};
                7'd88: entry = '{2'd1, 1'b0, 6'd20};
                7'd89: entry = '{2'd1, 1'b0, 6'd21};
                7'd90: entry = '{2'd1, 1'b0, 6'd22};
                7'd91: entry = '{2'd1, 1'b1, 6'd20};
                7'd92: entry = '{2'd1, 1'b1, 6'd21};
                7'd93: entry = '{2'd1, 1'b1, 6'd22};
                7'd94: entry = '{2'd2, 1'b0, 6'd18};
                7'd95: entry = '{2'd2, 1'b0, 6'd19};
                7'd96: entry = '{2'd0, 1'b0, 6'd32};
                7'd97: entry = '{2'd0, 1'b0, 6'd33};
                7'd98: entry = '{2'd0, 1'b0, 6'd34};
                7'd99: entry = '{2'd0, 1'b0, 6'd35};
                7'd100: entry = '{2'd0, 1'b1, 6'd32};
                7'd101: entry = '{2'd0, 1'b1, 6'd33};
                7'd102: entry = '{2'd0, 1'b1, 6'd34};
                7'd103: entry = '{2'd0, 1'b1, 6'd35};
                7'd104: entry = '{2'd1, 1'b0, 6'd32};
                7'd105: entry = '{2'd1, 1'b0, 6'd33};
                7'd106: entry = '{2'd1, 1'b0, 6'd34};
                7'd107: entry = '{2'd1, 1'b0, 6'd35};
                7'd108: entry = '{2'd1, 1'b1, 6'd32};
                7'd109: entry = '{2'd1, 1'b1, 6'd33};
                7'd110: entry = '{2'd1, 1'b1, 6'd34};
                7'd111: entry = '{2'd1, 1'b1, 6'd35};
                7'd112: entry = '{2'd0, 1'b0, 6'd36};
                7'd113: entry = '{2'd0, 1'b0, 6'd37};
                7'd114: entry = '{2'd0, 1'b0, 6'd38};
                7'd115: entry = '{2'd0, 1'b1, 6'd36};
                7'd116: entry = '{2'd0, 1'b1, 6'd37};
                7'd117: entry = '{2'd0, 1'b1, 6'd38};
                7'd118: entry = '{2'd2, 1'b0, 6'd32};
                7'd119: entry = '{2'd2, 1'b0, 6'd33};
                7'd120: entry = '{2'd1, 1'b0, 6'd36};
                7'd121: entry = '{2'd1, 1'b0, 6'd37};
                7'd122: entry = '{2'd1, 1'b0, 6'd38};
                7'd123: entry = '{2'd1, 1'b1, 6'd36};
                7'd124: entry = '{2'd1, 1'b1, 6'd37};
                7'd125: entry = '{2'd1, 1'b1, 6'd38};
                7'd126: entry = '{2'd2, 1'b0, 6'd34};
                7'd127: entry = '{2'd2, 1'b0, 6'd35};
                default: ;
            endcase
        end
        if (lanes == 6) begin
            case (address)
                7'd0: entry = '{2'd0, 1'b0, 6'd0};
                7'd1: entry = '{2'd0, 1'b0, 6'd1};
                7'd2: entry = '{2'd0, 1'b0, 6'd2};
                7'd3: entry = '{2'd0, 1'b0, 6'd3};
                7'd4: entry = '{2'd0, 1'b0, 6'd4};
                7'd5: entry = '{2'd0, 1'b0, 6'd5};
                7'd6: entry = '{2'd0, 1'b0, 6'd6};
                7'd7: entry = '{2'd0, 1'b0, 6'd7};
                7'd8: entry = '{2'd0, 1'b0, 6'd8};
                7'd9: entry = '{2'd0, 1'b0, 6'd9};
                7'd10: entry = '{2'd0, 1'b0, 6'd10};
                7'd11: entry = '{2'd0, 1'b1, 6'd0};
                7'd12: entry = '{2'd0, 1'b1, 6'd1};
                7'd13: entry = '{2'd0, 1'b1, 6'd2};
                7'd14: entry = '{2'd0, 1'b1, 6'd3};
                7'd15: entry = '{2'd0, 1'b1, 6'd4};
                7'd16: entry = '{2'd0, 1'b1, 6'd5};
                7'd17: entry = '{2'd0, 1'b1, 6'd6};
                7'd18: entry = '{2'd0, 1'b1, 6'd7};
                7'd19: entry = '{2'd0, 1'b1, 6'd8};
                7'd20: entry = '{2'd0, 1'b1, 6'd9};
                7'd21: entry = '{2'd0, 1'b1, 6'd10};
                7'd22: entry = '{2'd2, 1'b0, 6'd0};
                7'd23: entry = '{2'd2, 1'b0, 6'd1};
                7'd24: entry = '{2'd2, 1'b0, 6'd2};
                7'd25: entry = '{2'd2, 1'b0, 6'd3};
                7'd26: entry = '{2'd2, 1'b0, 6'd4};
                7'd27: entry = '{2'd2, 1'b0, 6'd5};
                7'd28: entry = '{2'd2, 1'b0, 6'd6};
                7'd29: entry = '{2'd2, 1'b0, 6'd7};
                7'd30: entry = '{2'd2, 1'b0, 6'd8};
                7'd31: entry = '{2'd2, 1'b0, 6'd9};
                7'd32: entry = '{2'd2, 1'b1, 6'd0};
                7'd33: entry = '{2'd2, 1'b1, 6'd1};
                7'd34: entry = '{2'd2, 1'b1, 6'd2};
                7'd35: entry = '{2'd2, 1'b1, 6'd3};
                7'd36: entry = '{2'd2, 1'b1, 6'd4};
                7'd37: entry = '{2'd2, 1'b1, 6'd5};
                7'd38: entry = '{2'd2, 1'b1, 6'd6};
                7'd39: entry = '{2'd2, 1'b1, 6'd7};
                7'd40: entry = '{2'd2, 1'b1, 6'd8};
                7'd41: entry = '{2'd2, 1'b1, 6'd9};
                7'd42: entry = '{2'd1, 1'b0, 6'd0};
                7'd43: entry = '{2'd1, 1'b0, 6'd1};
                7'd44: entry = '{2'd1, 1'b0, 6'd2};
                7'd45: entry = '{2'd1, 1'b0, 6'd3};
                7'd46: entry = '{2'd1, 1'b0, 6'd4};
                7'd47: entry = '{2'd1, 1'b0, 6'd5};
                7'd48: entry = '{2'd1, 1'b0, 6'd6};
                7'd49: entry = '{2'd1, 1'b0, 6'd7};
                7'd50: entry = '{2'd1, 1'b0, 6'd8};
                7'd51: entry = '{2'd1, 1'b0, 6'd9};
                7'd52: entry = '{2'd1, 1'b0, 6'd10};
                7'd53: entry = '{2'd1, 1'b1, 6'd0};
                7'd54: entry = '{2'd1, 1'b1, 6'd1};
                7'd55: entry = '{2'd1, 1'b1, 6'd2};
                7'd56: entry = '{2'd1, 1'b1, 6'd3};
                7'd57: entry = '{2'd1, 1'b1, 6'd4};
                7'd58: entry = '{2'd1, 1'b1, 6'd5};
                7'd59: entry = '{2'd1, 1'b1, 6'd6};
                7'd60: entry = '{2'd1, 1'b1, 6'd7};
                7'd61: entry = '{2'd1, 1'b1, 6'd8};
                7'd62: entry = '{2'd1, 1'b1, 6'd9};
                7'd63: entry = '{2'd1, 1'b1, 6'd10};
                7'd64: entry = '{2'd0, 1'b0, 6'd16};
                7'd65: entry = '{2'd0, 1'b0, 6'd17};
                7'd66: entry = '{2'd0, 1'b0, 6'd18};
                7'd67: entry = '{2'd0, 1'b0, 6'd19};
                7'd68: entry = '{2'd0, 1'b1, 6'd16};
                7'd69: entry = '{2'd0, 1'b1, 6'd17};
                7'd70: entry = '{2'd0, 1'b1, 6'd18};
                7'd71: entry = '{2'd0, 1'b1, 6'd19};
                7'd72: entry = '{2'd1, 1'b0, 6'd16};
                7'd73: entry = '{2'd1, 1'b0, 6'd17};
                7'd74: entry = '{2'd1, 1'b0, 6'd18};
                7'd75: entry = '{2'd1, 1'b0, 6'd19};
                7'd76: entry = '{2'd1, 1'b1, 6'd16};
                7'd77: entry = '{2'd1, 1'b1, 6'd17};
                7'd78: entry = '{2'd1, 1'b1, 6'd18};
                7'd79: entry = '{2'd1, 1'b1, 6'd19};
                7'd80: entry = '{2'd2, 1'b0, 6'd16};
                7'd81: entry = '{2'd2, 1'b0, 6'd17};
                7'd82: entry = '{2'd2, 1'b0, 6'd18};
                7'd83: entry = '{2'd2, 1'b0, 6'd19};
                7'd84: entry = '{2'd2, 1'b1, 6'd16};
                7'd85: entry = '{2'd2, 1'b1, 6'd17};
                7'd86: entry = '{2'd2, 1'b1, 6'd18};
                7'd87: entry = '{2'd2, 1'b1, 6'd19};
                7'd88: entry = '{2'd0, 1'b0, 6'd20};
                7'd89: entry = '{2'd0, 1'b1, 6'd20};
                7'd90: entry = '{2'd1, 1'b0, 6'd20};
                7'd91: entry = '{2'd1, 1'b1, 6'd20};
                7'd92: entry = '{2'd2, 1'b0, 6'd20};
                7'd93: entry = '{2'd2, 1'b0, 6'd21};
                7'd94: entry = '{2'd2, 1'b1, 6'd20};
                7'd95: entry = '{2'd2, 1'b1, 6'd21};
                7'd96: entry = '{2'd0, 1'b0, 6'd32};
                7'd97: entry = '{2'd0, 1'b0, 6'd33};
                7'd98: entry = '{2'd0, 1'b0, 6'd34};
                7'd99: entry = '{2'd0, 1'b0, 6'd35};
                7'd100: entry = '{2'd0, 1'b1, 6'd32};
                7'd101: entry = '{2'd0, 1'b1, 6'd33};
                7'd102: entry = '{2'd0, 1'b1, 6'd34};
                7'd103: entry = '{2'd0, 1'b1, 6'd35};
                7'd104: entry = '{2'd1, 1'b0, 6'd32};
                7'd105: entry = '{2'd1, 1'b0, 6'd33};
                7'd106: entry = '{2'd1, 1'b0, 6'd34};
                7'd107: entry = '{2'd1, 1'b0, 6'd35};
                7'd108: entry = '{2'd1, 1'b1, 6'd32};
                7'd109: entry = '{2'd1, 1'b1, 6'd33};
                7'd110: entry = '{2'd1, 1'b1, 6'd34};
                7'd111: entry = '{2'd1, 1'b1, 6'd35};
                7'd112: entry = '{2'd2, 1'b0, 6'd32};
                7'd113: entry = '{2'd2, 1'b0, 6'd33};
                7'd114: entry = '{2'd2, 1'b0, 6'd34};
                7'd115: entry = '{2'd2, 1'b0, 6'd35};
                7'd116: entry = '{2'd2, 1'b1, 6'd32};
                7'd117: entry = '{2'd2, 1'b1, 6'd33};
                7'd118: entry = '{2'd2, 1'b1, 6'd34};
                7'd119: entry = '{2'd2, 1'b1, 6'd35};
                7'd120: entry = '{2'd0, 1'b0, 6'd36};
                7'd121: entry = '{2'd0, 1'b1, 6'd36};
                7'd122: entry = '{2'd1, 1'b0, 6'd36};
                7'd123: entry = '{2'd1, 1'b1, 6'd36};
                7'd124: entry = '{2'd2, 1'b0, 6'd36};
                7'd125: entry = '{2'd2, 1'b0, 6'd37};
                7'd126: entry = '{2'd2, 1'b1, 6'd36};
                7'd127: entry = '{2'd2, 1'b1, 6'd37};
                default: ;
            endcase
        end
        if (lanes == 7) begin
            case (address)
                7'd0: entry = '{2'd0, 1'b0, 6'd0};
                7'd1: entry = '{2'd0, 1'b0, 6'd1};
                7'd2: entry = '{2'd0, 1'b0, 6'd2};
                7'd3: entry = '{2'd0, 1'b0, 6'd3};
                7'd4: entry = '{2'd0, 1'b0, 6'd4};
                7'd5: entry = '{2'd0, 1'b0, 6'd5};
                7'd6: entry = '{2'd0, 1'b0, 6'd6};
                7'd7: entry = '{2'd0, 1'b0, 6'd7};
                7'd8: entry = '{2'd0, 1'b0, 6'd8};
                7'd9: entry = '{2'd0, 1'b0, 6'd9};
                7'd10: entry = '{2'd0, 1'b1, 6'd0};
                7'd11: entry = '{2'd0, 1'b1, 6'd1};
                7'd12: entry = '{2'd0, 1'b1, 6'd2};
                7'd13: entry = '{2'd0, 1'b1, 6'd3};
                7'd14: entry = '{2'd0, 1'b1, 6'd4};
                7'd15: entry = '{2'd0, 1'b1, 6'd5};
                7'd16: entry = '{2'd0, 1'b1, 6'd6};
                7'd17: entry = '{2'd0, 1'b1, 6'd7};
                7'd18: entry = '{2'd0, 1'b1, 6'd8};
                7'd19: entry = '{2'd0, 1'b1, 6'd9};
                7'd20: entry = '{2'd2, 1'b0, 6'd0};
                7'd21: entry = '{2'd2, 1'b0, 6'd1};
                7'd22: entry = '{2'd2, 1'b0, 6'd2};
                7'd23: entry = '{2'd2, 1'b0, 6'd3};
                7'd24: entry = '{2'd2, 1'b0, 6'd4};
                7'd25: entry = '{2'd2, 1'b0, 6'd5};
                7'd26: entry = '{2'd2, 1'b0, 6'd6};
                7'd27: entry = '{2'd2, 1'b0, 6'd7};
                7'd28: entry = '{2'd2, 1'b0, 6'd8};
                7'd29: entry = '{2'd2, 1'b0, 6'd9};
                7'd30: entry = '{2'd2, 1'b1, 6'd0};
                7'd31: entry = '{2'd2, 1'b1, 6'd1};
                7'd32: entry = '{2'd2, 1'b1, 6'd2};
                7'd33: entry = '{2'd2, 1'b1, 6'd3};
                7'd34: entry = '{2'd2, 1'b1, 6'd4};
                7'd35: entry = '{2'd2, 1'b1, 6'd5};
                7'd36: entry = '{2'd2, 1'b1, 6'd6};
                7'd37: entry = '{2'd2, 1'b1, 6'd7};
                7'd38: entry = '{2'd2, 1'b1, 6'd8};
                7'd39: entry = '{2'd2, 1'b1, 6'd9};
                7'd40: entry = '{2'd1, 1'b0, 6'd0};
                7'd41: entry = '{2'd1, 1'b0, 6'd1};
                7'd42: entry = '{2'd1, 1'b0, 6'd2};
                7'd43: entry = '{2'd1, 1'b0, 6'd3};
                7'd44: entry = '{2'd1, 1'b0, 6'd4};
                7'd45: entry = '{2'd1, 1'b0, 6'd5};
                7'd46: entry = '{2'd1, 1'b0, 6'd6};
                7'd47: entry = '{2'd1, 1'b0, 6'd7};
                7'd48: entry = '{2'd1, 1'b0, 6'd8};
                7'd49: entry = '{2'd1, 1'b0, 6'd9};
                7'd50: entry = '{2'd1, 1'b1, 6'd0};
                7'd51: entry = '{2'd1, 1'b1, 6'd1};
                7'd52: entry = '{2'd1, 1'b1, 6'd2};
                7'd53: entry = '{2'd1, 1'b1, 6'd3};
                7'd54: entry = '{2'd1, 1'b1, 6'd4};
                7'd55: entry = '{2'd1, 1'b1, 6'd5};
                7'd56: entry = '{2'd1, 1'b1, 6'd6};
                7'd57: entry = '{2'd1, 1'b1, 6'd7};
                7'd58: entry = '{2'd1, 1'b1, 6'd8};
                7'd59: entry = '{2'd1, 1'b1, 6'd9};
                7'd60: entry = '{2'd3, 1'b0, 6'd0};
                7'd61: entry = '{2'd3, 1'b0, 6'd1};
                7'd62: entry = '{2'd3, 1'b0, 6'd2};
                7'd63: entry = '{2'd3, 1'b0, 6'd3};
                7'd64: entry = '{2'd0, 1'b0, 6'd16};
                7'd65: entry = '{2'd0, 1'b0, 6'd17};
                7'd66: entry = '{2'd0, 1'b0, 6'd18};
                7'd67: entry = '{2'd0, 1'b0, 6'd19};
                7'd68: entry = '{2'd0, 1'b1, 6'd16};
                7'd69: entry = '{2'd0, 1'b1, 6'd17};
                7'd70: entry = '{2'd0, 1'b1, 6'd18};
                7'd71: entry = '{2'd0, 1'b1, 6'd19};
                7'd72: entry = '{2'd1, 1'b0, 6'd16};
                7'd73: entry = '{2'd1, 1'b0, 6'd17};
                7'd74: entry = '{2'd1, 1'b0, 6'd18};
                7'd75: entry = '{2'd1, 1'b0, 6'd19};
                7'd76: entry = '{2'd1, 1'b1, 6'd16};
                7'd77: entry = '{2'd1, 1'b1, 6'd17};
                7'd78: entry = '{2'd1, 1'b1, 6'd18};
                7'd79: entry = '{2'd1, 1'b1, 6'd19};
                7'd80: entry = '{2'd2, 1'b0, 6'd16};
                7'd81: entry = '{2'd2, 1'b0, 6'd17};
                7'd82: entry = '{2'd2, 1'b0, 6'd18};
                7'd83: entry = '{2'd2, 1'b0, 6'd19};
                7'd84: entry = '{2'd2, 1'b1, 6'd16};
                7'd85: entry = '{2'd2, 1'b1, 6'd17};
                7'd86: entry = '{2'd2, 1'b1, 6'd18};
                7'd87: entry = '{2'd2, 1'b1, 6'd19};
                7'd88: entry = '{2'd3, 1'b0, 6'd16};
                7'd89: entry = '{2'd3, 1'b0, 6'd17};
                7'd90: entry = '{2'd3, 1'b0, 6'd18};
                7'd91: entry = '{2'd3, 1'b0, 6'd19};
                7'd92: entry = '{2'd3, 1'b0, 6'd20};
                7'd93: entry = '{2'd3, 1'b0, 6'd21};
                7'd94: entry = '{2'd3, 1'b0, 6'd22};
                7'd95: entry = '{2'd3, 1'b0, 6'd23};
                7'd96: entry = '{2'd0, 1'b0, 6'd32};
                7'd97: entry = '{2'd0, 1'b0, 6'd33};
                7'd98: entry = '{2'd0, 1'b0, 6'd34};
                7'd99: entry = '{2'd0, 1'b0, 6'd35};
                7'd100: entry = '{2'd0, 1'b1, 6'd32};
                7'd101: entry = '{2'd0, 1'b1, 6'd33};
                7'd102: entry = '{2'd0, 1'b1, 6'd34};
                7'd103: entry = '{2'd0, 1'b1, 6'd35};
                7'd104: entry = '{2'd1, 1'b0, 6'd32};
                7'd105: entry = '{2'd1, 1'b0, 6'd33};
                7'd106: entry = '{2'd1, 1'b0, 6'd34};
                7'd107: entry = '{2'd1, 1'b0, 6'd35};
                7'd108: entry = '{2'd1, 1'b1, 6'd32};
                7'd109: entry = '{2'd1, 1'b1, 6'd33};
                7'd110: entry = '{2'd1, 1'b1, 6'd34};
                7'd111: entry = '{2'd1, 1'b1, 6'd35};
                7'd112: entry = '{2'd2, 1'b0, 6'd32};
                7'd113: entry = '{2'd2, 1'b0, 6'd33};
                7'd114: entry = '{2'd2, 1'b0, 6'd34};
                7'd115: entry = '{2'd2, 1'b0, 6'd35};
                7'd116: entry = '{2'd2, 1'b1, 6'd32};
                7'd117: entry = '{2'd2, 1'b1, 6'd33};
                7'd118: entry = '{2'd2, 1'b1, 6'd34};
                7'd119: entry = '{2'd2, 1'b1, 6'd35};
                7'd120: entry = '{2'd3, 1'b0, 6'd32};
                7'd121: entry = '{2'd3, 1'b0, 6'd33};
                7'd122: entry = '{2'd3, 1'b0, 6'd34};
                7'd123: entry = '{2'd3, 1'b0, 6'd35};
                7'd124: entry = '{2'd3, 1'b0, 6'd36};
                7'd125: entry = '{2'd3, 1'b0, 6'd37};
                7'd126: entry = '{2'd3, 1'b0, 6'd38};
                7'd127: entry = '{2'd3, 1'b0, 6'd39};
                default: ;
            endcase
        end
        return entry;
    endfunction

endpackage
