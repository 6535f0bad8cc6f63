// Operand feeders

module mxu_feeder
  import mxu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               step_valid,
  input  logic                               step_enable,
  input  logic                               step_first,
  input  logic                               step_last,
  input  logic [SET_BITS-1:0]                step_set,
  input  logic                               step_bank,
  input  logic [15:0]                        step_row_mask,
  input  logic [15:0]                        step_col_mask,
  input  logic                               step_inject,
  input  logic [2:0]                         step_inject_tile,
  input  logic [4:0]                         step_inject_position,
  input  logic [4:0]                         step_inject_bit,

  input  logic [127:0]                       a_even,
  input  logic [127:0]                       a_odd,
  input  logic [127:0]                       b_even,
  input  logic [127:0]                       b_odd,

  output logic [TILE_COUNT-1:0]              tile_active_early,
  output logic [TILE_COUNT-1:0]              tile_valid,
  output logic [TILE_COUNT-1:0]              tile_first,
  output logic [TILE_COUNT-1:0][SET_BITS-1:0] tile_set,
  output logic [TILE_COUNT-1:0][3:0]         tile_row_en,
  output logic [TILE_COUNT-1:0][7:0]         tile_col_en,
  output logic [TILE_COUNT-1:0][31:0]        tile_a,
  output logic [TILE_COUNT-1:0][63:0]        tile_b,
  output logic [TILE_COUNT-1:0]              tile_inject,
  output logic [TILE_COUNT-1:0][4:0]         tile_inject_position,
  output logic [TILE_COUNT-1:0][4:0]         tile_inject_bit,

  output logic                               pins_last,
  output logic [SET_BITS-1:0]                pins_set
);

  // memory stage control
  logic                memory_clk;
  logic                memory_valid;
  logic                memory_first;
  logic                memory_last;
  logic [SET_BITS-1:0] memory_set;
  logic                memory_bank;
  logic [15:0]         memory_row_mask;
  logic [15:0]         memory_col_mask;
  logic                memory_inject;
  logic [2:0]          memory_inject_tile;
  logic [4:0]          memory_inject_position;
  logic [4:0]          memory_inject_bit;

  // output stage
  logic                output_enable;
  logic                output_clk;
  logic [127:0]        output_a;
  logic [127:0]        output_b;
  logic                output_valid;
  logic                output_first;
  logic                output_last;
  logic [SET_BITS-1:0] output_set;
  logic [15:0]         output_row_mask;
  logic [15:0]         output_col_mask;
  logic                output_inject;
  logic [2:0]          output_inject_tile;
  logic [4:0]          output_inject_position;
  logic [4:0]          output_inject_bit;
  logic [127:0]        masked_a;
  logic [127:0]        masked_b;

  logic [TILE_COUNT-1:0] feeder_enable;
  logic                  control_enable;
  logic                  control_clk;

  // register the memory stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_valid <= 1'b0;
      output_enable <= 1'b1;
    end else begin
      memory_valid <= step_valid;
      output_enable <= step_valid;
    end
  end

  mxu_clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  always_ff @(posedge memory_clk) begin
    memory_first <= step_first;
    memory_last <= step_last;
    memory_set <= step_set;
    memory_bank <= step_bank;
    memory_row_mask <= step_row_mask;
    memory_col_mask <= step_col_mask;
    memory_inject <= step_inject;
    memory_inject_tile <= step_inject_tile;
    memory_inject_position <= step_inject_position;
    memory_inject_bit <= step_inject_bit;
  end

  // register the SRAM output beside the banks
  mxu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_a <= memory_bank ? a_odd : a_even;
    output_b <= memory_bank ? b_odd : b_even;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= memory_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    output_first <= memory_first;
    output_last <= memory_last;
    output_set <= memory_set;
    output_row_mask <= memory_row_mask;
    output_col_mask <= memory_col_mask;
    output_inject <= memory_inject;
    output_inject_tile <= memory_inject_tile;
    output_inject_position <= memory_inject_position;
    output_inject_bit <= memory_inject_bit;
  end

  // The tile control copies are loaded for every step, so that an idle tile
  // still sees the first and last step of each result.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_enable <= 1'b1;
    end else begin
      control_enable <= memory_valid;
    end
  end

  mxu_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // mask rows and columns
  for (genvar lane = 0; lane < GRID; lane++) begin : gen_mask
    assign masked_a[8*lane+:8] = output_a[8*lane+:8] & {8{output_row_mask[lane]}};
    assign masked_b[8*lane+:8] = output_b[8*lane+:8] & {8{output_col_mask[lane]}};
  end

  // copy the operands above each tile
  for (genvar tile = 0; tile < TILE_COUNT; tile++) begin : gen_tile
    localparam int ROW = tile / 2;
    localparam int COL = tile % 2;

    logic        feeder_clk;
    logic        active;
    logic [31:0] feeder_a;
    logic [63:0] feeder_b;

    assign active = memory_valid && (|memory_row_mask[4*ROW+:4]) && (|memory_col_mask[8*COL+:8]);

    // flag an active tile one cycle ahead of the step
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_active_early[tile] <= 1'b0;
        feeder_enable[tile] <= 1'b1;
      end else begin
        tile_active_early[tile] <= active;
        feeder_enable[tile] <= active;
      end
    end

    mxu_clock_gate u_feeder_gate (
      .clk         (clk),
      .enable      (feeder_enable[tile]),
      .test_enable (scan_en),
      .gated_clk   (feeder_clk)
    );

    always_ff @(posedge feeder_clk) begin
      feeder_a <= masked_a[32*ROW+:32];
      feeder_b <= masked_b[64*COL+:64];
    end

    assign tile_a[tile] = feeder_a;
    assign tile_b[tile] = feeder_b;

    // copy the step control
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_valid[tile] <= 1'b0;
      end else begin
        tile_valid[tile] <= output_valid;
      end
    end

    always_ff @(posedge control_clk) begin
      tile_first[tile] <= output_first;
      tile_set[tile] <= output_set;
      tile_row_en[tile] <= output_row_mask[4*ROW+:4];
      tile_col_en[tile] <= output_col_mask[8*COL+:8];
      tile_inject[tile] <= output_inject && (output_inject_tile == 3'(tile));
      tile_inject_position[tile] <= output_inject_position;
      tile_inject_bit[tile] <= output_inject_bit;
    end
  end

  // flag the last step on the tile pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pins_last <= 1'b0;
    end else begin
      pins_last <= output_valid && output_last;
    end
  end

  always_ff @(posedge control_clk) begin
    pins_set <= output_set;
  end

endmodule
