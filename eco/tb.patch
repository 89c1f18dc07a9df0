--- a/tb/eqic_tb.sv
+++ b/tb/eqic_tb.sv
@@ -41,6 +41,7 @@
   localparam logic [31:0] BOUNDARY_MISSED  = 32'h08;
   localparam logic [31:0] DP_RESET_SEEN    = 32'h10;
   localparam logic [31:0] DP_IN_RESET      = 32'h20;
+  localparam logic [31:0] INPUT_STALLED    = 32'h40;
   localparam logic [31:0] STICKY           = COMMIT_DONE | BOUNDARY_MISSED | DP_RESET_SEEN;
 
   localparam logic [1:0]  OKAY             = 2'b00;
@@ -411,6 +412,10 @@
     logic [31:0] data;
     logic [1:0]  response;
 
+    // INPUT_STALLED follows the front end's timing, so only the stall cases judge it
+    if (address == ADDR_STATUS) begin
+      mask &= ~INPUT_STALLED;
+    end
     read_register(address, data, response);
     if (response !== OKAY) begin
       fail($sformatf("%s: read of 0x%03h answered %s", what, address, response_name(response)));
@@ -2417,6 +2422,693 @@
   endtask
 
   // ==========================================================================
+  // Input stall flag
+  // ==========================================================================
+
+  // The stall cases of a run follow its other checks. They offer beats
+  // politely, so that the port holds a beat off only where a case wants it,
+  // and judge INPUT_STALLED together with bits 0 to 5 of STATUS.
+  string stall_case = "";
+
+  // Frames follow each other every FRAME_CYCLES while the input is ahead
+  localparam int FRAME_PERIOD = int'(FRAME_CYCLES);
+
+  // Edges at which the sample port refused an offered beat, and the last one
+  int     hold_offs = 0;
+  longint last_hold_off = 0;
+
+  always @(posedge sample_clk) begin
+    if (s_samp_valid === 1'b1 && s_samp_ready === 1'b0) begin
+      hold_offs++;
+      last_hold_off = cycle + 1;
+    end
+  end
+
+  // A refused beat at an edge between ctl_clk edges is seen at the next
+  // edge, and one at a ctl_clk edge at the one after
+  function automatic longint stall_visible_edge(input longint refused);
+    return refused % 2 == 1 ? refused + 2 : refused + 1;
+  endfunction
+
+  function automatic string phase_name(input longint clock_cycle);
+    if (clock_cycle % 2 == 1) begin
+      return "a ctl_clk edge";
+    end
+    return "between ctl_clk edges";
+  endfunction
+
+  task automatic check_stalled(input logic [31:0] status, input logic [1:0] response,
+                               input bit stalled, input logic [31:0] others, input string what);
+    logic [31:0] expected;
+
+    expected = others | (stalled ? INPUT_STALLED : 32'h0);
+    if (response !== OKAY) begin
+      fail($sformatf("%s: STATUS read answered %s", what, response_name(response)));
+    end else if (status !== expected) begin
+      fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h", what, status, expected));
+    end
+  endtask
+
+  task automatic stalled_expect(input bit stalled, input logic [31:0] others, input string what);
+    logic [31:0] status;
+    logic [1:0]  response;
+
+    read_register(ADDR_STATUS, status, response);
+    check_stalled(status, response, stalled, others, what);
+  endtask
+
+  // STATUS read whose address is taken at the given ctl_clk edge
+  task automatic stalled_read_at(input longint taken, input bit stalled, input logic [31:0] others,
+                                 input string what);
+    logic [31:0] status;
+    logic [1:0]  response;
+
+    while (cycle < taken - 1) begin
+      @(negedge clk);
+    end
+    u_axi.read(ADDR_STATUS, 0, status, response);
+    if (u_axi.address_handshake_cycle != taken) begin
+      fail($sformatf("%s: STATUS read taken at edge %0d, wanted %0d", what,
+                     u_axi.address_handshake_cycle, taken));
+    end
+    check_stalled(status, response, stalled, others, $sformatf("%s, read at edge %0d", what, taken));
+  endtask
+
+  // A clearing write while no beat waits
+  task automatic clear_stalled(input string what);
+    int count;
+
+    count = hold_offs;
+    write_expect(ADDR_STATUS, INPUT_STALLED, OKAY, {what, ": INPUT_STALLED clear"});
+    stalled_expect(0, RUNNING, {what, ": STATUS after the clear"});
+    if (hold_offs != count) begin
+      fail($sformatf("%s: %0d beats held off around the clear", what, hold_offs - count));
+    end
+  endtask
+
+  // Stops the datapath after the run's other checks and loads the vectors
+  // of the given case. A planted memory fault belongs to the self-test.
+  task automatic stall_prepare(input string name);
+    logic [31:0] status;
+
+    read_status(status);
+    if ((status & RUNNING) != 0) begin
+      stop_datapath();
+    end
+    @(negedge clk);
+    u_source.abandon();
+    u_source.set_gaps(0, 1, 0);
+    u_sink.set_ready(READY_ALWAYS, 100, 1, 0);
+    sram_model_pkg::faults_armed = 1'b0;
+    case_name = name;
+    $readmemh(case_file("config"), config_words);
+  endtask
+
+  // The first segment of the backpressure run, which passes no slot
+  // boundary, with every sticky bit clear and the source offering a beat
+  // only when the port takes it at once
+  task automatic stall_start();
+    stall_prepare("backpressure");
+    u_source.polite = 1;
+    configure(0);
+    write_expect(ADDR_STATUS, STICKY | INPUT_STALLED, OKAY, "STATUS clear");
+    stalled_expect(0, 32'h0, "STATUS before the stall cases");
+    start_segment(0, 0, field(0, FIELD_BEATS));
+    wait_accepted(8, "stall cases, first beats");
+  endtask
+
+  // Holds the next beats back until the frames have taken every beat
+  task automatic starve();
+    @(posedge clk);
+    u_source.limit = u_source.accepted;
+    repeat (4 * FRAME_PERIOD) @(posedge clk);
+    if (!s_samp_ready) begin
+      fail("s_samp_ready low with the input starved");
+    end
+  endtask
+
+  // Lets the rest of the beats in, offering the next one at once. Call it
+  // at a falling edge of clk.
+  task automatic feed();
+    u_source.limit = u_source.total;
+    if (!s_samp_valid) begin
+      u_source.start();
+    end
+  endtask
+
+  // With the input ahead of the frames, s_samp_ready rises once a frame, at
+  // the edge after the one where the port frees a skid register. Returns
+  // that edge of the next frame.
+  task automatic next_free_edge(output longint free_edge);
+    longint rise;
+    longint last_rise;
+    logic   ready_before;
+    int     looks;
+
+    rise = -1;
+    last_rise = -1;
+    ready_before = 1'b1;
+    looks = 0;
+    forever begin
+      @(posedge sample_clk);
+      if (s_samp_ready && !ready_before) begin
+        last_rise = rise;
+        rise = cycle + 1;
+        if (last_rise >= 0 && rise - last_rise == longint'(FRAME_PERIOD)) begin
+          break;
+        end
+      end
+      ready_before = s_samp_ready;
+      looks++;
+      if (looks > 40 * FRAME_PERIOD) begin
+        fail("s_samp_ready found no steady frame rhythm");
+        finish_bench();
+      end
+    end
+    free_edge = rise + longint'(FRAME_PERIOD) - 1;
+  endtask
+
+  // Starves the input and lets it in again at the other clk phase, which
+  // moves the frames by one cycle against ctl_clk
+  int resume_phase = 0;
+
+  task automatic shift_frames();
+    starve();
+    resume_phase = 1 - resume_phase;
+    do begin
+      @(negedge clk);
+    end while (cycle % 2 != resume_phase);
+    feed();
+  endtask
+
+  // Plans one beat that the port holds off at exactly edges consecutive clk
+  // edges, the first on a ctl_clk edge or between two
+  task automatic plan_hold_off(input int edges, input bit on_ctl_edge, output longint first);
+    longint free_edge;
+    int     tries;
+
+    tries = 0;
+    forever begin
+      next_free_edge(free_edge);
+      first = free_edge - longint'(edges - 1);
+      if ((first % 2 == 1) == on_ctl_edge) begin
+        break;
+      end
+      tries++;
+      if (tries > 2) begin
+        fail("the frames did not move to the other phase of ctl_clk");
+        finish_bench();
+      end
+      shift_frames();
+    end
+    u_source.offer_edge = first;
+  endtask
+
+  task automatic check_hold_off(input int edges, input longint first, input string what);
+    int count;
+
+    count = hold_offs;
+    while (cycle < first + longint'(edges) + 1) begin
+      @(posedge clk);
+    end
+    if (hold_offs - count != edges || last_hold_off != first + longint'(edges) - 1) begin
+      fail($sformatf("%s: %0d edges held off up to edge %0d, wanted %0d from edge %0d", what,
+                     hold_offs - count, last_hold_off, edges, first));
+    end
+    $display("[%0t] %s: beat held off at %0d edges from edge %0d (%s)", $time, what, edges, first,
+             phase_name(first));
+  endtask
+
+  task automatic hold_off(input int edges, input bit on_ctl_edge, input string what);
+    longint first;
+
+    plan_hold_off(edges, on_ctl_edge, first);
+    check_hold_off(edges, first, what);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Cases
+  // --------------------------------------------------------------------------
+
+  // A beat held off at one edge, or at two consecutive edges, sets the flag,
+  // and a STATUS read taken at the first ctl_clk edge after the first of
+  // them shows it
+  task automatic stall_edges(input int edges, input bit on_ctl_edge);
+    longint first;
+    string  what;
+
+    what = $sformatf("hold-off of %0d edges from %s", edges, phase_name(on_ctl_edge ? 1 : 0));
+    stalled_expect(0, RUNNING, {what, ": STATUS before"});
+    plan_hold_off(edges, on_ctl_edge, first);
+    fork
+      check_hold_off(edges, first, what);
+      stalled_read_at(stall_visible_edge(first), 1, RUNNING, what);
+    join
+    clear_stalled(what);
+  endtask
+
+  // Symbol stalls hold the input off for over 1000 edges and set the flag,
+  // which stays set once beats flow again
+  task automatic stall_long();
+    int waited;
+
+    u_source.polite = 0;
+    u_sink.set_ready(READY_RANDOM, 0, 1, 32'h1);
+    waited = 0;
+    while (u_source.refusal < 1000) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 20000) begin
+        fail("symbol stalls did not hold the input off for 1000 edges");
+        break;
+      end
+    end
+    stalled_expect(1, RUNNING, "hold-off under symbol backpressure");
+    u_sink.set_ready(READY_ALWAYS, 100, 1, 0);
+    u_source.polite = 1;
+    repeat (10 * FRAME_PERIOD) @(posedge clk);
+    stalled_expect(1, RUNNING, "flag after the symbol stalls ended");
+    $display("[%0t] longest wait of an offered beat under symbol stalls: %0d cycles", $time,
+             u_source.longest_refusal);
+  endtask
+
+  // A clearing write of bit 6 that takes effect at the ctl_clk edge given
+  // edges after a single hold-off, planned on a ctl_clk edge or between two.
+  // A STATUS read taken at that edge can be added, which must show the flag
+  // as the write leaves it.
+  task automatic clear_after_hold_off(input bit on_ctl_edge, input int edges, input string what,
+                                      input bit read_at_write = 0, input bit stalled_at_write = 0);
+    longint     first;
+    longint     write_edge;
+    longint     answer_edge;
+    logic [1:0] response;
+
+    // The write takes effect at the edge where bvalid rises, two ctl_clk
+    // edges after its address and data are taken together
+    plan_hold_off(1, on_ctl_edge, first);
+    write_edge = first + longint'(edges);
+    fork
+      check_hold_off(1, first, what);
+      if (read_at_write) begin
+        stalled_read_at(write_edge, stalled_at_write, RUNNING, {what, ": STATUS at the write's edge"});
+      end
+      begin
+        while (cycle < write_edge - 3) begin
+          @(negedge clk);
+        end
+        u_axi.write(ADDR_STATUS, INPUT_STALLED, 0, 0, response);
+        if (response !== OKAY) begin
+          fail($sformatf("%s: answered %s", what, response_name(response)));
+        end
+      end
+      begin
+        while (cycle < write_edge - 1) begin
+          @(posedge sample_clk);
+        end
+        while (s_axi_bvalid !== 1'b1) begin
+          @(posedge sample_clk);
+        end
+        answer_edge = cycle;
+      end
+    join
+    if (answer_edge != write_edge) begin
+      fail($sformatf("%s: the write took effect at edge %0d, wanted %0d", what, answer_edge,
+                     write_edge));
+    end
+  endtask
+
+  // A clearing write whose ctl_clk edge meets a hold-off, at that edge or at
+  // the clk edge before it: the hold-off wins and the flag stays set. Writes
+  // without bit 6 leave it.
+  task automatic stall_race(input bit at_write_edge);
+    string what;
+
+    if (at_write_edge) begin
+      what = "clearing write meeting a hold-off at its edge";
+    end else begin
+      what = "clearing write meeting a hold-off at the edge before its own";
+    end
+    hold_off(1, 1'b0, {what, ": first hold-off"});
+    stalled_expect(1, RUNNING, {what, ": STATUS before the write"});
+    clear_after_hold_off(at_write_edge, at_write_edge ? 0 : 1, what);
+    stalled_expect(1, RUNNING, {what, ": STATUS after the write"});
+
+    write_expect(ADDR_STATUS, STICKY, OKAY, {what, ": STATUS write without bit 6"});
+    write_expect(ADDR_TAP_ADDR, INPUT_STALLED, OKAY, {what, ": TAP_ADDR write of bit 6"});
+    stalled_expect(1, RUNNING, {what, ": STATUS after writes without bit 6"});
+    clear_stalled(what);
+  endtask
+
+  // A hold-off at the ctl_clk edge before that of a clearing write. A flag
+  // that was set before is cleared, because the capture is let go once the
+  // flag is set. A flag that was clear is set by the capture at the write's
+  // edge and stays set. A read taken at that edge tells the set at the
+  // write's edge from one an edge later, whose capture a clear over the set
+  // would leave waiting.
+  task automatic stall_race_early(input bit set_before);
+    string what;
+    int    count;
+
+    if (set_before) begin
+      what = "clearing write one ctl_clk cycle after a hold-off, flag set before";
+      hold_off(1, 1'b0, {what, ": first hold-off"});
+    end else begin
+      what = "clearing write one ctl_clk cycle after a hold-off, flag clear before";
+    end
+    stalled_expect(set_before, RUNNING, {what, ": STATUS before the write"});
+    count = hold_offs;
+    clear_after_hold_off(1'b1, 2, what, 1'b1, !set_before);
+    stalled_expect(!set_before, RUNNING, {what, ": STATUS after the write"});
+    if (hold_offs - count != 1) begin
+      fail($sformatf("%s: %0d edges held off around the write, wanted 1", what, hold_offs - count));
+    end
+    if (!set_before) begin
+      clear_stalled(what);
+    end
+  endtask
+
+  // STOP written at the falling edge of clk before the ctl_clk edge that
+  // takes it. Returns the first edge with s_samp_ready low.
+  task automatic timed_stop(input string what, input longint handshake, output longint fall);
+    logic [1:0] response;
+
+    u_sink.drop_allowed = 1;
+    fork
+      begin
+        u_axi.write(ADDR_CTRL, CTRL_STOP, 0, 0, response);
+        if (response !== OKAY || u_axi.address_handshake_cycle != handshake) begin
+          fail($sformatf("%s: STOP answered %s, taken at edge %0d", what,
+                         response_name(response), u_axi.address_handshake_cycle));
+        end
+      end
+      begin
+        do begin
+          @(posedge sample_clk);
+        end while (s_samp_ready);
+        fall = cycle + 1;
+      end
+    join
+    repeat (8) @(posedge clk);
+    datapath_quiet = 1'b1;
+  endtask
+
+  // Waits for the falling edge of clk before a ctl_clk edge
+  task automatic align_ctl_edge(output longint ctl_edge);
+    do begin
+      @(negedge clk);
+    end while (cycle % 2 != 0);
+    ctl_edge = cycle + 1;
+  endtask
+
+  // STOP while the front end offers beats: s_samp_ready falls under a
+  // waiting beat before RUNNING does, and the flag stays clear
+  task automatic stall_stop();
+    longint handshake;
+    longint fall;
+    longint latency;
+    int     count;
+
+    starve();
+    align_ctl_edge(handshake);
+    timed_stop("STOP with the input starved", handshake, fall);
+    latency = fall - handshake;
+    stalled_expect(0, 32'h0, "STATUS after a STOP with the input starved");
+
+    @(negedge clk);
+    u_source.abandon();
+    configure(0);
+    start_segment(0, 0, field(0, FIELD_BEATS));
+    wait_accepted(8, "segment before the second STOP");
+    starve();
+    count = u_source.accepted;
+    align_ctl_edge(handshake);
+    fork
+      timed_stop("STOP with the front end offering", handshake, fall);
+      begin
+        while (cycle < handshake + latency - 2) begin
+          @(negedge clk);
+        end
+        u_source.polite = 0;
+        feed();
+      end
+    join
+    if (fall != handshake + latency || u_source.accepted == count
+        || u_source.accept_cycle[u_source.accepted - 1] != fall - 1) begin
+      fail($sformatf("STOP with the front end offering: s_samp_ready fell at edge %0d, %0d edges after the write (first STOP %0d), with no beat taken at the edge before",
+                     fall, fall - handshake, latency));
+    end
+    repeat (4 * FRAME_PERIOD) @(posedge clk);
+    if (!s_samp_valid || u_source.refusal < 4 * FRAME_PERIOD) begin
+      fail("STOP with the front end offering: no beat waited through the STOP");
+    end
+    stalled_expect(0, 32'h0, "STOP with the front end offering");
+    $display("[%0t] STOP: s_samp_ready fell %0d edges after the write, under a beat that then waited %0d cycles",
+             $time, latency, u_source.refusal);
+    @(negedge clk);
+    u_source.abandon();
+    u_source.polite = 1;
+  endtask
+
+  // A datapath reset while the front end offers beats leaves the flag clear,
+  // and one after a hold-off leaves it set
+  task automatic stall_datapath_reset();
+    int count;
+
+    configure(0);
+    start_segment(0, 0, field(0, FIELD_BEATS));
+    wait_accepted(8, "segment before the datapath reset");
+    starve();
+    count = hold_offs;
+    @(negedge clk);
+    u_source.polite = 0;
+    feed();
+    assert_datapath_reset(RESET_LOW_CYCLES);
+    wait_clear("datapath reset with the front end offering");
+    if (hold_offs == count || !s_samp_valid) begin
+      fail("datapath reset with the front end offering: no beat waited through the reset");
+    end
+    stalled_expect(0, DP_RESET_SEEN, "datapath reset with the front end offering");
+    @(negedge clk);
+    u_source.abandon();
+    u_source.polite = 1;
+
+    configure(0);
+    write_expect(ADDR_STATUS, STICKY, OKAY, "STATUS clear");
+    start_segment(0, 0, field(0, FIELD_BEATS));
+    wait_accepted(8, "segment before the datapath reset after a hold-off");
+    hold_off(1, 1'b1, "hold-off before a datapath reset");
+    datapath_reset(RESET_LOW_CYCLES);
+    wait_clear("datapath reset after a hold-off");
+    stalled_expect(1, DP_RESET_SEEN, "datapath reset after a hold-off");
+    write_expect(ADDR_STATUS, STICKY | INPUT_STALLED, OKAY, "STATUS clear");
+    stalled_expect(0, 32'h0, "STATUS after the datapath reset cases");
+  endtask
+
+  // A hold-off at the first clk edge after rst_n falls, the last edge before
+  // the datapath reset acts. On a ctl_clk edge its capture waits for the
+  // next ctl_clk edge, which comes after the reset has acted, and must still
+  // set the flag.
+  task automatic stall_pending_reset(input bit on_ctl_edge);
+    longint first;
+    longint refused;
+    int     count;
+    string  what;
+
+    if (on_ctl_edge) begin
+      what = "datapath reset acting just after a hold-off on a ctl_clk edge";
+    end else begin
+      what = "datapath reset acting just after a hold-off between ctl_clk edges";
+    end
+    configure(0);
+    start_segment(0, 0, field(0, FIELD_BEATS));
+    wait_accepted(8, {what, ": first beats"});
+    stalled_expect(0, RUNNING, {what, ": STATUS before"});
+    plan_hold_off(1, on_ctl_edge, first);
+    while (cycle < first - 1) begin
+      @(negedge clk);
+    end
+    count = hold_offs;
+    fork
+      assert_datapath_reset(RESET_LOW_CYCLES);
+      begin
+        while (cycle < first + 2) begin
+          @(negedge clk);
+        end
+        if (hold_offs - count != 1 || last_hold_off != first) begin
+          fail($sformatf("%s: %0d edges held off up to edge %0d, wanted 1 at edge %0d", what,
+                         hold_offs - count, last_hold_off, first));
+        end
+      end
+      begin
+        while (cycle < first) begin
+          @(negedge clk);
+        end
+        do begin
+          @(posedge sample_clk);
+        end while (s_samp_ready);
+        refused = cycle + 1;
+      end
+    join
+    u_source.abandon();
+    $display("[%0t] %s: rst_n fell before edge %0d, beat held off there, port refusing from edge %0d",
+             $time, what, first, refused);
+    wait_clear(what);
+    stalled_expect(1, DP_RESET_SEEN, what);
+    write_expect(ADDR_STATUS, STICKY | INPUT_STALLED, OKAY, "STATUS clear");
+    stalled_expect(0, 32'h0, {what, ": STATUS after the clear"});
+  endtask
+
+  // A control reset clears the flag, and a hold-off while it is asserted is
+  // dropped, so a STATUS read in the first cycle after the release shows
+  // the flag clear. A hold-off after the release sets it again.
+  task automatic stall_control_reset();
+    longint first;
+    string  what;
+
+    what = "control reset with a hold-off inside it";
+    hold_off(1, 1'b0, {what, ": first hold-off"});
+    stalled_expect(1, RUNNING, {what, ": STATUS before the reset"});
+    plan_hold_off(1, 1'b1, first);
+    fork
+      check_hold_off(1, first, what);
+      begin
+        while (cycle < first - 20) begin
+          @(posedge clk);
+        end
+        control_reset(40);
+        stalled_expect(0, RUNNING, {what, ": first STATUS read after the release"});
+      end
+    join
+    hold_off(1, 1'b0, "hold-off after the control reset");
+    stalled_expect(1, RUNNING, "hold-off after the control reset");
+    clear_stalled("hold-off after the control reset");
+  endtask
+
+  // Hold-offs at the ctl_clk edge at which a control reset ends, which sets
+  // the flag, and at the clk edge before it, which is dropped. The bench
+  // releases ctl_rst_n at a falling edge of clk, half a clk cycle away from
+  // any ctl_clk edge, and takes the reset to end at the second ctl_clk edge
+  // after the release (the earlier of the two edges that the interface
+  // allows, which a clean release gives).
+  task automatic stall_reset_end(input bit at_end);
+    longint first;
+    longint reset_end;
+    longint release_edge;
+    string  what;
+
+    if (at_end) begin
+      what = "hold-off at the ctl_clk edge at which the control reset ends";
+    end else begin
+      what = "hold-off at the clk edge before the control reset ends";
+    end
+    plan_hold_off(1, at_end, first);
+    reset_end = at_end ? first : first + 1;
+    release_edge = reset_end - 3;
+    if (cycle >= release_edge - longint'(2 * RESET_LOW_CYCLES)) begin
+      fail($sformatf("%s: planned at edge %0d, too close to edge %0d for the reset", what, first,
+                     cycle));
+      finish_bench();
+    end
+    fork
+      check_hold_off(1, first, what);
+      begin
+        while (cycle < release_edge - longint'(2 * RESET_LOW_CYCLES)) begin
+          @(posedge clk);
+        end
+        control_reset(RESET_LOW_CYCLES);
+        if (cycle != release_edge) begin
+          fail($sformatf("%s: ctl_rst_n released after edge %0d, wanted %0d", what, cycle,
+                         release_edge));
+        end
+      end
+    join
+    stalled_expect(at_end, RUNNING, what);
+    $display("[%0t] %s: ctl_rst_n released after edge %0d, reset ends at edge %0d", $time, what,
+             release_edge, reset_end);
+  endtask
+
+  // The workload's beats at the chip rate of the front end (3.84 Mcps), which
+  // the port takes without holding one off
+  task automatic stall_paced();
+    real         chip_cycles;
+    longint      start;
+    int          count;
+    logic [31:0] others;
+
+    chip_cycles = 1000.0 / 3.84 / period_ns;
+    stall_prepare("workload");
+    u_source.polite = 0;
+    configure(0);
+    write_expect(ADDR_STATUS, STICKY | INPUT_STALLED, OKAY, "STATUS clear");
+    stalled_expect(0, 32'h0, "STATUS before the workload at the chip rate");
+    start_segment(0, 0, 1);
+    wait_accepted(1, "first beat at the chip rate");
+    start = u_source.accept_cycle[0];
+    count = hold_offs;
+    for (int beat = 1; beat < u_source.total; beat++) begin
+      while (real'(cycle - start) < real'(beat) * chip_cycles) begin
+        @(posedge clk);
+      end
+      release_beats(beat + 1);
+    end
+    finish_segment("workload at the chip rate");
+    if (hold_offs != count) begin
+      fail($sformatf("workload at the chip rate: %0d edges held off", hold_offs - count));
+    end
+    // The workload passes a slot boundary (2560 chips) without a commit
+    others = RUNNING;
+    if (int'(field(0, 0)) % 2560 + u_source.total >= 2560) begin
+      others |= BOUNDARY_MISSED;
+    end
+    stalled_expect(0, others, "workload at the chip rate");
+    $display("[%0t] workload at the chip rate: %0d beats, one every %0.2f cycles, none held off",
+             $time, u_source.total, chip_cycles);
+  endtask
+
+  task automatic run_stall();
+    test_name = {test_name, " stall=", stall_case};
+    case (stall_case)
+      "holds": begin
+        stall_start();
+        stall_edges(1, 1'b0);
+        stall_edges(1, 1'b1);
+        stall_edges(2, 1'b0);
+        stall_edges(2, 1'b1);
+        stall_long();
+        finish_segment("stall cases");
+        stalled_expect(1, RUNNING, "STATUS at the end of the stall cases");
+      end
+      "clear": begin
+        stall_start();
+        stall_race(1'b0);
+        stall_race(1'b1);
+        stall_race_early(1'b1);
+        stall_race_early(1'b0);
+        finish_segment("stall cases");
+        stalled_expect(0, RUNNING, "STATUS at the end of the stall cases");
+      end
+      "stop_reset": begin
+        stall_start();
+        stall_stop();
+        stall_datapath_reset();
+        stall_pending_reset(1'b1);
+        stall_pending_reset(1'b0);
+      end
+      "control_reset": begin
+        stall_start();
+        stall_control_reset();
+        stall_reset_end(1'b0);
+        stall_reset_end(1'b1);
+        clear_stalled("hold-off at the end of the control reset");
+        finish_segment("stall cases");
+        stalled_expect(0, RUNNING, "STATUS at the end of the stall cases");
+      end
+      "paced": stall_paced();
+      default: fail($sformatf("no stall cases named %s", stall_case));
+    endcase
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
@@ -2448,6 +3140,9 @@
     if ($value$plusargs("self_test=%s", self_test_case)) begin
       run_self_test();
     end
+    if ($value$plusargs("stall=%s", stall_case)) begin
+      run_stall();
+    end
     finish_bench();
   end
 
--- a/tb/sample_source.sv
+++ b/tb/sample_source.sv
@@ -34,6 +34,12 @@
   int          gap_left = 0;
   logic [31:0] random_state = 32'h2545F491;
 
+  // Polite offers: a new beat goes out only when s_samp_ready shows that the
+  // coming edge takes it, except at offer_edge, so the port holds a beat off
+  // only where a test wants it
+  bit          polite = 0;
+  longint      offer_edge = -1;
+
   initial begin
     s_samp_data = '0;
     s_samp_valid = 1'b0;
@@ -122,6 +128,8 @@
     end else if (gap_left > 0) begin
       gap_left = gap_left - 1;
       s_samp_valid = 1'b0;
+    end else if (polite && !s_samp_ready && cycle + 1 != offer_edge) begin
+      s_samp_valid = 1'b0;
     end else begin
       s_samp_data = beats[accepted];
       s_samp_valid = 1'b1;
