// Top reset check with overlapping resets

`timescale 1ns / 1ps

module mxu_top_overlap_xprop_tb;

  localparam real CORE_RESET_FALL_NS = 2.25;
  localparam real CORE_RESET_RISE_NS = 22.25;
  localparam real RING_RESET_FALL_NS = 18.4;
  localparam real RING_RESET_RISE_NS = 68.4;
  localparam real RING_FIRST_EDGE_NS = 9.9;
  localparam real TRAFFIC_START_NS = 30.0;
  localparam real END_NS = 700.0;
  localparam int OUTPUTS = 15;
  localparam int CHAINS = mxu_pkg::SCAN_CHAINS;
  localparam int COMMANDS = 3;
  localparam int DEPTH = 8;
  localparam int BEATS = 32;

  logic                core_clk;
  logic                ring_clk;
  logic                core_rst_n = 1'b1;
  logic                ring_rst_n = 1'b1;
  logic                cmd_valid = 1'b0;
  logic                cmd_ready;
  logic [63:0]         cmd_data = {64{1'bx}};
  logic                cmd_sts_valid;
  logic [15:0]         cmd_sts_data;
  logic                ld_valid = 1'b0;
  logic                ld_ready;
  logic [255:0]        ld_data = {256{1'bx}};
  logic                ld_last = 1'bx;
  logic                dr_valid;
  logic [255:0]        dr_data;
  logic                dr_last;
  logic                fault;
  logic                ring_out_valid;
  logic [7:0]          ring_out_data;
  logic [CHAINS-1:0]   scan_out;

  // Hold both sinks ready, the ring idle, and leave the data that a low valid
  // qualifies unknown
  mxu_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cmd_sts_valid  (cmd_sts_valid),
    .cmd_sts_ready  (1'b1),
    .cmd_sts_data   (cmd_sts_data),
    .ld_valid       (ld_valid),
    .ld_ready       (ld_ready),
    .ld_data        (ld_data),
    .ld_last        (ld_last),
    .dr_valid       (dr_valid),
    .dr_ready       (1'b1),
    .dr_data        (dr_data),
    .dr_last        (dr_last),
    .fault          (fault),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'bx),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ({CHAINS{1'bx}}),
    .scan_out       (scan_out)
  );

  // Rise core_clk at n + 0.5 ns and ring_clk at 9.9 ns and every 10 ns after
  initial begin
    core_clk = 1'b0;
    #0.5;
    forever begin
      core_clk = 1'b1;
      #0.5;
      core_clk = 1'b0;
      #0.5;
    end
  end
  initial begin
    ring_clk = 1'b0;
    #(RING_FIRST_EDGE_NS);
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // Pulse the core reset, and the ring reset from before its end to well after
  initial begin
    $display("xprop check: mxu_top from all X, core_rst_n low from %0.2f to %0.2f ns, ring_rst_n low from %0.2f to %0.2f ns",
             CORE_RESET_FALL_NS, CORE_RESET_RISE_NS, RING_RESET_FALL_NS, RING_RESET_RISE_NS);
    #(CORE_RESET_FALL_NS) core_rst_n = 1'b0;
    #(CORE_RESET_RISE_NS - CORE_RESET_FALL_NS) core_rst_n = 1'b1;
  end
  initial begin
    #(RING_RESET_FALL_NS) ring_rst_n = 1'b0;
    #(RING_RESET_RISE_NS - RING_RESET_FALL_NS) ring_rst_n = 1'b1;
  end

  // control outputs, the tiles' drain_valid at the top
  logic [OUTPUTS-1:0] control;
  assign control = {dut.tile_drain_valid, ring_out_valid, fault, dr_last, dr_valid, ld_ready,
                    cmd_sts_valid, cmd_ready};

  function automatic string output_name(int index);
    case (index)
      0: return "cmd_ready";
      1: return "cmd_sts_valid";
      2: return "ld_ready";
      3: return "dr_valid";
      4: return "dr_last";
      5: return "fault";
      6: return "ring_out_valid";
      default: return $sformatf("u_tile_r%0d_c%0d drain_valid", (index - 7) / 2, (index - 7) % 2);
    endcase
  endfunction

  // Offer the commands: buffers 0, 1 and 0 again, full masks, keep clear
  function automatic logic [63:0] command_word(int index);
    logic [63:0] word;
    word = 64'd0;
    word[7:0] = 8'(index + 1);
    word[8] = index % 2;
    word[24:16] = 9'(DEPTH);
    word[47:32] = 16'hffff;
    word[63:48] = 16'hffff;
    return word;
  endfunction

  // Each handshake is decided at a falling edge from the ready level that
  // holds through the next rising edge, and the word moves at that edge
  int  commands_sent = 0;
  int  beats_sent = 0;
  bit  command_moves = 0;
  bit  beat_moves = 0;
  logic [31:0] pattern = 32'h1234_5679;
  initial begin
    #(TRAFFIC_START_NS);
    forever begin
      @(negedge core_clk);
      if (command_moves) begin
        commands_sent++;
      end
      if (beat_moves) begin
        beats_sent++;
      end
      if (commands_sent < COMMANDS) begin
        cmd_valid = 1'b1;
        cmd_data = command_word(commands_sent);
      end else begin
        cmd_valid = 1'b0;
        cmd_data = {64{1'bx}};
      end
      if (beats_sent < COMMANDS * DEPTH && (beat_moves || !ld_valid)) begin
        ld_valid = 1'b1;
        for (int word = 0; word < 8; word++) begin
          pattern = pattern ^ (pattern << 13);
          pattern = pattern ^ (pattern >> 17);
          pattern = pattern ^ (pattern << 5);
          ld_data[32*word +: 32] = pattern;
        end
        ld_last = (beats_sent % DEPTH) == DEPTH - 1;
      end else if (beats_sent >= COMMANDS * DEPTH) begin
        ld_valid = 1'b0;
        ld_data = {256{1'bx}};
        ld_last = 1'bx;
      end
      command_moves = cmd_valid && cmd_ready === 1'b1;
      beat_moves = ld_valid && ld_ready === 1'b1;
    end
  end

  // Count the words that the sinks take at each rising edge
  int statuses = 0;
  int drain_beats = 0;
  int last_beats = 0;
  always @(negedge core_clk) begin
    if ($realtime > CORE_RESET_RISE_NS && cmd_sts_valid === 1'b1) begin
      statuses++;
      $display("xprop check: status %0d at %0.1f ns: tag %0d, code %0d", statuses, $realtime,
               cmd_sts_data[7:0], cmd_sts_data[9:8]);
    end
    if ($realtime > CORE_RESET_RISE_NS && dr_valid === 1'b1) begin
      drain_beats++;
      if (dr_last === 1'b1) begin
        last_beats++;
      end
    end
  end

  // Sample every output at each falling core_clk edge
  real last_unknown_ns [OUTPUTS];
  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      last_unknown_ns[index] = -1.0;
    end
    forever begin
      @(negedge core_clk);
      for (int index = 0; index < OUTPUTS; index++) begin
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          last_unknown_ns[index] = $realtime;
        end
      end
    end
  end

  // Judge each output from the release of its own domain's reset, and the
  // run by the traffic that it moved
  int unknown_count = 0;
  string unknown_names = "";
  real release_ns;
  initial begin
    #(END_NS);
    for (int index = 0; index < OUTPUTS; index++) begin
      release_ns = (index == 6) ? RING_RESET_RISE_NS : CORE_RESET_RISE_NS;
      if (last_unknown_ns[index] >= release_ns) begin
        unknown_count++;
        unknown_names = {unknown_names, " ", output_name(index)};
        $display("xprop check: %s is X or Z at %0.1f ns, after its reset ended at %0.2f ns",
                 output_name(index), last_unknown_ns[index], release_ns);
      end else if (last_unknown_ns[index] < 0.0) begin
        $display("xprop check: %s known at every sample", output_name(index));
      end else begin
        $display("xprop check: %s known from %0.1f ns", output_name(index), last_unknown_ns[index] + 1.0);
      end
    end
    $display("xprop check: %0d of %0d commands and %0d of %0d load beats taken, %0d statuses, %0d drain beats (%0d last)",
             commands_sent, COMMANDS, beats_sent, COMMANDS * DEPTH, statuses, drain_beats, last_beats);
    if (unknown_count > 0) begin
      $display("xprop check: FAIL: mxu_top with overlapping resets, %0d of %0d control outputs X or Z after reset:%s",
               unknown_count, OUTPUTS, unknown_names);
    end else if (commands_sent != COMMANDS || statuses != COMMANDS || drain_beats != COMMANDS * BEATS
                 || last_beats != COMMANDS) begin
      $display("xprop check: FAIL: mxu_top with overlapping resets, the traffic did not finish by %0.0f ns", END_NS);
    end else begin
      $display("xprop check: PASS: mxu_top with overlapping resets, %0d control outputs known up to %0.0f ns with %0d commands drained",
               OUTPUTS, END_NS, COMMANDS);
    end
    $finish;
  end

endmodule
