// ============================================================================
// march_pkg.sv
// Expected operations and results of the memory self-test
// ============================================================================

package march_pkg;

  // ==========================================================================
  // Memories and test
  // ==========================================================================

  // Seven memories, the four chip buffers first. The test runs March C- on a
  // checkerboard and a solid background, ten operations at each of 256
  // counter values, then clears the taps. With its idle cycles it takes
  // 5,192 cycles.
  localparam int MEMORIES         = 7;
  localparam int BUFFERS          = 4;
  localparam int BUFFER_WORDS     = 256;
  localparam int TAP_MEMORY_WORDS = 64;
  localparam int MARCH_ELEMENTS   = 6;
  localparam int MARCH_CYCLES     = 5120;
  localparam int TAP_CLEAR_CYCLES = 64;
  localparam int TEST_CYCLES      = 5192;

  localparam logic [31:0] TEST_BUSY   = 32'h01;
  localparam logic [31:0] TEST_DONE   = 32'h02;
  localparam logic [31:0] TEST_FAILED = 32'h04;

  // Parts of the macro instance paths, in the order of the memory numbers
  function automatic string memory_name(input int memory);
    case (memory)
      0:       return "u_raw_buffer_0";
      1:       return "u_raw_buffer_1";
      2:       return "u_cancel_buffer_0";
      3:       return "u_cancel_buffer_1";
      4:       return "g_tap[0]";
      5:       return "g_tap[1]";
      default: return "g_tap[2]";
    endcase
  endfunction

  function automatic bit path_holds(input string path, input string part);
    for (int first = 0; first + part.len() <= path.len(); first++) begin
      if (path.substr(first, first + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int memory_of(input string path);
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (path_holds(path, memory_name(memory))) begin
        return memory;
      end
    end
    return -1;
  endfunction

  function automatic int memory_words(input int memory);
    return memory < BUFFERS ? BUFFER_WORDS : TAP_MEMORY_WORDS;
  endfunction

  function automatic logic [63:0] memory_mask(input int memory);
    return memory < BUFFERS ? 64'hFFFF_FFFF : '1;
  endfunction

  // Background word D(a): every bit a[0] xor a[1] on the checkerboard, zero
  // on the solid background
  function automatic logic [63:0] background(input int solid, input int address);
    return solid != 0 ? 64'h0 : {64{address[0] ^ address[1]}};
  endfunction

  // ==========================================================================
  // Results
  // ==========================================================================

  typedef struct {
    int     fails;
    longint first_step;
    int     first_solid;
    int     first_element;
    int     first_address;
  } march_outcome_t;

  // One memory operation, at a step counted in clk cycles from the first
  // operation of the test. An address of -1 stands for any address not yet
  // taken by the same group of operations.
  typedef struct {
    longint      step;
    bit          port_b;
    bit          write;
    int          address;
    logic [63:0] data;
  } test_operation_t;

  typedef struct {
    logic [31:0] status;
    logic [31:0] fail_word;
    int          total;
  } test_result_t;

  function automatic string describe_result(input test_result_t result);
    if ((result.status & TEST_FAILED) == 0) begin
      return "no failing read";
    end
    return $sformatf("MEMORY_FAIL 0x%02h, first failing read in memory %0d, %s background, element %0d, address %0d, FAIL_COUNT %0d",
                     result.status[14:8], result.fail_word[2:0],
                     result.fail_word[3] ? "solid" : "checkerboard", result.fail_word[6:4],
                     result.fail_word[15:8], result.fail_word[31:16]);
  endfunction

  // ==========================================================================
  // March C- of the specification, section 6.1
  // ==========================================================================

  // A class, so that the simulator compiles the loops once instead of at
  // every call
  class march_model;

    localparam int MOST_OPERATIONS = MARCH_CYCLES + TAP_CLEAR_CYCLES;

    logic [63:0]     array [BUFFER_WORDS];
    test_operation_t operations [MEMORIES][MOST_OPERATIONS];
    int              operation_count [MEMORIES];
    test_operation_t seen [MEMORIES][MOST_OPERATIONS];
    int              seen_count [MEMORIES];
    march_outcome_t  outcomes [MEMORIES];
    string           problems [$];

    function void write_word(input sram_model_pkg::fault_t fault, input int address,
                             input logic [63:0] data);
      int          word;
      logic [63:0] old_data;
      logic [63:0] stored;

      word = sram_model_pkg::reached_word(fault, address);
      old_data = array[word];
      stored = sram_model_pkg::held_word(fault, word, data);
      array[word] = stored;
      if (sram_model_pkg::coupling_fires(fault, word, old_data, stored)) begin
        array[fault.other_address] = sram_model_pkg::victim_word(fault, array[fault.other_address]);
      end
    endfunction

    function void read_word(input sram_model_pkg::fault_t fault, input int memory,
                            input int address, input logic [63:0] expected, input longint step,
                            input int solid, input int element);
      int          word;
      logic [63:0] data;

      word = sram_model_pkg::reached_word(fault, address);
      data = sram_model_pkg::held_word(fault, word, array[word]) & memory_mask(memory);
      if (data !== expected) begin
        outcomes[memory].fails++;
        if (outcomes[memory].first_step < 0) begin
          outcomes[memory].first_step = step;
          outcomes[memory].first_solid = solid;
          outcomes[memory].first_element = element;
          outcomes[memory].first_address = address;
        end
      end
    endfunction

    function void add_operation(input int memory, input longint step, input bit write,
                                input int address, input logic [63:0] data);
      test_operation_t operation;

      operation.step = step;
      operation.port_b = memory < BUFFERS && !write;
      operation.write = write;
      operation.address = address;
      operation.data = data;
      operations[memory][operation_count[memory]] = operation;
      operation_count[memory]++;
    endfunction

    // One memory, step by step as the shared counter runs. The tap memories
    // take part at counter values 0 to 63 only, so in the downward elements
    // they start at address 63.
    function void run(input int memory, input sram_model_pkg::fault_t fault);
      longint      step;
      int          address;
      logic [63:0] data;
      logic [63:0] mask;

      outcomes[memory].fails = 0;
      outcomes[memory].first_step = -1;
      outcomes[memory].first_solid = 0;
      outcomes[memory].first_element = 0;
      outcomes[memory].first_address = 0;
      operation_count[memory] = 0;
      mask = memory_mask(memory);
      foreach (array[word]) begin
        array[word] = '0;
      end

      step = 0;
      for (int pass = 0; pass < 2 * MARCH_ELEMENTS; pass++) begin
        int solid;
        int element;

        solid = pass / MARCH_ELEMENTS;
        element = pass % MARCH_ELEMENTS;
        for (int position = 0; position < BUFFER_WORDS; position++) begin
          address = element == 3 || element == 4 ? BUFFER_WORDS - 1 - position : position;
          data = background(solid, address) & mask;
          if (address < memory_words(memory)) begin
            case (element)
              0: begin
                write_word(fault, address, data);
                add_operation(memory, step, 1'b1, address, data);
              end
              1, 3: begin
                read_word(fault, memory, address, data, step, solid, element);
                write_word(fault, address, ~data & mask);
                add_operation(memory, step, 1'b0, address, data);
                add_operation(memory, step + 1, 1'b1, address, ~data & mask);
              end
              2, 4: begin
                read_word(fault, memory, address, ~data & mask, step, solid, element);
                write_word(fault, address, data);
                add_operation(memory, step, 1'b0, address, ~data & mask);
                add_operation(memory, step + 1, 1'b1, address, data);
              end
              default: begin
                read_word(fault, memory, address, data, step, solid, element);
                add_operation(memory, step, 1'b0, address, data);
              end
            endcase
          end
          step += element == 0 || element == MARCH_ELEMENTS - 1 ? 1 : 2;
        end
      end

      // Tap clear after the solid background, in an order that is not given
      if (memory >= BUFFERS) begin
        for (int word = 0; word < TAP_MEMORY_WORDS; word++) begin
          add_operation(memory, step + word, 1'b1, -1, '0);
        end
      end
    endfunction

    // TEST_STATUS and TEST_FAIL with the fault acting where it is planted.
    // The first failing read is the earliest step, and the lowest memory
    // number on a tie.
    function test_result_t result(input sram_model_pkg::fault_t fault, input bit armed);
      test_result_t expected;
      int           first;

      expected.status = TEST_DONE;
      expected.fail_word = '0;
      expected.total = 0;
      first = -1;
      for (int memory = 0; memory < MEMORIES; memory++) begin
        bit acting;

        acting = armed && sram_model_pkg::names_instance(fault, memory_name(memory));
        run(memory, acting ? fault : sram_model_pkg::no_fault());
        if (outcomes[memory].fails > 0) begin
          expected.status |= TEST_FAILED | (32'h100 << memory);
          expected.total += outcomes[memory].fails;
          if (first < 0 || outcomes[memory].first_step < outcomes[first].first_step) begin
            first = memory;
          end
        end
      end
      if (first >= 0) begin
        expected.fail_word = {16'(expected.total),
                              8'(outcomes[first].first_address), 1'b0,
                              3'(outcomes[first].first_element), 1'(outcomes[first].first_solid),
                              3'(first)};
      end
      return expected;
    endfunction

    // The operations that the models recorded, against those of the test.
    // Every array is reached through its BIST port, the two-port buffers
    // written on A and read on B, one operation a cycle from a common first
    // step, and the tap memories are cleared in the 64 cycles after the
    // march. Returns the cycles from the first operation to the last, and
    // leaves what differs in problems.
    function longint compare(input sram_model_pkg::bist_access_t log [$],
                             input string instances [$]);
      int     memory_of_instance [$];
      longint first_cycle;
      longint last_cycle;
      int     differences;
      bit     cleared [TAP_MEMORY_WORDS];

      problems.delete();
      foreach (instances[number]) begin
        memory_of_instance.push_back(memory_of(instances[number]));
      end
      foreach (seen_count[memory]) begin
        seen_count[memory] = 0;
      end
      first_cycle = -1;
      last_cycle = -1;
      foreach (log[index]) begin
        int              memory;
        test_operation_t operation;

        memory = memory_of_instance[log[index].instance_number];
        if (memory < 0) begin
          problems.push_back($sformatf("operation on %s, which is no known memory",
                                       instances[log[index].instance_number]));
          continue;
        end
        operation.step = log[index].cycle;
        operation.port_b = log[index].port_b;
        operation.write = log[index].write;
        operation.address = log[index].address;
        operation.data = log[index].data & memory_mask(memory);
        if (seen_count[memory] < MOST_OPERATIONS) begin
          seen[memory][seen_count[memory]] = operation;
        end
        seen_count[memory]++;
        if (first_cycle < 0 || operation.step < first_cycle) begin
          first_cycle = operation.step;
        end
        if (operation.step > last_cycle) begin
          last_cycle = operation.step;
        end
      end

      differences = 0;
      for (int memory = 0; memory < MEMORIES; memory++) begin
        if (seen_count[memory] != operation_count[memory]) begin
          problems.push_back($sformatf("memory %0d took %0d operations on its BIST port, the test gives %0d",
                                       memory, seen_count[memory], operation_count[memory]));
        end
        foreach (cleared[word]) begin
          cleared[word] = 1'b0;
        end
        for (int index = 0; index < operation_count[memory] && index < seen_count[memory]; index++) begin
          test_operation_t want;
          test_operation_t got;
          bit              same;

          want = operations[memory][index];
          got = seen[memory][index];
          same = got.step - first_cycle == want.step && got.port_b == want.port_b
                 && got.write == want.write && (!want.write || got.data === want.data);
          if (want.address >= 0) begin
            same &= got.address == want.address;
          end else if (got.address >= 0 && got.address < TAP_MEMORY_WORDS && !cleared[got.address]) begin
            cleared[got.address] = 1'b1;
          end else begin
            same = 1'b0;
          end
          if (!same) begin
            differences++;
            if (differences <= 5) begin
              problems.push_back($sformatf("memory %0d operation %0d is %s %s %0d (0x%0h) at step %0d, expected %s %s %0d (0x%0h) at step %0d",
                                           memory, index, got.port_b ? "B" : "A",
                                           got.write ? "write" : "read", got.address, got.data,
                                           got.step - first_cycle, want.port_b ? "B" : "A",
                                           want.write ? "write" : "read", want.address, want.data,
                                           want.step));
            end
          end
        end
      end
      if (differences > 5) begin
        problems.push_back($sformatf("%0d operations differ from the test in all", differences));
      end
      return first_cycle < 0 ? 0 : last_cycle - first_cycle + 1;
    endfunction

  endclass

endpackage
