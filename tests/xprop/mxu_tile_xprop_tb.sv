// Tile reset check in four states

`timescale 1ns / 1ps

module mxu_tile_xprop_tb;

  import mxu_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam real PERIOD_NS = 1.0;
  localparam real WINDOW_NS = 200.0;

  logic                        core_clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        drain_valid;
  logic [127:0]                drain_data;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  // Hold the valid and request inputs low and leave what they qualify unknown
  mxu_tile dut (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .step_active_early (1'b0),
    .step_valid        (1'b0),
    .step_first        (1'b0),
    .step_set          ({SET_BITS{1'bx}}),
    .step_row_en       ({TILE_ROWS{1'bx}}),
    .step_col_en       ({TILE_COLS{1'bx}}),
    .step_a            ({8*TILE_ROWS{1'bx}}),
    .step_b            ({8*TILE_COLS{1'bx}}),
    .step_inject       (1'b0),
    .inject_position   (5'bx),
    .inject_bit        (5'bx),
    .drain_req         (1'b0),
    .drain_set         ({SET_BITS{1'bx}}),
    .drain_word        (4'bx),
    .drain_valid       (drain_valid),
    .drain_data        (drain_data),
    .scan_en           (1'b0),
    .scan_in           ({TILE_SCAN_CHAINS{1'bx}}),
    .scan_out          (scan_out)
  );

  always #(PERIOD_NS / 2) core_clk = !core_clk;

  // Release the reset on a falling edge after its length
  real release_ns = RESET_CYCLES * PERIOD_NS;
  initial begin
    $display("xprop check: mxu_tile from all X, rst_n low for %0d core_clk cycles", RESET_CYCLES);
    #(release_ns) rst_n = 1'b1;
  end

  // Sample drain_valid at each falling edge
  real last_unknown_ns = -1.0;
  always @(negedge core_clk) begin
    if (drain_valid !== 1'b0 && drain_valid !== 1'b1) begin
      last_unknown_ns = $realtime;
    end
  end

  initial begin
    #(release_ns + WINDOW_NS);
    if (last_unknown_ns >= release_ns) begin
      $display("xprop check: drain_valid is X or Z at %0.1f ns, after the reset ended at %0.1f ns",
               last_unknown_ns, release_ns);
      $display("xprop check: FAIL: mxu_tile, 1 of 1 control outputs X or Z after reset: drain_valid");
    end else begin
      if (last_unknown_ns < 0.0) begin
        $display("xprop check: drain_valid known at every sample");
      end else begin
        $display("xprop check: drain_valid known from %0.1f ns", last_unknown_ns + PERIOD_NS);
      end
      $display("xprop check: PASS: mxu_tile, 1 control output known for %0.0f ns after reset", WINDOW_NS);
    end
    $finish;
  end

endmodule
