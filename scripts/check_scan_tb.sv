// Scan shift testbench

`timescale 1ns / 1ps

module check_scan_shift #(
  parameter int CHAINS = 1
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              shifted
);

  localparam int MAX_LENGTH = 600;
  localparam int MAX_PATTERN_BITS = 4096;
  localparam int MAX_CYCLES = MAX_LENGTH + MAX_PATTERN_BITS;
`ifdef VERILATOR
  localparam bit TWO_STATE = 1'b1;
`else
  localparam bit TWO_STATE = 1'b0;
`endif

  int  length [CHAINS];
  int  parity [CHAINS];
  int  first_known [CHAINS];
  int  mismatches [CHAINS];
  int  compared [CHAINS];
  int  aliases [CHAINS];
  bit  pattern [CHAINS][MAX_CYCLES];
  int  cycles;
  int  pattern_bits;
  int  failed;
  int  file;
  logic [31:0] state;
  int  index;
  int  chain_length;
  int  chain_parity;
  string chains_path;
  string sense;
  bit  differs;

  initial begin
    shifted = 1'b0;

    // Read each chain's predicted length and sense
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
    end
    if (!$value$plusargs("chains=%s", chains_path)) begin
      $display("scan check: FAIL: no +chains=FILE given");
      $finish;
    end
    file = $fopen(chains_path, "r");
    if (file == 0) begin
      $display("scan check: FAIL: cannot read %s", chains_path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", index, chain_length, chain_parity) == 3) begin
      if (index >= 0 && index < CHAINS) begin
        length[index] = chain_length;
        parity[index] = chain_parity;
      end
    end
    $fclose(file);
    if (!$value$plusargs("pattern_bits=%d", pattern_bits)) begin
      pattern_bits = 64;
    end
    if (pattern_bits < 1 || pattern_bits > MAX_PATTERN_BITS) begin
      $display("scan check: FAIL: +pattern_bits=%0d is not from 1 to %0d", pattern_bits, MAX_PATTERN_BITS);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan check: FAIL: chain %0d has no predicted length from 1 to %0d", chain, MAX_LENGTH);
        $finish;
      end
    end

    // Shift for the longest allowed chain and the pattern, so that each other
    // length is compared over at least pattern_bits edges
    cycles = MAX_LENGTH + pattern_bits;

    // Draw one pattern a chain from its own xorshift sequence
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      mismatches[chain] = 0;
      compared[chain] = 0;
      state = 32'h9e3779b9 ^ (32'(chain) * 32'h85ebca6b);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[0];
      end
    end

    // Count the other lengths and senses that the pattern would also fit
    for (int chain = 0; chain < CHAINS; chain++) begin
      aliases[chain] = 0;
      for (int other = 1; other <= MAX_LENGTH; other++) begin
        for (int flip = 0; flip < 2; flip++) begin
          differs = 0;
          for (int cycle = ((other > length[chain]) ? other : length[chain]) - 1; cycle < cycles && !differs; cycle++) begin
            differs = pattern[chain][cycle + 1 - length[chain]] != (pattern[chain][cycle + 1 - other] ^ flip[0]);
          end
          if (!differs && !(other == length[chain] && flip == 0)) begin
            aliases[chain]++;
          end
        end
      end
    end
    if (TWO_STATE) begin
      $display("scan check: shifting %0d chains for %0d cycles at 10 ns from a random start with scan_en high", CHAINS, cycles);
    end else begin
      $display("scan check: shifting %0d chains for %0d cycles at 10 ns from all X with scan_en high", CHAINS, cycles);
    end

    // Shift: a bit enters at each rising edge, and after m edges the chain
    // output holds the bit that entered at edge m - length, inverted where
    // the chain inverts. Before that it still holds the unknown start.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1)) begin
          first_known[chain] = cycle + 1;
        end
        if (cycle + 1 >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle + 1 - length[chain]] ^ (parity[chain] != 0))) begin
            mismatches[chain]++;
          end
        end
      end
      if ((cycle + 1) % 100 == 0) begin
        $display("scan check: %0d of %0d cycles shifted", cycle + 1, cycles);
      end
    end

    // Judge each chain. Two-state simulation has no unknown start to watch,
    // so there the length rests on the pattern alone, which no other length
    // up to the limit may fit.
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sense = (parity[chain] != 0) ? "inverted" : "true";
      if (TWO_STATE && mismatches[chain] == 0 && aliases[chain] == 0) begin
        $display("scan check: chain %0d: %0d flops, %s, %0d bits out as shifted in, no other length from 1 to %0d fits",
                 chain, length[chain], sense, compared[chain], MAX_LENGTH);
      end else if (TWO_STATE) begin
        failed++;
        $display("scan check: chain %0d: FAIL: %0d flops predicted, %0d of %0d bits wrong, %0d other lengths or senses fit the pattern",
                 chain, length[chain], mismatches[chain], compared[chain], aliases[chain]);
      end else if (first_known[chain] == length[chain] && mismatches[chain] == 0 && aliases[chain] == 0) begin
        $display("scan check: chain %0d: %0d flops, %s, first known output after %0d edges, %0d bits out as shifted in",
                 chain, length[chain], sense, first_known[chain], compared[chain]);
      end else begin
        failed++;
        $display("scan check: chain %0d: FAIL: %0d flops predicted, first known output after %0d edges, %0d of %0d bits wrong, %0d other lengths or senses fit the pattern",
                 chain, length[chain], first_known[chain], mismatches[chain], compared[chain], aliases[chain]);
      end
    end
    if (failed == 0) begin
      $display("scan check: PASS: all %0d chains shift their pattern out after exactly their length", CHAINS);
    end else begin
      $display("scan check: FAIL: %0d of %0d chains do not shift as the netlist predicts", failed, CHAINS);
    end
    shifted = 1'b1;
  end

endmodule

module check_scan_tile_tb;

  import mxu_pkg::*;

  logic                        core_clk = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;
  logic                        shifted;
  logic                        drain_valid;
  logic [127:0]                drain_data;

  // Shift with the functional inputs held at zero
  mxu_tile dut (
    .core_clk          (core_clk),
    .rst_n             (1'b1),
    .step_active_early (1'b0),
    .step_valid        (1'b0),
    .step_first        (1'b0),
    .step_set          ({SET_BITS{1'b0}}),
    .step_row_en       ({TILE_ROWS{1'b0}}),
    .step_col_en       ({TILE_COLS{1'b0}}),
    .step_a            ({8*TILE_ROWS{1'b0}}),
    .step_b            ({8*TILE_COLS{1'b0}}),
    .step_inject       (1'b0),
    .inject_position   (5'd0),
    .inject_bit        (5'd0),
    .drain_req         (1'b0),
    .drain_set         ({SET_BITS{1'b0}}),
    .drain_word        (4'd0),
    .drain_valid       (drain_valid),
    .drain_data        (drain_data),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  check_scan_shift #(
    .CHAINS (TILE_SCAN_CHAINS)
  ) shifter (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .shifted  (shifted)
  );

  always #5 core_clk = !core_clk;

  initial begin
    @(posedge shifted);
    $finish;
  end

endmodule

module check_scan_top_tb;

  import mxu_pkg::*;

  logic                   shift_clk = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   scan_en = 1'b1;
  logic                   shifted;
  logic                   cmd_ready;
  logic                   cmd_sts_valid;
  logic [15:0]            cmd_sts_data;
  logic                   ld_ready;
  logic                   dr_valid;
  logic [255:0]           dr_data;
  logic                   dr_last;
  logic                   fault;
  logic                   ring_out_valid;
  logic [7:0]             ring_out_data;

  // Shift both clock domains from one 10 ns clock, with both resets
  // released and the functional inputs held at zero
  mxu_top dut (
    .core_clk       (shift_clk),
    .core_rst_n     (1'b1),
    .ring_clk       (shift_clk),
    .ring_rst_n     (1'b1),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_data       (64'd0),
    .cmd_sts_valid  (cmd_sts_valid),
    .cmd_sts_ready  (1'b0),
    .cmd_sts_data   (cmd_sts_data),
    .ld_valid       (1'b0),
    .ld_ready       (ld_ready),
    .ld_data        (256'd0),
    .ld_last        (1'b0),
    .dr_valid       (dr_valid),
    .dr_ready       (1'b0),
    .dr_data        (dr_data),
    .dr_last        (dr_last),
    .fault          (fault),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  check_scan_shift #(
    .CHAINS (SCAN_CHAINS)
  ) shifter (
    .clk      (shift_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .shifted  (shifted)
  );

  always #5 shift_clk = !shift_clk;

  // QN of every stage of the reset pins' synchronizers, from the netlist's
  // own nets
  logic [15:0] stage_qn;
  int          stage_count;
  check_scan_resets probes (
    .stage_qn    (stage_qn),
    .stage_count (stage_count)
  );

  // Capture once after the load with scan_en low and both reset pins high.
  // Four more edges then give every stage the level that it holds while its
  // reset pin is high, which it must already hold at the capture edge and
  // keep after it.
  localparam int SETTLE_EDGES = 4;
  logic [15:0] at_capture;
  logic [15:0] after_capture;
  logic [15:0] released;
  string reset_names [2] = '{"core_rst_n", "ring_rst_n"};
  string held;
  string port;
  bit port_held;
  int held_count;
  initial begin
    @(posedge shifted);
    scan_en = 1'b0;
    $display("scan check: capturing once with scan_en low and both resets high, then %0d edges more", SETTLE_EDGES);
    at_capture = stage_qn;
    @(posedge shift_clk);
    @(negedge shift_clk);
    after_capture = stage_qn;
    repeat (SETTLE_EDGES) @(negedge shift_clk);
    released = stage_qn;

    // Judge each stage, then each reset pin
    held = "";
    held_count = 0;
    foreach (reset_names[pin]) begin
      port = reset_names[pin];
      port_held = 0;
      for (int index = 0; index < stage_count; index++) begin
        if (probes.stage_port(index) != port) begin
          continue;
        end
        if (released[index] !== 1'b0 && released[index] !== 1'b1) begin
          port_held = 1;
          $display("scan check: capture: %s stage %s unknown %0d edges after the capture edge", port,
                   probes.stage_name(index), SETTLE_EDGES + 1);
        end else if (at_capture[index] !== released[index]) begin
          port_held = 1;
          $display("scan check: capture: %s stage %s not released at the first capture edge", port,
                   probes.stage_name(index));
        end else if (after_capture[index] !== released[index]) begin
          port_held = 1;
          $display("scan check: capture: %s stage %s released at the first capture edge but not after it", port,
                   probes.stage_name(index));
        end else begin
          $display("scan check: capture: %s stage %s released from the first capture edge", port,
                   probes.stage_name(index));
        end
      end
      if (port_held) begin
        held_count++;
        held = {held, " ", port};
      end
    end
    if (held_count == 0) begin
      $display("scan check: capture: PASS: both synchronized resets are high from the first capture edge");
    end else begin
      $display("scan check: capture: FAIL: synchronized resets low at a capture edge:%s", held);
    end
    $finish;
  end

endmodule
