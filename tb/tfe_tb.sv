// ============================================================================
// tfe_tb.sv : self-checking top-level testbench of Nosean-TFE
// ============================================================================

`timescale 1ns/1ps

module tfe_tb;
  import tfe_ref_pkg::*;

  // Depth from the accepting edge of an acknowledgment to the lane's first
  // read issue, as the specification states it.
  localparam int     ACK_TO_ISSUE_CYCLES = 15;
  localparam int     BANK_LATENCY_LIMIT  = 6;
  localparam longint WATCHDOG_CYCLES     = 100000;
  localparam real    RR_HALF_PERIOD      = 5.0;

  // ==========================================================================
  // Run options, clocks and resets
  // ==========================================================================

  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         rr_phase_ns;

  logic clk;
  logic rr_clk;
  logic rst_n;
  logic rr_rst_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    rr_phase_ns = 1.3 + 0.7 * (seed % 11);
  end

  initial begin
    clk = 0;
    #0.001;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    rr_clk = 0;
    #(1.3 + 0.7 * (seed % 11));
    forever #(RR_HALF_PERIOD) rr_clk = ~rr_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic         in_last;
  logic         ack_valid;
  logic         ack_ready;
  logic [63:0]  ack_data;
  logic         eg_valid [NUM_LANES];
  logic         eg_ready [NUM_LANES];
  logic [127:0] eg_data  [NUM_LANES];
  logic [7:0]   eg_conn  [NUM_LANES];
  logic [31:0]  eg_seq   [NUM_LANES];
  logic [10:0]  eg_len   [NUM_LANES];
  logic         eg_last  [NUM_LANES];
  logic         eg_abort [NUM_LANES];
  logic         rr_in_valid;
  logic [63:0]  rr_in_data;
  logic         rr_out_valid;
  logic [63:0]  rr_out_data;
  logic         scan_mode = 1'b0;
  logic [16:0]  scan_out;

  nosean_tfe dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_last      (in_last),
    .ack_valid    (ack_valid),
    .ack_ready    (ack_ready),
    .ack_data     (ack_data),
    .eg0_valid    (eg_valid[0]),
    .eg0_ready    (eg_ready[0]),
    .eg0_data     (eg_data[0]),
    .eg0_conn     (eg_conn[0]),
    .eg0_seq      (eg_seq[0]),
    .eg0_len      (eg_len[0]),
    .eg0_last     (eg_last[0]),
    .eg0_abort    (eg_abort[0]),
    .eg1_valid    (eg_valid[1]),
    .eg1_ready    (eg_ready[1]),
    .eg1_data     (eg_data[1]),
    .eg1_conn     (eg_conn[1]),
    .eg1_seq      (eg_seq[1]),
    .eg1_len      (eg_len[1]),
    .eg1_last     (eg_last[1]),
    .eg1_abort    (eg_abort[1]),
    .eg2_valid    (eg_valid[2]),
    .eg2_ready    (eg_ready[2]),
    .eg2_data     (eg_data[2]),
    .eg2_conn     (eg_conn[2]),
    .eg2_seq      (eg_seq[2]),
    .eg2_len      (eg_len[2]),
    .eg2_last     (eg_last[2]),
    .eg2_abort    (eg_abort[2]),
    .eg3_valid    (eg_valid[3]),
    .eg3_ready    (eg_ready[3]),
    .eg3_data     (eg_data[3]),
    .eg3_conn     (eg_conn[3]),
    .eg3_seq      (eg_seq[3]),
    .eg3_len      (eg_len[3]),
    .eg3_last     (eg_last[3]),
    .eg3_abort    (eg_abort[3]),
    .rr_clk       (rr_clk),
    .rr_rst_n     (rr_rst_n),
    .rr_in_valid  (rr_in_valid),
    .rr_in_data   (rr_in_data),
    .rr_out_valid (rr_out_valid),
    .rr_out_data  (rr_out_data),
    .scan_en      (1'b0),
    .scan_mode    (scan_mode),
    .scan_in      (17'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  tfe_ref_model model;
  int           num_banks;
  longint       cycle;
  int           errors;
  bit           finished;

  // ingress driver
  bit           ingress_on;
  int           ingress_pct;
  int           ingress_quota;
  int           message_length;
  int           message_left;
  bit           ingress_have;
  longint       ingress_beats;

  // acknowledgment driver
  logic [63:0]  ack_queue[$];
  bit           ack_have;
  bit           auto_ack_on;
  int           auto_conns[$];
  int           auto_shift;
  int           auto_field;
  int           stray_conn = -1;
  longint       acks_accepted;
  longint       last_ack_cycle;

  // egress
  int           ready_pct   [NUM_LANES];
  bit           eg_hold     [NUM_LANES];
  logic [180:0] eg_saved    [NUM_LANES];
  longint       data_beats;
  longint       segment_cycle [NUM_CONNS];
  int           segment_word  [NUM_CONNS];

  // resets
  bit           core_reset_event;
  longint       core_reset_cycle;
  int           core_low;
  int           rr_low;
  int           core_resets_applied;

  function void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns cycle %0d [%s]: %s", $realtime, cycle, test_name, text);
  endfunction

  function void drain_model_errors();
    if (model == null)
      return;
    while (model.errors.size() > 0)
      fail(model.errors.pop_front());
  endfunction

  always @(negedge rst_n)
    if (model != null && !core_reset_event) begin
      core_reset_event = 1;
      core_reset_cycle = cycle;
    end

  // ==========================================================================
  // Core clock cycle: monitors, scoreboard and drivers
  // ==========================================================================

  always @(posedge clk) begin
    logic [180:0] payload;
    tfe_conn      conn;
    int           best;
    int           most;

    cycle++;
    if (model != null && !finished) begin
      model.now = cycle;

      // ports in reset
      core_low = rst_n ? 0 : core_low + 1;
      if (core_low > 6 && in_ready)
        fail("in_ready high while rst_n is held low");
      if (!in_ready) begin
        if (ack_ready)
          fail("ack_ready high while in_ready shows the core in reset");
        foreach (eg_valid[l])
          if (eg_valid[l])
            fail($sformatf("eg%0d_valid high while in_ready shows the core in reset", l));
      end
      if (core_reset_event && (!in_ready || cycle > core_reset_cycle + 12)) begin
        if (in_ready)
          fail("core reset pulse never dropped in_ready");
        model.core_reset(cycle);
        core_reset_event = 0;
        core_resets_applied++;
        // the writer drops a partial message, so the stimulus starts a new one
        message_left = 0;
        foreach (eg_hold[l])
          eg_hold[l] = 0;
      end

      // ingress
      if (in_valid && in_ready) begin
        model.ingress(in_last, cycle, core_reset_event);
        ingress_beats++;
        ingress_have = 0;
        if (ingress_quota > 0)
          ingress_quota--;
        if (message_left > 0)
          message_left--;
      end
      if (!ingress_have && ingress_on && ingress_quota != 0 && $urandom_range(99) < ingress_pct) begin
        if (message_left == 0)
          message_left = (message_length > 0) ? message_length : $urandom_range(1, 8);
        in_data      <= model.next_data();
        in_last      <= (message_left == 1);
        ingress_have  = 1;
      end
      in_valid <= ingress_have;

      // egress
      foreach (eg_valid[l]) begin
        payload = {eg_data[l], eg_conn[l], eg_seq[l], eg_len[l], eg_last[l], eg_abort[l]};
        if (eg_valid[l] && eg_ready[l]) begin
          conn = model.owner(int'(eg_conn[l]), eg_seq[l]);
          if (!model.lanes[l].in_segment) begin
            segment_cycle[eg_conn[l]] = cycle;
            segment_word[eg_conn[l]]  = (conn != null) ? conn.word_of(eg_seq[l]) : -1;
          end
          model.beat(l, eg_data[l], int'(eg_conn[l]), eg_seq[l], int'(eg_len[l]), eg_last[l], eg_abort[l], cycle);
          if (!eg_abort[l])
            data_beats++;
        end
        if (eg_hold[l] && in_ready && !core_reset_event) begin
          if (!eg_valid[l])
            fail($sformatf("eg%0d_valid fell before eg%0d_ready", l, l));
          else if (payload != eg_saved[l])
            fail($sformatf("eg%0d payload changed while stalled", l));
        end
        eg_hold[l]  = eg_valid[l] && !eg_ready[l];
        eg_saved[l] = payload;
        eg_ready[l] <= ($urandom_range(99) < ready_pct[l]);
      end

      // acknowledgments
      if (ack_valid && ack_ready) begin
        model.ack(ack_data, cycle);
        acks_accepted++;
        last_ack_cycle = cycle;
        ack_have       = 0;
      end
      if (!ack_have) begin
        if (ack_queue.size() > 0) begin
          ack_data <= ack_queue.pop_front();
          ack_have  = 1;
        end
        else if (auto_ack_on) begin
          best = -1;
          most = 0;
          foreach (auto_conns[i]) begin
            conn = model.conns[auto_conns[i]];
            if (model.live(conn) && conn.delivered - conn.ack_sent > most) begin
              best = auto_conns[i];
              most = conn.delivered - conn.ack_sent;
            end
          end
          if (best >= 0) begin
            conn          = model.conns[best];
            ack_data     <= ack_event(EVENT_ACK, best, auto_shift, auto_field, conn.seq_of(conn.delivered));
            conn.ack_sent = conn.delivered;
            ack_have      = 1;
          end
        end
      end
      if (!ack_have && stray_conn >= 0) begin
        ack_data <= ack_event(EVENT_ACK, stray_conn, 0, 16'hFFFF, 32'd0);
        ack_have  = 1;
      end
      ack_valid <= ack_have;

      drain_model_errors();
      if (cycle > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
        finish_bench();
      end
    end
  end

  // ==========================================================================
  // Register ring master
  // ==========================================================================

  bit          rr_busy;
  bit          rr_waiting;
  bit          rr_got;
  logic [63:0] rr_answer;
  realtime     rr_answer_time;

  // Before the ring's first reset its flops hold their power-up values
  // (random or all ones in gate simulation). The node takes its reset values
  // only at the third rr_clk edge after rr_rst_n falls, and until then it
  // can still send a power-up answer, so beats are judged from the fourth
  // edge on.
  bit          rr_reset_done;
  int          rr_reset_edges;

  always @(posedge rr_clk) begin
    rr_low = rr_rst_n ? 0 : rr_low + 1;
    if (rr_low > 3 && rr_out_valid)
      fail("rr_out_valid high while rr_rst_n is held low");
    if (rr_out_valid && rr_reset_done) begin
      if (rr_waiting && !rr_got) begin
        rr_got         = 1;
        rr_answer      = rr_out_data;
        rr_answer_time = $realtime;
      end
      else
        fail($sformatf("register ring beat %016h with no request outstanding", rr_out_data));
    end
    if (!rr_reset_done && (rr_reset_edges > 0 || !rr_rst_n))
      rr_reset_edges++;
    if (rr_reset_edges == 3)
      rr_reset_done = 1;
  end

  // One beat on rr_in, at once or after the next rr_clk edge. Returns the
  // answer and its delay in rr_clk cycles from the edge that took the beat.
  task automatic rr_request(input logic [63:0] beat, input int timeout, input bit at_once, output bit answered,
                            output logic [63:0] answer, output int delay);
    realtime sent;
    while (rr_busy)
      @(posedge rr_clk);
    rr_busy = 1;
    if (!at_once)
      @(posedge rr_clk);
    // Drive 1 ns after the edge. Verilator resumes a task after an edge in
    // the same step as the design's registers, so a change made at the edge
    // itself can reach them a cycle early.
    #1;
    rr_got      = 0;
    rr_waiting  = 1;
    rr_in_valid <= 1'b1;
    rr_in_data  <= beat;
    @(posedge rr_clk);
    sent = $realtime;
    #1;
    rr_in_valid <= 1'b0;
    rr_in_data  <= {$urandom, $urandom};
    for (int i = 0; i < timeout; i++) begin
      @(negedge rr_clk);
      if (rr_got)
        break;
      @(posedge rr_clk);
    end
    answered   = rr_got;
    answer     = rr_answer;
    delay      = int'((rr_answer_time - sent) / (2.0 * RR_HALF_PERIOD) + 0.01);
    rr_waiting = 0;
    rr_busy    = 0;
  endtask

  task automatic reg_access(input bit [1:0] op, input bit [21:0] address, input logic [31:0] data, input bit at_once,
                            output bit answered, output bit [1:0] status, output logic [31:0] value);
    logic [63:0] answer;
    int          delay;
    rr_request(rr_beat(op, 0, RR_PENDING, address, data), 200, at_once, answered, answer, delay);
    status = answer[55:54];
    value  = answer[31:0];
    if (answered && (answer[63:62] != op || answer[61:56] != 0 || answer[53:32] != address || status == RR_PENDING))
      fail($sformatf("register ring answer %016h does not match request op %0d address %06h", answer, op, address));
  endtask

  task automatic reg_write(input bit [21:0] address, input logic [31:0] data);
    bit          answered;
    bit [1:0]    status;
    logic [31:0] value;
    reg_access(RR_WRITE, address, data, 0, answered, status, value);
    if (!answered || status != RR_OK)
      fail($sformatf("write %06h = %08h: answered %0b status %0d", address, data, answered, status));
  endtask

  task automatic reg_read(input bit [21:0] address, output logic [31:0] value);
    bit       answered;
    bit [1:0] status;
    reg_access(RR_READ, address, 32'd0, 0, answered, status, value);
    if (!answered || status != RR_OK)
      fail($sformatf("read %06h: answered %0b status %0d", address, answered, status));
  endtask

  task automatic check_reg(input bit [21:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string name);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h (mask %08h)", name, value, expected, mask));
  endtask

  task automatic check_counters();
    check_reg(REG_ACK_IGNORED,     model.ack_ignored,     '1, "ACK_IGNORED");
    check_reg(REG_ACK_BEYOND_HEAD, model.ack_beyond_head, '1, "ACK_BEYOND_HEAD");
    check_reg(REG_ACK_DISCARDED,   model.ack_discarded,   '1, "ACK_DISCARDED");
    check_reg(REG_LAP_DROPS,       model.lap_drops,       '1, "LAP_DROPS");
    check_reg(REG_PROTOCOL_ERRORS, model.protocol_errors, '1, "PROTOCOL_ERRORS");
  endtask

  // An open clears rewind_gen and the first rewind after it always steps it,
  // so rewind_gen is checked as 0 or 1 until a second rewind, which may merge.
  task automatic check_status(input int id);
    logic [31:0] expected;
    logic [31:0] mask;
    expected = model.status_word(id);
    mask     = 32'hCFFF_FFFF;
    if (model.conns[id] != null && model.conns[id].rewinds <= 1) begin
      expected[29:28] = 2'(model.conns[id].rewinds);
      mask[29:28]     = 2'b11;
    end
    check_reg(REG_CONN_STATUS + 22'(id), expected, mask, $sformatf("CONN_STATUS[%0d]", id));
  endtask

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic set_ready(input int pct);
    foreach (ready_pct[l])
      ready_pct[l] = pct;
  endtask

  // Exactly count beats in messages of length beats
  task automatic send_beats(input int count, input int length);
    message_length = length;
    ingress_quota  = count;
    ingress_pct    = 100;
    ingress_on     = 1;
    while (ingress_quota != 0 || ingress_have)
      @(posedge clk);
    ingress_on    = 0;
    ingress_quota = -1;
  endtask

  task automatic run_ingress(input int pct, input int length);
    message_length = length;
    ingress_quota  = -1;
    ingress_pct    = pct;
    ingress_on     = 1;
  endtask

  task automatic stop_ingress();
    ingress_on = 0;
    while (ingress_have)
      @(posedge clk);
  endtask

  task automatic wait_acks();
    while (ack_queue.size() > 0 || ack_have)
      @(posedge clk);
  endtask

  task automatic conn_open(input int id, input logic [31:0] iss, input int window, output tfe_conn conn);
    reg_write(REG_OPEN_SEQ, iss);
    model.open_seq = iss;
    reg_write(REG_OPEN_WND, 32'(window));
    model.open_wnd = window;
    conn = model.open(id, cycle);
    reg_write(REG_CONN_CMD, 32'h100 | 32'(id));
    conn.answer_cycle = cycle;
    model.release_holds(id, cycle);
  endtask

  // Open with ingress idle, then one message of four beats that it starts on
  task automatic conn_open_here(input int id, input logic [31:0] iss, input int window, output tfe_conn conn);
    conn_open(id, iss, window, conn);
    send_beats(4, 4);
  endtask

  task automatic conn_close(input int id);
    reg_write(REG_CONN_CMD, 32'(id));
    model.close(id, cycle);
  endtask

  task automatic set_mss(input int words);
    model.set_mss(words);
    reg_write(REG_CTRL, 32'(words));
  endtask

  function bit lanes_idle();
    foreach (eg_valid[l])
      if (eg_valid[l] || model.lanes[l].in_segment)
        return 0;
    return 1;
  endfunction

  // Every live connection listed has sent all it may, and the lanes are empty
  // Words a connection may still send, counted from una, because after a
  // rewind it sends again from una
  function int drain_work(tfe_conn conn);
    int reach;
    if (!model.live(conn) || conn.base_abs < 0)
      return 0;
    reach = model.head_words() - (conn.base_abs - model.epoch_base);
    if (conn.limit < reach)
      reach = conn.limit;
    if (reach < conn.una)
      return 0;
    return reach - conn.una;
  endfunction

  // The time allowed is at least the drain at full rate plus 10% and 200
  // cycles: four beats a cycle in all, one beat a cycle for each connection.
  task automatic wait_drained(input int ids[$], input int timeout, input string what);
    int left;
    int quiet;
    int total;
    int largest;
    int floor_cycles;
    quiet   = 0;
    total   = 0;
    largest = 0;
    foreach (ids[k])
      if (model.conns[ids[k]] != null) begin
        left   = drain_work(model.conns[ids[k]]);
        total += left;
        if (left > largest)
          largest = left;
      end
    floor_cycles = (total + 3) / NUM_LANES;
    if (largest > floor_cycles)
      floor_cycles = largest;
    floor_cycles = floor_cycles + floor_cycles / 10 + 200;
    if (timeout < floor_cycles)
      timeout = floor_cycles;
    for (int i = 0; i < timeout; i++) begin
      @(posedge clk);
      left = 0;
      foreach (ids[k])
        if (model.conns[ids[k]] != null)
          left += model.backlog(model.conns[ids[k]]);
      quiet = (left == 0 && lanes_idle() && !ack_have) ? quiet + 1 : 0;
      if (quiet >= 40)
        return;
    end
    foreach (ids[k])
      if (model.conns[ids[k]] != null && model.backlog(model.conns[ids[k]]) != 0)
        fail($sformatf("%s: connection %0d still has %0d words to send (delivered %0d, una %0d, limit %0d)", what,
                       ids[k], model.backlog(model.conns[ids[k]]), model.conns[ids[k]].delivered,
                       model.conns[ids[k]].una, model.conns[ids[k]].limit));
    if (!lanes_idle())
      fail($sformatf("%s: lanes not idle", what));
  endtask

  task automatic core_reset_pulse(input real width);
    auto_ack_on = 0;
    ack_queue.delete();
    @(posedge clk);
    #(0.37 * period_ns);
    rst_n = 0;
    #(width);
    rst_n = 1;
    for (int i = 0; i < 40 && (core_reset_event || !in_ready); i++)
      @(posedge clk);
    if (core_reset_event || !in_ready)
      fail("core did not leave reset");
    wait_cycles(4);
    // A request served up to 4 rr_clk cycles after rst_n rises may be
    // answered ERROR, so the ring master waits that long.
    repeat (5)
      @(posedge rr_clk);
  endtask

  task automatic clean_start();
    stop_ingress();
    core_reset_pulse(20.0);
    set_ready(100);
    auto_conns.delete();
    auto_shift = 0;
    auto_field = 16'hFFFF;
  endtask

  function void print_conn(tfe_conn conn);
    $display("  conn %0d: base %0d una %0d limit %0d delivered %0d segments %0d aborts %0d restarts %0d dropped %0b %s",
             conn.id, conn.base_abs, conn.una, conn.limit, conn.delivered, conn.segments, conn.aborts, conn.restarts,
             conn.dropped, conn.drop_reason);
  endfunction

  // ==========================================================================
  // Run: powerup
  // ==========================================================================

  // The state macros have no reset, so a connection that has not been opened
  // since power-up holds whatever its state word powered up with. This run
  // is started with every variable and memory at all ones
  // (+verilator+rand+reset+1): each acknowledge state word then reads a
  // duplicate count of 3. Events for connections never opened are
  // discarded, and each open, whose close first reads that word, sets the
  // whole state; traffic then runs as from a clean start.
  task automatic test_powerup();
    int      ids[$];
    tfe_conn conns[4];

    // events for connections never opened, of both state macro halves
    ack_queue.push_back(ack_event(EVENT_ACK, 7, 0, 16'hFFFF, 32'h0000_1000));
    ack_queue.push_back(ack_event(EVENT_TIMEOUT, 130, 0, 16'hFFFF, 32'h0000_1000));
    ack_queue.push_back(ack_event(EVENT_ACK, 131, 15, 16'h0001, 32'hFFFF_FFFF));
    wait_acks();
    wait_cycles(20);
    check_counters();

    // opens of one-word windows, then traffic and duplicate acknowledgments
    ids = '{44, 45, 200, 255};
    set_ready(100);
    foreach (ids[i])
      conn_open_here(ids[i], 32'h0000_1000 + 32'(i) * 32'h0100_0000, 1, conns[i]);
    foreach (ids[i])
      check_status(ids[i]);
    run_ingress(100, 0);
    wait_cycles(300);
    foreach (ids[i])
      ack_queue.push_back(ack_event(EVENT_ACK, ids[i], 0, 16'hFFFF, conns[i].seq_of(0)));
    auto_conns  = ids;
    auto_ack_on = 1;
    wait_cycles(1200);
    stop_ingress();
    wait_drained(ids, 4000, "power-up drain");
    auto_ack_on = 0;
    wait_cycles(20);
    foreach (ids[i]) begin
      print_conn(conns[i]);
      if (conns[i].dropped || conns[i].aborts != 0)
        fail($sformatf("connection %0d dropped or aborted after its first open", ids[i]));
      check_status(ids[i]);
    end
    check_counters();
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  // Four even connections, so every acknowledgment hits the same parity of
  // the state macros while all four lanes stream.
  task automatic test_workload();
    int          ids[$];
    tfe_conn     conns[4];
    longint      start_cycle;
    longint      start_beats;
    longint      start_ingress;
    longint      start_acks;
    longint      span;
    real         egress_rate;
    real         ingress_rate;
    real         ack_rate;
    logic [31:0] iss[4];

    ids = '{0, 2, 4, 6};
    iss = '{32'h0000_0000, 32'h2000_0010, 32'h7FFF_F000, 32'hFFFF_F800};
    set_ready(100);
    foreach (ids[i])
      conn_open_here(ids[i], iss[i], 0, conns[i]);

    // backlog, then windows
    run_ingress(100, 0);
    wait_cycles(1500);
    foreach (ids[i])
      ack_queue.push_back(ack_event(EVENT_ACK, ids[i], 0, 16'hFFFF, conns[i].seq_of(0)));
    auto_conns = ids;
    auto_shift = 0;
    auto_field = 16'hFFFF;
    auto_ack_on = 1;
    wait_cycles(600);

    // steady window
    start_cycle   = cycle;
    start_beats   = data_beats;
    start_ingress = ingress_beats;
    start_acks    = acks_accepted;
    wait_cycles(6000);
    span          = cycle - start_cycle;
    egress_rate   = real'(data_beats - start_beats) / real'(span);
    ingress_rate  = real'(ingress_beats - start_ingress) / real'(span);
    ack_rate      = real'(acks_accepted - start_acks) / real'(span);
    $display("FIGURE egress_beats_per_cycle %0.4f", egress_rate);
    $display("FIGURE ingress_beats_per_cycle %0.4f", ingress_rate);
    $display("FIGURE acks_per_cycle %0.4f", ack_rate);
    $display("FIGURE cycles %0d", span);
    $display("steady window: %0d cycles, %0.1f ns to %0.1f ns", span, start_cycle * period_ns, cycle * period_ns);
    if (egress_rate < 3.9)
      fail($sformatf("egress %0.4f beats per cycle, goal 3.9", egress_rate));
    if (ingress_rate < 0.999)
      fail($sformatf("ingress %0.4f beats per cycle, goal 0.999", ingress_rate));
    if (ack_rate < 0.999)
      fail($sformatf("acknowledgments %0.4f per cycle, goal 0.999", ack_rate));

    // drain and settle
    stop_ingress();
    wait_drained(ids, 6000, "workload drain");
    auto_ack_on = 0;
    wait_cycles(50);
    foreach (conns[i]) begin
      print_conn(conns[i]);
      if (conns[i].dropped || conns[i].aborts != 0 || conns[i].restarts != 0)
        fail($sformatf("connection %0d dropped, aborted or rewound in the workload", ids[i]));
      check_status(ids[i]);
    end
    check_counters();
    check_reg(REG_HEAD, model.head_words() % model.ring_words, 32'h1FFF, "HEAD");
  endtask

  // ==========================================================================
  // Run: bank latency
  // ==========================================================================

  // One connection in each of the sixteen groups of the pick's round robin,
  // each opened on its own one-word message and stopped by a window of zero.
  // Step s opens one word of connection s mod 16, so the first two words of
  // the sixteen connections cover every bank twice. The others stay blocked
  // throughout, as the fixed depth requires.
  task automatic test_bank_latency();
    tfe_conn conns[16];
    int      ids[16];
    int      latency[int];
    int      worst;
    int      best;
    int      bank;
    int      measured;
    int      beats_seen;
    int      steps;
    int      pick;
    int      id;
    int      word;

    set_ready(100);
    foreach (ids[k]) begin
      ids[k] = 1 + 16 * k;
      conn_open(ids[k], 32'h0001_0000 + 32'(k) * 32'h0010_0000, 0, conns[k]);
      send_beats(1, 1);
    end
    steps = 2 * num_banks;
    send_beats(steps + 12, 4);
    wait_cycles(100);
    worst = 0;
    best  = 1000;
    for (int step = 0; step < steps; step++) begin
      pick       = step % 16;
      id         = ids[pick];
      word       = step / 16;
      beats_seen = conns[pick].beats;
      ack_queue.push_back(ack_event(EVENT_ACK, id, 0, 16, conns[pick].seq_of(word)));
      for (int i = 0; i < 300 && conns[pick].beats == beats_seen; i++)
        @(posedge clk);
      if (conns[pick].beats == beats_seen) begin
        fail($sformatf("no beat for word %0d of connection %0d after its window opened", word, id));
        break;
      end
      if (segment_word[id] != word)
        fail($sformatf("bank latency step sent word %0d of connection %0d, expected %0d", segment_word[id], id,
                       word));
      bank     = model.ring_word(conns[pick].base_abs + word) % num_banks;
      measured = int'(segment_cycle[id] - last_ack_cycle) - ACK_TO_ISSUE_CYCLES;
      $display("bank %2d word %4d connection %3d: acknowledgment to beat %0d cycles, issue to beat %0d", bank,
               model.ring_word(conns[pick].base_abs + word), id, measured + ACK_TO_ISSUE_CYCLES, measured);
      if (latency.exists(bank) && latency[bank] != measured)
        fail($sformatf("bank %0d latency %0d, earlier %0d: not fixed", bank, measured, latency[bank]));
      latency[bank] = measured;
      if (measured > worst)
        worst = measured;
      if (measured < best)
        best = measured;
      wait_cycles(30);
    end
    if (latency.num() != num_banks)
      fail($sformatf("measured %0d of %0d banks", latency.num(), num_banks));
    $display("bank latency: best %0d, worst %0d cycles over %0d banks", best, worst, latency.num());
    $display("FIGURE bank_latency_cycles %0d", worst);
    if (worst > BANK_LATENCY_LIMIT)
      fail($sformatf("bank latency %0d cycles, limit %0d", worst, BANK_LATENCY_LIMIT));
    if (best != worst)
      fail($sformatf("bank latency varies from %0d to %0d cycles without contention", best, worst));
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  task automatic start_traffic(input int ids[$], input logic [31:0] iss_base);
    tfe_conn conn;
    foreach (ids[i])
      conn_open_here(ids[i], iss_base + 32'(i) * 32'h0100_0000, 4095, conn);
    auto_conns  = ids;
    auto_ack_on = 1;
    run_ingress(100, 0);
  endtask

  // A write in flight when one reset pulses: answered at most once, and an
  // answer of ERROR means the write did not happen after the reset.
  task automatic core_pulse_in_request(input real width, input int id);
    bit          answered;
    bit [1:0]    status;
    logic [31:0] value;
    tfe_conn     conn;

    reg_write(REG_OPEN_SEQ, 32'h5000_0000 + 32'(id));
    reg_write(REG_OPEN_WND, 32'd4095);
    model.open_seq = 32'h5000_0000 + 32'(id);
    model.open_wnd = 4095;
    conn = model.open(id, cycle);
    fork
      reg_access(RR_WRITE, REG_CONN_CMD, 32'h100 | 32'(id), 0, answered, status, value);
      begin
        @(posedge rr_clk);
        @(posedge rr_clk);
        #(2.3);
        rst_n = 0;
        #(width);
        rst_n = 1;
      end
    join
    wait_cycles(20);
    if (!answered)
      fail($sformatf("request cut by a %0.1f ns core reset got no answer", width));
    reg_read(REG_CONN_STATUS + 22'(id), value);
    $display("core reset pulse %0.1f ns in a request: status %0d, connection %0s", width, status,
             value[31] ? "open" : "closed");
    if (status == RR_ERROR && value[31])
      fail($sformatf("open of %0d answered ERROR but took effect", id));
    if (value[31]) begin
      conn = model.open(id, cycle);
      model.release_holds(id, cycle);
      conn.relaxed_start = 1;
      conn.start_low     = model.epoch_base;
    end
    else if (model.conns[id] != null)
      model.close(id, cycle);
  endtask

  task automatic ring_pulse_in_request(input real width, input int id);
    bit          answered;
    bit [1:0]    status;
    logic [31:0] value;
    tfe_conn     conn;

    reg_write(REG_OPEN_SEQ, 32'h6000_0000 + 32'(id));
    reg_write(REG_OPEN_WND, 32'd4095);
    model.open_seq = 32'h6000_0000 + 32'(id);
    model.open_wnd = 4095;
    conn = model.open(id, cycle);
    fork
      reg_access(RR_WRITE, REG_CONN_CMD, 32'h100 | 32'(id), 0, answered, status, value);
      begin
        @(posedge rr_clk);
        @(posedge rr_clk);
        #(1.7);
        rr_rst_n = 0;
        #(width);
        rr_rst_n = 1;
      end
    join
    conn.answer_cycle = cycle;
    wait_cycles(100);
    reg_read(REG_CONN_STATUS + 22'(id), value);
    $display("ring reset pulse %0.1f ns in a request: answered %0b status %0d, connection %0s", width, answered,
             status, value[31] ? "open" : "closed");
    if (answered && status == RR_OK && !value[31])
      fail($sformatf("open of %0d answered OK but did not take effect", id));
    if (answered && status != RR_OK && value[31])
      fail($sformatf("open of %0d answered %0d but took effect", id, status));
    if (!value[31]) begin
      if (conn.beats != 0)
        fail($sformatf("connection %0d reads closed but sent %0d beats", id, conn.beats));
      model.close(id, cycle);
    end
    else
      conn.relaxed_start = 1;
  endtask

  // A write of CTRL in the first rr_clk cycle after a reset ends takes
  // effect exactly when it is answered OK.
  task automatic first_cycle_write(input logic [31:0] old_value, input logic [31:0] new_value, input bit ring,
                                   input string what);
    bit          answered;
    bit [1:0]    status;
    logic [31:0] value;
    reg_access(RR_WRITE, REG_CTRL, new_value, 1, answered, status, value);
    wait_cycles(10);
    reg_read(REG_CTRL, value);
    $display("%s: first-cycle write answered %0b status %0d, CTRL reads %0d", what, answered, status, value[6:0]);
    if (!ring && !answered)
      fail($sformatf("%s: first-cycle request got no answer", what));
    if (answered && status == RR_OK && value[6:0] != new_value[6:0])
      fail($sformatf("%s: write answered OK but CTRL reads %0d", what, value[6:0]));
    if ((!answered || status != RR_OK) && value[6:0] != old_value[6:0])
      fail($sformatf("%s: write not completed but CTRL reads %0d", what, value[6:0]));
    if (answered && status == RR_OK)
      model.set_mss(int'(new_value[6:0]));
  endtask

  task automatic test_resets();
    int          ids[$];
    bit          answered;
    bit [1:0]    status;
    logic [31:0] value;
    logic [63:0] answer;
    int          delay;
    longint      beats_before;
    tfe_conn     conn;

    ids = '{1, 3};
    set_ready(80);
    start_traffic(ids, 32'h1000_0000);
    wait_cycles(700);

    // core reset alone, mid-traffic, ingress and an acknowledgment offered throughout
    auto_ack_on = 0;
    ack_queue.push_back(ack_event(EVENT_ACK, 3, 0, 16'hFFFF, model.conns[3].seq_of(model.conns[3].delivered)));
    @(posedge clk);
    #(0.41 * period_ns);
    rst_n = 0;
    wait_cycles(60);
    reg_access(RR_READ, REG_HEAD, 32'd0, 0, answered, status, value);
    if (!answered || status != RR_ERROR)
      fail($sformatf("core register read in core reset: answered %0b status %0d, expected ERROR", answered, status));
    fork
      first_cycle_write(32'd91, 32'd50, 0, "core reset end");
      begin
        #(0.2);
        rst_n = 1;
      end
    join
    wait_cycles(200);
    stop_ingress();
    wait_cycles(30);
    check_reg(REG_HEAD, model.head_words() % model.ring_words, 32'h1FFF, "HEAD after core reset");
    check_reg(REG_OPEN_SEQ, 32'd0, '1, "OPEN_SEQ after core reset");
    check_counters();
    check_reg(REG_CONN_STATUS + 22'd1, 32'd0, 32'hC000_0000, "CONN_STATUS[1] after core reset");
    if (core_resets_applied != 1)
      fail($sformatf("%0d core resets seen at in_ready, expected 1", core_resets_applied));

    // ring reset alone, mid-traffic and mid-request
    set_mss(60);
    start_traffic(ids, 32'h2000_0000);
    wait_cycles(400);
    fork
      reg_access(RR_READ, REG_CONN_STATUS + 22'd1, 32'd0, 0, answered, status, value);
      begin
        @(posedge rr_clk);
        @(posedge rr_clk);
        #(1.1);
        rr_rst_n = 0;
      end
    join
    $display("ring reset in a read: answered %0b status %0d", answered, status);
    if (answered && status != RR_OK)
      fail($sformatf("read cut by a ring reset answered with status %0d", status));
    beats_before = data_beats;
    reg_access(RR_READ, REG_ID, 32'd0, 0, answered, status, value);
    if (answered)
      fail("request answered while the ring is held in reset");
    wait_cycles(200);
    if (data_beats - beats_before < 200)
      fail($sformatf("egress moved only %0d beats while the ring was in reset", data_beats - beats_before));
    fork
      first_cycle_write(32'd60, 32'd70, 1, "ring reset end");
      begin
        #(0.2);
        rr_rst_n = 1;
      end
    join
    if (model.mss_words == 60)
      check_reg(REG_CTRL, 32'd60, 32'h7F, "CTRL kept through a ring reset");
    model.settle_mss();
    check_reg(REG_OPEN_SEQ, 32'h2100_0000, '1, "OPEN_SEQ kept through a ring reset");
    check_reg(REG_ID, {16'h7FE0, 8'(num_banks), 8'h01}, '1, "ID after a ring reset");

    // short pulses in mid-request, then an access in the first cycle after each
    for (int width = 1; width <= 3; width++) begin
      core_pulse_in_request(real'(width), 20 + width);
      fork
        first_cycle_write(32'd91, 32'(10 + width), 0, $sformatf("%0d ns core pulse end", width));
        begin
          #(0.3);
          rst_n = 0;
          #(real'(width));
          rst_n = 1;
        end
      join
      wait_cycles(20);
      ring_pulse_in_request(real'(width), 30 + width);
      fork
        first_cycle_write(32'(model.mss_words), 32'(40 + width), 1, $sformatf("%0d ns ring pulse end", width));
        begin
          #(0.3);
          rr_rst_n = 0;
          #(real'(width));
          rr_rst_n = 1;
        end
      join
      wait_cycles(20);
    end

    answers_pass_node();
    ring_reset_in_test_mode();

    // ring reset while a request passes the node
    rr_request(rr_beat(RR_READ, 1, RR_PENDING, 22'h00ABC, 32'h1234_5678), 20, 0, answered, answer, delay);
    if (!answered || answer != rr_beat(RR_READ, 0, RR_PENDING, 22'h00ABC, 32'h1234_5678) || delay != 1)
      fail($sformatf("pass-through beat: answered %0b beat %016h after %0d cycles", answered, answer, delay));
    rr_request(rr_beat(RR_WRITE, 0, RR_OK, 22'h00123, 32'hCAFE_0001), 20, 0, answered, answer, delay);
    if (!answered || answer != rr_beat(RR_WRITE, 0, RR_OK, 22'h00123, 32'hCAFE_0001) || delay != 1)
      fail($sformatf("served beat pass-through: answered %0b beat %016h after %0d cycles", answered, answer, delay));
    fork
      rr_request(rr_beat(RR_WRITE, 1, RR_PENDING, 22'h00456, 32'hBEEF_0002), 20, 0, answered, answer, delay);
      begin
        @(posedge rr_clk);
        @(posedge rr_clk);
        #(0.9);
        rr_rst_n = 0;
      end
    join
    if (answered && answer != rr_beat(RR_WRITE, 0, RR_PENDING, 22'h00456, 32'hBEEF_0002))
      fail($sformatf("beat cut by a ring reset came out as %016h", answer));
    wait_cycles(30);
    fork
      begin
        reg_access(RR_READ, REG_ID, 32'd0, 1, answered, status, value);
        if (answered && (status != RR_OK || value != {16'h7FE0, 8'(num_banks), 8'h01}))
          fail($sformatf("first request after a ring reset: status %0d value %08h", status, value));
      end
      begin
        #(0.2);
        rr_rst_n = 1;
      end
    join
    check_reg(REG_ID, {16'h7FE0, 8'(num_banks), 8'h01}, '1, "ID after a cut pass-through");

    // traffic still consistent
    stop_ingress();
    set_mss(91);
    model.settle_mss();
    wait_cycles(50);
    ids = '{1, 3, 21, 22, 23, 31, 32, 33};
    foreach (ids[i])
      if (model.conns[ids[i]] != null)
        model.close(ids[i], cycle);
    core_reset_pulse(5.0);
    set_ready(90);
    ids = '{5, 7};
    start_traffic(ids, 32'h3000_0000);
    wait_cycles(500);
    stop_ingress();
    wait_drained(ids, 3000, "after resets");
    auto_ack_on = 0;
    wait_cycles(20);
    check_counters();

    ring_reset_at_handover();
  endtask

  // With scan_mode high and scan_en low each reset bypasses its synchronizer
  // and follows its port, so the ring node serves requests again after a
  // ring reset.
  task automatic ring_reset_in_test_mode();
    bit          answered;
    bit [1:0]    status;
    logic [31:0] value;

    scan_mode = 1'b1;
    wait_cycles(20);
    rr_rst_n = 0;
    repeat (3)
      @(posedge rr_clk);
    rr_rst_n = 1;
    repeat (12)
      @(posedge rr_clk);
    reg_access(RR_READ, REG_ID, 32'd0, 1, answered, status, value);
    if (!answered || status != RR_OK || value != {16'h7FE0, 8'(num_banks), 8'h01})
      fail($sformatf("ID read in test mode after a ring reset: answered %0b status %0d value %08h", answered, status,
                     value));
    scan_mode = 1'b0;
    wait_cycles(20);
  endtask

  // An answer passing the node keeps its hop count, whatever the count, and
  // only a request loses one hop.
  task automatic answers_pass_node();
    int          hops[4] = '{1, 2, 33, 63};
    bit          answered;
    logic [63:0] beat;
    logic [63:0] answer;
    int          delay;

    foreach (hops[i]) begin
      for (int status = RR_OK; status <= RR_BAD_ADDRESS; status++) begin
        beat = rr_beat(RR_READ, hops[i], 2'(status), 22'h20A47A, 32'h7901_036B);
        rr_request(beat, 20, 0, answered, answer, delay);
        if (!answered || answer != beat || delay != 1)
          fail($sformatf("passing answer %016h: answered %0b beat %016h after %0d cycles", beat, answered, answer,
                         delay));
      end
    end
    beat = rr_beat(RR_WRITE, 63, RR_PENDING, 22'h20A47A, 32'h7901_036B);
    rr_request(beat, 20, 0, answered, answer, delay);
    beat[61:56] = 6'd62;
    if (!answered || answer != beat || delay != 1)
      fail($sformatf("passing request: answered %0b beat %016h after %0d cycles, expected %016h", answered, answer,
                     delay, beat));
  endtask

  // A CONN_CMD write waits in the core behind a pending open while a ring
  // reset begins. The message start that ends the pending open is stepped
  // one cycle at a time across the reset reaching the node, so the command
  // is handed over before, at or after it. Whether the command takes effect
  // is free, but no other connection may change, so connection 0 stays open.
  task automatic ring_reset_at_handover();
    bit          answered;
    bit [1:0]    status;
    logic [31:0] value;
    logic [31:0] handed;
    tfe_conn     conn;
    tfe_conn     pending;

    for (int offset = -5; offset <= 4; offset++) begin
      clean_start();
      conn_open_here(0, 32'h0D00_0000, 0, conn);
      conn_open(40, 32'h0D10_0000, 0, pending);
      fork
        ring_access(RR_WRITE, REG_CONN_CMD, 32'h100 | 32'd41, 0, answered, status, value);
        begin
          // the request leaves the master at the second edge
          repeat (4)
            @(posedge rr_clk);
          #(1.0);
          rr_rst_n = 0;

          // the node's flops reset at the third edge, 29 ns later
          #(29.0 + real'(offset));
          send_beats(1, 1);
          #(20.0);
          rr_rst_n = 1;
        end
      join
      settle_after_reset();
      reg_read(REG_PENDING, handed);
      reg_read(REG_CONN_STATUS + 22'd0, value);
      $display("ring reset at handover, message start offset %0d: open of 41 %0s, connection 0 status %08h", offset,
               handed[0] ? "handed over" : "lost", value);
      if (value[31:30] != 2'b10)
        fail($sformatf("connection 0 reads %08h after a ring reset met a command at offset %0d", value, offset));
    end
  endtask

  // ==========================================================================
  // Run: order and windows (R2, R4)
  // ==========================================================================

  task automatic test_order();
    int      ids[$];
    tfe_conn conn;
    tfe_conn a;
    tfe_conn b;

    // long backpressure on single lanes and groups of lanes
    ids = '{8, 9, 10, 11, 12, 13, 14, 15};
    set_ready(70);
    foreach (ids[i])
      conn_open_here(ids[i], 32'h0800_0000 * (i + 1), 4095, conn);
    auto_conns  = ids;
    auto_ack_on = 1;
    run_ingress(100, 0);
    wait_cycles(1200);
    ready_pct[0] = 0;
    wait_cycles(400);
    ready_pct[0] = 70;
    ready_pct[1] = 0;
    ready_pct[2] = 0;
    ready_pct[3] = 0;
    wait_cycles(300);
    set_ready(40);
    wait_cycles(800);
    ready_pct[2] = 0;
    wait_cycles(300);
    stop_ingress();
    set_ready(100);
    wait_drained(ids, 4000, "backpressure drain");
    auto_ack_on = 0;
    wait_cycles(20);
    foreach (ids[i]) begin
      conn = model.conns[ids[i]];
      if (conn.dropped || conn.aborts != 0 || conn.restarts != 0)
        fail($sformatf("connection %0d dropped, aborted or rewound under backpressure", ids[i]));
      check_status(ids[i]);
    end
    check_counters();

    // two window shifts
    clean_start();
    conn_open_here(20, 32'h4000_0000, 0, a);
    conn_open_here(21, 32'h4100_0000, 0, b);
    send_beats(200, 0);
    ack_queue.push_back(ack_event(EVENT_ACK, 20, 7, 3, a.seq_of(0)));
    ack_queue.push_back(ack_event(EVENT_ACK, 21, 9, 3, b.seq_of(0)));
    wait_cycles(400);
    if (a.delivered != 24 || b.delivered != 96)
      fail($sformatf("windows of shift 7 and 9: sent %0d and %0d words, expected 24 and 96", a.delivered,
                     b.delivered));
    ack_queue.push_back(ack_event(EVENT_ACK, 20, 7, 1, a.seq_of(10)));
    ack_queue.push_back(ack_event(EVENT_ACK, 21, 9, 1, b.seq_of(96)));
    wait_cycles(400);
    if (a.delivered != 24 || b.delivered != 128)
      fail($sformatf("window updates: sent %0d and %0d words, expected 24 and 128", a.delivered, b.delivered));
    check_status(20);
    check_status(21);
    ack_queue.push_back(ack_event(EVENT_ACK, 21, 15, 16'hFFFF, b.seq_of(128)));
    wait_cycles(400);
    if (b.wnd != model.ring_words || model.backlog(b) != 0)
      fail($sformatf("clamped window: window %0d, %0d words left", b.wnd, model.backlog(b)));
    check_status(21);
    print_conn(a);
    print_conn(b);

    group_members();
  endtask

  // Every member of group 10 is backlogged at once, so each pick sets the
  // pick mask of its own connection while the other fifteen compete. A pick
  // that masks a neighbour instead leaves that neighbour unpicked for good.
  task automatic group_members();
    int      ids[$];
    tfe_conn conn;

    clean_start();
    for (int id = 160; id < 176; id++) begin
      conn_open_here(id, 32'hA000_0000 + (32'(id) << 16), 4095, conn);
      ids.push_back(id);
    end
    send_beats(160, 0);
    wait_drained(ids, 1500, "group 10 drain");
    foreach (ids[i]) begin
      conn = model.conns[ids[i]];
      if (conn.dropped || conn.aborts != 0 || conn.restarts != 0)
        fail($sformatf("connection %0d dropped, aborted or rewound in the group drain", ids[i]));
      if (conn.delivered < 160)
        fail($sformatf("connection %0d sent %0d words of the 160 written after its open", ids[i],
                       conn.delivered));
      check_status(ids[i]);
    end
    check_counters();

    lone_connections();
  endtask

  // A connection alone in the scheduler requests again two cycles after its
  // pick, while its send state write is still in flight, so only its own
  // pick mask keeps it from a second pick of the same words. Member 0 of
  // every group is backlogged alone in turn and must send each word once.
  // Messages of four beats keep every open at a message start.
  task automatic lone_connections();
    tfe_conn conn;
    int      id;

    clean_start();
    for (int group = 0; group < 16; group++) begin
      id = group * 16;
      conn_open_here(id, 32'hB000_0000 + (32'(id) << 16), 4095, conn);
      send_beats(100, 4);
      wait_drained('{id}, 600, $sformatf("lone connection %0d drain", id));
      if (conn.dropped || conn.aborts != 0 || conn.restarts != 0)
        fail($sformatf("lone connection %0d dropped, aborted or rewound", id));
      if (conn.delivered != 104)
        fail($sformatf("lone connection %0d sent %0d words of the 104 written after its open", id, conn.delivered));
      check_status(id);
      conn_close(id);
    end
    check_counters();
  endtask

  // ==========================================================================
  // Run: lap drops (R5, C1)
  // ==========================================================================

  task automatic test_lap();
    int          ids[$];
    int          live_ids[$];
    tfe_conn     conn;
    tfe_conn     a;
    tfe_conn     b;
    tfe_conn     c;
    int          dropped_count;
    logic [31:0] value;

    // connections lapped while picked, in P1 or P2, in a slot or mid-segment
    live_ids = '{30, 31};
    set_ready(100);
    foreach (live_ids[i])
      conn_open_here(live_ids[i], 32'h3000_0000 + 32'(i) * 32'h0100_0000, 4095, conn);
    ids = '{16, 17, 18, 19, 20, 21, 22, 23};
    foreach (ids[i]) begin
      conn_open(ids[i], 32'h1600_0000 + 32'(i) * 32'h0100_0000, 4095, conn);
      send_beats(40 + 4 * i, 4);
    end
    auto_conns  = live_ids;
    auto_ack_on = 1;
    set_ready(60);
    run_ingress(100, 0);
    for (int i = 0; i < 8000; i++) begin
      @(posedge clk);
      ready_pct[3] = ((i / 150) % 2 == 1) ? 0 : 60;
      dropped_count = 0;
      foreach (ids[k])
        dropped_count += model.conns[ids[k]].dropped;
      if (dropped_count == ids.size())
        break;
    end
    wait_cycles(300);
    stop_ingress();
    set_ready(100);
    wait_drained(live_ids, 3000, "lap drain");
    auto_ack_on = 0;
    wait_cycles(30);
    foreach (ids[i]) begin
      print_conn(model.conns[ids[i]]);
      if (!model.conns[ids[i]].dropped)
        fail($sformatf("connection %0d was not lapped", ids[i]));
      check_status(ids[i]);
    end
    foreach (live_ids[i])
      if (model.conns[live_ids[i]].dropped)
        fail($sformatf("live connection %0d dropped", live_ids[i]));
    check_counters();

    // late acknowledgment of a dropped connection, then two holders of its page
    clean_start();
    conn_open_here(41, 32'h4100_0000, 4095, conn);
    conn_open_here(40, 32'h4000_0000, 4095, a);
    auto_conns  = '{41};
    auto_ack_on = 1;
    set_ready(80);
    send_beats(model.ring_words - 8, 4);
    wait_cycles(60);
    if (!a.dropped)
      fail("connection 40 not lapped when the writer entered the last page");
    ack_queue.push_back(ack_event(EVENT_ACK, 40, 0, 16'hFFFF, a.seq_of(70)));
    wait_acks();
    wait_cycles(20);
    conn_open_here(42, 32'h4200_0000, 4095, b);
    conn_open_here(43, 32'h4300_0000, 4095, c);
    auto_conns = '{41, 42};
    send_beats(300, 0);
    wait_cycles(300);
    if (c.base_abs >= 0 && model.epoch_page(c.base_abs) % model.num_pages != 0)
      fail($sformatf("connection 43 started outside page 0 (word %0d)", model.ring_word(c.base_abs)));
    if (b.una < 64)
      fail($sformatf("connection 42 did not move past page 0 (una %0d)", b.una));
    check_reg(REG_TAIL, model.tail_page % model.num_pages, 32'hFF, "TAIL while connection 43 holds page 0");
    ack_queue.push_back(ack_event(EVENT_TIMEOUT, 43, 0, 0, 32'd0));
    for (int i = 0; i < 600 && c.restarts == 0; i++)
      @(posedge clk);
    if (c.restarts == 0)
      fail("connection 43 did not retransmit from its page after a timeout");
    set_ready(100);
    wait_drained('{41, 42, 43}, 3000, "late acknowledgment drain");
    auto_ack_on = 0;
    wait_cycles(30);
    print_conn(a);
    print_conn(b);
    print_conn(c);
    check_counters();
    check_status(40);
    check_status(43);

    // pages of a queued retransmission freed and refilled
    queued_retransmission(44);

    // late acknowledgments in the cycle of the drop
    late_ack_at_drop();
  endtask

  // ==========================================================================
  // Run: configuration races (R6, C4)
  // ==========================================================================

  task automatic test_config();
    int          ids[$];
    tfe_conn     conn;
    tfe_conn     old;
    tfe_conn     holder;
    bit          answered;
    bit [1:0]    status;
    logic [31:0] value;

    // register map corners
    check_reg(REG_ID, {16'h7FE0, 8'(num_banks), 8'h01}, '1, "ID");
    check_reg(REG_CTRL, 32'd91, 32'h7F, "CTRL at reset");
    reg_access(RR_READ, 22'h000FF, 32'd0, 0, answered, status, value);
    if (!answered || status != RR_BAD_ADDRESS)
      fail($sformatf("read of 0xFF: answered %0b status %0d, expected BAD_ADDRESS", answered, status));
    reg_access(2'd3, REG_ID, 32'd0, 0, answered, status, value);
    if (!answered || status != RR_ERROR)
      fail($sformatf("reserved operation: answered %0b status %0d, expected ERROR", answered, status));
    read_only_writes();

    // close and reopen racing picks and acknowledgments
    ids = '{50, 51};
    set_ready(90);
    foreach (ids[i])
      conn_open_here(ids[i], 32'h5000_0000 + 32'(i) * 32'h0100_0000, 4095, conn);
    auto_conns  = ids;
    auto_ack_on = 1;
    run_ingress(100, 0);
    for (int round = 0; round < 4; round++) begin
      wait_cycles(150 + 37 * round);
      conn_close(50);
      wait_cycles(13 * round);
      check_reg(REG_CONN_STATUS + 22'd50, 32'd0, 32'h8000_0000, "CONN_STATUS[50] after close");
      conn_open(50, 32'h5800_0000 + 32'(round) * 32'h0010_0000, 4095, conn);
      conn.relaxed_start = 1;
      wait_cycles(100);
      conn_open(51, 32'h5900_0000 + 32'(round) * 32'h0010_0000, 4095, conn);
      conn.relaxed_start = 1;
    end

    // segment size changes in mid-traffic
    set_mss(8);
    wait_cycles(300);
    model.settle_mss();
    wait_cycles(300);
    set_mss(0);
    check_reg(REG_CTRL, 32'd0, 32'h7F, "CTRL written 0");
    wait_cycles(300);
    model.settle_mss();
    wait_cycles(200);
    set_mss(91);
    wait_cycles(200);
    stop_ingress();
    set_ready(100);
    wait_drained(ids, 4000, "close and open drain");
    auto_ack_on = 0;
    wait_cycles(30);
    foreach (ids[i]) begin
      print_conn(model.conns[ids[i]]);
      check_status(ids[i]);
    end

    // reopen after a drop while the old segment is stalled in its lane
    clean_start();
    conn_open_here(60, 32'h6000_0000, 0, old);
    send_beats(400, 0);
    ack_queue.push_back(ack_event(EVENT_ACK, 60, 0, 16'hFFFF, old.seq_of(0)));
    for (int i = 0; i < 300 && old.beats < 3; i++)
      @(posedge clk);
    set_ready(0);
    run_ingress(100, 0);
    for (int i = 0; i < 6000 && !old.dropped; i++)
      @(posedge clk);
    if (!old.dropped)
      fail("connection 60 was not lapped");
    wait_cycles(50);
    conn_open(60, 32'h6100_0000, 4095, conn);
    conn.relaxed_start = 1;
    wait_cycles(200);
    set_ready(100);
    wait_cycles(600);
    stop_ingress();
    print_conn(old);
    print_conn(conn);
    if (old.aborts == 0)
      fail("old segment of connection 60 did not end with an abort");
    if (conn.delivered == 0)
      fail("reopened connection 60 sent nothing");
    wait_drained('{60}, 3000, "reopen drain");
    check_counters();

    // reopen of a live connection while its segment is stalled in a lane and
    // an older connection still holds its pages, so only the open rule of the
    // interface keeps the old segment from running on
    clean_start();
    conn_open_here(61, 32'h6600_0000, 0, holder);
    conn_open_here(62, 32'h6200_0000, 0, old);
    send_beats(300, 0);
    ack_queue.push_back(ack_event(EVENT_ACK, 62, 0, 16'hFFFF, old.seq_of(0)));
    for (int i = 0; i < 300 && old.beats < 3; i++)
      @(posedge clk);
    set_ready(0);
    wait_cycles(50);
    conn_open(62, 32'h6300_0000, 4095, conn);
    conn.relaxed_start = 1;
    send_beats(8, 4);
    wait_cycles(200);
    check_reg(REG_PENDING, 32'd1, 32'd1, "PENDING while the old segment of connection 62 is stalled");
    set_ready(100);
    wait_cycles(100);
    send_beats(8, 4);
    wait_cycles(200);
    print_conn(old);
    print_conn(conn);
    if (old.aborts == 0)
      fail("old segment of connection 62 did not end with an abort");
    if (conn.delivered == 0)
      fail("reopened connection 62 sent nothing");
    wait_drained('{62}, 2000, "live reopen drain");
    check_counters();

    open_status_window();
    open_status_while_draining();
    closes_on_stalled_lanes();
    segment_sizes_above_reset(80);
  endtask

  // CTRL values above the reset value of 91 words are taken as written. For
  // each, 400 new words wait behind a closed window, which then opens to
  // 4,096 words, so every segment but the last has the CTRL size.
  task automatic segment_sizes_above_reset(input int id);
    tfe_conn conn;
    int      sizes[$];
    int      total;

    clean_start();
    sizes = '{92, 100, 120, 127};
    conn_open_here(id, 32'h5000_0000, 0, conn);
    foreach (sizes[k]) begin
      if (k > 0) begin
        ack_queue.push_back(ack_event(EVENT_ACK, id, 0, 0, conn.seq_of(conn.delivered)));
        wait_acks();
      end
      send_beats(400 - 4 * (k == 0), 0);
      set_mss(sizes[k]);
      model.settle_mss();
      wait_cycles(20);
      log_segments(id);
      ack_queue.push_back(ack_event(EVENT_ACK, id, 4, 4096, conn.seq_of(conn.una)));
      wait_drained('{id}, 1000, $sformatf("CTRL %0d", sizes[k]));
      segment_log_on = 0;
      $display("CTRL %0d: segments%s", sizes[k], segment_log);
      total = 0;
      foreach (segment_sizes[i]) begin
        total += segment_sizes[i];
        if (segment_sizes[i] > sizes[k] || (i < segment_sizes.size() - 1 && segment_sizes[i] != sizes[k]))
          fail($sformatf("CTRL %0d: segment %0d of %0d words", sizes[k], i, segment_sizes[i]));
      end
      if (total != 400)
        fail($sformatf("CTRL %0d: %0d words sent of the 400 waiting", sizes[k], total));
      check_reg(REG_CTRL, 32'(sizes[k]), 32'h7F, $sformatf("CTRL written %0d", sizes[k]));
    end
    check_status(id);
    check_counters();
    set_mss(91);
    model.settle_mss();
  endtask

  // A write to each read-only register, with ingress idle, is answered OK
  // with its data and leaves the register as it read before.
  task automatic read_only_writes();
    bit [21:0]   addresses[$];
    bit          answered;
    bit [1:0]    status;
    logic [31:0] value;
    logic [31:0] old_value;

    addresses = '{REG_ID, REG_HEAD, REG_TAIL, REG_PENDING, REG_ACK_IGNORED, REG_ACK_BEYOND_HEAD,
                  REG_ACK_DISCARDED, REG_LAP_DROPS, REG_PROTOCOL_ERRORS, REG_MESSAGES_IN, REG_SEGMENTS_OUT,
                  REG_CONN_STATUS, REG_CONN_STATUS + 22'd77, REG_CONN_STATUS + 22'd255};
    foreach (addresses[i]) begin
      reg_read(addresses[i], old_value);
      reg_access(RR_WRITE, addresses[i], 32'hFFFF_FFFF, 0, answered, status, value);
      if (!answered || status != RR_OK || value != 32'hFFFF_FFFF)
        fail($sformatf("write of read-only %06h: answered %0b status %0d data %08h, expected OK", addresses[i],
                       answered, status, value));
      check_reg(addresses[i], old_value, '1, $sformatf("read-only %06h after a write", addresses[i]));
    end
  endtask

  // An open that waits for a lane to drain reads as open in CONN_STATUS from
  // its answer on. Connection 91 has a segment stalled in its lane and is
  // opened again in three ways: while it is open, after a close, and by a
  // command that waits behind a pending open of connection 92 and is handed
  // over when that open takes effect, so that open's table write lands while
  // the open of 91 waits.
  task automatic open_status_while_draining();
    tfe_conn     conn;
    tfe_conn     other;
    logic [31:0] head_word;
    logic [31:0] expected;
    logic [31:0] value;
    int          window;
    int          beats_before;
    bit          stalled;

    clean_start();
    conn_open_here(91, 32'h9100_0000, 0, conn);
    send_beats(300, 4);
    for (int path = 0; path < 3; path++) begin
      // a segment of the live connection stalled in its lane
      beats_before = conn.beats;
      ack_queue.push_back(ack_event(EVENT_ACK, 91, 0, 16'hFFFF, conn.seq_of(0)));
      for (int i = 0; i < 300 && conn.beats < beats_before + 3; i++)
        @(posedge clk);
      set_ready(0);
      wait_cycles(50);
      stalled = 0;
      foreach (model.lanes[l])
        if (model.lanes[l].in_segment && model.lanes[l].conn == conn)
          stalled = 1;
      if (!stalled)
        fail($sformatf("no segment of connection 91 stalled in a lane on path %0d", path));

      window = 77 + path;
      case (path)
        0: begin
          conn_open(91, 32'h9200_0000, window, conn);
        end
        1: begin
          conn_close(91);
          conn_open(91, 32'h9300_0000, window, conn);
        end
        default: begin
          conn_open(92, 32'h9400_0000, 0, other);
          reg_write(REG_OPEN_SEQ, 32'h9500_0000);
          model.open_seq = 32'h9500_0000;
          reg_write(REG_OPEN_WND, 32'(window));
          model.open_wnd = window;
          conn = model.open(91, cycle);
          fork
            reg_write(REG_CONN_CMD, 32'h15B);
            begin
              repeat (8)
                @(posedge rr_clk);
              send_beats(4, 4);
            end
          join
          conn.answer_cycle = cycle;
          model.release_holds(91, cycle);
          check_status(92);
        end
      endcase
      conn.relaxed_start = 1;

      // the open waits for the lane, and the status shows it open
      check_reg(REG_PENDING, 32'd1, 32'd1, $sformatf("PENDING while connection 91 drains, path %0d", path));
      reg_read(REG_HEAD, head_word);
      expected = {1'b1, 1'b0, 4'd0, 13'(window), head_word[12:0]};
      reg_read(REG_CONN_STATUS + 22'd91, value);
      $display("open of connection 91 waiting for its lane, path %0d: CONN_STATUS[91] %08h", path, value);
      if (value != expected)
        fail($sformatf("CONN_STATUS[91] of an open waiting for its lane reads %08h on path %0d, expected %08h",
                       value, path, expected));

      // the lane drains, and the open takes effect at the next message
      set_ready(100);
      wait_cycles(100);
      send_beats(300, 4);
    end
    wait_drained('{91, 92}, 1000, "reopen status drain");
    check_status(91);
    check_status(92);
    check_counters();
  endtask

  // An answered open reads as open in CONN_STATUS in every cycle from its
  // answer until its table write lands (G1). The message that starts the
  // open is offered at each offset from the status read in turn, so the
  // read samples the table before the message, in each cycle of the open's
  // way through the acknowledge pipeline and after its write.
  task automatic open_status_window();
    tfe_conn     conn;
    logic [31:0] head_word;
    logic [31:0] expected;
    logic [31:0] value;
    longint      offered;
    longint      answered;
    int          id;
    int          ids[$];

    clean_start();
    for (int offset = 0; offset < 80; offset++) begin
      id = 70 + offset;
      ids.push_back(id);
      reg_read(REG_HEAD, head_word);
      conn_open(id, 32'h7000_0000 + (32'(id) << 16), 2, conn);
      expected = {1'b1, 1'b0, 4'd0, 13'd2, head_word[12:0]};
      fork
        begin
          reg_read(REG_CONN_STATUS + 22'(id), value);
          answered = cycle;
        end
        begin
          @(posedge rr_clk);
          wait_cycles(offset);
          offered = cycle;
          send_beats(4, 4);
        end
      join
      $display("- offset %0d: CONN_STATUS[%0d] %08h, answer %0d cycles after the message was offered",
               offset, id, value, answered - offered);
      if (value != expected)
        fail($sformatf("CONN_STATUS[%0d] of an answered open reads %08h at offset %0d, expected %08h",
                       id, value, offset, expected));
    end
    wait_drained(ids, 1000, "status window drain");
    check_counters();
  endtask

  // Four connections, one on each lane, are closed while every lane is
  // stalled with a segment in progress and the next one in its slot. Each
  // lane then ends its segment with an abort beat and discards the queued
  // one without any beat, which the scoreboard checks against the close. An
  // older connection holds the pages, so only the drop test cuts them.
  task automatic closes_on_stalled_lanes();
    int      ids[$];
    tfe_conn conns[4];
    tfe_conn holder;
    int      lanes_held;

    clean_start();
    conn_open_here(69, 32'h6900_0000, 0, holder);
    ids = '{70, 71, 72, 73};
    foreach (ids[i])
      conn_open_here(ids[i], 32'h7000_0000 + 32'(i) * 32'h0100_0000, 0, conns[i]);
    send_beats(600, 0);
    foreach (ids[i])
      ack_queue.push_back(ack_event(EVENT_ACK, ids[i], 0, 16'hFFFF, conns[i].seq_of(0)));
    for (int i = 0; i < 300 && (conns[0].beats < 20 || conns[1].beats < 20 || conns[2].beats < 20 ||
                                conns[3].beats < 20); i++)
      @(posedge clk);
    set_ready(0);
    wait_cycles(100);
    lanes_held = 0;
    foreach (model.lanes[l])
      if (model.lanes[l].in_segment && model.lanes[l].conn != null && model.lanes[l].conn.id inside {ids})
        lanes_held++;
    if (lanes_held != NUM_LANES)
      fail($sformatf("%0d of %0d lanes stalled inside a segment of the four connections", lanes_held, NUM_LANES));
    foreach (ids[i])
      conn_close(ids[i]);
    wait_cycles(100);
    set_ready(100);
    wait_cycles(300);
    foreach (conns[i]) begin
      print_conn(conns[i]);
      if (conns[i].aborts != 1)
        fail($sformatf("connection %0d ended %0d segments with an abort after its close, expected 1", ids[i],
                       conns[i].aborts));
    end
    if (!lanes_idle())
      fail("lanes not idle after the closes");
    check_counters();

    table_by_parity(0, 0);
  endtask

  // A late acknowledgment passes a retransmission queued behind a stalled
  // lane, and the writer then refills the freed pages (F4).
  task automatic queued_retransmission(input int id);
    tfe_conn x;
    int      target;

    clean_start();
    conn_open_here(id, 32'(id) << 24, 4095, x);
    ack_queue.push_back(ack_event(EVENT_ACK, id, 0, 16'hFFFF, x.seq_of(0)));
    run_ingress(100, 4);
    for (int i = 0; i < 1000 && x.delivered < 340; i++)
      @(posedge clk);
    ack_queue.push_back(ack_event(EVENT_ACK, id, 0, 16'hFFFF, x.seq_of(330)));
    target = model.ring_words + 8 * PAGE_WORDS;
    while (model.head_words() < target - 8)
      @(posedge clk);
    stop_ingress();
    wait_cycles(100);
    if (x.dropped)
      fail($sformatf("connection %0d dropped before its retransmission", id));
    set_ready(0);
    wait_cycles(20);
    ack_queue.push_back(ack_event(EVENT_TIMEOUT, id, 0, 0, 32'd0));
    wait_cycles(80);
    ack_queue.push_back(ack_event(EVENT_ACK, id, 0, 16'hFFFF, x.seq_of(650)));
    wait_cycles(30);
    send_beats(3 * PAGE_WORDS, 4);
    wait_cycles(30);
    set_ready(100);
    wait_cycles(400);
    print_conn(x);
    if (x.dropped)
      fail($sformatf("connection %0d dropped by a late acknowledgment", id));
    if (x.restarts == 0 && x.aborts == 0)
      fail("retransmission after the timeout neither started nor aborted");
    check_status(id);
    wait_drained('{id}, 2000, "queued retransmission");
    check_counters();
  endtask

  // ==========================================================================
  // Run: connection table sweep and ring end
  // ==========================================================================

  // Connections from every sixteenth of the table, opened while
  // acknowledgments for a closed connection arrive every cycle.
  task automatic test_sweep();
    int          ids[$];
    int          live_ids[$];
    tfe_conn     conn;
    tfe_conn     table_conns[$];
    tfe_conn     held;
    int          last_id;

    set_ready(100);

    // message starting on the last word of the ring
    send_beats(model.ring_words - 1, 1);
    if (model.head_words() % model.ring_words != model.ring_words - 1)
      fail($sformatf("head at word %0d before the ring end message", model.head_words() % model.ring_words));
    conn_open_here(250, 32'hFA00_0000, 4095, conn);
    if (conn.base_abs >= 0 && model.ring_word(conn.base_abs) != model.ring_words - 1)
      fail($sformatf("connection 250 starts at word %0d, not on the ring end", model.ring_word(conn.base_abs)));
    auto_conns  = '{250};
    auto_ack_on = 1;
    wait_drained('{250}, 1000, "ring end drain");
    check_status(250);
    auto_ack_on = 0;

    // opens across the table with stray acknowledgments
    last_id    = 255;
    stray_conn = last_id;
    for (int id = 6; id < 256; id += 16) begin
      conn_open_here(id, 32'h0100_000C + (32'(id) << 20), 4095, conn);
      ids.push_back(id);
      table_conns.push_back(conn);
    end
    stray_conn = -1;
    wait_acks();
    send_beats(64, 8);
    wait_cycles(600);

    // acknowledgment 5 bytes short of word 40, whose low bits borrow
    foreach (table_conns[i])
      ack_queue.push_back(ack_event(EVENT_ACK, ids[i], 0, 16'hFFFF, table_conns[i].seq_of(40) - 32'd5));
    wait_acks();
    wait_cycles(20);
    foreach (ids[i])
      check_status(ids[i]);

    // Each table entry one address bit away from an acknowledged
    // connection must still read closed.
    foreach (ids[i])
      for (int b = 0; b < 8; b++) begin
        int near;
        near = ids[i] ^ (1 << b);
        if (!(near inside {ids}) && near != 250)
          check_reg(REG_CONN_STATUS + 22'(near), 32'd0, 32'hFFFF_FFFF, $sformatf("CONN_STATUS of closed neighbour %0d", near));
      end
    auto_conns  = ids;
    auto_ack_on = 1;
    wait_drained(ids, 2000, "table sweep drain");
    foreach (ids[i])
      check_status(ids[i]);
    check_reg(REG_CONN_STATUS + 22'(last_id), 32'd0, 32'hFFFF_FFFF, "CONN_STATUS of the closed connection");

    // Connection 250 still holds page 0 and is lapped first. Connection 246
    // then starts in page 8, and a second ring of traffic brings the tail
    // back across the page that its lap drop cleared.
    live_ids = '{102, 118, 134};
    foreach (ids[i])
      if (!(ids[i] inside {live_ids}))
        conn_close(ids[i]);
    auto_conns = live_ids;
    send_beats(8 * PAGE_WORDS - model.head_words() % model.ring_words, 1);
    conn_open_here(246, 32'hF600_0000, 16, held);

    // The writer stops after the last word of page 6 of the next lap.
    // Connection 246 holds page 8 and is dropped only when the first word of
    // page 7 is accepted.
    send_beats(model.ring_words - PAGE_WORDS - 4, 0);
    wait_cycles(50);
    if (held.dropped || model.head_words() % model.ring_words != 7 * PAGE_WORDS)
      fail($sformatf("connection 246 dropped %0b with the head at word %0d, before the page ahead of its own",
                     held.dropped, model.head_words() % model.ring_words));
    check_status(246);
    check_reg(REG_LAP_DROPS, model.lap_drops, '1, "LAP_DROPS with the head at the page ahead of 246");
    send_beats(3 * PAGE_WORDS + 4, 0);
    wait_cycles(50);
    if (!held.dropped || !model.conns[250].dropped)
      fail("connection 246 or 250 was not lapped");
    check_status(246);
    send_beats(model.ring_words, 0);
    wait_drained(live_ids, 3000, "sweep lap drain");
    auto_ack_on = 0;
    wait_cycles(30);
    check_reg(REG_TAIL, model.tail_page % model.num_pages, 32'hFF, "TAIL a ring after the lap drop");
    foreach (live_ids[i]) begin
      print_conn(model.conns[live_ids[i]]);
      if (model.conns[live_ids[i]].dropped)
        fail($sformatf("live connection %0d dropped by the lap of connection 246", live_ids[i]));
      check_status(live_ids[i]);
    end
    check_counters();
    segment_size_rates();
    table_by_parity(1, 1);
  endtask

  // Egress of four backlogged connections of one group against the segment
  // size. The specification gives four beats per cycle from its least
  // segment size up; smaller sizes are measured and printed only.
  localparam int FOUR_BEAT_LEAST_MSS = 12;

  task automatic segment_size_rates();
    int      ids[$];
    int      sizes[$];
    tfe_conn conns[4];
    longint  start_cycle;
    longint  start_beats;
    real     rate;

    clean_start();
    ids   = '{0, 2, 4, 6};
    sizes = '{8, 9, 10, 11, 12, 16, 91};
    foreach (ids[i])
      conn_open_here(ids[i], 32'h3000_0000 + (32'(ids[i]) << 20), 0, conns[i]);
    run_ingress(100, 0);
    wait_cycles(1200);

    // The sizes only grow once windows are open, so no segment in flight
    // exceeds the size in force.
    set_mss(sizes[0]);
    model.settle_mss();
    foreach (ids[i])
      ack_queue.push_back(ack_event(EVENT_ACK, ids[i], 0, 16'hFFFF, conns[i].seq_of(0)));
    auto_conns  = ids;
    auto_ack_on = 1;
    foreach (sizes[k]) begin
      set_mss(sizes[k]);
      wait_cycles(200);
      model.settle_mss();
      start_cycle = cycle;
      start_beats = data_beats;
      wait_cycles(1000);
      rate = real'(data_beats - start_beats) / real'(cycle - start_cycle);
      $display("FIGURE egress_beats_per_cycle_mss_%0d %0.4f", sizes[k], rate);
      if (sizes[k] >= FOUR_BEAT_LEAST_MSS && rate < 3.99)
        fail($sformatf("segment size %0d: egress %0.4f beats per cycle, goal 4", sizes[k], rate));
    end
    stop_ingress();
    wait_drained(ids, 6000, "segment size drain");
    auto_ack_on = 0;
    foreach (ids[i])
      check_status(ids[i]);
    check_counters();
  endtask

  // Every connection of one parity is opened on its own one-word message and
  // sends it. Every connection of the other parity then has all eight
  // connections one address bit away open, and with read_all it must still
  // read closed, while each open one reads its own state. Each open
  // connection then takes a timeout, and a second one after its restart has
  // left, which must restart it again. Last, the writer laps them page by
  // page, and LAP_DROPS is read with the writer stopped just short of each
  // page that drops them.
  task automatic table_by_parity(input int parity, input bit read_all);
    tfe_conn conn;
    int      ids[$];
    int      short_count;
    int      first_page;
    int      last_page;
    int      target;

    clean_start();
    reg_write(REG_OPEN_SEQ, 32'h0E00_0000);
    model.open_seq = 32'h0E00_0000;
    reg_write(REG_OPEN_WND, 32'd1);
    model.open_wnd = 1;
    for (int id = 0; id < NUM_CONNS; id++)
      if ($countones(id) % 2 == parity) begin
        conn = model.open(id, cycle);
        reg_write(REG_CONN_CMD, 32'h100 | 32'(id));
        conn.answer_cycle = cycle;
        model.release_holds(id, cycle);
        send_beats(1, 1);
        ids.push_back(id);
      end
    wait_drained(ids, 2000, $sformatf("connections of parity %0d", parity));
    if (read_all)
      for (int id = 0; id < NUM_CONNS; id++)
        if ($countones(id) % 2 == parity)
          check_status(id);
        else
          check_reg(REG_CONN_STATUS + 22'(id), 32'd0, 32'hFFFF_FFFF, $sformatf("CONN_STATUS of closed connection %0d",
                                                                              id));

    // two timeouts for each, the second after the first restart
    for (int round = 1; round <= 2; round++) begin
      foreach (ids[i])
        ack_queue.push_back(ack_event(EVENT_TIMEOUT, ids[i], 0, 0, 32'd0));
      wait_acks();
      for (int i = 0; i < 2000; i++) begin
        @(posedge clk);
        short_count = 0;
        foreach (ids[k])
          if (model.conns[ids[k]].restarts < round)
            short_count++;
        if (short_count == 0)
          break;
      end
      foreach (ids[i])
        if (model.conns[ids[i]].restarts != round)
          fail($sformatf("connection %0d restarted %0d times after timeout %0d", ids[i],
                         model.conns[ids[i]].restarts, round));
    end
    wait_drained(ids, 2000, $sformatf("restarts of parity %0d", parity));

    // lap drops page by page
    first_page = model.epoch_page(model.conns[ids[0]].base_abs);
    last_page  = model.epoch_page(model.conns[ids[ids.size() - 1]].base_abs);
    for (int page = first_page; page <= last_page; page++) begin
      target = (page - 1) * PAGE_WORDS + model.ring_words;
      send_beats(target - model.head_words(), 0);
      wait_cycles(40);
      check_reg(REG_LAP_DROPS, model.lap_drops, '1, $sformatf("LAP_DROPS with the writer before page %0d",
                                                               (page - 1 + model.num_pages) % model.num_pages));
    end
    send_beats(PAGE_WORDS, 0);
    wait_cycles(40);
    foreach (ids[i])
      if (!model.conns[ids[i]].dropped)
        fail($sformatf("connection %0d of parity %0d was not lapped", ids[i], parity));
    check_counters();
  endtask

  // ==========================================================================
  // Run: rewinds and late acknowledgments (R9, C5, C6)
  // ==========================================================================

  task automatic test_rewind();
    tfe_conn     conn;
    logic [31:0] value;

    set_ready(100);

    // third duplicate, after a window update that opens the window
    conn_open_here(5, 32'hFFFF_FF80, 0, conn);
    send_beats(300, 0);
    ack_queue.push_back(ack_event(EVENT_ACK, 5, 0, 1024, conn.seq_of(0)));
    wait_cycles(200);
    if (conn.delivered != 64)
      fail($sformatf("window of 64 words sent %0d", conn.delivered));
    repeat (3)
      ack_queue.push_back(ack_event(EVENT_ACK, 5, 0, 1024, conn.seq_of(0)));
    wait_cycles(300);
    if (conn.restarts != 1)
      fail($sformatf("third duplicate: %0d retransmissions, expected 1", conn.restarts));

    // timeout
    ack_queue.push_back(ack_event(EVENT_ACK, 5, 0, 1024, conn.seq_of(20)));
    wait_cycles(200);
    ack_queue.push_back(ack_event(EVENT_TIMEOUT, 5, 0, 0, 32'd0));
    wait_cycles(300);
    if (conn.restarts != 2)
      fail($sformatf("timeout: %0d retransmissions, expected 2", conn.restarts));

    // late acknowledgment overtaking a retransmission
    set_mss(8);
    model.settle_mss();
    set_ready(0);
    ack_queue.push_back(ack_event(EVENT_TIMEOUT, 5, 0, 0, 32'd0));
    wait_cycles(100);
    ack_queue.push_back(ack_event(EVENT_ACK, 5, 0, 1024, conn.seq_of(70)));
    wait_cycles(50);
    set_ready(100);
    wait_drained('{5}, 1500, "late acknowledgment");
    print_conn(conn);
    check_status(5);

    // out of range: beyond the head, behind una, and never sent
    ack_queue.push_back(ack_event(EVENT_ACK, 5, 0, 1024, conn.seq_of(model.head_words() + 1000)));
    ack_queue.push_back(ack_event(EVENT_ACK, 5, 0, 1024, conn.seq_of(conn.una - 3)));
    ack_queue.push_back(ack_event(EVENT_OTHER, 5, 0, 1024, conn.seq_of(conn.una + 1)));
    wait_cycles(100);
    check_status(5);
    check_counters();
    ack_queue.push_back(ack_event(EVENT_ACK, 5, 0, 1024, conn.seq_of(conn.max_end + 40)));
    wait_cycles(200);
    if (!conn.dropped)
      fail("acknowledgment of unsent data did not drop the model's connection");
    check_status(5);
    check_counters();

    // four and five timeouts while the lane is stalled
    timeouts_between_picks(6, 4);
    timeouts_between_picks(8, 5);

    queued_retransmission(7);
    resend_to_max(9);
    rewind_during_restart(10);
    restart_cut_second_rewind(11, 83, 0);
    restart_cut_second_rewind(13, 87, 2);
    restart_cut_second_rewind(14, 88, 0);
    restart_cut_partly_needed(12, 28, 14);
    restart_cut_partly_needed(15, 5, 12);
    restart_cuts_in_one_lane(17, 18);
    window_updates(16);
    window_updates_above_ring(19);
  endtask

  // Segments of one connection as the scoreboard saw them, as word ranges
  // and sizes in words
  string  segment_log;
  int     segment_sizes[$];
  bit     segment_log_on;

  task automatic log_segments(input int id);
    longint last_start;
    last_start = segment_cycle[id];
    segment_log = "";
    segment_sizes.delete();
    segment_log_on = 1;
    fork
      while (segment_log_on) begin
        @(posedge clk);
        #0.1;
        if (segment_cycle[id] != last_start) begin
          last_start  = segment_cycle[id];
          segment_log = {segment_log, $sformatf(" [%0d,%0d)", segment_word[id], model.conns[id].prev_end)};
          segment_sizes.push_back(model.conns[id].prev_end - segment_word[id]);
        end
      end
    join_none
  endtask

  // A restart waits in a stalled lane while an acknowledgment frees the page
  // it starts on, and the connection must still send again from una (second
  // rewind, CTRL 91, window 200 words). Stalled after 83 beats the restart
  // is discarded from the slot. After 87 it is discarded as the current
  // segment before its first word, while the next segment waits in the
  // slot. After 88 it has sent one word and ends with an abort beat. The
  // 87-beat case sends the acknowledgment that frees the page two cycles
  // later, so the resend enters the pick pipeline three cycles behind a pick
  // of the same connection, and the pick after it must still restart at una.
  task automatic restart_cut_second_rewind(input int id, input int stall_beats, input int ack_delay);
    tfe_conn conn;
    tfe_conn spare;
    int      field;
    int      beats_before;

    clean_start();
    set_mss(91);
    model.settle_mss();
    field = 200 * 16;
    conn_open_here(id, 32'h0C00_0000, 0, conn);

    // An open with an odd initial sequence number follows, so a resend that
    // wrote more of the send state than its own bit would show in egN_seq.
    conn_open(id + 100, 32'h0C00_0001, 0, spare);
    send_beats(996, 0);
    conn_close(id + 100);
    ack_queue.push_back(ack_event(EVENT_ACK, id, 0, 16'(1000 * 16), conn.seq_of(0)));
    for (int i = 0; i < 2000 && conn.delivered < 1000; i++)
      @(posedge clk);
    ack_queue.push_back(ack_event(EVENT_ACK, id, 0, field, conn.seq_of(905)));
    wait_acks();
    wait_cycles(40);
    log_segments(id);

    // first rewind, and a second one once the restart has begun to leave
    beats_before = conn.beats;
    repeat (3)
      ack_queue.push_back(ack_event(EVENT_ACK, id, 0, field, conn.seq_of(905)));
    for (int i = 0; i < 300 && conn.restarts == 0; i++)
      @(posedge clk);
    repeat (3)
      ack_queue.push_back(ack_event(EVENT_ACK, id, 0, field, conn.seq_of(905)));

    // stall the lane as the first restart ends, then free page 28
    for (int i = 0; i < 300 && conn.beats < beats_before + stall_beats; i++)
      @(posedge clk);
    set_ready(0);
    send_beats(86, 0);
    wait_cycles(ack_delay);
    ack_queue.push_back(ack_event(EVENT_ACK, id, 0, field, conn.seq_of(938)));
    wait_acks();
    wait_cycles(30);
    set_ready(100);
    wait_drained('{id}, 1000, "restart cut for a freed page");
    wait_cycles(20);
    segment_log_on = 0;
    $display("restart cut, second rewind, stall after %0d beats: segments%s", stall_beats, segment_log);
    print_conn(conn);
    if (conn.rewind_pending || conn.cut_due)
      fail($sformatf("connection %0d never sent again from una %0d after its restart was cut (rewind %0b, cut %0b)",
                     id, conn.una, conn.rewind_pending, conn.cut_due));
    check_status(id);
    check_counters();
  endtask

  // A restart [1055, 1062) at CTRL 7 waits behind a stalled segment while
  // una moves from 1055 to 1057, so words it would resend are still needed
  // once una reaches 1059. With a window of 5 words from 1057 the next pick
  // finds no word to send while the resend is on its way, and it must not
  // block the connection, since no acknowledgment follows before the check.
  // Another connection opened after the written words holds its four words
  // unacknowledged meanwhile, and the cut must never restart it. It reuses
  // the number of the connection cut in the case before.
  task automatic restart_cut_partly_needed(input int id, input int last_window, input int other);
    tfe_conn conn;
    tfe_conn bystander;
    int      field;

    clean_start();
    set_mss(7);
    model.settle_mss();
    field = 28 * 16;
    conn_open_here(id, 32'h0D00_0000, 0, conn);
    send_beats(1116, 0);
    conn_open(other, 32'h0E00_0000, 4, bystander);
    wait_cycles(40);
    send_beats(4, 4);
    ack_queue.push_back(ack_event(EVENT_ACK, id, 0, 16'(1069 * 16), conn.seq_of(0)));
    for (int i = 0; i < 3000 && conn.delivered < 1069; i++)
      @(posedge clk);
    wait_cycles(40);
    log_segments(id);

    // [1069, 1083) in the stalled lane, then the restart in its slot
    set_ready(0);
    ack_queue.push_back(ack_event(EVENT_ACK, id, 0, field, conn.seq_of(1055)));
    wait_acks();
    wait_cycles(40);
    repeat (3)
      ack_queue.push_back(ack_event(EVENT_ACK, id, 0, field, conn.seq_of(1055)));
    wait_acks();
    wait_cycles(40);
    ack_queue.push_back(ack_event(EVENT_ACK, id, 0, 16 * last_window, conn.seq_of(1057)));
    wait_acks();
    wait_cycles(30);
    set_ready(100);
    wait_cycles(100);
    if (conn.rewind_pending || conn.cut_due)
      fail($sformatf("connection %0d sent nothing again from una %0d after its restart was cut", id, conn.una));
    ack_queue.push_back(ack_event(EVENT_ACK, id, 0, 16 * last_window, conn.seq_of(1059)));
    wait_drained('{id}, 1000, "partly needed restart cut");
    wait_cycles(20);
    segment_log_on = 0;
    $display("restart cut, partly needed, window %0d: segments%s", last_window, segment_log);
    print_conn(conn);
    if (conn.rewind_pending || conn.cut_due)
      fail($sformatf("connection %0d never sent again from una %0d after its restart was cut (rewind %0b, cut %0b)",
                     id, conn.una, conn.rewind_pending, conn.cut_due));
    print_conn(bystander);
    check_status(id);
    check_counters();
    set_mss(91);
    model.settle_mss();
  endtask

  // With every lane stalled, the window of a connection opens seven words at
  // a time until those words wait in the FIFO of the wanted lane, which then
  // holds the connection. Words that went to another lane are let out first.
  task automatic hold_in_lane(input tfe_conn conn, input int wanted, inout int limit);
    int lane;

    set_ready(0);
    lane = -1;
    for (int tries = 0; tries < 8 && lane != wanted; tries++) begin
      limit += 7;
      ack_queue.push_back(ack_event(EVENT_ACK, conn.id, 0, 16 * limit, conn.seq_of(conn.una)));
      lane = -1;
      for (int i = 0; i < 200 && lane < 0; i++) begin
        @(posedge clk);
        foreach (eg_valid[l])
          if (eg_valid[l] && eg_conn[l] == 8'(conn.id))
            lane = l;
      end
      wait_cycles(20);
      if (lane >= 0 && lane != wanted) begin
        ready_pct[lane] = 100;
        for (int i = 0; i < 200 && conn.delivered < limit; i++)
          @(posedge clk);
        ready_pct[lane] = 0;
        wait_cycles(20);
      end
    end
    if (lane != wanted)
      fail($sformatf("connection %0d never took lane %0d (last lane %0d)", conn.id, wanted, lane));
  endtask

  // A timeout restarts a connection held in a stalled lane, and pages are
  // then freed one at a time under its restart segment, which waits there
  // without credit. Each freeing acknowledgment closes the window and a
  // window update of one segment follows once the cut is reported, so one
  // segment waits at a time and each page cuts exactly one. A pick between
  // the acknowledgment and the report would otherwise restart the
  // connection once more, after a cut that leaves no beat for the model.
  task automatic cut_restarts(input tfe_conn conn, input int pages);
    int target;

    ack_queue.push_back(ack_event(EVENT_ACK, conn.id, 0, 16 * 7, conn.seq_of(conn.una)));
    ack_queue.push_back(ack_event(EVENT_TIMEOUT, conn.id, 0, 0, 32'd0));
    wait_acks();
    wait_cycles(40);
    target = conn.una;
    repeat (pages) begin
      target = target + PAGE_WORDS - (conn.base_abs + target - model.epoch_base) % PAGE_WORDS;
      ack_queue.push_back(ack_event(EVENT_ACK, conn.id, 0, 0, conn.seq_of(target)));
      wait_acks();
      wait_cycles(40);
      ack_queue.push_back(ack_event(EVENT_ACK, conn.id, 0, 16 * 7, conn.seq_of(target)));
      wait_acks();
      wait_cycles(40);
    end
    set_ready(100);
  endtask

  // The bystander is cut once in lane 1, closed and opened again with four
  // words unacknowledged. The connection is then cut five times in a row in
  // lane 2, so that lane reports alone five times and the resend order
  // passes every starting lane. A report taken from lane 1, which has none,
  // restarts the bystander at word 0.
  task automatic restart_cuts_in_one_lane(input int id, input int other);
    tfe_conn conn;
    tfe_conn bystander;
    int      limit;

    clean_start();
    set_mss(7);
    model.settle_mss();

    // one cut of the bystander in lane 1
    conn_open_here(other, 32'h1000_0000, 0, bystander);
    send_beats(100, 0);
    limit = 64;
    ack_queue.push_back(ack_event(EVENT_ACK, other, 0, 16 * limit, bystander.seq_of(0)));
    wait_drained('{other}, 1000, "bystander before its stall");
    hold_in_lane(bystander, 1, limit);
    cut_restarts(bystander, 1);
    wait_drained('{other}, 1000, "bystander cut in lane 1");
    conn_close(other);

    // five cuts in lane 2 beside the bystander's unacknowledged words
    conn_open_here(id, 32'h0F00_0000, 0, conn);
    send_beats(300, 0);
    conn_open(other, 32'h1100_0000, 4, bystander);
    wait_cycles(40);
    send_beats(4, 4);
    limit = 200;
    ack_queue.push_back(ack_event(EVENT_ACK, id, 0, 16 * limit, conn.seq_of(0)));
    wait_drained('{id, other}, 1000, "words before the stall");
    hold_in_lane(conn, 2, limit);
    cut_restarts(conn, 5);
    wait_drained('{id, other}, 1000, "restarts cut in one lane");
    wait_cycles(20);
    print_conn(conn);
    print_conn(bystander);
    if (conn.rewind_pending || conn.cut_due || conn.restarts != 1)
      fail($sformatf("connection %0d: %0d restarts from una %0d after five cuts (rewind %0b, cut %0b)", id,
                     conn.restarts, conn.una, conn.rewind_pending, conn.cut_due));
    if (bystander.restarts != 0)
      fail($sformatf("bystander %0d restarted %0d times", other, bystander.restarts));
    check_status(id);
    check_counters();
    set_mss(91);
    model.settle_mss();
  endtask

  // Events of una with a window other than the connection's are window
  // updates, which neither count as duplicates nor clear the count. With 100
  // words sent from una and a window of 300 words, each trial sends windows
  // of 200, 210 and 220 words (no rewind), three of 220 (one rewind) with an
  // ignored event and one beyond the head between them, both of 250 words,
  // and then 220, 230, 230 and 230 (one rewind). The events of a trial leave
  // back to back or a few cycles apart, so that each meets the one before it
  // in every stage of the acknowledge pipeline.
  task automatic window_updates(input int id);
    tfe_conn     conn;
    int          restarts_before;
    int          kinds[3][$];
    int          windows[3][$];
    int          expected[3];
    logic [63:0] event_word;
    longint      accepted[$];
    int          spacing;

    clean_start();
    conn_open_here(id, 32'h0C00_0000, 300, conn);
    send_beats(96, 4);

    // kinds: 0 at una, 1 of type 2, 2 beyond the head
    kinds    = '{'{0, 0, 0}, '{0, 1, 0, 2, 0}, '{0, 0, 0, 0}};
    windows  = '{'{200, 210, 220}, '{220, 250, 220, 250, 220}, '{220, 230, 230, 230}};
    expected = '{0, 1, 1};
    for (int gap = 0; gap < 6; gap++) begin
      for (int i = 0; i < 400 && conn.delivered < conn.una + 100; i++)
        @(posedge clk);
      wait_cycles(20);
      if (conn.delivered != conn.una + 100)
        fail($sformatf("window update trial %0d: %0d words sent from una, expected 100", gap,
                       conn.delivered - conn.una));
      foreach (windows[phase]) begin
        restarts_before = conn.restarts;
        accepted.delete();
        foreach (windows[phase][k]) begin
          case (kinds[phase][k])
            0:       event_word = ack_event(EVENT_ACK, id, 0, 16 * windows[phase][k], conn.seq_of(conn.una));
            1:       event_word = ack_event(EVENT_OTHER, id, 0, 16 * windows[phase][k], conn.seq_of(conn.una));
            default: event_word = ack_event(EVENT_ACK, id, 0, 16 * windows[phase][k],
                                            conn.seq_of(model.head_words() + 1000));
          endcase
          ack_queue.push_back(event_word);
          if (gap > 0) begin
            wait_acks();
            accepted.push_back(last_ack_cycle);
            wait_cycles(gap - 1);
          end
        end
        wait_acks();
        wait_cycles(250);
        if (conn.restarts - restarts_before != expected[phase])
          fail($sformatf("window update trial %0d, windows %p: %0d rewinds, expected %0d", gap, windows[phase],
                         conn.restarts - restarts_before, expected[phase]));
      end
      spacing = (gap == 0) ? 1 : int'(accepted[1] - accepted[0]);
      $display("window update trial %0d: events %0d cycles apart, %0d restarts", gap, spacing, conn.restarts);

      // acknowledge every word sent and restore the window, then 100 more
      ack_queue.push_back(ack_event(EVENT_ACK, id, 0, 16 * 300, conn.seq_of(conn.una + 100)));
      send_beats(100, 4);
    end
    wait_drained('{id}, 1000, "window updates");
    print_conn(conn);
    check_status(id);
    check_counters();
  endtask

  // Advertised windows at and above the ring are compared as the receiver
  // sent them, not as clamped to the ring. With 100 words sent from una, a
  // window of 300 words and CTRL 16, each trial sends four events of una
  // whose windows (field << shift) are 81,536, 84,736, 87,936 and 91,136
  // bytes, all above the ring of 64 KB at 16 banks (window updates, no
  // rewind), and then three events of 91,136 bytes written with shifts of
  // 2, 3 and 1 (three duplicates, one rewind). Then come three windows of
  // shift 15, whose normalized shift is 15 (window updates), and three more
  // of the last of them (one rewind). The events of a trial leave back to
  // back or a few cycles apart.
  task automatic window_updates_above_ring(input int id);
    tfe_conn     conn;
    int          restarts_before;
    int          fields[4][$];
    int          shifts[4][$];
    int          expected[4];
    longint      accepted[$];
    int          spacing;

    clean_start();
    set_mss(16);
    conn_open_here(id, 32'h0D00_0000, 300, conn);
    send_beats(96, 4);

    fields   = '{'{40768, 42368, 10992, 22784}, '{22784, 11392, 45568}, '{49153, 32769, 32771}, '{32771, 32771, 32771}};
    shifts   = '{'{1, 1, 3, 2}, '{2, 3, 1}, '{15, 15, 15}, '{15, 15, 15}};
    expected = '{0, 1, 0, 1};
    for (int gap = 0; gap < 4; gap++) begin
      for (int i = 0; i < 400 && conn.delivered < conn.una + 100; i++)
        @(posedge clk);
      wait_cycles(20);
      if (conn.delivered != conn.una + 100)
        fail($sformatf("above-ring window trial %0d: %0d words sent from una, expected 100", gap,
                       conn.delivered - conn.una));
      foreach (fields[phase]) begin
        restarts_before = conn.restarts;
        accepted.delete();
        foreach (fields[phase][k]) begin
          ack_queue.push_back(ack_event(EVENT_ACK, id, shifts[phase][k], fields[phase][k], conn.seq_of(conn.una)));
          if (gap > 0) begin
            wait_acks();
            accepted.push_back(last_ack_cycle);
            wait_cycles(2 * gap - 1);
          end
        end
        wait_acks();
        wait_cycles(250);
        if (conn.restarts - restarts_before != expected[phase])
          fail($sformatf("above-ring window trial %0d, fields %p, shifts %p: %0d rewinds, expected %0d", gap,
                         fields[phase], shifts[phase], conn.restarts - restarts_before, expected[phase]));
      end
      spacing = (gap == 0) ? 1 : int'(accepted[1] - accepted[0]);
      $display("above-ring window trial %0d: events %0d cycles apart, %0d restarts", gap, spacing, conn.restarts);

      // acknowledge every word sent and restore the window, then 100 more
      ack_queue.push_back(ack_event(EVENT_ACK, id, 0, 16 * 300, conn.seq_of(conn.una + 100)));
      send_beats(100, 4);
    end
    wait_drained('{id}, 1000, "above-ring window updates");
    print_conn(conn);
    check_status(id);
    check_counters();
    set_mss(91);
    model.settle_mss();
  endtask

  // G2: a second timeout accepted at offsets from 0 to 30 cycles after a
  // first one, which puts it before the pick of the restart, inside the pick
  // pipeline or after it, and then twice while the restart waits in the slot
  // of a stalled lane. Until the first beat of the restart leaves, the second
  // timeout may merge into it or cause one more restart at una. After that it
  // must cause one. A window of one segment of 16 words keeps every trial to
  // the words from una.
  task automatic rewind_during_restart(input int id);
    tfe_conn conn;
    int      una;
    int      restarts_before;
    int      pending_trials;
    int      merged;
    int      repeated;
    bit      stall;
    longint  first_cycle;
    longint  second_cycle;
    longint  restart_cycle;

    clean_start();
    set_mss(16);
    model.settle_mss();
    conn_open_here(id, 32'h0B00_0000, 0, conn);
    send_beats(400, 0);
    una            = 0;
    pending_trials = 0;
    merged         = 0;
    repeated       = 0;
    ack_queue.push_back(ack_event(EVENT_ACK, id, 0, 256, conn.seq_of(una)));
    for (int trial = 0; trial < 18; trial++) begin
      stall = (trial >= 16);

      // one segment from una, stalled after its first beats or sent whole
      for (int i = 0; i < 300 && conn.delivered < una + (stall ? 2 : 16); i++)
        @(posedge clk);
      if (stall)
        set_ready(0);
      wait_cycles(40);
      restarts_before = conn.restarts;
      restart_cycle   = -1;

      // first timeout, then the second after the offset
      ack_queue.push_back(ack_event(EVENT_TIMEOUT, id, 0, 0, 32'd0));
      wait_acks();
      first_cycle = last_ack_cycle;
      for (int i = 0; i < (stall ? 40 : 2 * trial); i++) begin
        @(posedge clk);
        if (restart_cycle < 0 && conn.restarts != restarts_before)
          restart_cycle = cycle;
      end
      ack_queue.push_back(ack_event(EVENT_TIMEOUT, id, 0, 0, 32'd0));
      while (ack_queue.size() > 0 || ack_have) begin
        @(posedge clk);
        if (restart_cycle < 0 && conn.restarts != restarts_before)
          restart_cycle = cycle;
      end
      second_cycle = last_ack_cycle;
      if (stall)
        set_ready(100);
      for (int i = 0; i < 200; i++) begin
        @(posedge clk);
        if (restart_cycle < 0 && conn.restarts != restarts_before)
          restart_cycle = cycle;
      end

      // outcome
      $display("restart trial %0d: timeouts at %0d and %0d, restart from cycle %0d, %0d restarts", trial,
               first_cycle, second_cycle, restart_cycle, conn.restarts - restarts_before);
      if (restart_cycle < 0)
        fail($sformatf("restart trial %0d: no restart after two timeouts", trial));
      else if (restart_cycle >= second_cycle) begin
        pending_trials++;
        if (conn.restarts - restarts_before == 1)
          merged++;
        else if (conn.restarts - restarts_before == 2)
          repeated++;
        else
          fail($sformatf("restart trial %0d: %0d restarts for two timeouts with one pending", trial,
                         conn.restarts - restarts_before));
      end
      else if (conn.restarts - restarts_before != 2)
        fail($sformatf("restart trial %0d: %0d restarts for a timeout after the restart began to leave", trial,
                       conn.restarts - restarts_before));

      // acknowledge the segment, which opens the next one
      una += 16;
      ack_queue.push_back(ack_event(EVENT_ACK, id, 0, 256, conn.seq_of(una)));
    end
    $display("timeouts during a pending restart: %0d trials, %0d merged, %0d restarted again", pending_trials, merged,
             repeated);
    if (pending_trials == 0)
      fail("no second timeout was accepted while a restart was pending");
    wait_drained('{id}, 1000, "restarts during a pending restart");
    print_conn(conn);
    check_status(id);
    check_counters();
    set_mss(91);
    model.settle_mss();
  endtask

  // ==========================================================================
  // Review cases C1 to C6
  // ==========================================================================

  // Ring access with a short time-out, for requests that a ring reset may lose
  task automatic ring_access(input bit [1:0] op, input bit [21:0] address, input logic [31:0] data, input bit at_once,
                             output bit answered, output bit [1:0] status, output logic [31:0] value);
    logic [63:0] answer;
    int          delay;
    rr_request(rr_beat(op, 0, RR_PENDING, address, data), 30, at_once, answered, answer, delay);
    status = answer[55:54];
    value  = answer[31:0];
    if (answered && (answer[63:62] != op || answer[61:56] != 0 || answer[53:32] != address || status == RR_PENDING))
      fail($sformatf("register ring answer %016h does not match request op %0d address %06h", answer, op, address));
    if (answered && op == RR_READ && status != RR_OK && value != 0)
      fail($sformatf("read of %06h answered with status %0d carries %08h, expected 0", address, status, value));
  endtask

  task automatic pulse_reset(input bit ring, input real width);
    if (ring) begin
      rr_rst_n = 0;
      #(width);
      rr_rst_n = 1;
    end
    else begin
      rst_n = 0;
      #(width);
      rst_n = 1;
    end
  endtask

  // Wait out a reset of either domain until the ring serves requests again
  task automatic settle_after_reset();
    wait_cycles(40);
    repeat (6)
      @(posedge rr_clk);
  endtask

  // C2: resets asserted in mid-traffic with short pulses. Every egress beat is
  // checked by the scoreboard, and every ring answer must be exact: a read of
  // ID carries the ID when OK and 0 otherwise, a passing beat is forwarded
  // unchanged or lost.
  task automatic reset_pulses_in_traffic();
    int          ids[$];
    bit          answered;
    bit [1:0]    status;
    logic [31:0] value;
    logic [63:0] answer;
    logic [63:0] passing;
    int          delay;
    longint      beats_before;
    logic [31:0] id_value;

    id_value = {16'h7FE0, 8'(num_banks), 8'h01};
    clean_start();
    ids = '{9, 11};
    for (int width = 1; width <= 3; width++) begin
      set_ready(70);
      start_traffic(ids, 32'h0900_0000 + 32'(width) * 32'h0010_0000);
      wait_cycles(300);

      // core pulse while beats wait on every lane and a read is in service
      fork
        ring_access(RR_READ, REG_ID, 32'd0, 0, answered, status, value);
        begin
          @(posedge rr_clk);
          @(posedge rr_clk);
          @(posedge clk);
          #(0.2 * real'(width) * period_ns);
          pulse_reset(0, real'(width));
        end
      join
      if (!answered)
        fail($sformatf("read cut by a %0d ns core pulse got no answer", width));
      else if (status == RR_OK && value != id_value)
        fail($sformatf("read of ID cut by a %0d ns core pulse answered OK with %08h", width, value));
      settle_after_reset();
      foreach (ids[i])
        if (model.conns[ids[i]] != null)
          model.close(ids[i], cycle);

      // ring pulse while an answer and then a passing beat are on rr_out
      start_traffic(ids, 32'h0A00_0000 + 32'(width) * 32'h0010_0000);
      wait_cycles(300);
      beats_before = data_beats;
      fork
        ring_access(RR_READ, REG_ID, 32'd0, 0, answered, status, value);
        begin
          @(posedge rr_out_valid);
          #(0.5 + 0.5 * real'(width));
          pulse_reset(1, real'(width));
        end
      join
      if (!answered)
        fail($sformatf("answer on rr_out lost to a %0d ns ring pulse asserted after it left", width));
      else if (status != RR_OK || value != id_value)
        fail($sformatf("answer on rr_out under a %0d ns ring pulse: status %0d value %08h", width, status, value));
      settle_after_reset();
      passing = rr_beat(RR_WRITE, 3, RR_PENDING, 22'h00321, 32'hA5A5_0000 + 32'(width));
      fork
        rr_request(passing, 20, 0, answered, answer, delay);
        begin
          @(posedge rr_out_valid);
          #(0.5 + 0.5 * real'(width));
          pulse_reset(1, real'(width));
        end
      join
      passing[61:56] = 6'd2;
      if (!answered || answer != passing)
        fail($sformatf("passing beat under a %0d ns ring pulse: answered %0b beat %016h", width, answered, answer));
      settle_after_reset();
      if (data_beats - beats_before < 100)
        fail($sformatf("egress moved only %0d beats across a ring pulse", data_beats - beats_before));
      reg_read(REG_ID, value);
      if (value != id_value)
        fail($sformatf("ID reads %08h after a %0d ns ring pulse", value, width));

      stop_ingress();
      set_ready(100);
      wait_drained(ids, 3000, "core and ring pulses in traffic");
      auto_ack_on = 0;
      wait_cycles(20);
      check_counters();
      foreach (ids[i])
        check_status(ids[i]);
      core_reset_pulse(20.0);
    end
  endtask

  // C3: each reset alone after an odd and an even number of served
  // requests, cutting a write in service and meeting a write in the first
  // cycle after the reset ends. A long reset of the same domain first clears
  // both toggles, so the count of served requests sets their parity.
  task automatic reset_after_accesses();
    bit          answered;
    bit [1:0]    status;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    string       what;

    for (int ring = 0; ring < 2; ring++)
      for (int width = 1; width <= 3; width++)
        for (int count = 1; count <= 2; count++) begin
          // write cut in service
          what = $sformatf("%0d ns %0s pulse after %0d accesses", width, ring ? "ring" : "core", count + 2);
          if (ring == 0)
            core_reset_pulse(20.0);
          else begin
            pulse_reset(1, 20.0);
            settle_after_reset();
          end
          for (int i = 0; i < count; i++)
            reg_read(REG_ID, value);
          reg_read(REG_CTRL, old_value);
          reg_read(REG_ID, value);
          new_value = 32'(10 + 8 * ring + 2 * width + count);
          fork
            ring_access(RR_WRITE, REG_CTRL, new_value, 0, answered, status, value);
            begin
              @(posedge rr_clk);
              @(posedge rr_clk);
              #(0.9 * real'(width + count));
              pulse_reset(ring, real'(width));
            end
          join
          settle_after_reset();
          if (ring == 0 && !answered)
            fail($sformatf("%s: write cut by the pulse got no answer", what));
          reg_read(REG_CTRL, value);
          $display("%s, write in service: answered %0b status %0d, CTRL reads %0d", what, answered, status, value[6:0]);
          if (ring == 0 && value[6:0] != 7'd91)
            fail($sformatf("%s: CTRL reads %0d after a core reset", what, value[6:0]));
          if (ring == 1 && answered && status == RR_OK && value[6:0] != new_value[6:0])
            fail($sformatf("%s: write answered OK but CTRL reads %0d", what, value[6:0]));
          if (ring == 1 && answered && status != RR_OK && value[6:0] != old_value[6:0])
            fail($sformatf("%s: write answered %0d but CTRL reads %0d", what, status, value[6:0]));
          model.set_mss(int'(value[6:0]));
          model.settle_mss();

          // write in the first cycle after the pulse
          if (ring == 0)
            core_reset_pulse(20.0);
          else begin
            pulse_reset(1, 20.0);
            settle_after_reset();
          end
          for (int i = 0; i < count; i++)
            reg_read(REG_ID, value);
          reg_read(REG_CTRL, old_value);
          new_value = 32'(40 + 8 * ring + 2 * width + count);
          what      = $sformatf("%0d ns %0s pulse after %0d accesses", width, ring ? "ring" : "core", count + 1);
          fork
            first_cycle_write(ring ? old_value : 32'd91, new_value, ring[0], what);
            begin
              #(0.3);
              pulse_reset(ring, real'(width));
            end
          join
          model.settle_mss();
        end
    set_mss(91);
    model.settle_mss();
  endtask

  // C1: late acknowledgments of connections that the writer laps, one event
  // a cycle across the cycle of the drop. Each event is processed before the
  // drop or discarded, never both, so a dropped connection shows una either
  // unchanged or moved by its event, and no page count changes after the drop.
  // Two connections then share the refilled page, and the one that stays must
  // keep it held.
  task automatic late_ack_at_drop();
    tfe_conn     live_conn;
    tfe_conn     b;
    tfe_conn     c;
    tfe_conn     victim;
    tfe_conn     victims[$];
    int          ids[$];
    int          drop_word;
    int          processed;
    int          discarded;
    int          moved_word;
    longint      accepted[$];
    longint      drop_cycle;
    longint      acks_before;
    logic [31:0] value;

    clean_start();
    conn_open_here(100, 32'h6400_0000, 4095, live_conn);
    reg_write(REG_OPEN_SEQ, 32'h6500_0000);
    model.open_seq = 32'h6500_0000;
    reg_write(REG_OPEN_WND, 32'd40);
    model.open_wnd = 40;
    for (int i = 0; i < 16; i++) begin
      victim = model.open(101 + i, cycle);
      reg_write(REG_CONN_CMD, 32'h100 | 32'(101 + i));
      victim.answer_cycle = cycle;
      model.release_holds(101 + i, cycle);
      send_beats(1, 1);
      victims.push_back(victim);
      ids.push_back(101 + i);
    end
    send_beats(60, 4);
    auto_conns  = '{100};
    auto_ack_on = 1;
    wait_drained(ids, 1000, "connections to be lapped");
    foreach (victims[i])
      if (victims[i].delivered != 40 || model.epoch_page(victims[i].base_abs) != 0)
        fail($sformatf("connection %0d sent %0d words from write %0d, expected 40 from page 0", ids[i],
                       victims[i].delivered, victims[i].base_abs));

    // one late acknowledgment a cycle around the drop of page 0
    drop_word = (model.num_pages - 1) * PAGE_WORDS;
    run_ingress(100, 4);
    while (model.head_words() < drop_word - 12)
      @(posedge clk);
    auto_ack_on = 0;
    while (ack_have)
      @(posedge clk);
    foreach (victims[i])
      ack_queue.push_back(ack_event(EVENT_ACK, ids[i], 0, 0, victims[i].seq_of(36)));
    acks_before = acks_accepted;
    drop_cycle  = -1;
    while (ack_queue.size() > 0 || ack_have || drop_cycle < 0) begin
      @(posedge clk);
      if (acks_accepted != acks_before) begin
        accepted.push_back(cycle);
        acks_before = acks_accepted;
      end
      if (drop_cycle < 0 && model.head_words() > drop_word)
        drop_cycle = cycle;
    end

    auto_ack_on = 1;

    // stop in the first page of the next lap and open two holders there
    while (model.head_words() < model.ring_words + 4)
      @(posedge clk);
    stop_ingress();
    wait_cycles(60);
    foreach (victims[i])
      if (!victims[i].dropped)
        fail($sformatf("connection %0d not lapped", ids[i]));
    processed = 0;
    discarded = 0;
    foreach (victims[i]) begin
      reg_read(REG_CONN_STATUS + 22'(ids[i]), value);
      moved_word = model.ring_word(victims[i].base_abs + 36);
      if (value[31:30] != 2'b11)
        fail($sformatf("connection %0d status %08h, expected open and dropped", ids[i], value));
      if (value[12:0] == 13'(moved_word) && value[25:13] == 13'd0) begin
        processed++;
        if (victims[i].una != 36) begin
          model.ack_discarded--;
          victims[i].una = 36;
          victims[i].wnd = 0;
        end
      end
      else if (value[12:0] == 13'(model.ring_word(victims[i].base_abs)) && value[25:13] == 13'd40) begin
        discarded++;
        if (victims[i].una != 0) begin
          model.ack_discarded++;
          victims[i].una = 0;
          victims[i].wnd = 40;
        end
      end
      else
        fail($sformatf("connection %0d status %08h after its late acknowledgment: una neither kept nor moved",
                       ids[i], value));
      $display("late acknowledgment of connection %0d accepted %0d cycles from the drop: %0s", ids[i],
               (i < accepted.size()) ? accepted[i] - drop_cycle : 9999,
               (value[12:0] == 13'(moved_word)) ? "processed" : "discarded");
    end
    $display("late acknowledgments across the drop: %0d processed, %0d discarded", processed, discarded);
    if (processed == 0 || discarded == 0)
      fail("late acknowledgments did not straddle the drop of their page");
    check_counters();

    // page 0 of the new lap held by b, which moves on, and by c, which stays
    conn_open_here(120, 32'h7800_0000, 4095, b);
    conn_open_here(121, 32'h7900_0000, 4095, c);
    auto_conns = '{100, 120};
    send_beats(300, 0);
    wait_cycles(300);
    if (c.base_abs < 0 || model.epoch_page(c.base_abs) % model.num_pages != 0)
      fail($sformatf("connection 121 started outside page 0 (write %0d)", c.base_abs));
    if (b.una < 2 * PAGE_WORDS)
      fail($sformatf("connection 120 did not move past page 0 (una %0d)", b.una));
    check_reg(REG_TAIL, model.tail_page % model.num_pages, 32'hFF, "TAIL while connection 121 holds page 0");
    check_status(121);
    ack_queue.push_back(ack_event(EVENT_TIMEOUT, 121, 0, 0, 32'd0));
    for (int i = 0; i < 600 && c.restarts == 0; i++)
      @(posedge clk);
    if (c.restarts == 0)
      fail("connection 121 did not retransmit from the page it holds after a timeout");
    if (c.aborts != 0)
      fail("connection 121 aborted a segment on the page it holds");
    set_ready(100);
    wait_drained('{100, 120, 121}, 3000, "page shared after late acknowledgments");
    auto_ack_on = 0;
    wait_cycles(30);
    print_conn(b);
    print_conn(c);
    check_counters();
    foreach (ids[i])
      check_status(ids[i]);
    check_status(121);
    check_reg(REG_TAIL, model.tail_page % model.num_pages, 32'hFF, "TAIL after the shared page");
  endtask

  // F2: a window of 20 words leaves the highest word sent off a segment
  // boundary. A window update and a timeout then restart the connection at
  // una, and the resent segment from word 16 must end at word 20.
  task automatic resend_to_max(input int id);
    tfe_conn conn;

    set_mss(8);
    model.settle_mss();
    conn_open_here(id, 32'h0900_0008, 0, conn);
    send_beats(100, 0);
    ack_queue.push_back(ack_event(EVENT_ACK, id, 0, 16'd320, conn.seq_of(0)));
    wait_cycles(150);
    if (conn.delivered != 20 || conn.max_end != 20)
      fail($sformatf("window of 20 words sent %0d, highest end %0d", conn.delivered, conn.max_end));
    ack_queue.push_back(ack_event(EVENT_ACK, id, 0, 16'd1024, conn.seq_of(0)));
    ack_queue.push_back(ack_event(EVENT_TIMEOUT, id, 0, 0, 32'd0));
    wait_cycles(300);
    print_conn(conn);
    if (conn.restarts != 1)
      fail($sformatf("window update and timeout: %0d retransmissions, expected 1", conn.restarts));
    if (conn.max_end != 64)
      fail($sformatf("window of 64 words: highest end %0d", conn.max_end));
    check_status(id);
    check_counters();
  endtask

  // C6: timeouts between two picks of a connection whose lane is stalled.
  // The lane and its slot may hold segments picked before the timeouts, so
  // the restart at una must come within the next segment after those.
  task automatic timeouts_between_picks(input int id, input int timeouts);
    tfe_conn conn;
    int      una;
    int      starts;
    int      first_words[$];
    longint  last_start;

    conn_open_here(id, 32'h0600_0000 + 32'(timeouts) * 32'h0100_0000, 4095, conn);
    send_beats(60, 0);
    wait_cycles(60);
    una = 20;
    ack_queue.push_back(ack_event(EVENT_ACK, id, 0, 16'hFFFF, conn.seq_of(una)));
    wait_cycles(30);
    set_ready(0);
    send_beats(300, 0);
    wait_cycles(200);
    for (int i = 0; i < timeouts; i++) begin
      ack_queue.push_back(ack_event(EVENT_TIMEOUT, id, 0, 0, 32'd0));
      wait_cycles(10);
    end
    wait_cycles(100);
    if (conn.restarts != 0)
      fail($sformatf("connection %0d restarted while its lane was stalled", id));
    starts     = 0;
    last_start = segment_cycle[id];
    set_ready(100);
    for (int i = 0; i < 1500 && conn.restarts == 0; i++) begin
      @(posedge clk);
      if (segment_cycle[id] != last_start) begin
        last_start = segment_cycle[id];
        starts++;
        first_words.push_back(segment_word[id]);
      end
    end
    $display("%0d timeouts between picks: restart %0d after %0d segment starts, first words %p", timeouts,
             conn.restarts, starts, first_words);
    if (conn.restarts == 0)
      fail($sformatf("%0d timeouts between picks gave no retransmission from una", timeouts));
    else if (starts > 4)
      fail($sformatf("%0d timeouts between picks: restart at una only at segment start %0d", timeouts, starts));
    else if (segment_word[id] != una)
      fail($sformatf("%0d timeouts between picks: restart at word %0d, una %0d", timeouts, segment_word[id], una));
    wait_drained('{id}, 2000, $sformatf("%0d timeouts", timeouts));
    print_conn(conn);
    check_status(id);
  endtask

  // A core pulse acting between the acknowledge toggle of a read of ID and
  // the node's capture of its answer, 10 to 30 ns after the request's toggle
  // edge, after an even and an odd number of reads. The read is answered OK
  // with the ID or ERROR with 0, and tfe_rr_node checks that the answer
  // fields hold until they are taken.
  task automatic core_reset_at_capture();
    bit          answered;
    bit [1:0]    status;
    logic [31:0] value;
    logic [31:0] id_value;

    id_value = {16'h7FE0, 8'(num_banks), 8'h01};
    for (int parity = 0; parity < 2; parity++) begin
      for (int offset = 8; offset <= 26; offset += 6) begin
        if (parity == 1)
          reg_read(REG_ID, value);
        fork
          ring_access(RR_READ, REG_ID, 32'd0, 0, answered, status, value);
          begin
            // the toggle edge is the third, one after the request is taken
            repeat (3)
              @(posedge rr_clk);
            #(real'(offset));
            pulse_reset(0, 2.0);
          end
        join
        $display("core pulse %0d ns after the toggle edge, toggle parity %0d: answered %0b status %0d", offset,
                 parity, answered, status);
        if (!answered)
          fail($sformatf("read met by a core pulse %0d ns after its toggle got no answer", offset));
        else if (status == RR_OK && value != id_value)
          fail($sformatf("read met by a core pulse %0d ns after its toggle answered OK with %08h", offset, value));
        else if (status != RR_OK && status != RR_ERROR)
          fail($sformatf("read met by a core pulse %0d ns after its toggle answered status %0d", offset, status));
        settle_after_reset();
      end
    end
  endtask

  // Run: short reset pulses (C2, C3)
  task automatic test_reset_pulses();
    reset_pulses_in_traffic();
    core_reset_at_capture();
    reset_after_accesses();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic finish_bench();
    finished = 1;
    drain_model_errors();
    if (model != null)
      $display("summary: %0d cycles, %0d ingress beats, %0d egress beats (%0d aborts), %0d acknowledgments, %0d errors",
               cycle, ingress_beats, model.egress_beats, model.abort_beats, acks_accepted, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    logic [31:0] id;

    // Both resets are low from power-up. They start high for the first
    // picosecond, before any clock edge, so that the simulator sees them
    // fall and applies the asynchronous assertion at once, as the flops do
    // from power-up.
    rst_n         = 1;
    rr_rst_n      = 1;
    #(0.001);
    rst_n         = 0;
    rr_rst_n      = 0;
    in_valid      = 0;
    in_data       = '0;
    in_last       = 0;
    ack_valid     = 0;
    ack_data      = '0;
    rr_in_valid   = 0;
    rr_in_data    = '0;
    ingress_quota = -1;
    auto_shift    = 0;
    auto_field    = 16'hFFFF;
    foreach (eg_ready[l]) begin
      eg_ready[l]  = 1;
      ready_pct[l] = 100;
    end
    #(20.3 - 0.001);
    rr_rst_n = 1;
    #(5.4);
    rst_n = 1;
    #(200.0);

    reg_read(REG_ID, id);
    num_banks = int'(id[15:8]);
    if (id[31:16] != 16'h7FE0 || id[7:0] != 8'h01 || num_banks < 12 || num_banks > 20) begin
      fail($sformatf("ID reads %08h", id));
      num_banks = 16;
    end
    model = new(num_banks, seed ^ 32'h7FE0_0000);
    $display("test %s, seed %0d, period %0.3f ns, %0d banks", test_name, seed, period_ns, num_banks);

    case (test_name)
      "workload":     test_workload();
      "bank_latency": test_bank_latency();
      "resets":       test_resets();
      "order":        test_order();
      "lap":          test_lap();
      "config":       test_config();
      "rewind":       test_rewind();
      "reset_pulses": test_reset_pulses();
      "sweep":        test_sweep();
      "powerup":      test_powerup();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish_bench();
  end

  initial begin
    #(200_000.0);
    fail("watchdog: simulated time limit reached");
    finish_bench();
  end

endmodule
