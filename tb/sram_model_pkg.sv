// ============================================================================
// sram_model_pkg.sv
// Planted faults and access records of the SRAM models
// ============================================================================

package sram_model_pkg;

  // ==========================================================================
  // Bench controls
  // ==========================================================================

  // The rule checks and the planted faults act only while these are set. A
  // bench clears them at time zero when its flops start from random values
  // or when part of a run needs sound arrays.
  bit     checks_on    = 1'b1;
  bit     faults_armed = 1'b1;

  // Mirror of the block's scan_mode input
  bit     scan_mode    = 1'b0;

  // The bench's clk count, for the access records
  longint cycle        = 0;

  // ==========================================================================
  // Access records
  // ==========================================================================

  // Every read and write of every model, functional ports included
  longint accesses     = 0;

  // Paths of the model instances, in the order in which they start
  string instances [$];

  function automatic int add_instance(input string path);
    instances.push_back(path);
    return instances.size() - 1;
  endfunction

  // Operations on the BIST ports, in order, by instance number
  typedef struct {
    longint      cycle;
    int          instance_number;
    bit          port_b;
    bit          write;
    int          address;
    logic [63:0] data;
  } bist_access_t;

  bist_access_t bist_log[$];
  bit           bist_logging = 1'b0;

  // ==========================================================================
  // Planted faults
  // ==========================================================================

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK,
    FAULT_COUPLING,
    FAULT_ALIAS
  } fault_kind_t;

  localparam int EFFECT_SET_0  = 0;
  localparam int EFFECT_SET_1  = 1;
  localparam int EFFECT_INVERT = 2;

  // address and bit_index name the stuck cell, the aggressor cell or the
  // aliased address. other_address and other_bit name the victim cell or
  // the word that the aliased address reaches.
  typedef struct {
    fault_kind_t kind;
    string       location;
    int          address;
    int          bit_index;
    int          value;
    bit          rising;
    int          effect;
    int          other_address;
    int          other_bit;
  } fault_t;

  function automatic fault_t no_fault();
    fault_t fault;

    fault.kind = FAULT_NONE;
    fault.location = "";
    fault.address = 0;
    fault.bit_index = 0;
    fault.value = 0;
    fault.rising = 1'b0;
    fault.effect = EFFECT_SET_0;
    fault.other_address = 0;
    fault.other_bit = 0;
    return fault;
  endfunction

  function automatic void split(input string text, ref string fields[$]);
    int first;

    fields.delete();
    first = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text.getc(index) == ",") begin
        fields.push_back(text.substr(first, index - 1));
        first = index + 1;
      end
    end
  endfunction

  // Plusarg sram_fault, with decimal numbers:
  //   INSTANCE,stuck,ADDRESS,BIT,VALUE
  //   INSTANCE,coupling,ADDRESS,BIT,rise|fall,VICTIM_ADDRESS,VICTIM_BIT,0|1|invert
  //   INSTANCE,alias,ADDRESS,TARGET_ADDRESS
  // INSTANCE is any part of the hierarchical name of the macro instance.
  function automatic fault_t parse_fault(input string text, output string problem);
    string  fields[$];
    fault_t fault;

    fault = no_fault();
    problem = "";
    split(text, fields);
    if (fields.size() < 2) begin
      problem = "too few fields";
      return fault;
    end
    fault.location = fields[0];
    if (fields[1] == "stuck" && fields.size() == 5) begin
      fault.kind = FAULT_STUCK;
      fault.address = fields[2].atoi();
      fault.bit_index = fields[3].atoi();
      fault.value = fields[4].atoi();
      if (fault.value > 1) begin
        problem = "a stuck value is 0 or 1";
      end
    end else if (fields[1] == "coupling" && fields.size() == 8) begin
      fault.kind = FAULT_COUPLING;
      fault.address = fields[2].atoi();
      fault.bit_index = fields[3].atoi();
      fault.rising = fields[4] == "rise";
      fault.other_address = fields[5].atoi();
      fault.other_bit = fields[6].atoi();
      if (fields[7] == "invert") begin
        fault.effect = EFFECT_INVERT;
      end else begin
        fault.effect = fields[7].atoi();
      end
      if (fields[4] != "rise" && fields[4] != "fall") begin
        problem = "the aggressor transition is rise or fall";
      end
      if (fields[7] != "invert" && fields[7] != "0" && fields[7] != "1") begin
        problem = "the victim effect is 0, 1 or invert";
      end
    end else if (fields[1] == "alias" && fields.size() == 4) begin
      fault.kind = FAULT_ALIAS;
      fault.address = fields[2].atoi();
      fault.other_address = fields[3].atoi();
    end else begin
      problem = $sformatf("unknown fault form \"%s\"", text);
    end
    return fault;
  endfunction

  // The plusarg's fault, or none
  function automatic fault_t planted_fault(output string problem);
    string text;

    problem = "";
    if (!$value$plusargs("sram_fault=%s", text)) begin
      return no_fault();
    end
    return parse_fault(text, problem);
  endfunction

  // A coupling fault joins cells of two words, because the models write a
  // word and its victim in one step
  function automatic bit fault_fits(input fault_t fault, input int words, input int width);
    case (fault.kind)
      FAULT_STUCK:    return fault.address < words && fault.bit_index < width;
      FAULT_COUPLING: return fault.address < words && fault.bit_index < width
                             && fault.other_address < words && fault.other_bit < width
                             && fault.other_address != fault.address;
      FAULT_ALIAS:    return fault.address < words && fault.other_address < words;
      default:        return 1'b1;
    endcase
  endfunction

  function automatic bit names_instance(input fault_t fault, input string path);
    int length;

    length = fault.location.len();
    if (fault.kind == FAULT_NONE || length == 0) begin
      return 1'b0;
    end
    for (int first = 0; first + length <= path.len(); first++) begin
      if (path.substr(first, first + length - 1) == fault.location) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Fault behaviour, shared by the models and the bench's expectations
  // ==========================================================================

  // Word that an access to address reaches
  function automatic int reached_word(input fault_t fault, input int address);
    if (fault.kind == FAULT_ALIAS && address == fault.address) begin
      return fault.other_address;
    end
    return address;
  endfunction

  // A stuck cell holds its value whatever is written
  function automatic logic [63:0] held_word(input fault_t fault, input int word,
                                            input logic [63:0] data);
    logic [63:0] held;

    held = data;
    if (fault.kind == FAULT_STUCK && word == fault.address) begin
      held[fault.bit_index] = fault.value[0];
    end
    return held;
  endfunction

  // The aggressor cell made its transition in this write
  function automatic bit coupling_fires(input fault_t fault, input int word,
                                        input logic [63:0] old_data, input logic [63:0] new_data);
    if (fault.kind != FAULT_COUPLING || word != fault.address) begin
      return 1'b0;
    end
    if (fault.rising) begin
      return old_data[fault.bit_index] === 1'b0 && new_data[fault.bit_index] === 1'b1;
    end
    return old_data[fault.bit_index] === 1'b1 && new_data[fault.bit_index] === 1'b0;
  endfunction

  function automatic logic [63:0] victim_word(input fault_t fault, input logic [63:0] data);
    logic [63:0] changed;

    changed = data;
    case (fault.effect)
      EFFECT_SET_0: changed[fault.other_bit] = 1'b0;
      EFFECT_SET_1: changed[fault.other_bit] = 1'b1;
      default:      changed[fault.other_bit] = ~data[fault.other_bit];
    endcase
    return changed;
  endfunction

  function automatic string fault_text(input fault_t fault);
    case (fault.kind)
      FAULT_STUCK:
        return $sformatf("cell %0d.%0d stuck at %0d", fault.address, fault.bit_index, fault.value);
      FAULT_COUPLING:
        return $sformatf("cell %0d.%0d %s %s cell %0d.%0d", fault.address, fault.bit_index,
                         fault.rising ? "rising" : "falling",
                         fault.effect == EFFECT_INVERT ? "inverts"
                         : (fault.effect == EFFECT_SET_1 ? "sets" : "clears"),
                         fault.other_address, fault.other_bit);
      FAULT_ALIAS:
        return $sformatf("address %0d reaches word %0d", fault.address, fault.other_address);
      default:
        return "no fault";
    endcase
  endfunction

endpackage
