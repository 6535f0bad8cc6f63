// Drain collector

module mxu_drain_collector
  import mxu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                check_start,
  input  logic                                drain_start,
  input  logic [SET_BITS-1:0]                 start_set,
  input  logic [2:0]                          start_index,
  output logic                                engine_idle,

  output logic                                check_data_next,
  output logic                                check_data_valid,
  output logic                                check_word,
  output logic [1:0]                          check_column,
  output logic [127:0]                        check_upper,
  output logic [127:0]                        check_lower,

  output logic                                set_free_valid,
  output logic [SET_BITS-1:0]                 set_free_set,
  output logic                                drained_valid,
  output logic [2:0]                          drained_index,

  output logic [TILE_COUNT-1:0]               tile_drain_req,
  output logic [TILE_COUNT-1:0][SET_BITS-1:0] tile_drain_set,
  output logic [TILE_COUNT-1:0][3:0]          tile_drain_word,
  input  logic [TILE_COUNT-1:0]               tile_drain_valid,
  input  logic [TILE_COUNT-1:0][127:0]        tile_drain_data,

  output logic                                dr_valid,
  input  logic                                dr_ready,
  output logic [255:0]                        dr_data,
  output logic                                dr_last
);

  // Stage of a request when its words are on the tile pins, and when they
  // are in the column registers
  localparam int LATENCY = TILE_DRAIN_LATENCY;
  localparam int COLUMN = LATENCY + 1;
  localparam int COLUMNS = TILE_COUNT / 2;

  // A credit taken by a request decision comes back for the decision nine
  // cycles later, so nine credits, and nine entries to take their beats,
  // keep the drain at one beat per cycle.
  localparam int ENTRIES = 9;
  localparam int CREDITS = ENTRIES;
  localparam int POINTER_BITS = 4;
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(ENTRIES - 1);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] CHECK = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;

  typedef struct packed {
    logic [TILE_COUNT-1:0] tiles;
    logic                  swap;
    logic                  check;
    logic                  word;
    logic [1:0]            column;
    logic                  even;
    logic                  beat;
    logic                  last;
    logic [2:0]            index;
  } request_t;

  logic [1:0]          mode;
  logic [5:0]          counter;
  logic [SET_BITS-1:0] engine_set;
  logic [2:0]          engine_index;
  logic [3:0]          credits;
  logic                issue;
  logic                request_enable;
  logic                request_clk;
  logic                consume;
  request_t            request;
  logic [TILE_COUNT-1:0] want;
  logic [TILE_COUNT-1:0][3:0] word;
  request_t            stage [COLUMN+1];
  logic                captured_check;
  logic                captured_word;
  logic [1:0]          captured_column;
  logic                captured_beat;
  logic                captured_last;
  logic [2:0]          captured_index;

  logic [COLUMNS-1:0][127:0] upper_word;
  logic [COLUMNS-1:0][127:0] lower_word;
  logic [127:0]        upper_bus;
  logic [127:0]        lower_bus;

  logic                capture_enable;
  logic                capture_clk;
  logic [127:0]        capture_even;
  logic [127:0]        capture_odd;
  logic [127:0]        even_bus;
  logic [127:0]        odd_bus;
  logic                hold_enable;
  logic                hold_clk;
  logic [127:0]        hold;

  logic [ENTRIES-1:0]  entry_enable;
  logic [255:0]        entry_data [ENTRIES];
  logic [ENTRIES-1:0]  entry_last;
  logic [2:0]          entry_index [ENTRIES];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [3:0]          count;
  logic [3:0]          count_next;
  logic                pop;
  logic                last_moved;
  logic [2:0]          output_index;
  logic                output_clk;

  // run the request engine
  assign engine_idle = mode == IDLE;
  assign consume = (mode == DRAIN) && (counter != 6'd0);
  assign issue = (mode == CHECK) || ((mode == DRAIN) && (!consume || (credits != 4'd0)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= IDLE;
      counter <= '0;
      engine_set <= '0;
      engine_index <= '0;
    end else if (mode == IDLE) begin
      if (check_start) begin
        mode <= CHECK;
      end else if (drain_start) begin
        mode <= DRAIN;
      end
      counter <= '0;
      engine_set <= start_set;
      engine_index <= start_index;
    end else if (issue) begin
      if ((mode == CHECK) && (counter == 6'd7)) begin
        mode <= IDLE;
      end
      if ((mode == DRAIN) && (counter == 6'd32)) begin
        mode <= IDLE;
      end
      counter <= counter + 6'd1;
    end
  end

  assign set_free_valid = issue && (mode == DRAIN) && (counter == 6'd32);
  assign set_free_set = engine_set;

  // choose the words of this cycle
  always_comb begin
    logic [1:0] upper_pair;
    logic [1:0] lower_pair;
    logic [4:0] previous;

    want = '0;
    word = '0;
    request = '0;
    previous = counter[4:0] - 5'd1;
    upper_pair = counter[4:3];
    lower_pair = previous[4:3];
    request.index = engine_index;
    if (mode == CHECK) begin
      // ask both tiles of one physical column for word 8, then word 9
      want[2*counter[2:1]] = 1'b1;
      want[2*counter[2:1]+1] = 1'b1;
      word[2*counter[2:1]] = counter[0] ? 4'(WORD_CHECK1) : 4'(WORD_CHECK0);
      word[2*counter[2:1]+1] = counter[0] ? 4'(WORD_CHECK1) : 4'(WORD_CHECK0);
      request.check = 1'b1;
      request.word = counter[0];
      request.column = counter[2:1];
    end else if (mode == DRAIN) begin
      // The lower tile runs one word behind the upper, so every cycle completes one beat.
      if (counter != 6'd32) begin
        want[2*upper_pair] = 1'b1;
        word[2*upper_pair] = {1'b0, counter[2:0]};
      end
      if (counter != 6'd0) begin
        want[2*lower_pair+1] = 1'b1;
        word[2*lower_pair+1] = {1'b0, previous[2:0]};
      end
      request.swap = counter[0];
      request.even = counter != 6'd32;
      request.beat = counter != 6'd0;
      request.last = counter == 6'd32;
    end
    request.tiles = want;
  end

  // register the tile requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_enable <= 1'b1;
    end else begin
      request_enable <= (mode != IDLE) || check_start || drain_start;
    end
  end

  mxu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  for (genvar tile = 0; tile < TILE_COUNT; tile++) begin : gen_request
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_drain_req[tile] <= 1'b0;
      end else begin
        tile_drain_req[tile] <= issue && want[tile];
      end
    end

    always_ff @(posedge request_clk) begin
      tile_drain_set[tile] <= engine_set;
      tile_drain_word[tile] <= word[tile];
    end
  end

  // follow the requests through the tiles and the column stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index <= COLUMN; index++) begin
        stage[index] <= '0;
      end
      captured_check <= 1'b0;
      captured_beat <= 1'b0;
    end else begin
      stage[0] <= issue ? request : '0;
      for (int index = 1; index <= COLUMN; index++) begin
        stage[index] <= stage[index-1];
      end
      captured_check <= stage[COLUMN].check;
      captured_beat <= stage[COLUMN].beat;
    end
  end

  always_ff @(posedge clk) begin
    captured_word <= stage[COLUMN].word;
    captured_column <= stage[COLUMN].column;
    captured_last <= stage[COLUMN].last;
    captured_index <= stage[COLUMN].index;
  end

  // Every tile answers in exactly the cycle that the pipeline expects. The
  // check starts once the reset has been low for four edges, long enough to
  // clear the tiles behind their reset register. A shorter low pulse comes
  // only from the synchronizer's power-up state, and checking after one
  // failed in every gate-level run from a random start. The count feeds only
  // the assertion, so synthesis removes it.
  logic [2:0] reset_edges = 3'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= 3'd0;
    end else if (reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
    if (reset_edges == 3'd4) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (tile_drain_valid == stage[LATENCY].tiles);
    end
  end

  // Register the tile words above each physical column, so that no drain
  // wire runs from a tile to the collector in one cycle.
  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
    mxu_drain_column u_column (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .answer_next (|stage[LATENCY-1].tiles[2*column+:2]),
      .upper_valid (tile_drain_valid[2*column]),
      .upper_data  (tile_drain_data[2*column]),
      .lower_valid (tile_drain_valid[2*column+1]),
      .lower_data  (tile_drain_data[2*column+1]),
      .upper_word  (upper_word[column]),
      .lower_word  (lower_word[column])
    );
  end

  // Word capture. At most one upper tile and one lower tile answer in a
  // cycle, and the swap bit says which of them sends the even word.
  always_comb begin
    upper_bus = '0;
    lower_bus = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      upper_bus = upper_bus | upper_word[column];
      lower_bus = lower_bus | lower_word[column];
    end
  end

  assign even_bus = stage[COLUMN].swap ? lower_bus : upper_bus;
  assign odd_bus = stage[COLUMN].swap ? upper_bus : lower_bus;

  mxu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_even <= even_bus;
    capture_odd <= odd_bus;
  end

  // pass the check words on
  assign check_data_next = stage[COLUMN].check;
  assign check_data_valid = captured_check;
  assign check_word = captured_word;
  assign check_column = captured_column;
  assign check_upper = capture_even;
  assign check_lower = capture_odd;

  // hold the even word for its beat
  mxu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= capture_even;
  end

  // queue the beats
  always_comb begin
    write_pointer_next = write_pointer;
    if (captured_beat) begin
      write_pointer_next = (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    logic         entry_clk;
    logic [255:0] data;
    logic         last;
    logic [2:0]   index;

    mxu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {capture_odd, hold};
      last <= captured_last;
      index <= captured_index;
    end

    assign entry_data[entry] = data;
    assign entry_last[entry] = last;
    assign entry_index[entry] = index;
  end

  assign pop = (!dr_valid || dr_ready) && (count != 4'd0);
  assign count_next = count + 4'(captured_beat) - 4'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= 4'(CREDITS);
      capture_enable <= 1'b1;
      hold_enable <= 1'b1;
      entry_enable <= '1;
    end else begin
      write_pointer <= write_pointer_next;
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      credits <= credits - 4'(issue && consume) + 4'(pop);
      capture_enable <= stage[COLUMN-1].check || stage[COLUMN-1].even || stage[COLUMN-1].beat;
      hold_enable <= stage[COLUMN].even;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_enable[entry] <= stage[COLUMN].beat && (write_pointer_next == POINTER_BITS'(entry));
      end
    end
  end

  // send the beats
  mxu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    dr_data <= entry_data[read_pointer];
    output_index <= entry_index[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_valid <= 1'b0;
      dr_last <= 1'b0;
    end else if (pop) begin
      dr_valid <= 1'b1;
      dr_last <= entry_last[read_pointer];
    end else if (dr_ready) begin
      dr_valid <= 1'b0;
      dr_last <= 1'b0;
    end
  end

  // Report the drained result one edge after its last beat has moved, from registers.
  assign last_moved = dr_valid && dr_ready && dr_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_valid <= 1'b0;
    end else begin
      drained_valid <= last_moved;
    end
  end

  always_ff @(posedge clk) begin
    if (last_moved) begin
      drained_index <= output_index;
    end
  end

endmodule
