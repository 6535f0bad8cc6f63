// Load writer and operand bank ports

module mxu_load_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready_rst_n,
  input  logic             scan_en,

  input  logic             ld_valid,
  output logic             ld_ready,
  input  logic [255:0]     ld_data,
  input  logic             ld_last,

  input  logic             read_issue,
  input  logic             read_bank,
  input  logic [7:0]       read_address,

  input  logic             target_valid,
  input  logic             target_buffer,
  input  logic [1:0]       empty_count,
  output logic             write_valid,
  output logic             write_buffer,
  output logic             write_first,
  output logic             write_close,

  output logic [1:0]       bank_enable,
  output logic [1:0]       bank_write,
  output logic [1:0][7:0]  bank_address,
  output logic [255:0]     write_data
);

  localparam int ENTRIES = 4;

  logic                valid_in;
  logic                ready_in;
  logic [255:0]        data_in;
  logic                last_in;
  logic                input_enable;
  logic                input_clk;
  logic                accept;
  logic                skid_enable;
  logic                skid_clk;
  logic [256:0]        skid [ENTRIES];
  logic [1:0]          skid_write_pointer;
  logic [1:0]          skid_read_pointer;
  logic [2:0]          skid_count;
  logic [2:0]          skid_count_next;
  logic [256:0]        head;
  logic                head_valid;
  logic                data_enable;
  logic                data_clk;
  logic                fill_open;
  logic                fill_buffer;
  logic [7:0]          fill_step;
  logic [7:0]          step;
  logic                buffer;
  logic                collision;
  logic                accept_open;
  logic [7:0]          accept_count;
  logic [2:0]          unassigned;
  logic                accept_first;
  logic                accept_close;
  logic                accept_open_next;
  logic [2:0]          unassigned_next;
  logic [2:0]          demand;
  logic                room;
  logic                ready_next;

  // sample the port
  always_ff @(posedge clk) begin
    valid_in <= ld_valid;
  end

  mxu_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    data_in <= ld_data;
    last_in <= ld_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_in <= 1'b0;
    end else begin
      ready_in <= ld_ready;
    end
  end

  assign accept = valid_in && ready_in;

  // hold the beats in the skid
  mxu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (accept) begin
      skid[skid_write_pointer] <= {last_in, data_in};
    end
  end

  assign head = skid[skid_read_pointer];
  assign head_valid = skid_count != 3'd0;

  // find the step and bank of the head beat
  assign step = fill_open ? fill_step : 8'd0;
  assign buffer = fill_open ? fill_buffer : target_buffer;
  assign collision = read_issue && (read_bank == step[0]);

  // The reader owns the bank of its step, so a write that meets it waits one cycle.
  assign write_valid = head_valid && (fill_open || target_valid) && !collision;
  assign write_buffer = buffer;
  assign write_first = !fill_open;
  assign write_close = head[256] || (step == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_open <= 1'b0;
      fill_buffer <= 1'b0;
      fill_step <= '0;
    end else if (write_valid) begin
      fill_open <= !write_close;
      fill_buffer <= buffer;
      fill_step <= step + 8'd1;
    end
  end

  // drive the bank ports
  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    logic read_here;
    logic write_here;

    assign read_here = read_issue && (read_bank == 1'(bank));
    assign write_here = write_valid && (step[0] == 1'(bank));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
      end else begin
        bank_enable[bank] <= read_here || write_here;
        bank_write[bank] <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (read_here) begin
        bank_address[bank] <= read_address;
      end else begin
        bank_address[bank] <= {buffer, step[7:1]};
      end
    end
  end

  mxu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= head[255:0];
  end

  // follow the fills at the port
  assign accept_first = accept && !accept_open;
  assign accept_close = accept && (last_in || (accept_count == 8'd255));
  assign accept_open_next = accept ? !accept_close : accept_open;
  assign unassigned_next = unassigned + 3'(accept_first) - 3'(write_valid && !fill_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_open <= 1'b0;
      accept_count <= '0;
      unassigned <= '0;
    end else begin
      accept_open <= accept_open_next;
      if (accept) begin
        accept_count <= accept_close ? 8'd0 : accept_count + 8'd1;
      end
      unassigned <= unassigned_next;
    end
  end

  // compute ready and the gate enables
  assign skid_count_next = skid_count + 3'(accept) - 3'(write_valid);
  assign room = (skid_count_next + 3'(ld_ready)) <= 3'd3;

  // Take the next beat only while its fill has a buffer. The open fill at the
  // port needs one EMPTY buffer for itself and each fill before it that has
  // none yet, and a new fill needs one more. A first write takes a buffer and
  // an unassigned fill together, so the count is formed without write_valid.
  assign demand = unassigned + 3'(accept_first);
  assign ready_next = room && (accept_open_next ? (3'(empty_count) >= demand) : (3'(empty_count) > demand));

  // The ready register takes the early reset, which asserts one edge before
  // rst_n, so that no word is taken at an edge at which the logic is in reset.
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      ld_ready <= 1'b0;
    end else begin
      ld_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_pointer <= '0;
      skid_read_pointer <= '0;
      skid_count <= '0;
      input_enable <= 1'b1;
      skid_enable <= 1'b1;
      data_enable <= 1'b1;
    end else begin
      if (accept) begin
        skid_write_pointer <= skid_write_pointer + 2'd1;
      end
      if (write_valid) begin
        skid_read_pointer <= skid_read_pointer + 2'd1;
      end
      skid_count <= skid_count_next;
      input_enable <= ready_next;
      skid_enable <= ld_ready;
      data_enable <= skid_count_next != 3'd0;
    end
  end

endmodule
