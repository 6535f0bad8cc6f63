// Status port select

// The last select of the status port's registers. Kept as a module of its
// own in synthesis, so that the select input stays the last gate before
// the registers whatever the logic ahead of its data inputs.
module mxu_status_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] on_high,
  input  logic [WIDTH-1:0] on_low,
  output logic [WIDTH-1:0] result
);

  assign result = select ? on_high : on_low;

endmodule
