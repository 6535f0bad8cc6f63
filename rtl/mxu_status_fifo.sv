// Command order window and status FIFO

module mxu_status_fifo
  import mxu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                alloc_valid,
  input  logic                alloc_rejected,
  input  logic [7:0]          alloc_tag,
  output logic [2:0]          alloc_index,
  output logic [3:0]          count,

  input  logic                start_valid,
  input  logic [2:0]          start_index,
  input  logic [SET_BITS-1:0] start_set,
  input  logic                start_buffer,
  input  logic                reject_valid,
  input  logic [2:0]          reject_index,
  input  logic                abandon_valid,
  input  logic [2:0]          abandon_index,

  output logic                check_valid,
  output logic [2:0]          check_index,
  output logic [7:0]          check_tag,
  output logic [SET_BITS-1:0] check_set,
  output logic                check_buffer,
  input  logic                checked_valid,
  input  logic [1:0]          checked_code,
  input  logic [2:0]          checked_tile,
  output logic                status_full,

  input  logic                drained_valid,
  input  logic [2:0]          drained_index,

  output logic                cmd_sts_valid,
  input  logic                cmd_sts_ready,
  output logic [15:0]         cmd_sts_data,

  output logic                empty
);

  // Every accepted command holds an entry from acceptance until its status
  // is loaded into the port register. At most four finished statuses wait
  // for the port.
  localparam int ENTRIES = 8;
  localparam int STATUS_WORDS = 4;

  logic [7:0]          tag [ENTRIES];
  logic [SET_BITS-1:0] set [ENTRIES];
  logic [ENTRIES-1:0]  buffer;
  logic [1:0]          code [ENTRIES];
  logic [2:0]          tile [ENTRIES];
  logic [ENTRIES-1:0]  started;
  logic [ENTRIES-1:0]  checked;
  logic [ENTRIES-1:0]  done;
  logic [2:0]          write_pointer;
  logic [2:0]          read_pointer;
  logic [2:0]          check_pointer;
  logic [3:0]          check_count;
  logic [3:0]          waiting;
  logic                check_advance;
  logic                advance_idle;
  logic                advance;
  logic                pop_due;
  logic                pop_on_ready;
  logic                pop_on_idle;
  logic [ENTRIES-1:0]  done_on_ready;
  logic [ENTRIES-1:0]  done_on_idle;
  logic [2:0]          read_pointer_on_ready;
  logic [2:0]          read_pointer_on_idle;
  logic [3:0]          count_on_ready;
  logic [3:0]          count_on_idle;
  logic                valid_on_ready;
  logic                valid_on_idle;
  logic [15:0]         port_state;

  assign alloc_index = write_pointer;

  // write the entry fields
  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (alloc_valid && (write_pointer == 3'(index))) begin
        tag[index] <= alloc_tag;
        code[index] <= STS_REJECTED;
        tile[index] <= 3'd0;
      end else if ((reject_valid && (reject_index == 3'(index))) || (abandon_valid && (abandon_index == 3'(index)))) begin
        code[index] <= STS_REJECTED;
        tile[index] <= 3'd0;
      end else if (checked_valid && (check_pointer == 3'(index))) begin
        code[index] <= checked_code;
        tile[index] <= checked_tile;
      end
      if (start_valid && (start_index == 3'(index))) begin
        set[index] <= start_set;
        buffer[index] <= start_buffer;
      end
    end
  end

  // track each entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= '0;
      checked <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (alloc_valid && (write_pointer == 3'(index))) begin
          started[index] <= 1'b0;
          checked[index] <= alloc_rejected;
        end else begin
          if (start_valid && (start_index == 3'(index))) begin
            started[index] <= 1'b1;
          end
          if ((reject_valid && (reject_index == 3'(index))) || (abandon_valid && (abandon_index == 3'(index)))
              || (checked_valid && (check_pointer == 3'(index)))) begin
            checked[index] <= 1'b1;
          end
        end
      end
    end
  end

  // Only the oldest outstanding command is checked, and the next one waits
  // until it has drained.
  assign check_valid = (check_count != 4'd0) && started[check_pointer] && !checked[check_pointer];
  assign check_advance = (check_count != 4'd0) && done[check_pointer];
  assign check_index = check_pointer;
  assign check_tag = tag[check_pointer];
  assign check_set = set[check_pointer];
  assign check_buffer = buffer[check_pointer];

  // Count the statuses that wait for the port. They are the entries that the
  // check pointer has passed, so a status that is finished behind an older
  // result still in flight, such as a rejection, is not counted. Counting it
  // would let four such statuses stop the check of the result ahead of them.
  assign waiting = count - check_count;

  assign status_full = waiting >= 4'(STATUS_WORDS);

  // send the status
  //
  // The port advances at an edge with cmd_sts_ready high, or with no status
  // held (advance_idle). A status is popped into the port register when the
  // port advances and the oldest entry is done. The registers that the pop
  // changes (done, the read pointer, the count and cmd_sts_valid) take their
  // next state for each value of cmd_sts_ready, and cmd_sts_ready selects
  // between the two last (mxu_status_select), so that the input reaches
  // these registers through one select and not through the pop's logic.
  assign advance_idle = !cmd_sts_valid;
  assign advance = advance_idle || cmd_sts_ready;
  assign pop_due = (count != 4'd0) && done[read_pointer];
  assign pop_on_ready = pop_due;
  assign pop_on_idle = advance_idle && pop_due;

  always_comb begin
    done_on_ready = done;
    done_on_idle = done;
    for (int index = 0; index < ENTRIES; index++) begin
      if (alloc_valid && (write_pointer == 3'(index))) begin
        done_on_ready[index] = alloc_rejected;
        done_on_idle[index] = alloc_rejected;
      end else if ((reject_valid && (reject_index == 3'(index))) || (abandon_valid && (abandon_index == 3'(index)))
                   || (drained_valid && (drained_index == 3'(index)))) begin
        done_on_ready[index] = 1'b1;
        done_on_idle[index] = 1'b1;
      end else if (read_pointer == 3'(index)) begin
        if (pop_on_ready) begin
          done_on_ready[index] = 1'b0;
        end
        if (pop_on_idle) begin
          done_on_idle[index] = 1'b0;
        end
      end
    end
    read_pointer_on_ready = read_pointer + 3'(pop_on_ready);
    read_pointer_on_idle = read_pointer + 3'(pop_on_idle);
    count_on_ready = count + 4'(alloc_valid) - 4'(pop_on_ready);
    count_on_idle = count + 4'(alloc_valid) - 4'(pop_on_idle);
    // With ready high the held status is taken, so valid stays high only
    // when another is popped; with ready low it is held.
    valid_on_ready = pop_on_ready;
    valid_on_idle = pop_on_idle || cmd_sts_valid;
    if (!rst_n) begin
      done_on_ready = '0;
      done_on_idle = '0;
      read_pointer_on_ready = '0;
      read_pointer_on_idle = '0;
      count_on_ready = '0;
      count_on_idle = '0;
      valid_on_ready = 1'b0;
      valid_on_idle = 1'b0;
    end
  end

  mxu_status_select #(.WIDTH(16)) u_ready_select (
    .select  (cmd_sts_ready),
    .on_high ({valid_on_ready, count_on_ready, read_pointer_on_ready, done_on_ready}),
    .on_low  ({valid_on_idle, count_on_idle, read_pointer_on_idle, done_on_idle}),
    .result  (port_state)
  );

  always_ff @(posedge clk) begin
    {cmd_sts_valid, count, read_pointer, done} <= port_state;
  end

  // The data register loads at every edge at which the port advances, so
  // that cmd_sts_ready reaches its enable through one gate. Without a status
  // to send, valid falls and the data is not looked at.
  always_ff @(posedge clk) begin
    if (advance) begin
      cmd_sts_data <= {3'd0, tile[read_pointer], code[read_pointer], tag[read_pointer]};
    end
  end

  // move the other pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      check_pointer <= '0;
      check_count <= '0;
    end else begin
      if (alloc_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (check_advance) begin
        check_pointer <= check_pointer + 3'd1;
      end
      check_count <= check_count + 4'(alloc_valid) - 4'(check_advance);
    end
  end

  assign empty = count == 4'd0;

endmodule
