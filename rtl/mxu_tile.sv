// Matrix unit tile

module mxu_tile
  import mxu_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        step_active_early,
  input  logic                        step_valid,
  input  logic                        step_first,
  input  logic [SET_BITS-1:0]         step_set,
  input  logic [TILE_ROWS-1:0]        step_row_en,
  input  logic [TILE_COLS-1:0]        step_col_en,
  input  logic [8*TILE_ROWS-1:0]      step_a,
  input  logic [8*TILE_COLS-1:0]      step_b,
  input  logic                        step_inject,
  input  logic [4:0]                  inject_position,
  input  logic [4:0]                  inject_bit,
  input  logic                        drain_req,
  input  logic [SET_BITS-1:0]         drain_set,
  input  logic [3:0]                  drain_word,
  output logic                        drain_valid,
  output logic [127:0]                drain_data,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int POSITIONS = TILE_ROWS * TILE_COLS;
  localparam int RESIDUES = TILE_ROWS + TILE_COLS;

  logic [8*TILE_ROWS-1:0]                       operand_a;
  logic [8*TILE_COLS-1:0]                       operand_b;
  logic [POSITIONS-1:0]                         product_enable;
  logic [ACC_SETS-1:0][POSITIONS-1:0]           product_select;
  logic [POSITIONS-1:0]                         product_inject;
  logic [31:0]                                  product_inject_mask;
  logic [ACC_SETS-1:0][POSITIONS-1:0]           accumulate_enable;
  logic                                         shadow_sum_enable;
  logic                                         shadow_term_enable;
  logic                                         shadow_reduce_enable;
  logic [ACC_SETS-1:0][RESIDUES-1:0]            residue_enable;
  logic [ACC_SETS-1:0][RESIDUES-1:0]            residue_select;
  logic [ACC_SETS-1:0][TILE_ROWS-1:0]           set_row_en;
  logic [ACC_SETS-1:0][TILE_COLS-1:0]           set_col_en;
  logic [ACC_SETS-1:0][POSITIONS-1:0][31:0]     accumulator;
  logic [ACC_SETS-1:0][RESIDUES-1:0][15:0]      residue;
  logic                                         sum_enable;
  logic [SET_BITS-1:0]                          sum_set;
  logic                                         syndrome_enable;
  logic [SET_BITS-1:0]                          compare_set;
  logic [RESIDUES-1:0]                          syndrome;

  // operand register and step control
  mxu_tile_step u_step (
    .core_clk                (core_clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .step_active_early       (step_active_early),
    .step_valid              (step_valid),
    .step_first              (step_first),
    .step_set                (step_set),
    .step_row_en             (step_row_en),
    .step_col_en             (step_col_en),
    .step_a                  (step_a),
    .step_b                  (step_b),
    .step_inject             (step_inject),
    .inject_position         (inject_position),
    .inject_bit              (inject_bit),
    .operand_a               (operand_a),
    .operand_b               (operand_b),
    .product_enable          (product_enable),
    .product_select          (product_select),
    .product_inject          (product_inject),
    .product_inject_mask     (product_inject_mask),
    .accumulate_enable       (accumulate_enable),
    .shadow_sum_enable       (shadow_sum_enable),
    .shadow_term_enable      (shadow_term_enable),
    .shadow_reduce_enable    (shadow_reduce_enable),
    .residue_enable          (residue_enable),
    .residue_select          (residue_select),
    .set_row_en              (set_row_en),
    .set_col_en              (set_col_en)
  );

  // multiply-accumulate array
  for (genvar row = 0; row < TILE_ROWS; row++) begin : gen_row
    for (genvar col = 0; col < TILE_COLS; col++) begin : gen_col
      localparam int POSITION = TILE_COLS * row + col;

      logic [ACC_SETS-1:0]        position_enable;
      logic [ACC_SETS-1:0]        position_select;
      logic [ACC_SETS-1:0][31:0]  position_accumulator;

      for (genvar set = 0; set < ACC_SETS; set++) begin : gen_set
        assign position_enable[set] = accumulate_enable[set][POSITION];
        assign position_select[set] = product_select[set][POSITION];
        assign accumulator[set][POSITION] = position_accumulator[set];
      end

      mxu_tile_mac u_mac (
        .core_clk                (core_clk),
        .scan_en                 (scan_en),
        .operand_a               (operand_a[8*row+:8]),
        .operand_b               (operand_b[8*col+:8]),
        .product_enable          (product_enable[POSITION]),
        .product_select          (position_select),
        .product_inject          (product_inject[POSITION]),
        .product_inject_mask     (product_inject_mask),
        .accumulate_enable       (position_enable),
        .accumulator             (position_accumulator)
      );
    end
  end

  // shadow checker
  mxu_tile_shadow u_shadow (
    .core_clk             (core_clk),
    .scan_en              (scan_en),
    .operand_a            (operand_a),
    .operand_b            (operand_b),
    .shadow_sum_enable    (shadow_sum_enable),
    .shadow_term_enable   (shadow_term_enable),
    .shadow_reduce_enable (shadow_reduce_enable),
    .residue_enable       (residue_enable),
    .residue_select       (residue_select),
    .residue              (residue)
  );

  // result check
  mxu_tile_check u_check (
    .core_clk        (core_clk),
    .scan_en         (scan_en),
    .accumulator     (accumulator),
    .residue         (residue),
    .set_row_en      (set_row_en),
    .set_col_en      (set_col_en),
    .sum_enable      (sum_enable),
    .sum_set         (sum_set),
    .syndrome_enable (syndrome_enable),
    .compare_set     (compare_set),
    .syndrome        (syndrome)
  );

  // drain words
  mxu_tile_drain u_drain (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .drain_req       (drain_req),
    .drain_set       (drain_set),
    .drain_word      (drain_word),
    .accumulator     (accumulator),
    .residue         (residue),
    .set_row_en      (set_row_en),
    .set_col_en      (set_col_en),
    .syndrome        (syndrome),
    .sum_enable      (sum_enable),
    .sum_set         (sum_set),
    .syndrome_enable (syndrome_enable),
    .compare_set     (compare_set),
    .drain_valid     (drain_valid),
    .drain_data      (drain_data)
  );

  // Tie the scan outputs low, because the chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
