// Wadebridge-MXU top-level testbench

module mxu_top_tb;

  import mxu_pkg::*;
  import mxu_ref_pkg::*;

  localparam real RING_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RESET_TAKES_CYCLES = 4;
  localparam int RING_RESET_TAKES_CYCLES = 3;
  localparam int ERROR_LIMIT = 25;

  // Edge f samples core_rst_n low first and the synchronized reset clears the core domain at
  // f + 3, after which the bench sees the outputs low. cmd_ready and ld_ready are already low
  // at that edge, so the bench sees them low one negedge earlier.
  localparam int READY_CLOSES_CYCLES = RESET_TAKES_CYCLES - 1;

  // Power-up timing of the resets run: both reset pins fall a quarter period before the
  // third core edge, and the first ring edge comes at 9.9 ns.
  localparam real POWER_UP_RESET_PERIODS = 2.25;
  localparam real POWER_UP_RING_PHASE_NS = 4.9;

  // latencies after K steps, from the edge that takes the first beat of the panel
  localparam int FIRST_BEAT_LATENCY = 38;
  localparam int LAST_BEAT_LATENCY = 69;
  localparam int STATUS_LATENCY = 72;

  // Back-to-back results on one kept panel leave at this interval while K is below it,
  // because the next check waits for the last beat of the older result.
  localparam int KEPT_RESULT_CYCLES = 62;

  // longest stretch without a word taken while both sinks wait for valid
  localparam int VALID_WAIT_CYCLES = 200;

  // run settings
  string test_name;
  bit trace;
  int unsigned seed;
  bit power_up;
  real core_period_ns;
  real ring_phase_ns;
  longint watchdog_cycles;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic cmd_valid;
  logic cmd_ready;
  logic [63:0] cmd_data;
  logic cmd_sts_valid;
  logic cmd_sts_ready;
  logic [15:0] cmd_sts_data;
  logic ld_valid;
  logic ld_ready;
  logic [255:0] ld_data;
  logic ld_last;
  logic dr_valid;
  logic dr_ready;
  logic [255:0] dr_data;
  logic dr_last;
  logic fault;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  mxu_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_sts_valid(cmd_sts_valid),
    .cmd_sts_ready(cmd_sts_ready),
    .cmd_sts_data(cmd_sts_data),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_data(ld_data),
    .ld_last(ld_last),
    .dr_valid(dr_valid),
    .dr_ready(dr_ready),
    .dr_data(dr_data),
    .dr_last(dr_last),
    .fault(fault),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reference model
  mxu_model model;

  // error reporting
  int error_count;
  int check_count;

  function automatic void error(string text);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("[%0.1f ns, core cycle %0d] ERROR %s", $realtime, core_cycle, text);
    if (error_count == ERROR_LIMIT) begin
      $display("[%0.1f ns] too many errors, stopping", $realtime);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void expect_true(bit condition, string text);
    check_count++;
    if (!condition)
      error(text);
  endfunction

  // state of the outstanding commands, printed when a wait times out
  function automatic void dump_outstanding();
    mxu_command command;
    $display("  ports: cmd_ready %b ld_ready %b cmd_sts_valid %b dr_valid %b fault %b, buffers held %0d %0d",
             cmd_ready, ld_ready, cmd_sts_valid, dr_valid, fault, model.occupant[0] != null,
             model.occupant[1] != null);
    for (int n = (trace ? 0 : model.status_pointer); n < model.commands.size(); n++) begin
      command = model.commands[n];
      $display("  command %0d tag %02x buffer %0d keep %0b K %0d state %0d beats %0d panel %0d depth %0d closed %0b",
               n, command.tag, command.buffer, command.keep, command.depth, command.state, command.beats_seen,
               command.panel == null ? -1 : command.panel.id, command.panel == null ? -1 : command.panel.depth(),
               command.panel == null ? 0 : command.panel.closed);
    end
    foreach (model.panels[p])
      if (!model.panels[p].released)
        $display("  panel %0d buffer %0d depth %0d closed %0b taken %0b by %0d", model.panels[p].id,
                 model.panels[p].buffer, model.panels[p].depth(), model.panels[p].closed, model.panels[p].taken,
                 model.panels[p].taker);
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns, core cycle %0d] %s", $realtime, core_cycle, text);
  endfunction

  //--------------------------------------------------------------------------
  // core side

  longint core_cycle;

  // sources
  bit [63:0] command_queue[$];
  beat_t load_queue[$];
  bit load_last_queue[$];
  int command_gap_percent;
  int load_gap_percent;
  bit command_hold;
  bit load_hold;
  longint command_release_cycle;
  longint load_release_cycle;
  bit command_taken;
  bit load_taken;
  longint load_beats_accepted;
  longint fill_start_cycle;
  longint commands_accepted;
  mxu_command accepted[$];
  bit record_takes;
  longint command_edges[$];
  longint load_edges[$];

  // sinks
  int status_ready_percent;
  int drain_ready_percent;
  longint first_beat_cycle[$];
  longint last_beat_cycle[$];
  real last_beat_time[$];
  int last_beat_depth[$];
  longint status_cycle[$];
  beat_t last_drain_data;
  bit last_drain_known;
  longint beats_seen;
  longint statuses_seen;
  int fault_statuses;
  int retried_statuses;
  int rejected_statuses;

  // traffic generation
  int predicted_buffer;
  int next_tag;

  // resets
  bit core_checks_on;
  longint core_reset_fall;
  longint core_reset_rise;
  real core_reset_fall_time;
  real core_reset_rise_time;
  bit core_flushed;
  bit offers_across_reset;

  // fault monitor
  bit fault_before;
  bit fault_clear_window;
  bit fault_monitor_off;
  longint fault_rise_cycle;
  longint fault_fall_cycle;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Status and drain sinks take a word at each edge at which valid and ready are both
  // high. Ready is held high, drawn at random for each edge, follows a fixed pattern, or
  // waits for valid.
  class port_sink;
    string name;
    string valid_name;
    string ready_name;
    int pattern_high;
    int pattern_low;
    longint pattern_start;
    bit waits_for_valid;
    int valid_delay;
    int valid_edges;
    bit ready;
    bit waiting;
    logic [255:0] waiting_data;
    logic waiting_last;
    longint words;
    longint held_words;
    longint waiting_edges;
    longint broken_holds;

    function new(string name, string valid_name, string ready_name);
      this.name = name;
      this.valid_name = valid_name;
      this.ready_name = ready_name;
      pattern_high = 0;
      pattern_low = 0;
      pattern_start = 0;
      waits_for_valid = 0;
      valid_delay = 0;
      valid_edges = 0;
      ready = 0;
      waiting = 0;
      words = 0;
      held_words = 0;
      waiting_edges = 0;
      broken_holds = 0;
    endfunction

    // ready high at 'high' edges and low at the next 'low', from the given edge on; 0 ends it
    function void set_pattern(int high, int low, longint first_edge);
      pattern_high = high;
      pattern_low = low;
      pattern_start = first_edge;
    endfunction

    // Hold ready low until valid is seen, then raise it after 0, 1 or 2 more edges in turn
    // and drop it after the take. Ready is never high at an edge without a word on offer.
    function void wait_for_valid(bit on);
      waits_for_valid = on;
      valid_delay = 0;
      valid_edges = 0;
    endfunction

    // drive ready for the coming edge
    function bit next_ready(int ready_percent, longint next_edge, logic valid);
      if (waits_for_valid) begin
        valid_edges = valid === 1'b1 ? valid_edges + 1 : 0;
        ready = valid_edges > valid_delay;
        if (ready) begin
          valid_edges = 0;
          valid_delay = (valid_delay + 1) % 3;
        end
      end else if (pattern_high > 0)
        ready = (next_edge - pattern_start) % (pattern_high + pattern_low) < pattern_high;
      else
        ready = $urandom_range(99) < ready_percent;
      return ready;
    endfunction

    // A word offered at the last edge with ready low is still offered, unchanged. Only the
    // first few are printed, so that a sink that loses every word still reaches its counts.
    function void check_hold(logic valid, logic [255:0] data, logic last);
      if (!waiting)
        return;
      check_count++;
      if (valid === 1'b1 && data === waiting_data && last === waiting_last)
        return;
      broken_holds++;
      if (broken_holds > 3)
        return;
      if (valid !== 1'b1)
        error($sformatf("%s fell while a word was offered and %s was low at the last edge", valid_name,
                        ready_name));
      else
        error($sformatf("%s word changed while offered with %s low at the last edge: last %b data %0h, then last %b data %0h",
                        name, ready_name, waiting_last, waiting_data, last, data));
    endfunction

    // note the word offered at the coming edge; 1 when it moves
    function bit offer(logic valid, logic [255:0] data, logic last);
      bit moves;
      moves = valid === 1'b1 && ready;
      if (moves) begin
        words++;
        if (waiting)
          held_words++;
      end
      waiting = valid === 1'b1 && !ready;
      if (waiting)
        waiting_edges++;
      waiting_data = data;
      waiting_last = last;
      return moves;
    endfunction

    // the reset drops a word on offer
    function void forget();
      waiting = 0;
    endfunction

    function string summary();
      return $sformatf("%s sink: %0d words, %0d of them taken after waiting with %s low, %0d edges with a word waiting, %0d words withdrawn or changed while waiting",
                       name, words, held_words, ready_name, waiting_edges, broken_holds);
    endfunction
  endclass

  port_sink status_buffer;
  port_sink drain_buffer;

  // from the edge that the synchronized reset clears, while the outputs stay cleared
  function automatic bit core_reset_taken();
    return core_rst_n !== 1'b1 && core_cycle >= core_reset_fall + RESET_TAKES_CYCLES;
  endfunction

  // from edge f + 2 of a core reset until ready may rise again after it
  function automatic bit core_ports_closed();
    return core_cycle >= core_reset_fall + READY_CLOSES_CYCLES && (core_rst_n !== 1'b1 || core_cycle <= core_reset_rise + 2);
  endfunction

  // a status is offered only after the last beat of its result has moved
  function automatic void status_offer_check();
    mxu_command command;
    if (model.status_pointer >= model.commands.size())
      return;
    command = model.commands[model.status_pointer];
    check_count++;
    if (command.state == CMD_READY && command.beats_seen != 32)
      error($sformatf("status %04x offered for command %0d (tag %02x) after %0d of 32 drain beats", cmd_sts_data,
                      command.index, command.tag, command.beats_seen));
  endfunction

  // status sink: check order and code of every word taken
  function automatic void status_sink();
    mxu_command command;
    cmd_sts_ready = status_buffer.next_ready(status_ready_percent, core_cycle + 1, cmd_sts_valid);
    if (!core_checks_on || core_reset_taken()) begin
      status_buffer.forget();
      return;
    end
    status_buffer.check_hold(cmd_sts_valid, cmd_sts_data, 1'b0);
    if (cmd_sts_valid === 1'b1 && !status_buffer.waiting)
      status_offer_check();
    if (status_buffer.offer(cmd_sts_valid, cmd_sts_data, 1'b0)) begin
      if (!model.status_seen(cmd_sts_data, command)) begin
        error(model.error_text);
      end else begin
        check_count++;
        statuses_seen++;
        if (trace)
          note($sformatf("status %04x of command %0d", cmd_sts_data, command.index));
        status_cycle.push_back(core_cycle + 1);
        if (command.state == CMD_REJECTED)
          rejected_statuses++;
        else if (command.code == STS_RETRIED)
          retried_statuses++;
        else if (command.code == STS_FAULT) begin
          fault_statuses++;
          if (!fault_monitor_off && !fault_clear_window && fault !== 1'b1)
            error($sformatf("status fault for tag %02x but the fault output is low", command.tag));
        end
      end
    end
  endfunction

  // drain sink: compare every beat taken with the model
  function automatic void drain_sink();
    mxu_command command;
    beat_t next_beat;
    bit next_known;
    dr_ready = drain_buffer.next_ready(drain_ready_percent, core_cycle + 1, dr_valid);
    if (!core_checks_on || core_reset_taken()) begin
      drain_buffer.forget();
      return;
    end
    drain_buffer.check_hold(dr_valid, dr_data, dr_last);
    if (dr_valid !== 1'b1 && dr_last === 1'b1)
      error("dr_last high without dr_valid");
    if (drain_buffer.offer(dr_valid, dr_data, dr_last)) begin
      last_drain_data = dr_data;
      last_drain_known = core_rst_n;
      command = model.drain_head();
      if (!model.drain_beat(dr_data, dr_last)) begin
        error(model.error_text);
        if (trace) begin
          dump_outstanding();
          foreach (model.commands[n])
            if (model.commands[n].state == CMD_READY && model.commands[n].drain_beat(0) == dr_data)
              $display("  the beat is beat 0 of command %0d", n);
        end
      end else begin
        check_count++;
        beats_seen++;
        if (command.beats_seen == 1)
          first_beat_cycle.push_back(core_cycle + 1);
        if (dr_last) begin
          if (trace)
            note($sformatf("last drain beat of command %0d", command.index));
          last_beat_cycle.push_back(core_cycle + 1);
          last_beat_time.push_back($realtime);
          last_beat_depth.push_back(command.depth);
        end
      end
    end

    // The drain output register is loaded only while the beat FIFO holds a beat, so
    // between beats dr_data keeps the last beat or already shows the next one.
    if (core_rst_n && dr_valid !== 1'b1 && last_drain_known) begin
      command = model.drain_head();
      next_known = command != null && command.state == CMD_READY;
      if (next_known)
        next_beat = command.drain_beat(command.beats_seen);
      check_count++;
      if (dr_data !== last_drain_data && !(next_known && dr_data === next_beat))
        error($sformatf("dr_data changed between beats to %064x, neither the last beat nor the next", dr_data));
    end
  endfunction

  // command source: hold each word until it is taken
  function automatic void command_source();
    if (command_taken) begin
      cmd_valid = 0;
      command_taken = 0;
    end
    if (!cmd_valid && !command_hold && core_cycle >= command_release_cycle && command_queue.size() > 0 &&
        $urandom_range(99) >= command_gap_percent) begin
      cmd_valid = 1;
      cmd_data = command_queue.pop_front();
    end
    if (!cmd_valid)
      cmd_data = {$urandom(), $urandom()};
    if (cmd_valid && cmd_ready === 1'b1) begin
      if (core_ports_closed())
        error($sformatf("command %016x taken at edge f+%0d of a core reset, with the top in reset", cmd_data,
                        core_cycle - core_reset_fall));
      if (record_takes)
        command_edges.push_back(core_cycle + 1);
      command_taken = 1;
      commands_accepted++;
      accepted.push_back(model.accept_command(cmd_data, core_cycle + 1));
      if (trace)
        note($sformatf("command %0d accepted: %016x", accepted[$].index, cmd_data));
    end
  endfunction

  // load source: hold each beat until it is taken
  function automatic void load_source();
    if (load_taken) begin
      ld_valid = 0;
      load_taken = 0;
    end
    if (!ld_valid && !load_hold && core_cycle >= load_release_cycle && load_queue.size() > 0 &&
        $urandom_range(99) >= load_gap_percent) begin
      ld_valid = 1;
      ld_data = load_queue.pop_front();
      ld_last = load_last_queue.pop_front();
    end
    if (!ld_valid) begin
      for (int w = 0; w < 8; w++)
        ld_data[32*w +: 32] = $urandom();
      ld_last = $urandom_range(1);
    end
    if (ld_valid && ld_ready === 1'b1) begin
      if (core_ports_closed())
        error($sformatf("load beat taken at edge f+%0d of a core reset, with the top in reset",
                        core_cycle - core_reset_fall));
      if (record_takes)
        load_edges.push_back(core_cycle + 1);
      load_taken = 1;
      load_beats_accepted++;
      if (model.filling == null)
        fill_start_cycle = core_cycle + 1;
      if (trace && model.filling == null)
        note($sformatf("first beat of fill %0d", model.panel_count));
      model.load_beat(ld_data, ld_last);
      if (trace && model.filling == null)
        note($sformatf("fill %0d closed at %0d beats", model.panel_count - 1, model.panels[$].depth()));
    end
  endfunction

  // port levels while the core domain is in reset
  function automatic void reset_monitor();
    if (!core_rst_n && core_cycle >= core_reset_fall + READY_CLOSES_CYCLES) begin
      if (cmd_ready !== 1'b0 || ld_ready !== 1'b0)
        error($sformatf("ready high at edge f+%0d of a core reset (f samples core_rst_n low first): cmd_ready %b ld_ready %b",
                        core_cycle - core_reset_fall, cmd_ready, ld_ready));
      check_count++;
    end
    if (!core_rst_n && core_cycle >= core_reset_fall + RESET_TAKES_CYCLES) begin
      if (cmd_sts_valid !== 1'b0 || dr_valid !== 1'b0 || dr_last !== 1'b0 || fault !== 1'b0)
        error($sformatf("output high in core reset: cmd_sts_valid %b dr_valid %b dr_last %b fault %b",
                        cmd_sts_valid, dr_valid, dr_last, fault));
      check_count++;
    end
    if (core_rst_n && core_cycle <= core_reset_rise + 2 && core_flushed) begin
      if (cmd_ready !== 1'b0 || ld_ready !== 1'b0)
        error($sformatf("ready high %0d edges after core_rst_n rose: cmd_ready %b ld_ready %b",
                        core_cycle - core_reset_rise, cmd_ready, ld_ready));
      check_count++;
    end
  endfunction

  // fault output: rises only for a predicted double failure, falls only on a clear or reset
  function automatic void fault_monitor();
    if (!core_checks_on)
      return;
    if (fault === 1'b1 && !fault_before) begin
      fault_rise_cycle = core_cycle;
      if (!fault_monitor_off && model.pending_faults == 0)
        error("fault rose with no double failure outstanding");
    end
    if (fault === 1'b0 && fault_before) begin
      fault_fall_cycle = core_cycle;
      if (!fault_monitor_off && !fault_clear_window && core_rst_n)
        error("fault fell without a FAULT_CLEAR write or core reset");
    end
    fault_before = fault === 1'b1;
  endfunction

  always @(negedge core_clk) begin
    reset_monitor();
    fault_monitor();
    status_sink();
    drain_sink();
    command_source();
    load_source();
  end

  //--------------------------------------------------------------------------
  // ring side

  longint ring_cycle;
  longint ring_reset_fall;
  longint ring_reset_rise;
  bit ring_checks_on;

  // frames seen at ring_out
  longint received_start[$];
  frame_t received_frame[$];
  int received_length[$];
  frame_t current_frame;
  int current_length;
  longint current_start;

  // replies that the bench expects, checked as they leave
  longint expected_start[$];
  frame_t expected_frame[$];
  bit expected_known[$];
  bit expected_clear[$];
  string expected_what[$];
  frame_t last_reply;
  int clears_outstanding;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  function automatic void drop_expected();
    if (expected_clear[0])
      clears_outstanding--;
    fault_clear_window = clears_outstanding > 0;
    void'(expected_start.pop_front());
    void'(expected_frame.pop_front());
    void'(expected_known.pop_front());
    void'(expected_clear.pop_front());
    void'(expected_what.pop_front());
  endfunction

  function automatic void check_expected(frame_t frame, int length);
    frame_t expected;
    expected = expected_frame[0];
    if (!expected_known[0]) begin
      expected[6:3] = frame[6:3];
      expected[7] = check_byte(expected);
    end
    check_count++;
    if (length != FRAME_BYTES || frame != expected)
      error($sformatf("%s: expected %s, seen %0d bytes %s", expected_what[0], frame_text(expected), length,
                      frame_text(frame)));
    last_reply = frame;
    drop_expected();
  endfunction

  always @(negedge ring_clk) begin
    if (ring_checks_on && !ring_rst_n && ring_cycle >= ring_reset_fall + RING_RESET_TAKES_CYCLES &&
        ring_out_valid !== 1'b0)
      error("ring_out_valid high in ring reset");
    if (ring_checks_on && ring_out_valid !== 1'b1 && ring_out_data !== 8'h00)
      error($sformatf("ring_out_data %02x while ring_out_valid is low", ring_out_data));
    if (ring_checks_on && ring_out_valid === 1'b1) begin
      if (current_length == 0) begin
        current_start = ring_cycle;
        current_frame = 0;
      end
      if (current_length < FRAME_BYTES)
        current_frame[current_length] = ring_out_data;
      current_length++;
    end else if (current_length > 0) begin
      if (expected_start.size() > 0 && expected_start[0] == current_start) begin
        check_expected(current_frame, current_length);
      end else begin
        received_start.push_back(current_start);
        received_frame.push_back(current_frame);
        received_length.push_back(current_length);
      end
      current_length = 0;
    end
    if (expected_start.size() > 0 && ring_cycle > expected_start[0] + 1 &&
        !(current_length > 0 && current_start == expected_start[0])) begin
      error($sformatf("%s: no frame %0d ring cycles after the request", expected_what[0], RING_LATENCY));
      drop_expected();
    end
  end

  // runs and the tasks they share
  class bench_runs;

    //--------------------------------------------------------------------------
    // clocks and resets

    task core_cycles(longint count);
      repeat (count) @(negedge core_clk);
    endtask

    task ring_cycles(longint count);
      repeat (count) @(negedge ring_clk);
    endtask

    // empty the bench's view of the core domain once the reset has taken
    function void core_flush();
      model.reset_core();
      accepted.delete();
      if (!offers_across_reset) begin
        command_queue.delete();
        load_queue.delete();
        load_last_queue.delete();
        cmd_valid = 0;
        ld_valid = 0;
        command_taken = 0;
        load_taken = 0;
      end
      fault_before = 0;
      core_flushed = 1;
      predicted_buffer = 0;
    endfunction

    // core reset of the given length, starting at the next negedge
    task core_reset(int length);
      ring_sync();
      @(negedge core_clk);
      core_rst_n = 0;
      core_reset_fall = core_cycle;
      core_reset_fall_time = $realtime;
      last_drain_known = 0;
      model.core_in_reset = 1;
      fork
        begin
          core_cycles(RESET_TAKES_CYCLES);
          core_flush();
        end
      join_none
      core_cycles(length);
      core_rst_n = 1;
      core_reset_rise = core_cycle;
      core_reset_rise_time = $realtime;
      last_drain_known = 0;
      model.core_in_reset = 0;
    endtask

    // both reset pins high from power-up, falling together, each held for its minimum length
    task power_up_resets();
      note("resets: both resets at their minimum lengths from the power-up state, with no ring frame");
      #(POWER_UP_RESET_PERIODS * core_period_ns);
      core_rst_n = 0;
      ring_rst_n = 0;
      core_reset_fall = core_cycle;
      core_reset_fall_time = $realtime;
      ring_reset_fall = ring_cycle;
      last_drain_known = 0;
      model.core_in_reset = 1;
      fork
        begin
          core_cycles(RESET_TAKES_CYCLES);
          core_flush();
        end
      join_none
      fork
        begin
          #(CORE_RESET_CYCLES * core_period_ns);
          core_rst_n = 1;
          core_reset_rise = core_cycle;
          core_reset_rise_time = $realtime;
          model.core_in_reset = 0;
        end
        begin
          #(RING_RESET_CYCLES * RING_PERIOD_NS);
          ring_rst_n = 1;
          ring_reset_rise = ring_cycle;
        end
      join
    endtask

    task ring_reset(int length);
      ring_sync();
      @(negedge ring_clk);
      ring_rst_n = 0;
      ring_reset_fall = ring_cycle;
      ring_cycles(length);
      ring_rst_n = 1;
      ring_reset_rise = ring_cycle;
    endtask

    //--------------------------------------------------------------------------
    // ring master

    bit ring_busy;

    // drive bytes from the next ring cycle on, then idle cycles
    task ring_send(input bit [7:0] bytes[$], input int idle_after, output longint start);
      wait (!ring_busy);
      ring_busy = 1;
      foreach (bytes[m]) begin
        @(negedge ring_clk);
        if (m == 0)
          start = ring_cycle;
        ring_in_valid = 1;
        ring_in_data = bytes[m];
      end
      repeat (idle_after) begin
        @(negedge ring_clk);
        ring_in_valid = 0;
        ring_in_data = $urandom();
      end
      ring_busy = 0;
    endtask

    function void frame_bytes(frame_t frame, output bit [7:0] bytes[$]);
      bytes.delete();
      for (int m = 0; m < FRAME_BYTES; m++)
        bytes.push_back(frame[m]);
    endfunction

    // frame that left the node in the given cycle; earlier frames are unexpected
    task ring_take(input longint start, output bit got, output frame_t frame, output int length);
      got = 0;
      length = 0;
      frame = 0;
      while (ring_cycle < start + FRAME_BYTES + 4)
        @(negedge ring_clk);
      while (received_start.size() > 0 && received_start[0] <= start) begin
        if (received_start[0] == start) begin
          got = 1;
          frame = received_frame[0];
          length = received_length[0];
        end else begin
          error($sformatf("unexpected ring frame of %0d bytes at ring cycle %0d: %s", received_length[0],
                          received_start[0], frame_text(received_frame[0])));
        end
        void'(received_start.pop_front());
        void'(received_frame.pop_front());
        void'(received_length.pop_front());
      end
    endtask

    // nothing may leave the node up to the given cycle
    task ring_quiet(input longint until_cycle, input string what);
      while (ring_cycle < until_cycle + FRAME_BYTES + 4)
        @(negedge ring_clk);
      while (received_start.size() > 0 && received_start[0] <= until_cycle) begin
        error($sformatf("%s: ring frame of %0d bytes at ring cycle %0d: %s", what, received_length[0],
                        received_start[0], frame_text(received_frame[0])));
        void'(received_start.pop_front());
        void'(received_frame.pop_front());
        void'(received_length.pop_front());
      end
      check_count++;
    endtask

    // send a frame and expect what the model says leaves 16 ring cycles later
    task ring_post(input frame_t request, input string what);
      bit [7:0] bytes[$];
      frame_t expected;
      bit expect_frame;
      bit data_known;
      bit clear;
      longint start;
      frame_bytes(request, bytes);
      clear = request[0] == 8'h00 && request[1] == OP_WRITE && request[2] == REG_FAULT_CLEAR && request[3][0];
      expect_frame = model.ring_frame(bytes, expected, data_known);
      if (clear && expect_frame) begin
        clears_outstanding++;
        fault_clear_window = 1;
      end
      ring_send(bytes, 1, start);
      if (expect_frame) begin
        expected_start.push_back(start + RING_LATENCY);
        expected_frame.push_back(expected);
        expected_known.push_back(data_known);
        expected_clear.push_back(clear);
        expected_what.push_back($sformatf("%s, request %s", what, frame_text(request)));
      end
    endtask

    // wait until every expected frame has left
    task ring_sync();
      while (expected_start.size() > 0)
        @(negedge ring_clk);
    endtask

    task ring_check(input bit [7:0] address);
      ring_post(request_frame(0, OP_READ, address, $urandom()), $sformatf("read of register %02x", address));
    endtask

    task ring_read(input bit [7:0] address, output bit [31:0] data);
      ring_check(address);
      ring_sync();
      data = frame_data(last_reply);
    endtask

    task ring_write(input bit [7:0] address, input bit [31:0] data);
      ring_post(request_frame(0, OP_WRITE, address, data), $sformatf("write of register %02x", address));
    endtask

    task ring_write_sync(input bit [7:0] address, input bit [31:0] data);
      ring_write(address, data);
      ring_sync();
    endtask

    //--------------------------------------------------------------------------
    // traffic

    function beat_t random_beat(int style);
      beat_t beat;
      for (int w = 0; w < 8; w++)
        beat[32*w +: 32] = $urandom();
      if (style == 1) begin
        for (int m = 0; m < 32; m++)
          beat[8*m +: 8] = $urandom_range(1) ? 8'h80 : 8'h7f;
      end else if (style == 2) begin
        for (int m = 0; m < 32; m++)
          beat[8*m +: 8] = 8'h80;
      end
      return beat;
    endfunction

    function void queue_fill(int depth, int style);
      for (int k = 0; k < depth; k++) begin
        load_queue.push_back(random_beat(style));
        load_last_queue.push_back(k == depth - 1 && (depth < MAX_DEPTH || $urandom_range(1)));
      end
    endfunction

    function bit [7:0] take_tag();
      next_tag = (next_tag + 1) % 256;
      return next_tag[7:0];
    endfunction

    function void queue_command(int buffer, bit keep, int depth, bit [15:0] row_mask, bit [15:0] col_mask);
      command_queue.push_back(command_word(take_tag(), buffer[0], keep, depth, row_mask, col_mask));
    endfunction

    function bit [15:0] random_mask();
      case ($urandom_range(5))
        0: return 16'hFFFF;
        1: return 16'h00FF;
        2: return 16'h0001 << $urandom_range(15);
        3: return 16'h0000;
        default: return $urandom();
      endcase
    endfunction

    // a command with a reserved bit set or K out of range
    function bit [63:0] malformed_command(int cause);
      bit [63:0] word;
      word = command_word(take_tag(), $urandom_range(1), $urandom_range(1), $urandom_range(MAX_DEPTH, 1), $urandom(),
                          $urandom());
      case (cause % 5)
        0: word[10 + $urandom_range(5)] = 1;
        1: word[25 + $urandom_range(6)] = 1;
        2: word[24:16] = 0;
        3: word[24:16] = 257;
        default: word[24:16] = $urandom_range(511, 257);
      endcase
      return word;
    endfunction

    // one fill and the commands that read it, the last with the keep bit clear
    function void queue_job(int depth, int style, int keeps, bit rejection, bit random_masks);
      int buffer;
      buffer = predicted_buffer;
      predicted_buffer = 1 - predicted_buffer;
      queue_fill(depth, style);
      for (int n = 0; n < keeps; n++)
        queue_command(buffer, 1, $urandom_range(depth, 1), random_masks ? random_mask() : 16'hFFFF,
                      random_masks ? random_mask() : 16'hFFFF);
      if (rejection && depth < MAX_DEPTH)
        queue_command(buffer, $urandom_range(1), $urandom_range(MAX_DEPTH, depth + 1), 16'hFFFF, 16'hFFFF);
      queue_command(buffer, 0, $urandom_range(depth, 1), random_masks ? random_mask() : 16'hFFFF,
                    random_masks ? random_mask() : 16'hFFFF);
    endfunction

    // wait until every command has its status and both sources are empty
    task wait_quiet(longint limit, string what);
      longint start;
      start = core_cycle;
      while (command_queue.size() > 0 || load_queue.size() > 0 || cmd_valid || ld_valid || model.outstanding() > 0) begin
        @(negedge core_clk);
        if (core_cycle - start > limit) begin
          error($sformatf("%s: not done after %0d cycles: %0d commands and %0d beats queued, %0d statuses outstanding",
                          what, limit, command_queue.size(), load_queue.size(), model.outstanding()));
          dump_outstanding();
          return;
        end
      end
      core_cycles(4);
      if (model.free_buffer() >= 0)
        predicted_buffer = model.free_buffer();
    endtask

    function void traffic_setting(int command_gap, int load_gap, int status_ready, int drain_ready);
      command_gap_percent = command_gap;
      load_gap_percent = load_gap;
      status_ready_percent = status_ready;
      drain_ready_percent = drain_ready;
    endfunction

    // fixed ready patterns from the next edge on, high edges then low edges; 0 high edges ends a pattern
    function void ready_pattern(int status_high, int status_low, int drain_high, int drain_low);
      status_buffer.set_pattern(status_high, status_low, core_cycle + 1);
      drain_buffer.set_pattern(drain_high, drain_low, core_cycle + 1);
    endfunction

    // compare the registers with the model in a quiet state
    task check_quiet_registers(string what);
      ring_check(REG_STATUS);
      ring_check(REG_LOG_COUNT);
      ring_check(REG_CHK_COUNT);
      ring_check(REG_INJECT);
      ring_sync();
      expect_true(fault === model.fault, $sformatf("%s: fault output %b, expected %b", what, fault, model.fault));
    endtask

    // read both checksum words of a result back over the ring
    task check_checksum_words(int result);
      for (int w = 0; w < 2; w++) begin
        ring_write(REG_CHK_ADDR, (2 * result + w) % 64);
        for (int part = 0; part < 8; part++)
          ring_check(REG_CHK_DATA0 + part);
      end
    endtask

    task check_checksum_word(int result, int w);
      ring_write(REG_CHK_ADDR, (2 * result + w) % 64);
      for (int part = 0; part < 8; part++)
        ring_check(REG_CHK_DATA0 + part);
    endtask

    task check_log_entries(int first, int count);
      for (int n = first; n < first + count; n++) begin
        ring_write(REG_LOG_ADDR, n % 64);
        ring_check(REG_LOG_DATA);
      end
    endtask

    task arm_injection(bit both, int tile, int position, int bit_index);
      ring_write_sync(REG_INJECT, inject_word(1, both, tile, position, bit_index));
    endtask

    // Return once the write is made, at the slot close 14 ring cycles after byte 0, and leave
    // its reply to the ring monitor.
    task arm_injection_early(bit both, int tile, int position, int bit_index);
      ring_write(REG_INJECT, inject_word(1, both, tile, position, bit_index));
      ring_cycles(14 - FRAME_BYTES);
    endtask

    //--------------------------------------------------------------------------
    // runs

    // measurements

    function void figure(string name, real value);
      if (value == real'($rtoi(value)))
        $display("FIGURE %s %0d", name, $rtoi(value));
      else
        $display("FIGURE %s %0.2f", name, value);
    endfunction

    function real mean_interval(int first, int last);
      return real'(last_beat_cycle[last] - last_beat_cycle[first]) / real'(last - first);
    endfunction

    // results streamed back to back, one fill for each
    function void queue_stream(int count, int depth, bit [15:0] row_mask, bit [15:0] col_mask, int style);
      for (int n = 0; n < count; n++) begin
        queue_fill(depth, style);
        queue_command(predicted_buffer, 0, depth, row_mask, col_mask);
        predicted_buffer = 1 - predicted_buffer;
      end
    endfunction

    // wait until the command source has handed over every queued word
    task wait_commands_taken();
      while (command_queue.size() > 0 || cmd_valid)
        @(negedge core_clk);
    endtask

    task ring_exchange(input frame_t request, output bit got, output frame_t seen, output int length,
                                 output longint start);
      bit [7:0] bytes[$];
      frame_bytes(request, bytes);
      ring_send(bytes, 1, start);
      ring_take(start + RING_LATENCY, got, seen, length);
    endtask

    // reply that may come from either side of a core reset
    task ring_read_across_reset(input bit [7:0] address, input bit [31:0] value, input string what);
      bit got;
      frame_t seen;
      int length;
      longint start;
      ring_exchange(request_frame(0, OP_READ, address, 0), got, seen, length, start);
      if (!got || length != FRAME_BYTES) begin
        error($sformatf("%s: no reply in the slot of a read of %02x", what, address));
        return;
      end
      expect_true(seen == reply_frame(REPLY_DONE, address, value) || seen == reply_frame(REPLY_IN_RESET, address, 0),
                  $sformatf("%s: reply %s to a read of %02x", what, frame_text(seen), address));
    endtask

    // a job's worth of random traffic
    function void queue_random_jobs(int count, int max_depth, bit rejections);
      int depth;
      for (int n = 0; n < count; n++) begin
        depth = $urandom_range(3) == 0 ? $urandom_range(MAX_DEPTH, 1) : $urandom_range(max_depth, 1);
        if (rejections && $urandom_range(5) == 0)
          command_queue.push_back(malformed_command($urandom_range(4)));
        queue_job(depth, $urandom_range(3) == 0 ? 1 : 0, $urandom_range(3) == 0 ? $urandom_range(2, 1) : 0,
                  rejections && $urandom_range(4) == 0, 1);
      end
    endfunction

    //--------------------------------------------------------------------------
    // workload

    task run_workload();
      int first;
      real interval;

      // full load
      note("workload: 14 results with K = 256, operands streamed for every result, full masks");
      traffic_setting(0, 0, 100, 100);
      first = last_beat_cycle.size();
      queue_stream(14, MAX_DEPTH, 16'hFFFF, 16'hFFFF, 0);
      wait_quiet(20000, "full load");
      interval = mean_interval(first + 3, first + 13);
      figure("result_cycles", interval);
      figure("full_start_ns", last_beat_time[first + 3]);
      figure("full_end_ns", last_beat_time[first + 13]);
      // With one set a result waits for the drain of the one before, so the goal needs two.
      if (ACC_SETS > 1)
        expect_true(interval <= 256.0, $sformatf("K = 256 results leave every %0.2f cycles, above 256", interval));
      note($sformatf("workload: results 3 to 13 left every %0.2f cycles", interval));

      // partial load
      note("workload: 8 results with K = 256 in the 8x8 corner, two tiles busy");
      first = last_beat_cycle.size();
      queue_stream(8, MAX_DEPTH, 16'h00FF, 16'h00FF, 0);
      wait_quiet(12000, "partial load");
      figure("partial_result_cycles", mean_interval(first + 2, first + 7));
      figure("partial_start_ns", last_beat_time[first + 2]);
      figure("partial_end_ns", last_beat_time[first + 7]);

      // idle
      note("workload: 2000 cycles idle with the clock running");
      figure("idle_start_ns", $realtime);
      core_cycles(2000);
      figure("idle_end_ns", $realtime);

      // stored checksums
      note("workload: checksum words of the last result and the counters");
      check_checksum_words(model.chk_count - 1);
      check_quiet_registers("workload");
    endtask

    //--------------------------------------------------------------------------
    // masks

    task run_masks();
      int first;

      // partial load
      note("masks: 8 results with K = 256 in the 8x8 corner, two tiles busy");
      first = last_beat_cycle.size();
      queue_stream(8, MAX_DEPTH, 16'h00FF, 16'h00FF, 0);
      wait_quiet(12000, "partial load");
      figure("partial_result_cycles", mean_interval(first + 2, first + 7));
      figure("partial_start_ns", last_beat_time[first + 2]);
      figure("partial_end_ns", last_beat_time[first + 7]);

      // back to back after full results
      note("masks: single-bit, all-masked and corner results straight after full ones");
      for (int round = 0; round < 2; round++) begin
        queue_stream(2, $urandom_range(48, 1), 16'hFFFF, 16'hFFFF, 1);
        queue_stream(1, $urandom_range(48, 1), 16'h0001 << $urandom_range(15), 16'h0001 << $urandom_range(15), 0);
        queue_stream(1, $urandom_range(48, 1), 16'h0000, 16'hFFFF, 1);
        queue_stream(1, $urandom_range(48, 1), 16'hFFFF, 16'h0000, 1);
        queue_stream(1, $urandom_range(48, 1), 16'h00FF, 16'h00FF, 0);
        queue_stream(1, $urandom_range(48, 1), 16'h0001 << $urandom_range(15), 16'h0001 << $urandom_range(15), 2);
        queue_stream(2, $urandom_range(48, 1), 16'hFFFF, 16'hFFFF, 2);
        queue_stream(2, $urandom_range(48, 1), 16'h0000, 16'h0000, 1);
        queue_stream(1, $urandom_range(48, 1), 16'hFFFF, 16'hFFFF, 0);
      end
      wait_quiet(10000, "masks after full results");

      // after the drain has emptied
      note("masks: the same patterns one at a time, each after a full result");
      for (int pattern = 0; pattern < 4; pattern++) begin
        queue_stream(1, $urandom_range(32, 1), 16'hFFFF, 16'hFFFF, 1);
        wait_quiet(4000, "full result");
        case (pattern)
          0: queue_stream(1, $urandom_range(32, 1), 16'h0001 << $urandom_range(15), 16'h0001 << $urandom_range(15), 1);
          1: queue_stream(1, $urandom_range(32, 1), 16'h0000, 16'h0000, 1);
          2: queue_stream(1, $urandom_range(32, 1), 16'h00FF, 16'h00FF, 1);
          default: queue_stream(1, $urandom_range(32, 1), 16'hFF00, 16'hFF00, 1);
        endcase
        wait_quiet(4000, "masked result");
      end

      // random masks
      note("masks: 14 jobs with random masks, depths and keep bits");
      for (int n = 0; n < 14; n++)
        queue_job($urandom_range(4) == 0 ? $urandom_range(MAX_DEPTH, 1) : $urandom_range(24, 1), $urandom_range(2),
                  $urandom_range(2), 0, 1);
      wait_quiet(20000, "random masks");

      note("masks: checksum words of the last two results");
      check_checksum_words(model.chk_count - 2);
      check_checksum_words(model.chk_count - 1);
      check_quiet_registers("masks");
    endtask

    //--------------------------------------------------------------------------
    // idle

    task run_idle();
      bit [31:0] data;
      note("idle: random traffic first");
      queue_random_jobs(4, 32, 0);
      wait_quiet(10000, "traffic before idle");
      ring_read(REG_STATUS, data);
      expect_true(data[1], "STATUS does not show idle after the traffic");

      note("idle: 3000 cycles with the clock running and no command");
      figure("idle_start_ns", $realtime);
      core_cycles(3000);
      figure("idle_end_ns", $realtime);
      check_quiet_registers("idle");

      note("idle: commands after the idle period");
      queue_random_jobs(2, 32, 0);
      wait_quiet(10000, "traffic after idle");
    endtask

    //--------------------------------------------------------------------------
    // backpressure

    bit toggling;
    int most_pending_statuses;

    task status_stalls();
      while (toggling) begin
        status_ready_percent = 0;
        core_cycles($urandom_range(500, 100));
        status_ready_percent = $urandom_range(1) ? 100 : 30;
        core_cycles($urandom_range(80, 10));
      end
      status_ready_percent = 100;
    endtask

    // results drained whose status has not left yet, which the status FIFO bounds
    task watch_status_fifo();
      int pending;
      most_pending_statuses = 0;
      while (toggling) begin
        @(negedge core_clk);
        pending = 0;
        foreach (model.commands[n]) begin
          if (model.commands[n].drained && !model.commands[n].status_seen)
            pending++;
        end
        if (pending > most_pending_statuses)
          most_pending_statuses = pending;
        if (pending > 5)
          error($sformatf("%0d results drained with their status held back, beyond the status FIFO", pending));
      end
    endtask

    // a burst of statuses: rejected commands between results of one step
    function void queue_status_burst(int count);
      for (int n = 0; n < count; n++) begin
        if (n % 4 == 3)
          queue_stream(1, 1, random_mask(), random_mask(), 0);
        else
          command_queue.push_back(malformed_command($urandom_range(4)));
      end
    endfunction

    // A sink may hold ready low until it sees valid, so each word has to be offered first.
    task ready_after_valid();
      longint first_beats;
      longint first_statuses;
      longint first_held;
      longint words;
      longint last_word;
      longint longest;

      note("backpressure: both sinks hold ready low until they see valid, four K = 4 results and a rejected command");
      traffic_setting(0, 0, 100, 100);
      status_buffer.wait_for_valid(1);
      drain_buffer.wait_for_valid(1);
      first_beats = beats_seen;
      first_statuses = statuses_seen;
      first_held = status_buffer.held_words + drain_buffer.held_words;
      queue_stream(2, 4, 16'hFFFF, 16'hFFFF, 0);
      command_queue.push_back(malformed_command($urandom_range(4)));
      queue_stream(2, 4, random_mask(), random_mask(), 1);

      // take every word, with a bound on the wait for the next one
      words = status_buffer.words + drain_buffer.words;
      last_word = core_cycle;
      longest = 0;
      while (command_queue.size() > 0 || load_queue.size() > 0 || cmd_valid || ld_valid || model.outstanding() > 0) begin
        @(negedge core_clk);
        if (status_buffer.words + drain_buffer.words != words) begin
          words = status_buffer.words + drain_buffer.words;
          last_word = core_cycle;
        end
        if (core_cycle - last_word > longest)
          longest = core_cycle - last_word;
        if (core_cycle - last_word > VALID_WAIT_CYCLES) begin
          error($sformatf("no drain beat or status offered for %0d cycles while both sinks held ready low waiting for valid, %0d of 128 beats and %0d of 5 statuses taken",
                          VALID_WAIT_CYCLES, beats_seen - first_beats, statuses_seen - first_statuses));
          dump_outstanding();
          break;
        end
      end
      status_buffer.wait_for_valid(0);
      drain_buffer.wait_for_valid(0);
      wait_quiet(2000, "ready after valid");
      note($sformatf("backpressure: at most %0d cycles between words taken, %0d words taken after waiting with ready low",
                     longest, status_buffer.held_words + drain_buffer.held_words - first_held));
      expect_true(beats_seen - first_beats == 128 && statuses_seen - first_statuses == 5,
                  $sformatf("ready after valid: %0d of 128 beats and %0d of 5 statuses taken", beats_seen - first_beats,
                            statuses_seen - first_statuses));
    endtask

    task run_backpressure();
      longint first_beats;
      longint first_statuses;

      // ready in pairs of edges from reset
      note("backpressure: ready high at two edges and low at the next two on both sinks, four K = 4 results on buffers 0, 1, 0, 1, every beat and status taken unchanged");
      traffic_setting(0, 0, 100, 100);
      ready_pattern(2, 2, 2, 2);
      first_beats = beats_seen;
      first_statuses = statuses_seen;
      queue_stream(4, 4, 16'hFFFF, 16'hFFFF, 0);
      wait_quiet(2000, "ready in pairs of edges");
      expect_true(beats_seen - first_beats == 128 && statuses_seen - first_statuses == 4,
                  $sformatf("ready in pairs of edges: %0d of 128 beats and %0d of 4 statuses taken",
                            beats_seen - first_beats, statuses_seen - first_statuses));
      ready_pattern(0, 0, 0, 0);

      note("backpressure: random gaps on commands and loads, random ready on status and drain");
      traffic_setting(30, 30, 50, 50);
      queue_random_jobs(10, 48, 1);
      wait_quiet(40000, "random backpressure");

      note("backpressure: status sink stalled in long stretches, so the status FIFO fills");
      traffic_setting(0, 0, 0, 100);
      toggling = 1;
      fork
        status_stalls();
        watch_status_fifo();
      join_none
      queue_random_jobs(10, 8, 1);
      wait_quiet(40000, "status stalls");
      toggling = 0;
      core_cycles(600);
      note($sformatf("backpressure: at most %0d drained results waited for their status", most_pending_statuses));
      expect_true(most_pending_statuses >= 3, "status stalls did not fill the status FIFO");

      note("backpressure: drain sink ready one cycle in ten, loads with gaps");
      traffic_setting(10, 60, 80, 10);
      queue_random_jobs(5, 48, 1);
      wait_quiet(40000, "slow drain");

      note("backpressure: ready at random in every cycle on both sinks");
      traffic_setting(0, 0, 50, 50);
      for (int n = 0; n < 5; n++)
        queue_stream(1, $urandom_range(64, 1), random_mask(), random_mask(), $urandom_range(2));
      wait_quiet(20000, "random ready");

      // fixed patterns
      note("backpressure: status ready one edge in three and drain ready three edges in four, status words in bursts");
      traffic_setting(0, 0, 100, 100);
      ready_pattern(1, 2, 3, 1);
      queue_stream(3, $urandom_range(16, 1), 16'hFFFF, 16'hFFFF, 0);
      queue_status_burst(32);
      queue_stream(2, $urandom_range(16, 1), random_mask(), random_mask(), 1);
      wait_quiet(20000, "fixed ready patterns");
      ready_pattern(0, 0, 0, 0);

      // ready only for a word on offer
      ready_after_valid();

      note($sformatf("backpressure: %s", status_buffer.summary()));
      note($sformatf("backpressure: %s", drain_buffer.summary()));
      expect_true(status_buffer.held_words > 0, "no status word was taken after waiting with cmd_sts_ready low");
      expect_true(drain_buffer.held_words > 0, "no drain beat was taken after waiting with dr_ready low");
      check_quiet_registers("backpressure");
    endtask

    //--------------------------------------------------------------------------
    // resets

    // registers right after a core reset
    task check_after_core_reset(string what);
      ring_check(REG_STATUS);
      ring_check(REG_INJECT);
      ring_check(REG_LOG_COUNT);
      ring_check(REG_CHK_COUNT);
      ring_check(REG_CHK_DATA0 + 1 + $urandom_range(6));
      ring_sync();
      expect_true(fault === 1'b0, $sformatf("%s: fault high after the core reset", what));
    endtask

    // a double failure, so that the fault output is high
    task raise_fault();
      wait_commands_taken();
      arm_injection(1, $urandom_range(7), $urandom_range(31), $urandom_range(31));
      queue_stream(1, $urandom_range(8, 1), 16'hFFFF, 16'hFFFF, 0);
    endtask

    // An idle design with fault high, and a command and a load beat offered from edge f of a
    // core reset on. The fall of fault shows at the pins the edge at which the reset acts.
    task reset_under_offers();
      longint fall;
      longint cleared;
      string taken;

      note("resets: a command and a load beat offered from edge f of a core reset and held until taken, with the design idle and fault high, none taken at the edge that clears fault (f+3) or later in the reset");
      traffic_setting(0, 0, 100, 100);
      raise_fault();
      wait_quiet(4000, "double failure before the reset");
      expect_true(fault === 1'b1, "fault low after a double failure");
      ring_sync();

      // queue a fill for buffer 0 and commands on it, offered from the negedge before edge f
      fall = core_cycle + 2;
      command_release_cycle = fall;
      load_release_cycle = fall;
      offers_across_reset = 1;
      queue_fill(8, 0);
      for (int n = 0; n < 4; n++)
        queue_command(0, n < 3, 2, 16'hFFFF, 16'hFFFF);
      command_edges.delete();
      load_edges.delete();
      record_takes = 1;
      while (core_cycle < fall - 1)
        @(negedge core_clk);

      // find the edge that clears fault
      cleared = 0;
      fork
        core_reset(CORE_RESET_CYCLES);
        begin
          while (fault === 1'b1 && core_cycle < fall + CORE_RESET_CYCLES)
            @(negedge core_clk);
          cleared = core_cycle;
        end
      join
      expect_true(core_reset_fall == fall, "the core reset did not start at the planned edge");
      expect_true(cleared == fall + RESET_TAKES_CYCLES,
                  $sformatf("fault cleared at edge f+%0d of the core reset, not f+%0d", cleared - fall - 1,
                            RESET_TAKES_CYCLES - 1));
      wait_quiet(4000, "results after the reset under offers");
      record_takes = 0;
      offers_across_reset = 0;
      command_release_cycle = 0;
      load_release_cycle = 0;

      // list the takes, none from the edge that cleared fault until the reset ended
      taken = "";
      foreach (command_edges[n]) begin
        taken = {taken, $sformatf(" f+%0d", command_edges[n] - fall - 1)};
        expect_true(command_edges[n] < cleared || command_edges[n] > core_reset_rise + 3,
                    $sformatf("command taken at edge f+%0d, with fault cleared at f+%0d by the reset",
                              command_edges[n] - fall - 1, cleared - fall - 1));
      end
      note($sformatf("resets: commands taken at edges%s", taken));
      taken = "";
      foreach (load_edges[n]) begin
        taken = {taken, $sformatf(" f+%0d", load_edges[n] - fall - 1)};
        expect_true(load_edges[n] < cleared || load_edges[n] > core_reset_rise + 3,
                    $sformatf("load beat taken at edge f+%0d, with fault cleared at f+%0d by the reset",
                              load_edges[n] - fall - 1, cleared - fall - 1));
      end
      note($sformatf("resets: load beats taken at edges%s", taken));
      check_after_core_reset("reset under offers");
    endtask

    task run_resets();
      longint start;
      longint offset;
      bit [31:0] data;
      bit [7:0] first_bytes[$];
      bit [7:0] second_bytes[$];

      // The run began with both resets at their minimum lengths from the power-up state.
      note("resets: after the power-up resets INJECT reads 0 and a K = 8 result on buffer 0 is correct");
      ring_check(REG_INJECT);
      ring_sync();
      queue_stream(1, 8, 16'hFFFF, 16'hFFFF, 0);
      wait_quiet(2000, "result after the power-up resets");
      check_after_core_reset("power-up resets");

      reset_under_offers();

      // core reset alone
      for (int round = 0; round < 3; round++) begin
        note($sformatf("resets: core reset alone in mid-traffic, round %0d", round));
        traffic_setting(10, 10, 90, 90);
        if (round == 2)
          raise_fault();
        queue_random_jobs(5, 48, 1);
        core_cycles($urandom_range(800, 40));
        fork
          ring_read_across_reset(REG_ID, ID_VALUE, "read of ID across a core reset");
          begin
            core_cycles($urandom_range(120));
            core_reset(CORE_RESET_CYCLES);
            queue_random_jobs(2, 24, 0);
          end
        join
        wait_quiet(20000, "traffic after core reset");
        check_after_core_reset("core reset alone");
      end

      // ring reset alone
      for (int round = 0; round < 4; round++) begin
        note($sformatf("resets: ring reset alone in mid-traffic, round %0d", round));
        traffic_setting(10, 10, 90, 90);
        ring_write_sync(REG_LOG_ADDR, $urandom());
        queue_random_jobs(3, 48, 0);
        core_cycles($urandom_range(300, 50));
        offset = round == 0 ? $urandom_range(4) : $urandom_range(12, 5);
        fork
          begin
            frame_bytes(request_frame(0, OP_READ, REG_CONFIG, 0), first_bytes);
            ring_send(first_bytes, 1, start);
          end
          begin
            ring_cycles(offset);
            if (offset >= 5) begin
              frame_bytes(request_frame(0, OP_WRITE, REG_LOG_ADDR, $urandom()), second_bytes);
              ring_reset_then_send(RING_RESET_CYCLES, second_bytes);
            end else begin
              ring_reset(RING_RESET_CYCLES);
            end
          end
        join
        ring_quiet(ring_cycle + RING_LATENCY, "frames around a ring reset");
        if (offset < 5)
          note("resets: ring reset released inside a frame, the next frame after an idle cycle is answered");
        ring_check(REG_ID);
        ring_check(REG_LOG_ADDR);
        ring_check(REG_CONFIG);
        wait_quiet(20000, "traffic across a ring reset");
      end

      // both resets together
      for (int round = 0; round < 3; round++) begin
        note($sformatf("resets: both resets together from a random start state, round %0d", round));
        traffic_setting(0, 20, 70, 70);
        if (round == 0)
          raise_fault();
        if (round == 1) begin
          ring_write(REG_CHK_ADDR, $urandom());
          ring_check(REG_CHK_DATA0);
          ring_sync();
          status_ready_percent = 0;
        end
        queue_random_jobs(5, 48, 1);
        if (round == 2) begin
          wait_commands_taken();
          arm_injection($urandom_range(1), $urandom_range(7), $urandom_range(31), $urandom_range(31));
        end
        core_cycles($urandom_range(600, 20));
        frame_bytes(request_frame(0, OP_READ, REG_STATUS, 0), first_bytes);
        frame_bytes(request_frame(0, OP_WRITE, REG_FAULT_CLEAR, 1), second_bytes);
        fork
          ring_send(first_bytes, 1, start);
          begin
            ring_cycles(FRAME_BYTES + 1 + $urandom_range(2));
            #($urandom_range(9) * 1.0);
            fork
              begin
                core_reset(CORE_RESET_CYCLES);
                queue_random_jobs(2, 16, 0);
              end
              ring_reset_then_send(RING_RESET_CYCLES, second_bytes);
            join
          end
        join
        status_ready_percent = 70;
        ring_quiet(ring_cycle + RING_LATENCY, "frames around both resets");
        wait_quiet(20000, "traffic after both resets");
        check_after_core_reset("both resets");
      end
    endtask

    //--------------------------------------------------------------------------
    // resets across the clock crossing

    task run_crossing();
      longint start[$];
      real fall_time[$];
      real rise_time[$];
      real take_edge[$];
      bit [31:0] written[$];
      longint frame_start;
      longint read_start;
      real frame_time;
      bit got;
      bit got_read;
      frame_t seen;
      frame_t seen_read;
      int length;
      bit [7:0] code;
      bit [31:0] data;
      bit [31:0] new_value;
      bit [31:0] current;
      bit [7:0] first_bytes[$];
      bit [7:0] second_bytes[$];
      string what;
      int offset;
      bit reply_complete;
      int reply_bytes;

      // core reset against a write
      note("crossing: a core reset starting in each core cycle around a ring write crossing to the core");
      traffic_setting(0, 0, 100, 100);
      for (offset = -28; offset <= 36; offset++) begin
        new_value = inject_word(1, 0, $urandom_range(7), $urandom_range(31), $urandom_range(31));
        frame_bytes(request_frame(0, OP_WRITE, REG_INJECT, new_value), first_bytes);
        frame_bytes(request_frame(0, OP_READ, REG_INJECT, 0), second_bytes);
        fork
          begin
            ring_send(first_bytes, 1, frame_start);
            ring_send(second_bytes, 1, read_start);
          end
          begin
            @(negedge ring_clk);
            frame_time = $realtime;
            while ($realtime < frame_time + RING_PERIOD_NS / 2.0 + 9.0 * RING_PERIOD_NS + offset - core_period_ns)
              @(negedge core_clk);
            core_reset(CORE_RESET_CYCLES);
          end
        join
        start.push_back(frame_start);
        fall_time.push_back(core_reset_fall_time);
        rise_time.push_back(core_reset_rise_time);
        take_edge.push_back(frame_time + RING_PERIOD_NS / 2.0 + 9.0 * RING_PERIOD_NS);
        written.push_back(new_value);
      end
      foreach (start[n]) begin
        ring_take(start[n] + RING_LATENCY, got, seen, length);
        ring_take(start[n] + FRAME_BYTES + 1 + RING_LATENCY, got_read, seen_read, length);
        code = seen[1];
        data = frame_data(seen_read);
        what = $sformatf("INJECT write with a core reset from %0.1f to %0.1f ns after its request edge",
                         fall_time[n] - take_edge[n], rise_time[n] - take_edge[n]);
        expect_true(got && seen[0] == 8'h80 && seen[2] == REG_INJECT && seen[6:3] == 0 && seen[7] == check_byte(seen) &&
                    (code == REPLY_DONE || code == REPLY_IN_RESET), $sformatf("%s: reply %s", what, frame_text(seen)));
        expect_true(got_read && seen_read[1] == REPLY_DONE && (data == 0 || data == written[n][14:0]),
                    $sformatf("%s: INJECT then reads %s", what, frame_text(seen_read)));
        if (data != 0)
          expect_true(code == REPLY_DONE, $sformatf("%s: executed but answered %02x", what, code));
        if (rise_time[n] <= take_edge[n] - 10.0)
          expect_true(code == REPLY_DONE && data != 0, $sformatf("%s: a request after the reset was not executed", what));
        if (rise_time[n] >= take_edge[n] + 10.0)
          expect_true(data == 0, $sformatf("%s: a request up at the end of the reset was executed", what));
        if (fall_time[n] >= take_edge[n] + 5.0 * RING_PERIOD_NS + 10.0)
          expect_true(code == REPLY_DONE && data == 0, $sformatf("%s: answered before the reset", what));
        model.inject = data[14:0];
      end
      queue_stream(1, 2, 16'hFFFF, 16'hFFFF, 0);
      wait_quiet(2000, "command after the core resets");
      check_after_core_reset("core resets across ring writes");

      // core reset against a read
      note("crossing: a core reset starting in every third core cycle around a ring read");
      start.delete();
      fall_time.delete();
      rise_time.delete();
      take_edge.delete();
      for (offset = -28; offset <= 36; offset += 3) begin
        frame_bytes(request_frame(0, OP_READ, REG_CONFIG, 0), first_bytes);
        fork
          ring_send(first_bytes, 1, frame_start);
          begin
            @(negedge ring_clk);
            frame_time = $realtime;
            while ($realtime < frame_time + RING_PERIOD_NS / 2.0 + 9.0 * RING_PERIOD_NS + offset - core_period_ns)
              @(negedge core_clk);
            core_reset(CORE_RESET_CYCLES);
          end
        join
        start.push_back(frame_start);
        fall_time.push_back(core_reset_fall_time);
        rise_time.push_back(core_reset_rise_time);
        take_edge.push_back(frame_time + RING_PERIOD_NS / 2.0 + 9.0 * RING_PERIOD_NS);
      end
      foreach (start[n]) begin
        ring_take(start[n] + RING_LATENCY, got, seen, length);
        what = $sformatf("CONFIG read with a core reset from %0.1f to %0.1f ns after its request edge",
                         fall_time[n] - take_edge[n], rise_time[n] - take_edge[n]);
        expect_true(got && (seen == reply_frame(REPLY_DONE, REG_CONFIG, ACC_SETS) ||
                            seen == reply_frame(REPLY_IN_RESET, REG_CONFIG, 0)), $sformatf("%s: reply %s", what,
                                                                                          frame_text(seen)));
        if (rise_time[n] <= take_edge[n] - 10.0 || fall_time[n] >= take_edge[n] + 5.0 * RING_PERIOD_NS + 10.0)
          expect_true(seen[1] == REPLY_DONE, $sformatf("%s: answered %02x", what, seen[1]));
      end

      // ring reset against a write
      note("crossing: a ring reset starting in each ring cycle of a register write and its reply");
      ring_write_sync(REG_LOG_ADDR, 63);
      current = 63;
      for (offset = 0; offset <= 22; offset++) begin
        new_value = 40 - offset;
        frame_bytes(request_frame(0, OP_WRITE, REG_LOG_ADDR, new_value), first_bytes);
        fork
          ring_send(first_bytes, 1, frame_start);
          begin
            ring_cycles(offset);
            ring_reset(RING_RESET_CYCLES);
          end
        join
        while (ring_cycle < frame_start + RING_LATENCY + FRAME_BYTES + 2)
          @(negedge ring_clk);
        reply_complete = 0;
        reply_bytes = 0;
        while (received_start.size() > 0) begin
          expect_true(received_start[0] == frame_start + RING_LATENCY,
                      $sformatf("ring reset %0d cycles into a write: frame %0d cycles after it", offset,
                                received_start[0] - frame_start));
          reply_bytes = received_length[0];
          for (int m = 0; m < received_length[0] && m < FRAME_BYTES; m++)
            expect_true(received_frame[0][m] == reply_frame(REPLY_DONE, REG_LOG_ADDR, 0)[m],
                        $sformatf("ring reset %0d cycles into a write: reply byte %0d is %02x", offset, m,
                                  received_frame[0][m]));
          reply_complete = received_length[0] == FRAME_BYTES;
          void'(received_start.pop_front());
          void'(received_frame.pop_front());
          void'(received_length.pop_front());
        end
        expect_true(offset >= 13 || reply_bytes == 0, $sformatf("ring reset %0d cycles into a write: %0d reply bytes",
                                                               offset, reply_bytes));
        expect_true(offset < 21 || reply_complete, $sformatf("ring reset %0d cycles into a write cut the reply", offset));
        expect_true(offset >= 20 || !reply_complete, $sformatf("ring reset %0d cycles into a write: whole reply", offset));

        // read back where the outcome is fixed
        while (ring_cycle < ring_reset_rise + 2)
          @(negedge ring_clk);
        if (offset == 6 || offset >= 19) begin
          ring_exchange(request_frame(0, OP_READ, REG_LOG_ADDR, 0), got_read, seen_read, length, read_start);
          data = frame_data(seen_read);
          expect_true(got_read && seen_read[1] == REPLY_DONE, $sformatf("read of LOG_ADDR: %s", frame_text(seen_read)));
          if (offset == 6)
            expect_true(data == 63, $sformatf("a write cut by a ring reset in its first 7 bytes took effect: %0d", data));
          else if (offset >= 20)
            expect_true(reply_complete ? data == new_value : data == new_value || data == current,
                        $sformatf("ring reset %0d cycles into a write of LOG_ADDR %0d over %0d: reads %0d", offset,
                                  new_value, current, data));
          current = data;
        end
      end
      model.log_addr = current[5:0];
      ring_check(REG_LOG_ADDR);
      check_quiet_registers("crossing");
    endtask

    // ring reset whose release cycle carries the first byte of a frame
    task ring_reset_then_send(input int length, input bit [7:0] bytes[$]);
      ring_sync();
      @(negedge ring_clk);
      ring_rst_n = 0;
      ring_reset_fall = ring_cycle;
      ring_cycles(length);
      ring_rst_n = 1;
      ring_reset_rise = ring_cycle;
      ring_busy = 1;
      foreach (bytes[m]) begin
        if (m > 0)
          @(negedge ring_clk);
        ring_in_valid = 1;
        ring_in_data = bytes[m];
      end
      @(negedge ring_clk);
      ring_in_valid = 0;
      ring_busy = 0;
    endtask

    // ring reset released at byte 'release_at' of a byte sequence
    task ring_reset_inside(input bit [7:0] bytes[$], input int release_at);
      ring_sync();
      @(negedge ring_clk);
      ring_rst_n = 0;
      ring_reset_fall = ring_cycle;
      ring_cycles(RING_RESET_CYCLES - 1);
      ring_busy = 1;
      foreach (bytes[m]) begin
        @(negedge ring_clk);
        if (m == release_at) begin
          ring_rst_n = 1;
          ring_reset_rise = ring_cycle;
        end
        ring_in_valid = 1;
        ring_in_data = bytes[m];
      end
      if (release_at >= bytes.size()) begin
        @(negedge ring_clk);
        ring_rst_n = 1;
        ring_reset_rise = ring_cycle;
      end
      @(negedge ring_clk);
      ring_in_valid = 0;
      ring_busy = 0;
    endtask

    //--------------------------------------------------------------------------
    // register ring

    task run_ring();
      bit [31:0] data;
      frame_t frame;
      bit [7:0] bytes[$];
      longint start;
      bit [7:0] address;

      // every register after reset
      note("ring: read every register after reset");
      ring_check(REG_ID);
      ring_check(REG_CONFIG);
      ring_check(REG_STATUS);
      ring_check(REG_FAULT_CLEAR);
      ring_check(REG_INJECT);
      ring_check(REG_LOG_COUNT);
      ring_check(REG_LOG_ADDR);
      ring_check(REG_CHK_COUNT);
      ring_check(REG_CHK_ADDR);
      for (int part = 1; part < 8; part++)
        ring_check(REG_CHK_DATA0 + part);
      ring_check(REG_CHK_DATA0);
      for (int part = 1; part < 8; part += 3)
        ring_check(REG_CHK_DATA0 + part);

      // writable registers
      note("ring: write and read back LOG_ADDR, CHK_ADDR and INJECT with unlisted bits set");
      for (int n = 0; n < 3; n++) begin
        ring_write(REG_LOG_ADDR, $urandom());
        ring_check(REG_LOG_ADDR);
        ring_check(REG_LOG_DATA);
        ring_write(REG_CHK_ADDR, $urandom());
        ring_check(REG_CHK_ADDR);
        ring_write(REG_INJECT, $urandom() & ~32'h1);
        ring_check(REG_INJECT);
        ring_check(REG_STATUS);
      end
      ring_write(REG_INJECT, $urandom() | 32'h1);
      ring_read(REG_STATUS, data);
      expect_true(data[2], "STATUS does not show the injection armed");
      ring_check(REG_INJECT);
      ring_write(REG_INJECT, 0);
      ring_check(REG_STATUS);
      ring_write(REG_FAULT_CLEAR, 1);
      ring_write(REG_FAULT_CLEAR, 0);

      // read-only and missing registers
      note("ring: writes to read-only registers, missing addresses and unknown operations");
      ring_write(REG_ID, $urandom());
      ring_write(REG_CONFIG, $urandom());
      ring_write(REG_STATUS, $urandom());
      ring_write(REG_LOG_COUNT, $urandom());
      ring_write(REG_LOG_DATA, $urandom());
      ring_write(REG_CHK_COUNT, $urandom());
      for (int part = 0; part < 8; part++)
        ring_write(REG_CHK_DATA0 + part, $urandom());
      ring_check(REG_ID);
      ring_check(REG_CONFIG);
      ring_check(REG_LOG_COUNT);
      ring_check(REG_CHK_COUNT);
      for (address = 8'h0A; address < 8'h10; address++) begin
        ring_check(address);
        ring_write(address, $urandom());
      end
      for (int n = 0; n < 4; n++) begin
        address = $urandom_range(255, 8'h18);
        ring_check(address);
        ring_write(address, $urandom());
      end
      ring_post(request_frame(0, 8'h00, REG_ID, $urandom()), "operation 00");
      ring_post(request_frame(0, 8'h03, REG_ID, $urandom()), "operation 03");
      ring_post(request_frame(0, 8'h81, REG_LOG_ADDR, $urandom()), "operation 81");
      ring_post(request_frame(0, 8'hFF, REG_INJECT, $urandom()), "operation FF");
      ring_check(REG_LOG_ADDR);
      ring_check(REG_INJECT);

      // forwarding, frames one idle cycle apart
      note("ring: frames for later nodes and reply frames are forwarded, also right after a reply");
      for (int n = 0; n < 20; n++) begin
        if (n % 5 == 0) begin
          ring_check(n % 2 ? REG_ID : REG_CONFIG);
          continue;
        end
        frame = request_frame($urandom_range(127, 1), $urandom(), $urandom(), $urandom());
        if (n % 5 == 4)
          frame[0] = 8'h80 | $urandom();
        if (n == 1)
          frame[0] = 8'h01;
        if (n == 2)
          frame[0] = 8'h7F;
        frame[7] = check_byte(frame);
        ring_post(frame, "forwarded frame");
      end
      ring_sync();

      // dropped frames
      note("ring: frames with a bad check byte, short frames and long frames are dropped");
      ring_write_sync(REG_LOG_ADDR, 7);
      start = ring_cycle;
      for (int n = 0; n < 8; n++) begin
        frame = request_frame(n % 3, OP_WRITE, REG_LOG_ADDR, 40 + n);
        if (n == 7)
          frame[0] = 8'h80;
        frame[7] = check_byte(frame) ^ (8'h01 << (n % 8));
        frame_bytes(frame, bytes);
        ring_send(bytes, 1, start);
      end
      for (int size = 1; size < FRAME_BYTES; size++) begin
        frame = request_frame(0, OP_WRITE, REG_LOG_ADDR, 20 + size);
        bytes.delete();
        for (int m = 0; m < size - 1; m++)
          bytes.push_back(frame[m]);
        bytes.push_back(8'h00);
        for (int m = 0; m < size - 1; m++)
          bytes[size - 1] ^= bytes[m];
        ring_send(bytes, 1, start);
      end
      for (int size = FRAME_BYTES + 1; size <= FRAME_BYTES + 3; size++) begin
        frame = request_frame(size % 2, OP_WRITE, REG_LOG_ADDR, 30 + size);
        frame_bytes(frame, bytes);
        while (bytes.size() < size)
          bytes.push_back($urandom());
        ring_send(bytes, 1, start);
        frame_bytes(frame, bytes);
        bytes.push_front($urandom());
        while (bytes.size() < size)
          bytes.push_front(8'h00);
        ring_send(bytes, 1, start);
      end
      ring_quiet(start + RING_LATENCY, "dropped frames");
      ring_check(REG_LOG_ADDR);

      // ring reset released inside a frame
      note("ring: a ring reset released at each byte of a frame, and inside junk that ends in a good frame");
      for (int release_at = 0; release_at <= FRAME_BYTES; release_at++) begin
        frame_bytes(request_frame(0, OP_WRITE, REG_LOG_ADDR, 48 + release_at), bytes);
        ring_reset_inside(bytes, release_at);
        ring_cycles(8);
      end
      for (int release_at = 0; release_at < 12; release_at++) begin
        frame = request_frame(release_at % 3 == 1 ? 2 : 0, release_at % 3 == 2 ? OP_READ : OP_WRITE, REG_LOG_ADDR,
                              56 + release_at);
        frame_bytes(frame, bytes);
        for (int m = 0; m < 4; m++)
          bytes.push_front($urandom_range(3) == 0 ? 8'h00 : $urandom());
        ring_reset_inside(bytes, release_at);
        ring_cycles(8);
      end
      ring_quiet(ring_cycle, "frames around ring resets released inside them");
      ring_check(REG_LOG_ADDR);

      // checksum store
      note("ring: 34 results fill the checksum store and wrap");
      queue_stream(34, 1, 16'hFFFF, 16'hFFFF, 0);
      wait_quiet(6000, "34 results");
      ring_check(REG_CHK_COUNT);
      check_checksum_words(0);
      check_checksum_words(33);

      note("ring: the latched checksum word holds while the store is written");
      ring_write(REG_CHK_ADDR, (2 * model.chk_count + 1) % 64);
      ring_check(REG_CHK_DATA0);
      ring_sync();
      queue_stream(1, $urandom_range(16, 1), random_mask(), random_mask(), 0);
      wait_quiet(2000, "result under a latched word");
      for (int part = 1; part < 8; part++)
        ring_check(REG_CHK_DATA0 + part);
      ring_check(REG_CHK_DATA0);
      ring_check(REG_CHK_DATA0 + 4);
      check_quiet_registers("ring");
    endtask

    //--------------------------------------------------------------------------
    // fault injection

    // a random position of the tile that the masks enable
    function void enable_position(int tile, int position, inout bit [15:0] row_mask, inout bit [15:0] col_mask);
      row_mask[4 * (tile / 2) + position / 8] = 1;
      col_mask[8 * (tile % 2) + position % 8] = 1;
    endfunction

    // arm an injection, then a result that takes it and a few that follow it
    task injected_result(bit both, int tile, int position, int bit_index, int depth, int followers,
                         bit random_masks);
      bit [15:0] row_mask;
      bit [15:0] col_mask;
      row_mask = random_masks ? $urandom() : 16'hFFFF;
      col_mask = random_masks ? $urandom() : 16'hFFFF;
      enable_position(tile, position, row_mask, col_mask);
      wait_commands_taken();
      arm_injection(both, tile, position, bit_index);
      queue_stream(1, depth, row_mask, col_mask, $urandom_range(2));
      for (int n = 0; n < followers; n++)
        queue_stream(1, $urandom_range(depth, 1), random_mask(), random_mask(), 0);
    endtask

    // K = 1: each tile holds a single nonzero accumulator, -1 at local row 'row' and column 'column'
    task queue_lone_result(int row, int column);
      beat_t beat;
      beat = '0;
      for (int r = 0; r < 4; r++)
        beat[8*(4*r + row) +: 8] = 8'h01;
      for (int c = 0; c < 2; c++)
        beat[128 + 8*(8*c + column) +: 8] = 8'hFF;
      load_queue.push_back(beat);
      load_last_queue.push_back(1);
      queue_command(predicted_buffer, 0, 1, 16'hFFFF, 16'hFFFF);
      predicted_buffer = 1 - predicted_buffer;
    endtask

    task run_inject();
      bit [31:0] data;
      int tile;
      int position;
      int result;
      int first_entry;

      // every accumulator bit through retry
      note("inject: an inversion at each accumulator bit 0 to 31 is retried, with the status naming each tile");
      traffic_setting(0, 0, 100, 100);
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (bit_index % 8 == 0) begin
          wait_quiet(4000, "results before a STATUS read");
          arm_injection(0, bit_index % 8, $urandom_range(31), bit_index);
          ring_read(REG_STATUS, data);
          expect_true(data[2], "STATUS does not show the injection armed");
          queue_stream(1, $urandom_range(12, 1), 16'hFFFF, 16'hFFFF, 0);
          continue;
        end
        injected_result(0, bit_index % 8, $urandom_range(31), bit_index,
                        $urandom_range(7) == 0 ? $urandom_range(256, 1) : $urandom_range(12, 1), $urandom_range(1),
                        bit_index % 3 == 1);
      end
      wait_quiet(6000, "injected results");

      // injections that have no effect
      note("inject: injections into a disabled row, a disabled column, an idle tile and a rejected command");
      tile = $urandom_range(7);
      position = $urandom_range(31);
      arm_injection(1, tile, position, $urandom_range(31));
      queue_stream(1, 8, ~(16'h0001 << (4 * (tile / 2) + position / 8)), 16'hFFFF, 0);
      wait_commands_taken();
      arm_injection(1, tile, position, $urandom_range(31));
      queue_stream(1, 8, 16'hFFFF, ~(16'h0001 << (8 * (tile % 2) + position % 8)), 0);
      wait_commands_taken();
      arm_injection(0, tile, position, $urandom_range(31));
      queue_stream(1, 8, ~(16'h000F << (4 * (tile / 2))), 16'hFFFF, 0);
      wait_commands_taken();
      arm_injection(1, tile, position, $urandom_range(31));
      command_queue.push_back(malformed_command($urandom_range(4)));
      queue_stream(1, 8, 16'hFFFF, 16'hFFFF, 0);
      wait_quiet(4000, "injections without effect");
      ring_read(REG_STATUS, data);

      // a result abandoned by a rerun takes its injection again
      note("inject: an injected result that is abandoned by a rerun is inverted again on its restart");
      for (int n = 0; n < 2; n++) begin
        load_hold = 1;
        queue_fill(MAX_DEPTH, 0);
        arm_injection(0, $urandom_range(7), $urandom_range(31), $urandom_range(31));
        queue_command(predicted_buffer, 0, MAX_DEPTH, 16'hFFFF, 16'hFFFF);
        predicted_buffer = 1 - predicted_buffer;
        wait_commands_taken();
        arm_injection(n, $urandom_range(7), $urandom_range(31), $urandom_range(31));
        queue_stream(1, 64, 16'hFFFF, 16'hFFFF, 0);
        wait_commands_taken();
        load_hold = 0;
        wait_quiet(4000, "restarted injection");
      end
      ring_write_sync(REG_FAULT_CLEAR, 1);

      // the retry log wraps
      note("inject: inversions on both attempts until the retry log wraps");
      while (model.log_count < 66) begin
        injected_result(1, $urandom_range(7), $urandom_range(31), $urandom_range(31), $urandom_range(4, 1), 0, 1);
        wait_commands_taken();
      end
      wait_quiet(4000, "double failures");
      note($sformatf("inject: %0d retry log entries written, reading the oldest and newest", model.log_count));
      ring_check(REG_LOG_COUNT);
      check_log_entries(model.log_count - 64, 6);
      check_log_entries(model.log_count - 8, 8);
      ring_write_sync(REG_FAULT_CLEAR, 1);

      // Clearing bit 3 to 13 or 19 to 29 of a lone -1 accumulator leaves the check's row and column
      // differences with a zero carry word, a case of the zero test that random operands almost never reach.
      note("inject: a bit cleared in a lone -1 accumulator at every row and column of every tile, with the syndromes logged");
      first_entry = model.log_count;
      for (int target = 0; target < 64; target++) begin
        wait_commands_taken();
        arm_injection_early(0, target / 8, 8 * (target % 4) + target % 8,
                            $urandom_range(1) ? $urandom_range(13, 3) : $urandom_range(29, 19));
        queue_lone_result(target % 4, target % 8);
      end
      wait_quiet(4000, "lone accumulators");
      ring_check(REG_LOG_COUNT);
      check_log_entries(first_entry, 64);

      // checksum words after a rerun
      note("inject: checksum words of a retried result and of the result after it");
      result = model.chk_count;
      injected_result(0, $urandom_range(7), $urandom_range(31), $urandom_range(31), 8, 1, 0);
      wait_quiet(4000, "retried result among others");
      check_checksum_words(result);
      check_checksum_words(result + 1);
      check_quiet_registers("inject");
    endtask

    //--------------------------------------------------------------------------
    // double failures and the fault output

    // fault set and FAULT_CLEAR on the same edge: the fault stays
    task double_failure_timed(int tile, int position, int bit_index, longint release_cycle);
      int buffer;
      arm_injection(1, tile, position, bit_index);
      buffer = predicted_buffer;
      predicted_buffer = 1 - predicted_buffer;
      queue_fill(4, 0);
      core_cycles(40);
      command_release_cycle = release_cycle;
      queue_command(buffer, 0, 4, 16'hFFFF, 16'hFFFF);
    endtask

    task set_against_clear();
      longint accept_cycle;
      longint fault_delay[2];
      longint clear_delay[2];
      longint reference;
      longint frame_cycle;
      longint event_cycle;
      longint clear_cycle;
      longint ratio;
      longint lead;
      longint actual;
      int frames_ahead;
      bit [7:0] bytes[$];
      longint start;
      bit got;
      frame_t seen;
      int length;
      int tile;
      int position;
      int bit_index;
      bit fell;
      bit rose;
      int same_edge_cases;

      note("inject: FAULT_CLEAR against a new fault, timed cycle by cycle");
      traffic_setting(0, 0, 100, 100);
      tile = $urandom_range(7);
      position = $urandom_range(31);
      bit_index = $urandom_range(31);
      fault_monitor_off = 1;
      frame_bytes(request_frame(0, OP_WRITE, REG_FAULT_CLEAR, 1), bytes);

      // core cycles in a ring cycle
      @(negedge ring_clk);
      reference = core_cycle;
      @(negedge ring_clk);
      ratio = core_cycle - reference;
      @(negedge ring_clk);
      if (core_cycle - reference != 2 * ratio) begin
        note("inject: ring_clk is not a whole number of core cycles, the same-edge case is left out");
        fault_monitor_off = 0;
        return;
      end

      // time the fault from command acceptance, and the clear from the first byte of its frame
      for (int n = 0; n < 2; n++) begin
        if (fault === 1'b1) begin
          ring_write_sync(REG_FAULT_CLEAR, 1);
          core_cycles(20);
        end
        double_failure_timed(tile, position, bit_index, core_cycle + 4);
        wait (command_taken);
        accept_cycle = core_cycle + 1;
        wait_quiet(4000, "double failure for timing");
        fault_delay[n] = fault_rise_cycle - accept_cycle;
        fork
          ring_send(bytes, 1, start);
          begin
            @(negedge ring_clk);
            frame_cycle = core_cycle;
          end
        join
        ring_take(start + RING_LATENCY, got, seen, length);
        core_cycles(4);
        expect_true(fault === 1'b0, "FAULT_CLEAR did not clear the fault");
        clear_delay[n] = fault_fall_cycle - frame_cycle;
        model.fault = 0;
      end
      note($sformatf("inject: fault %0d and %0d cycles after acceptance, clear %0d and %0d cycles after its frame",
                     fault_delay[0], fault_delay[1], clear_delay[0], clear_delay[1]));
      if (fault_delay[0] != fault_delay[1] || clear_delay[0] != clear_delay[1]) begin
        note("inject: fault or clear timing is not repeatable, the same-edge case is left out");
        fault_monitor_off = 0;
        return;
      end

      // sweep the new fault across the clear
      same_edge_cases = 0;
      for (int offset = -3; offset <= 3; offset++) begin
        if (fault !== 1'b1) begin
          double_failure_timed(tile, position, bit_index, 0);
          wait_quiet(4000, "fault raised before the sweep");
        end
        double_failure_timed(tile, position, bit_index, core_cycle + 100000);
        @(negedge ring_clk);
        reference = core_cycle;
        lead = fault_delay[0] - clear_delay[0] - offset;
        frames_ahead = 1;
        while (reference + frames_ahead * ratio - lead <= core_cycle + 4)
          frames_ahead++;
        frame_cycle = reference + frames_ahead * ratio;
        command_release_cycle = frame_cycle - lead - 1;
        fell = 0;
        rose = 0;
        fork
          begin
            ring_cycles(frames_ahead - 1);
            ring_send(bytes, 1, start);
          end
          begin
            wait (command_taken);
            accept_cycle = core_cycle + 1;
          end
          begin
            ring_cycles(frames_ahead);
            expect_true(core_cycle == frame_cycle, "the bench missed the cycle of its FAULT_CLEAR frame");
            clear_cycle = frame_cycle + clear_delay[0];
            while (core_cycle < clear_cycle + 12 || core_cycle < accept_cycle + fault_delay[0] + 12) begin
              @(negedge core_clk);
              if (fault === 1'b0)
                fell = 1;
              if (fell && fault === 1'b1)
                rose = 1;
            end
          end
        join
        ring_take(start + RING_LATENCY, got, seen, length);
        wait_quiet(4000, "fault against clear");
        command_release_cycle = 0;
    load_release_cycle = 0;
        event_cycle = accept_cycle + fault_delay[0];
        actual = event_cycle - clear_cycle;
        if (actual == 0) begin
          same_edge_cases++;
          expect_true(!fell && fault === 1'b1, "a new fault on the edge of a FAULT_CLEAR was lost");
        end else if (actual < 0) begin
          expect_true(fell && !rose && fault === 1'b0,
                      $sformatf("fault %0d cycles before a FAULT_CLEAR: fell %0b rose %0b now %b", -actual, fell, rose, fault));
        end else begin
          expect_true(fell && rose && fault === 1'b1,
                      $sformatf("fault %0d cycles after a FAULT_CLEAR: fell %0b rose %0b now %b", actual, fell, rose, fault));
        end
        model.fault = fault === 1'b1;
      end
      ring_write_sync(REG_FAULT_CLEAR, 1);
      core_cycles(20);
      model.fault = 0;
      fault_monitor_off = 0;
      expect_true(same_edge_cases > 0, "the sweep never put a new fault on the edge of a FAULT_CLEAR");
    endtask

    task run_faults();
      bit [31:0] data;
      int tile;
      int result;

      // both attempts
      note("faults: inversions on both attempts end in fault, with the status naming the tile");
      traffic_setting(0, 0, 100, 100);
      for (int n = 0; n < 8; n++) begin
        tile = n;
        result = model.chk_count;
        injected_result(1, tile, $urandom_range(31), n == 0 ? 31 : n == 1 ? 16 : n == 2 ? 15 : $urandom_range(31),
                        $urandom_range(24, 1), $urandom_range(1), n % 2);
        wait_quiet(4000, "faulted result");
        expect_true(fault === 1'b1, "fault output low after a double failure");
        if (n % 3 == 0) begin
          ring_check(REG_STATUS);
          check_checksum_words(result);
          check_log_entries(model.log_count - 2, 2);
        end
        if (n % 2 == 1) begin
          ring_write_sync(REG_FAULT_CLEAR, 1);
          expect_true(fault === 1'b0, "fault output high after FAULT_CLEAR");
          ring_check(REG_STATUS);
        end
      end
      ring_write_sync(REG_FAULT_CLEAR, 0);
      expect_true(fault === model.fault, "FAULT_CLEAR with bit 0 clear changed the fault");
      ring_write_sync(REG_FAULT_CLEAR, 1);

      // a double failure with results behind it
      note("faults: a double failure among back-to-back results, then a single one");
      queue_stream(1, 20, 16'hFFFF, 16'hFFFF, 0);
      injected_result(1, $urandom_range(7), $urandom_range(31), $urandom_range(31), 30, 2, 0);
      wait_commands_taken();
      injected_result(0, $urandom_range(7), $urandom_range(31), $urandom_range(31), 10, 1, 0);
      wait_quiet(4000, "double failure among others");
      ring_check(REG_LOG_COUNT);
      check_log_entries(model.log_count - 3, 3);
      ring_write_sync(REG_FAULT_CLEAR, 1);

      set_against_clear();
      check_quiet_registers("faults");
    endtask

    //--------------------------------------------------------------------------
    // review findings

    // K = 5: four steps of a x b, then one of c x d, the same byte in every row and column
    task queue_edge_result(bit [15:0] row_mask, bit [15:0] col_mask, bit [7:0] a, bit [7:0] b, bit [7:0] c,
                           bit [7:0] d);
      for (int k = 0; k < 5; k++) begin
        load_queue.push_back({{16{k < 4 ? b : d}}, {16{k < 4 ? a : c}}});
        load_last_queue.push_back(k == 4);
      end
      queue_command(predicted_buffer, 0, 5, row_mask, col_mask);
      predicted_buffer = 1 - predicted_buffer;
    endtask

    // K = 1: every row byte a = +-85 and column bytes that sum to +-771 in each tile, so each row sum is +-65535
    task queue_row_edge_result(bit [7:0] a, bit negative);
      beat_t beat;
      for (int i = 0; i < 16; i++)
        beat[8*i +: 8] = a;
      for (int j = 0; j < 16; j++)
        beat[128 + 8*j +: 8] = negative ? (j % 8 == 5 ? 8'h9D : 8'hA0) : (j % 8 == 5 ? 8'h63 : 8'h60);
      load_queue.push_back(beat);
      load_last_queue.push_back(1);
      queue_command(predicted_buffer, 0, 1, 16'hFFFF, 16'hFFFF);
      predicted_buffer = 1 - predicted_buffer;
    endtask

    task run_review();
      bit [31:0] data;
      int first_result;
      int tile;
      int position;
      int kept;
      bit [7:0] bytes[$];

      // residue bank for each set
      note("review: back-to-back results with K = 256 and with K = 1, none retried");
      traffic_setting(0, 0, 100, 100);
      queue_stream(4, MAX_DEPTH, 16'hFFFF, 16'hFFFF, 0);
      queue_stream(16, 1, 16'hFFFF, 16'hFFFF, 1);
      queue_stream(6, 2, 16'hFFFF, 16'hFFFF, 2);
      wait_quiet(6000, "back-to-back results");
      ring_read(REG_LOG_COUNT, data);
      expect_true(data == 0 && retried_statuses == 0, "back-to-back results were retried");

      // upper accumulator bits
      note("review: inversions at accumulator bits 16, 20, 24 and 31 are seen");
      injected_result(0, 0, $urandom_range(31), 16, 4, 0, 0);
      injected_result(0, 3, $urandom_range(31), 20, 64, 0, 0);
      injected_result(0, 5, $urandom_range(31), 24, 1, 0, 0);
      injected_result(0, 7, $urandom_range(31), 31, 256, 0, 0);
      wait_quiet(4000, "upper bits");

      // shadow enables two edges behind
      note("review: the last command of a burst, and mask changes between back-to-back results");
      for (int round = 0; round < 3; round++) begin
        queue_stream(3, $urandom_range(64, 2), 16'hFFFF, 16'hFFFF, 0);
        wait_quiet(4000, "burst");
      end
      queue_stream(1, 32, 16'hFFFF, 16'hFFFF, 0);
      queue_stream(1, 32, 16'hFFFF, 16'h00FF, 0);
      queue_stream(1, 32, 16'hFFFF, 16'hFF00, 0);
      queue_stream(1, 32, 16'h0F0F, 16'hFFFF, 0);
      queue_stream(1, 32, 16'hFFFF, 16'h8001, 0);
      queue_stream(1, 32, 16'hFFFF, 16'hFFFF, 0);
      queue_stream(1, 3, 16'hFFFF, 16'h7FFE, 0);
      queue_stream(1, 3, 16'hFFFF, 16'hFFFF, 0);
      queue_stream(1, 1, 16'h8000, 16'h0001, 0);
      wait_quiet(4000, "mask changes");
      expect_true(retried_statuses == 4, $sformatf("%0d results retried, only the 4 injected ones should be",
                                                   retried_statuses));

      // idle tiles after a full result
      note("review: idle tiles right after full results in the same set");
      queue_stream(2, 40, 16'hFFFF, 16'hFFFF, 1);
      queue_stream(2, 40, 16'h00FF, 16'h00FF, 0);
      queue_stream(2, 12, 16'h0001 << $urandom_range(15), 16'h0001 << $urandom_range(15), 0);
      queue_stream(2, 12, 16'h0000, 16'h0000, 0);
      wait_quiet(4000, "idle tiles back to back");
      for (int n = 0; n < 2; n++) begin
        queue_stream(1, 40, 16'hFFFF, 16'hFFFF, 2);
        wait_quiet(2000, "full result");
        queue_stream(1, 40, 16'h00FF, 16'h00FF, 0);
        wait_quiet(2000, "corner after a full result");
      end
      note("review: idle tiles after a double failure");
      for (int n = 0; n < 2; n++) begin
        tile = $urandom_range(7);
        position = $urandom_range(31);
        wait_commands_taken();
        arm_injection(1, tile, position, $urandom_range(31));
        queue_stream(1, 24, 16'hFFFF, 16'hFFFF, 1);
        if (n == 0) begin
          queue_stream(1, 24, 16'hFFFF, 16'hFFFF, 1);
          queue_stream(1, 8, 16'h00FF, 16'h00FF, 0);
          queue_stream(1, 8, 16'h0001 << $urandom_range(15), 16'h0001 << $urandom_range(15), 0);
          queue_stream(1, 8, 16'h0000, 16'hFFFF, 0);
        end else begin
          wait_quiet(2000, "double failure");
          queue_stream(1, 8, 16'h00FF, 16'h00FF, 0);
          wait_quiet(2000, "corner after a double failure");
          queue_stream(1, 8, 16'h0001 << $urandom_range(15), 16'h0001 << $urandom_range(15), 0);
        end
        wait_quiet(4000, "results after a double failure");
        ring_write_sync(REG_FAULT_CLEAR, 1);
      end

      // sums at nonzero multiples of the modulus
      note("review: accumulators, row and column sums at nonzero multiples of 2^16-1, and their stored checksums");
      first_result = model.chk_count;
      queue_edge_result(16'hFFFF, 16'hFFFF, 8'h80, 8'h80, 8'h01, 8'hFF);
      queue_edge_result(16'h1111, 16'h0101, 8'h80, 8'h80, 8'h01, 8'hFF);
      queue_edge_result(16'hFFFF, 16'hFFFF, 8'h80, 8'h7F, 8'h07, 8'hB7);
      queue_edge_result(16'h8421, 16'h8001, 8'h80, 8'h7F, 8'h07, 8'hB7);
      for (int n = 0; n < 4; n++)
        queue_row_edge_result(n[0] ? 8'hAB : 8'h55, n[1]);
      wait_quiet(4000, "sums at multiples of the modulus");
      expect_true(retried_statuses == 4, "a result with sums at multiples of 2^16-1 was retried");
      check_checksum_words(first_result);
      check_checksum_word(first_result + 1, 0);
      check_checksum_word(first_result + 2, 1);
      check_checksum_word(first_result + 3, 0);
      check_checksum_word(first_result + 5, 0);

      // fill target with a kept buffer
      note("review: one buffer kept, the other released, the next fill goes to the released one");
      kept = predicted_buffer;
      queue_fill(20, 0);
      queue_command(kept, 1, 20, 16'hFFFF, 16'hFFFF);
      queue_fill(30, 1);
      queue_command(1 - kept, 0, 30, 16'hFFFF, 16'hFFFF);
      queue_fill(25, 0);
      queue_command(1 - kept, 0, 25, 16'hFFFF, 16'hFFFF);
      queue_command(kept, 1, 12, 16'h00FF, 16'hFFFF);
      queue_fill(9, 0);
      queue_command(1 - kept, 0, 9, 16'hFFFF, 16'hFFFF);
      queue_command(kept, 0, 20, 16'hFFFF, 16'hFFFF);
      queue_fill(14, 0);
      queue_command(1 - kept, 0, 14, 16'hFFFF, 16'hFFFF);
      wait_quiet(4000, "kept buffer");

      // ring reset inside a frame
      note("review: a ring reset released at each byte of a frame for another node");
      for (int release_at = 0; release_at <= FRAME_BYTES; release_at++) begin
        frame_bytes(request_frame(1 + $urandom_range(3), OP_WRITE, REG_LOG_ADDR, $urandom()), bytes);
        bytes.push_front(8'h00);
        bytes.push_front(8'h02);
        ring_reset_inside(bytes, release_at);
        ring_cycles(8);
      end
      ring_quiet(ring_cycle, "frames with a ring reset released inside them");
      ring_check(REG_ID);
      check_quiet_registers("review");
    endtask

    //--------------------------------------------------------------------------
    // buffer protocol

    // one beat of a fill at a chosen cycle after the previous beat was taken
    task timed_beat(int delay, bit last);
      while (load_queue.size() > 0 || ld_valid)
        @(negedge core_clk);
      load_release_cycle = core_cycle + delay;
      load_queue.push_back(random_beat(0));
      load_last_queue.push_back(last);
      while (load_queue.size() > 0 || ld_valid)
        @(negedge core_clk);
      load_release_cycle = 0;
    endtask

    // one result from an idle start, with its command waiting before the first beat of its panel
    task latency_result(int depth);
      int buffer;
      longint start;
      longint first_beat;
      longint last_beat;
      longint status;

      // queue the command, then the panel
      wait_quiet(4000, "before a latency result");
      buffer = predicted_buffer;
      predicted_buffer = 1 - predicted_buffer;
      queue_command(buffer, 0, depth, 16'hFFFF, 16'hFFFF);
      wait_commands_taken();
      core_cycles(8);
      queue_fill(depth, 0);
      wait_quiet(4000, "latency result");

      // compare the port events with the table
      start = fill_start_cycle;
      first_beat = first_beat_cycle[$] - start;
      last_beat = last_beat_cycle[$] - start;
      status = status_cycle[$] - start;
      note($sformatf("protocol: K = %0d, first beat at K+%0d, last beat at K+%0d, status at K+%0d", depth,
                     first_beat - depth, last_beat - depth, status - depth));
      expect_true(first_beat == depth + FIRST_BEAT_LATENCY,
                  $sformatf("K = %0d: first drain beat at K+%0d after the first panel beat, not K+%0d", depth,
                            first_beat - depth, FIRST_BEAT_LATENCY));
      expect_true(last_beat == depth + LAST_BEAT_LATENCY,
                  $sformatf("K = %0d: last drain beat at K+%0d after the first panel beat, not K+%0d", depth,
                            last_beat - depth, LAST_BEAT_LATENCY));
      expect_true(status == depth + STATUS_LATENCY,
                  $sformatf("K = %0d: status at K+%0d after the first panel beat, not K+%0d", depth, status - depth,
                            STATUS_LATENCY));
    endtask

    // back-to-back results on one kept panel; the first two still wait for the fill
    task kept_panel_rate(int depth, int count);
      int buffer;
      int first;
      int expected;
      int wrong;
      longint interval;
      string seen;

      // queue one panel and every command on it, the last with keep clear
      wait_quiet(4000, "before results on a kept panel");
      buffer = predicted_buffer;
      predicted_buffer = 1 - predicted_buffer;
      queue_fill(KEPT_RESULT_CYCLES + 1, 0);
      for (int n = 0; n < count; n++)
        queue_command(buffer, n < count - 1, depth, 16'hFFFF, 16'hFFFF);
      first = last_beat_cycle.size();
      wait_quiet(4000, "results on a kept panel");

      // measure the intervals between last beats
      expected = depth > KEPT_RESULT_CYCLES ? depth : KEPT_RESULT_CYCLES;
      seen = "";
      wrong = 0;
      for (int n = first + 2; n < first + count - 1; n++) begin
        interval = last_beat_cycle[n + 1] - last_beat_cycle[n];
        seen = {seen, $sformatf(" %0d", interval)};
        if (interval != expected)
          wrong++;
      end
      note($sformatf("protocol: K = %0d on a kept panel, results%s cycles apart", depth, seen));

      // With one set each result also waits for the drain of the one before.
      if (ACC_SETS > 1)
        expect_true(wrong == 0, $sformatf("K = %0d on a kept panel: results%s cycles apart, not %0d", depth, seen,
                                          expected));
    endtask

    task run_protocol();
      bit [63:0] word;
      int b;
      int o;
      mxu_command first;
      beat_t held[$];
      bit held_last[$];
      traffic_setting(0, 0, 100, 100);

      // 0
      note("protocol 0: both buffers EMPTY, the one released first takes the fill");
      for (int n = 0; n < 3; n++) begin
        queue_stream(1, 2 + n, 16'hFFFF, 16'hFFFF, 0);
        wait_quiet(4000, "protocol 0");
      end

      // 1
      note("protocol 1: kept buffer and refill");
      b = predicted_buffer;
      o = 1 - b;
      queue_fill(16, 0);
      queue_command(b, 1, 16, 16'hFFFF, 16'hFFFF);
      queue_fill(16, 0);
      queue_command(o, 0, 16, 16'hFFFF, 16'hFFFF);
      wait_quiet(4000, "protocol 1, A and B");
      queue_fill(16, 0);
      queue_command(o, 0, 16, 16'hFFFF, 16'hFFFF);
      queue_command(b, 0, 16, 16'hFFFF, 16'hFFFF);
      wait_quiet(4000, "protocol 1, C and D");
      expect_true(model.commands[model.commands.size() - 1].value == model.commands[model.commands.size() - 4].value,
                  "protocol 1: D did not give A's result");

      // 2
      note("protocol 2: an unused panel in one buffer, two commands on the other");
      b = predicted_buffer;
      o = 1 - b;
      queue_command(o, 0, 1, 16'hFFFF, 16'hFFFF);
      queue_command(o, 0, 1, 16'hFFFF, 16'hFFFF);
      queue_fill(1, 0);
      queue_fill(1, 0);
      queue_fill(1, 0);
      wait_quiet(4000, "protocol 2");
      queue_command(b, 0, 1, 16'h00FF, 16'hFFFF);
      wait_quiet(4000, "protocol 2, the unused panel");

      // 3
      note("protocol 3: release waits for a 256-beat fill under an early K = 16 result");
      b = predicted_buffer;
      o = 1 - b;
      load_gap_percent = 30;
      queue_command(b, 0, 16, 16'hFFFF, 16'hFFFF);
      queue_fill(MAX_DEPTH, 0);
      queue_command(o, 0, 16, 16'hFFFF, 16'hFFFF);
      queue_fill(16, 0);
      wait_quiet(6000, "protocol 3");
      load_gap_percent = 0;

      // 4
      note("protocol 4: a K = 1 check against the write of the second beat, over 28 timings");
      b = predicted_buffer;
      o = 1 - b;
      queue_fill(2, 0);
      queue_command(b, 1, 2, 16'hFFFF, 16'hFFFF);
      wait_quiet(4000, "protocol 4, kept panel");
      o = b;
      b = 1 - o;
      for (int delay = 12; delay < 40; delay++) begin
        queue_command(b, 0, 1, 16'hFFFF, 16'hFFFF);
        timed_beat(1, 0);
        timed_beat(delay, 1);
        queue_command(b, 0, 1, 16'hFFFF, 16'h0F0F);
        queue_fill(1, 0);
        wait_quiet(4000, "protocol 4");
      end
      queue_command(o, 0, 2, 16'hFFFF, 16'hFFFF);
      wait_quiet(4000, "protocol 4, kept panel consumed");

      // 5
      note("protocol 5: a fill closes at 5 beats under an early K = 8 result");
      b = predicted_buffer;
      o = 1 - b;
      queue_command(b, 0, 8, 16'hFFFF, 16'hFFFF);
      for (int k = 0; k < 5; k++)
        timed_beat(k == 0 ? 1 : 8, k == 4);
      queue_command(o, 0, 3, 16'hFFFF, 16'hFFFF);
      queue_fill(3, 0);
      queue_command(b, 0, 5, 16'hFFFF, 16'hFFFF);
      wait_quiet(4000, "protocol 5");

      // 6
      note("protocol 6: a K = 3 command meets the close of a 2-beat fill, over 12 timings");
      for (int offset = -6; offset < 6; offset++) begin
        b = predicted_buffer;
        o = 1 - b;
        timed_beat(1, 0);
        fork
          timed_beat(10, 1);
          begin
            core_cycles(10 + offset);
            queue_command(b, 1, 3, 16'hFFFF, 16'hFFFF);
          end
        join
        queue_command(o, 0, 2, 16'hFFFF, 16'hFFFF);
        queue_fill(2, 0);
        queue_command(b, 0, 2, 16'hFFFF, 16'hFFFF);
        wait_quiet(4000, "protocol 6");
      end

      // 7
      note("protocol 7: a kept 4-step panel, K = 8 rejected at the head of the queue, then K = 4");
      b = predicted_buffer;
      queue_fill(4, 0);
      queue_command(b, 1, 4, 16'hFFFF, 16'hFFFF);
      queue_command(b, 0, 8, 16'hFFFF, 16'hFFFF);
      queue_command(b, 0, 4, 16'h0FF0, 16'hFFFF);
      wait_quiet(4000, "protocol 7");

      // 8
      note("protocol 8: decode rejections keep their place in the status order");
      b = predicted_buffer;
      queue_fill(6, 0);
      queue_command(b, 1, 6, 16'hFFFF, 16'hFFFF);
      word = command_word(take_tag(), b, 1, 1, 16'hFFFF, 16'hFFFF);
      word[24:16] = 0;
      command_queue.push_back(word);
      queue_command(b, 0, 5, 16'hFFFF, 16'hFFFF);
      for (int cause = 0; cause < 13; cause++) begin
        word = command_word(take_tag(), $urandom_range(1), $urandom_range(1), $urandom_range(64, 1), $urandom(),
                            $urandom());
        if (cause < 6)
          word[10 + cause] = 1;
        else
          word[25 + cause - 6] = 1;
        command_queue.push_back(word);
      end
      for (int n = 0; n < 3; n++) begin
        word = command_word(take_tag(), $urandom_range(1), 0, 1, 16'hFFFF, 16'hFFFF);
        word[24:16] = n == 0 ? 257 : n == 1 ? 300 : 511;
        command_queue.push_back(word);
      end
      predicted_buffer = 1 - b;
      queue_stream(1, 3, 16'hFFFF, 16'hFFFF, 0);
      wait_quiet(4000, "protocol 8");

      // 9 and 10
      for (int both = 0; both < 2; both++) begin
        note($sformatf("protocol %0d: a rerun against a tail that the L2 sends only after the drain", 9 + both));
        b = predicted_buffer;
        o = 1 - b;
        queue_fill(16, 0);
        core_cycles(30);
        arm_injection(both, $urandom_range(7), $urandom_range(31), $urandom_range(31));
        queue_command(b, 0, 16, 16'hFFFF, 16'hFFFF);
        queue_command(o, 0, 16, 16'hFFFF, 16'hFFFF);
        queue_fill(16, 0);
        held.delete();
        held_last.delete();
        for (int k = 0; k < 8; k++) begin
          held.push_front(load_queue.pop_back());
          held_last.push_front(load_last_queue.pop_back());
        end
        wait_commands_taken();
        first = accepted[accepted.size() - 2];
        while (!first.drained)
          @(negedge core_clk);
        ring_check(REG_STATUS);
        ring_sync();
        foreach (held[k]) begin
          load_queue.push_back(held[k]);
          load_last_queue.push_back(held_last[k]);
        end
        wait_quiet(4000, "rerun against a dependent tail");
        if (both)
          ring_write_sync(REG_FAULT_CLEAR, 1);
      end

      // 11
      note("protocol 11: two results on one kept panel, the rerun of the first abandons the second");
      b = predicted_buffer;
      o = 1 - b;
      queue_fill(3, 0);
      queue_command(b, 1, 3, 16'hFFFF, 16'hFFFF);
      wait_quiet(4000, "protocol 11, panel kept in one buffer");
      o = b;
      b = 1 - o;
      queue_fill(32, 0);
      core_cycles(40);
      arm_injection(0, $urandom_range(7), $urandom_range(31), $urandom_range(31));
      queue_command(b, 1, 16, 16'hFFFF, 16'hFFFF);
      queue_command(b, 0, 32, 16'hFFFF, 16'h00FF);
      queue_fill(12, 0);
      queue_command(b, 0, 12, 16'hFFFF, 16'hFFFF);
      wait_quiet(4000, "protocol 11");
      queue_command(o, 0, 3, 16'hFFFF, 16'hFFFF);
      wait_quiet(4000, "protocol 11, kept panel consumed");

      // 12
      note("protocol 12: release order follows the checks, not the buffer numbers");
      b = predicted_buffer;
      o = 1 - b;
      queue_fill(8, 0);
      queue_command(b, 1, 8, 16'hFFFF, 16'hFFFF);
      queue_fill(8, 0);
      queue_command(o, 0, 8, 16'hFFFF, 16'hFFFF);
      queue_command(b, 0, 8, 16'hFFFF, 16'hFFFF);
      queue_command(o, 0, 5, 16'hFFFF, 16'hFFFF);
      queue_fill(5, 0);
      wait_quiet(4000, "protocol 12");

      // latencies
      note("protocol: latencies of K = 1, 16 and 256 from the first beat of the panel");
      latency_result(1);
      latency_result(16);
      latency_result(MAX_DEPTH);

      // rate on a kept panel
      note("protocol: back-to-back results on one kept panel for K = 1, 16, 61, 62 and 63");
      kept_panel_rate(1, 7);
      kept_panel_rate(16, 7);
      kept_panel_rate(61, 7);
      kept_panel_rate(62, 7);
      kept_panel_rate(63, 7);

      note("protocol: a rejected command takes the armed injection, the command after it is clean");
      wait_commands_taken();
      arm_injection(1, $urandom_range(7), $urandom_range(31), $urandom_range(31));
      command_queue.push_back(malformed_command(3));
      queue_stream(1, 1, 16'hFFFF, 16'hFFFF, 0);
      wait_quiet(4000, "injection into a rejected command");
      expect_true(fault === 1'b0, "an injection armed before a rejected command reached the next one");

      // ring read then a frame for the next node
      note("protocol: a ring read followed after one idle cycle by a frame for the next node");
      for (int n = 0; n < 2; n++) begin
        ring_check(REG_ID);
        ring_post(request_frame(1 + n, OP_READ, REG_ID, $urandom()), "frame for the next node");
      end
      check_quiet_registers("protocol");
    endtask

    // first run
    task start();
      // first reset of both domains at the minimum lengths
      if (power_up) begin
        power_up_resets();
      end else begin
        fork
          core_reset(CORE_RESET_CYCLES);
          ring_reset(RING_RESET_CYCLES);
        join
      end
      core_checks_on = 1;
      ring_checks_on = 1;
      ring_cycles(2);

      case (test_name)
        "workload": run_workload();
        "masks": run_masks();
        "idle": run_idle();
        "backpressure": run_backpressure();
        "resets": run_resets();
        "crossing": run_crossing();
        "ring": run_ring();
        "inject": run_inject();
        "faults": run_faults();
        "review": run_review();
        "protocol": run_protocol();
        default: error($sformatf("unknown run %s", test_name));
      endcase

      // leftovers
      ring_sync();
      wait_quiet(20000, "end of run");
      ring_quiet(ring_cycle, "end of run");
      note($sformatf("run %s: %0d commands, %0d load beats, %0d drain beats, %0d statuses (%0d retried, %0d fault, %0d rejected), %0d checks, %0d errors",
                     test_name, commands_accepted, load_beats_accepted, beats_seen, statuses_seen, retried_statuses,
                     fault_statuses, rejected_statuses, check_count, error_count));
      note(status_buffer.summary());
      note(drain_buffer.summary());
      expect_true(status_buffer.broken_holds == 0 && drain_buffer.broken_holds == 0,
                  $sformatf("%0d status words and %0d drain beats withdrawn or changed while waiting",
                            status_buffer.broken_holds, drain_buffer.broken_holds));
      if (error_count == 0 && check_count > 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
    endtask

  endclass

  //--------------------------------------------------------------------------
  // main

  bench_runs runs;

  initial begin
    status_buffer = new("status", "cmd_sts_valid", "cmd_sts_ready");
    drain_buffer = new("drain", "dr_valid", "dr_ready");
    core_clk = 0;
    ring_clk = 0;
    core_rst_n = 0;
    ring_rst_n = 0;
    cmd_valid = 0;
    cmd_data = 0;
    cmd_sts_ready = 0;
    ld_valid = 0;
    ld_data = 0;
    ld_last = 0;
    dr_ready = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    scan_en = 0;
    scan_in = 0;
    core_cycle = 0;
    ring_cycle = 0;
    error_count = 0;
    check_count = 0;
    command_hold = 0;
    load_hold = 0;
    command_release_cycle = 0;
    command_taken = 0;
    load_taken = 0;
    load_beats_accepted = 0;
    commands_accepted = 0;
    beats_seen = 0;
    fill_start_cycle = 0;
    last_drain_known = 0;
    statuses_seen = 0;
    fault_statuses = 0;
    retried_statuses = 0;
    rejected_statuses = 0;
    core_checks_on = 0;
    core_reset_fall = 0;
    core_reset_rise = 0;
    core_flushed = 0;
    offers_across_reset = 0;
    record_takes = 0;
    fault_before = 0;
    fault_clear_window = 0;
    clears_outstanding = 0;
    fault_monitor_off = 0;
    fault_rise_cycle = 0;
    fault_fall_cycle = 0;
    ring_reset_fall = 0;
    ring_reset_rise = 0;
    ring_checks_on = 0;
    current_length = 0;
    current_start = 0;
    current_frame = 0;
    predicted_buffer = 0;
    next_tag = 0;
    command_gap_percent = 0;
    load_gap_percent = 0;
    status_ready_percent = 100;
    drain_ready_percent = 100;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    power_up = test_name == "resets";
    if (power_up) begin
      core_rst_n = 1;
      ring_rst_n = 1;
    end
    core_period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($urandom(seed));
    ring_phase_ns = 0.23 + 0.1 * $urandom_range(90);
    if (power_up)
      ring_phase_ns = POWER_UP_RING_PHASE_NS;
    model = new();
    model.trace = trace;
    note($sformatf("run %s, seed %0d, core_clk %0.3f ns, ring_clk %0.1f ns at phase %0.2f ns", test_name, seed,
                   core_period_ns, RING_PERIOD_NS, ring_phase_ns));

    // start both clocks
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(ring_phase_ns);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    // watchdog
    watchdog_cycles = 400000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    fork
      begin
        #(watchdog_cycles * core_period_ns);
        $display("[%0.1f ns] watchdog: run %s did not finish within %0d core cycles", $realtime, test_name,
                 watchdog_cycles);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    runs = new();
    runs.start();
    $finish;
  end

endmodule
