// Wadebridge-MXU tile testbench

module mxu_tile_tb;

  import mxu_pkg::*;

  localparam int RESULTS = 160;
  localparam int RESET_CYCLES = 8;
  localparam int FIRST_STEP_CYCLE = 16;
  localparam int RESIDUE_MODULUS = 65535;
  localparam int ERROR_LIMIT = 20;

  typedef struct {
    logic                        active;
    logic                        first;
    logic                        last;
    logic [SET_BITS-1:0]         set;
    logic [TILE_ROWS-1:0]        rows;
    logic [TILE_COLS-1:0]        cols;
    logic [8*TILE_ROWS-1:0]      a;
    logic [8*TILE_COLS-1:0]      b;
    logic                        inject;
    logic [4:0]                  inject_position;
    logic [4:0]                  inject_bit;
  } step_t;

  typedef struct {
    logic [SET_BITS-1:0] set;
    logic [3:0]          word;
    logic [127:0]        data;
  } request_t;

  // ports
  logic                          core_clk;
  logic                          rst_n;
  logic                          step_active_early;
  logic                          step_valid;
  logic                          step_first;
  logic [SET_BITS-1:0]           step_set;
  logic [TILE_ROWS-1:0]          step_row_en;
  logic [TILE_COLS-1:0]          step_col_en;
  logic [8*TILE_ROWS-1:0]        step_a;
  logic [8*TILE_COLS-1:0]        step_b;
  logic                          step_inject;
  logic [4:0]                    inject_position;
  logic [4:0]                    inject_bit;
  logic                          drain_req;
  logic [SET_BITS-1:0]           drain_set;
  logic [3:0]                    drain_word;
  logic                          drain_valid;
  logic [127:0]                  drain_data;
  logic                          scan_en;
  logic [TILE_SCAN_CHAINS-1:0]   scan_in;
  logic [TILE_SCAN_CHAINS-1:0]   scan_out;

  mxu_tile dut (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .step_active_early (step_active_early),
    .step_valid        (step_valid),
    .step_first        (step_first),
    .step_set          (step_set),
    .step_row_en       (step_row_en),
    .step_col_en       (step_col_en),
    .step_a            (step_a),
    .step_b            (step_b),
    .step_inject       (step_inject),
    .inject_position   (inject_position),
    .inject_bit        (inject_bit),
    .drain_req         (drain_req),
    .drain_set         (drain_set),
    .drain_word        (drain_word),
    .drain_valid       (drain_valid),
    .drain_data        (drain_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // schedule, built before the run
  step_t    step_at[int];
  request_t request_at[int];
  int       last_cycle;
  bit       withhold_early;
  int       withheld_count;

  // reference state of each set
  int       accumulator[ACC_SETS][TILE_ROWS*TILE_COLS];
  longint   row_residue[ACC_SETS][TILE_ROWS];
  longint   column_residue[ACC_SETS][TILE_COLS];
  logic [TILE_ROWS-1:0] set_rows[ACC_SETS];
  logic [TILE_COLS-1:0] set_cols[ACC_SETS];

  int cycle;
  int error_count;
  int check_count;
  int words_checked;
  int holds_checked;

  function automatic void error(string text);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("[%0.1f ns, cycle %0d] ERROR %s", $realtime, cycle, text);
    if (error_count == ERROR_LIMIT) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic logic [15:0] canonical(longint value);
    longint remainder;
    remainder = value % RESIDUE_MODULUS;
    if (remainder < 0)
      remainder += RESIDUE_MODULUS;
    return 16'(remainder);
  endfunction

  function automatic logic [15:0] accumulator_residue(int value);
    return canonical(longint'(value));
  endfunction

  // Apply one step to the reference, as the tile does at its accumulate and residue edges.
  function automatic void model_step(step_t step);
    int set;
    longint sum_a;
    longint sum_b;

    set = int'(step.set);
    if (step.first) begin
      set_rows[set] = step.rows;
      set_cols[set] = step.cols;
      for (int position = 0; position < TILE_ROWS * TILE_COLS; position++)
        accumulator[set][position] = 0;
      for (int row = 0; row < TILE_ROWS; row++)
        row_residue[set][row] = 0;
      for (int col = 0; col < TILE_COLS; col++)
        column_residue[set][col] = 0;
    end

    sum_a = 0;
    sum_b = 0;
    for (int row = 0; row < TILE_ROWS; row++)
      sum_a += longint'($signed(step.a[8*row+:8]));
    for (int col = 0; col < TILE_COLS; col++)
      sum_b += longint'($signed(step.b[8*col+:8]));

    for (int row = 0; row < TILE_ROWS; row++) begin
      for (int col = 0; col < TILE_COLS; col++) begin
        int product;
        int position;
        position = TILE_COLS * row + col;
        product = int'($signed(step.a[8*row+:8])) * int'($signed(step.b[8*col+:8]));
        if (step.first && step.inject && int'(step.inject_position) == position)
          product = product ^ (1 << step.inject_bit);
        if (set_rows[set][row] && set_cols[set][col])
          accumulator[set][position] = accumulator[set][position] + product;
      end
    end

    for (int row = 0; row < TILE_ROWS; row++)
      row_residue[set][row] = (row_residue[set][row] + longint'($signed(step.a[8*row+:8])) * sum_b) % RESIDUE_MODULUS;
    for (int col = 0; col < TILE_COLS; col++)
      column_residue[set][col] = (column_residue[set][col] + longint'($signed(step.b[8*col+:8])) * sum_a) % RESIDUE_MODULUS;
  endfunction

  // Compute a drain or check word of a set from the reference.
  function automatic logic [127:0] model_word(int set, logic [3:0] word);
    logic [127:0] data;
    logic [TILE_ROWS-1:0] row_on;
    logic [TILE_COLS-1:0] col_on;
    logic [15:0] residue[TILE_ROWS+TILE_COLS];
    logic [TILE_ROWS+TILE_COLS-1:0] syndrome;

    data = '0;
    for (int row = 0; row < TILE_ROWS; row++)
      row_on[row] = set_rows[set][row] && (|set_cols[set]);
    for (int col = 0; col < TILE_COLS; col++)
      col_on[col] = set_cols[set][col] && (|set_rows[set]);

    if (!word[3]) begin
      for (int lane = 0; lane < 4; lane++) begin
        int row;
        int col;
        row = int'(word[2:0]) / 2;
        col = 4 * (int'(word[2:0]) % 2) + lane;
        if (set_rows[set][row] && set_cols[set][col])
          data[32*lane+:32] = accumulator[set][TILE_COLS*row+col];
      end
      return data;
    end

    for (int row = 0; row < TILE_ROWS; row++) begin
      longint total;
      total = 0;
      for (int col = 0; col < TILE_COLS; col++)
        if (row_on[row] && col_on[col])
          total += longint'(accumulator_residue(accumulator[set][TILE_COLS*row+col]));
      residue[row] = row_on[row] ? canonical(row_residue[set][row]) : 16'h0000;
      syndrome[row] = canonical(total) != residue[row];
    end
    for (int col = 0; col < TILE_COLS; col++) begin
      longint total;
      total = 0;
      for (int row = 0; row < TILE_ROWS; row++)
        if (row_on[row] && col_on[col])
          total += longint'(accumulator_residue(accumulator[set][TILE_COLS*row+col]));
      residue[TILE_ROWS+col] = col_on[col] ? canonical(column_residue[set][col]) : 16'h0000;
      syndrome[TILE_ROWS+col] = canonical(total) != residue[TILE_ROWS+col];
    end

    if (!word[0]) begin
      for (int index = 0; index < 8; index++)
        data[16*index+:16] = residue[index];
    end else begin
      for (int index = 0; index < 4; index++)
        data[16*index+:16] = residue[8+index];
      data[75:64] = syndrome;
    end
    return data;
  endfunction

  // Build the run: results alternate between two sets, and the words of one set are
  // requested while the next result steps into the other.
  task automatic build_schedule();
    int next_step;
    int request_free;
    int set_free[ACC_SETS];
    logic [8*TILE_ROWS-1:0] held_a;
    logic [8*TILE_COLS-1:0] held_b;
    bit have_held;

    next_step = FIRST_STEP_CYCLE;
    request_free = 0;
    for (int set = 0; set < ACC_SETS; set++)
      set_free[set] = 0;

    for (int result = 0; result < RESULTS; result++) begin
      int set;
      int depth;
      int start;
      int last;
      int request;
      logic [TILE_ROWS-1:0] rows;
      logic [TILE_COLS-1:0] cols;
      logic [3:0] words[$];
      bit inject;

      set = result % 2;
      depth = $urandom_range(1, 8);
      case ($urandom_range(0, 9))
        0: rows = '0;
        1: rows = '1;
        default: rows = TILE_ROWS'($urandom);
      endcase
      case ($urandom_range(0, 9))
        0: cols = '0;
        1: cols = '1;
        default: cols = TILE_COLS'($urandom);
      endcase
      inject = $urandom_range(0, 3) == 0;
      start = next_step + $urandom_range(0, 2);
      if (start < set_free[set])
        start = set_free[set];

      // steps
      for (int depth_index = 0; depth_index < depth; depth_index++) begin
        step_t step;
        step_t modeled;
        step.active = (|rows) && (|cols);
        step.first = depth_index == 0;
        step.last = depth_index == depth - 1;
        step.set = SET_BITS'(set);
        step.rows = rows;
        step.cols = cols;
        for (int row = 0; row < TILE_ROWS; row++)
          step.a[8*row+:8] = rows[row] ? 8'($urandom) : 8'h00;
        for (int col = 0; col < TILE_COLS; col++)
          step.b[8*col+:8] = cols[col] ? 8'($urandom) : 8'h00;
        step.inject = inject && step.first;
        step.inject_position = 5'($urandom);
        step.inject_bit = 5'($urandom);

        // Withhold step_active_early from one active step in four, which the top never does.
        // The operand gate then stays shut, so the tile multiplies the operands of the last
        // step that had it, and a gate held open shows in the accumulators.
        modeled = step;
        if (withhold_early && step.active && have_held) begin
          if ($urandom_range(0, 3) == 0) begin
            step.active = 1'b0;
            modeled.a = held_a;
            modeled.b = held_b;
            withheld_count++;
          end
        end
        if (step.active) begin
          held_a = step.a;
          held_b = step.b;
          have_held = 1'b1;
        end

        step_at[start+depth_index] = step;
        model_step(modeled);
      end
      last = start + depth - 1;
      next_step = last + 1;

      // word requests, in a shuffled order with an unused word among them
      for (int word = 0; word < 10; word++)
        words.push_back(4'(word));
      words.push_back(4'($urandom_range(10, 15)));
      words.shuffle();
      request = last + TILE_CHECK_DELAY + $urandom_range(0, 2);
      if (request < request_free)
        request = request_free;
      foreach (words[index]) begin
        request_t entry;
        entry.set = SET_BITS'(set);
        entry.word = words[index];
        entry.data = model_word(set, words[index]);
        request_at[request] = entry;
        request += 1 + ($urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0);
      end
      request_free = request;
      set_free[set] = request;
      last_cycle = request + 8;
    end
  endtask

  // drive the pins
  always @(posedge core_clk) begin
    cycle <= cycle + 1;

    if (step_at.exists(cycle + 1)) begin
      step_t step;
      step = step_at[cycle + 1];
      step_valid <= 1'b1;
      step_first <= step.first;
      step_set <= step.set;
      step_row_en <= step.rows;
      step_col_en <= step.cols;
      step_a <= step.a;
      step_b <= step.b;
      step_inject <= step.inject;
      inject_position <= step.inject_position;
      inject_bit <= step.inject_bit;
    end else begin
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_set <= '0;
      step_row_en <= '0;
      step_col_en <= '0;
      step_a <= $urandom;
      step_b <= {$urandom, $urandom};
      step_inject <= 1'b0;
      inject_position <= '0;
      inject_bit <= '0;
    end
    step_active_early <= step_at.exists(cycle + 2) && step_at[cycle + 2].active;

    // Drive a random set and word between requests, which the tile must not load.
    if (request_at.exists(cycle + 1)) begin
      drain_req <= 1'b1;
      drain_set <= request_at[cycle + 1].set;
      drain_word <= request_at[cycle + 1].word;
    end else begin
      drain_req <= 1'b0;
      drain_set <= SET_BITS'($urandom_range(0, ACC_SETS - 1));
      drain_word <= 4'($urandom);
    end
  end

  // Judge the outputs at the falling edge. The drain word register is clocked only for
  // a request, so drain_data holds in every cycle in which drain_valid is low.
  logic [127:0] data_before;

  always @(negedge core_clk) begin
    if (cycle > RESET_CYCLES + 3) begin
      bit expected_valid;
      expected_valid = request_at.exists(cycle - TILE_DRAIN_LATENCY);
      check_count++;
      if (drain_valid !== expected_valid)
        error($sformatf("drain_valid is %b, expected %b", drain_valid, expected_valid));
      if (expected_valid) begin
        request_t entry;
        entry = request_at[cycle - TILE_DRAIN_LATENCY];
        words_checked++;
        if (drain_data !== entry.data)
          error($sformatf("set %0d word %0d: drain_data %h, expected %h", entry.set, entry.word, drain_data,
                          entry.data));
      end else begin
        holds_checked++;
        if (drain_data !== data_before)
          error($sformatf("drain_data changed while drain_valid is low: %h to %h", data_before, drain_data));
      end
    end
    data_before = drain_data;
  end

  // main
  initial begin
    int unsigned seed;
    real period_ns;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    withhold_early = $test$plusargs("withhold_early");
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));

    core_clk = 0;
    rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    step_active_early = 0;
    step_valid = 0;
    step_first = 0;
    step_set = '0;
    step_row_en = '0;
    step_col_en = '0;
    step_a = '0;
    step_b = '0;
    step_inject = 0;
    inject_position = '0;
    inject_bit = '0;
    drain_req = 0;
    drain_set = '0;
    drain_word = '0;
    cycle = 0;
    error_count = 0;
    check_count = 0;
    words_checked = 0;
    holds_checked = 0;
    withheld_count = 0;

    // build the schedule
    build_schedule();
    $display("tile bench, seed %0d, core_clk %0.3f ns: %0d results, %0d steps, %0d word requests, %0d cycles", seed,
             period_ns, RESULTS, step_at.size(), request_at.size(), last_cycle);
    if (withhold_early)
      $display("step_active_early withheld from %0d steps, which must use the held operands", withheld_count);

    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
    join_none

    // Release the reset before the first step.
    repeat (RESET_CYCLES) @(posedge core_clk);
    rst_n <= 1'b1;

    // watchdog
    fork
      begin
        #((last_cycle + 1000) * period_ns);
        $display("watchdog: the run did not end within %0d cycles", last_cycle + 1000);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    wait (cycle >= last_cycle);
    $display("%0d words and %0d idle cycles of drain_data checked, %0d errors", words_checked, holds_checked,
             error_count);
    if (error_count == 0 && words_checked == request_at.size())
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
