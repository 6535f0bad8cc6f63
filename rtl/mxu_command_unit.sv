// Command input stage and queue

module mxu_command_unit
  import mxu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_rst_n,
  input  logic        scan_en,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,

  input  logic        inject_write,
  input  logic [14:0] inject_wdata,
  output logic [14:0] inject_value,

  output logic        alloc_valid,
  output logic        alloc_rejected,
  output logic [7:0]  alloc_tag,
  input  logic [2:0]  alloc_index,
  input  logic [3:0]  window_count,

  output logic        head_valid,
  output logic [2:0]  head_index,
  output logic        head_buffer,
  output logic        head_keep,
  output logic [DEPTH_BITS-1:0] head_depth,
  output logic [15:0] head_row_mask,
  output logic [15:0] head_col_mask,
  output logic [14:0] head_inject,
  input  logic        head_pop,

  output logic        head_next,
  output logic        empty
);

  // skid entry and four queue entries, and the order window
  localparam int ENTRIES = 5;
  localparam int WIDTH = 61;
  localparam int WINDOW = 8;

  logic                 valid_in;
  logic                 ready_in;
  logic [63:0]          data_in;
  logic                 input_enable;
  logic                 input_clk;
  logic                 accept;
  logic                 bad_in;
  logic [WIDTH-1:0]     entry_in;
  logic [WIDTH-1:0]     entry [ENTRIES];
  logic [2:0]           count;
  logic [2:0]           count_next;
  logic                 ready_next;
  logic [3:0]           window_next;
  logic                 queue_write;
  logic                 queue_enable;
  logic                 queue_clk;
  logic                 inject_write_q;
  logic [14:0]          inject_wdata_q;
  logic [14:0]          inject_state;
  logic                 inject_take;
  logic [WIDTH-1:0]     head_entry;

  // sample the port
  always_ff @(posedge clk) begin
    valid_in <= cmd_valid;
  end

  mxu_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    data_in <= cmd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_in <= 1'b0;
    end else begin
      ready_in <= cmd_ready;
    end
  end

  assign accept = valid_in && ready_in;

  // decode and reject
  assign bad_in = (|data_in[15:10]) || (|data_in[31:25]) || (data_in[24:16] == 9'd0) || (data_in[24:16] > DEPTH_BITS'(MAX_DEPTH));

  // The injection state runs one edge late, because a command is seen one
  // edge after the port takes it. The state here is the INJECT register as it
  // stood after the edge before that acceptance.
  assign inject_take = accept && inject_state[0];

  always_comb begin
    if (inject_write_q) begin
      inject_value = inject_wdata_q;
    end else begin
      inject_value = {inject_state[14:1], inject_state[0] && !inject_take};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_write_q <= 1'b0;
      inject_wdata_q <= '0;
      inject_state <= '0;
    end else begin
      inject_write_q <= inject_write;
      inject_wdata_q <= inject_wdata;
      inject_state <= inject_value;
    end
  end

  // Every accepted command takes its place in the order window. A command
  // rejected at decode takes no queue entry.
  assign alloc_valid = accept;
  assign alloc_rejected = bad_in;
  assign alloc_tag = data_in[7:0];

  assign entry_in = {inject_state[14:1], inject_take, data_in[63:32], data_in[24:16], data_in[9], data_in[8], alloc_index};

  // queue the command
  assign queue_write = accept && !bad_in;

  mxu_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // The queue shifts towards entry 0 at every pop, so that the head is read
  // straight from registers.
  always_ff @(posedge queue_clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (queue_write && (3'(index) == (count - 3'(head_pop)))) begin
        entry[index] <= entry_in;
      end else if (head_pop && (index < ENTRIES - 1)) begin
        entry[index] <= entry[index+1];
      end
    end
  end

  assign count_next = count + 3'(queue_write) - 3'(head_pop);
  // An entry that the status port frees at this edge counts only from the
  // next one, which keeps cmd_sts_ready off the path to cmd_ready.
  assign window_next = window_count + 4'(accept);

  // Ready falls while the queue or the window could not take a word offered
  // at the next edge as well as the one that may be taken at this edge.
  assign ready_next = ((count_next + 3'(cmd_ready)) <= 3'(ENTRIES - 1)) && ((window_next + 4'(cmd_ready)) <= 4'(WINDOW - 1));

  // The ready register takes the early reset, which asserts one edge before
  // rst_n, so that no word is taken at an edge at which the logic is in reset.
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      input_enable <= 1'b1;
      queue_enable <= 1'b1;
    end else begin
      count <= count_next;
      input_enable <= ready_next;
      queue_enable <= cmd_ready || head_next;
    end
  end

  // read the queue head
  assign head_entry = entry[0];
  assign head_valid = count != 3'd0;
  assign head_index = head_entry[2:0];
  assign head_buffer = head_entry[3];
  assign head_keep = head_entry[4];
  assign head_depth = head_entry[13:5];
  assign head_row_mask = head_entry[29:14];
  assign head_col_mask = head_entry[45:30];
  assign head_inject = head_entry[60:46];

  assign head_next = count_next != 3'd0;
  assign empty = (count == 3'd0) && !accept;

endmodule
