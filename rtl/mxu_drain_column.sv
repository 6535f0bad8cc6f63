// Drain column stage

module mxu_drain_column (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         answer_next,
  input  logic         upper_valid,
  input  logic [127:0] upper_data,
  input  logic         lower_valid,
  input  logic [127:0] lower_data,

  output logic [127:0] upper_word,
  output logic [127:0] lower_word
);

  logic         enable;
  logic         gated_clk;
  logic         upper_held;
  logic         lower_held;
  logic [127:0] upper_register;
  logic [127:0] lower_register;

  // gate the word registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else begin
      enable <= answer_next;
    end
  end

  mxu_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // register the answers of both tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_held <= 1'b0;
      lower_held <= 1'b0;
    end else begin
      upper_held <= upper_valid;
      lower_held <= lower_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    upper_register <= upper_data;
    lower_register <= lower_data;
  end

  // Zero a word that was not answered, because the collector ORs the columns.
  assign upper_word = upper_register & {128{upper_held}};
  assign lower_word = lower_register & {128{lower_held}};

endmodule
