// Control slice invariants

module mxu_control_props
  import mxu_pkg::*;
(
  input logic core_clk
);

  localparam logic [2:0] CHECK_IDLE = 3'd0;
  localparam logic [2:0] CHECK_COLLECT = 3'd1;
  localparam logic [2:0] CHECK_SUMMARIZE = 3'd2;
  localparam logic [2:0] CHECK_DECIDE = 3'd3;
  localparam logic [2:0] CHECK_STORE = 3'd4;
  localparam logic [1:0] ENGINE_IDLE = 2'd0;
  localparam logic [1:0] ENGINE_CHECK = 2'd1;
  localparam logic [1:0] ENGINE_DRAIN = 2'd2;
  localparam int STAGES = TILE_DRAIN_LATENCY + 2;
  localparam int BEAT_ENTRIES = 9;

  // top-level ports, free unless assumed below
  logic                   core_rst_n;
  logic                   ring_clk;
  logic                   ring_rst_n;
  logic                   cmd_valid;
  logic                   cmd_ready;
  logic [63:0]            cmd_data;
  logic                   cmd_sts_valid;
  logic                   cmd_sts_ready;
  logic [15:0]            cmd_sts_data;
  logic                   ld_valid;
  logic                   ld_ready;
  logic [255:0]           ld_data;
  logic                   ld_last;
  logic                   dr_valid;
  logic                   dr_ready;
  logic [255:0]           dr_data;
  logic                   dr_last;
  logic                   fault;
  logic                   ring_in_valid;
  logic [7:0]             ring_in_data;
  logic                   ring_out_valid;
  logic [7:0]             ring_out_data;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  mxu_top u_top (.*);

  // hold functional mode
  always_comb assume (!scan_en);

  // check from the first edge in reset on
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!u_top.core_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // order window
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] check_pointer;
  logic [3:0] window_count;
  logic [3:0] check_count;
  logic [7:0] started;
  logic [7:0] checked;
  logic [7:0] done;
  logic [SET_BITS-1:0] check_set;

  assign write_pointer = u_top.u_status.write_pointer;
  assign read_pointer = u_top.u_status.read_pointer;
  assign check_pointer = u_top.u_status.check_pointer;
  assign window_count = u_top.u_status.count;
  assign check_count = u_top.u_status.check_count;
  assign started = u_top.u_status.started;
  assign checked = u_top.u_status.checked;
  assign done = u_top.u_status.done;
  assign check_set = u_top.u_status.set[check_pointer];

  function automatic logic in_window(input logic [2:0] index);
    return {1'b0, 3'(index - read_pointer)} < window_count;
  endfunction

  function automatic logic not_passed(input logic [2:0] index);
    return {1'b0, 3'(index - check_pointer)} < check_count;
  endfunction

  // The result at the check pointer is computing or under check, or it is
  // checked and drains.
  logic check_open;
  logic check_draining;

  assign check_open = (check_count != 4'd0) && started[check_pointer] && !checked[check_pointer] && !done[check_pointer];
  assign check_draining = (check_count != 4'd0) && started[check_pointer] && checked[check_pointer] && !done[check_pointer];

  // sequencer
  logic                current_active;
  logic [2:0]          current_index;
  logic [SET_BITS-1:0] current_set;
  logic                rerun_active;
  logic [SET_BITS-1:0] rerun_slot;
  logic [ACC_SETS-1:0] set_busy;

  assign current_active = u_top.u_sequencer.current_active;
  assign current_index = u_top.u_sequencer.current_index;
  assign current_set = u_top.u_sequencer.current_set;
  assign rerun_active = u_top.u_sequencer.rerun_active;
  assign rerun_slot = u_top.u_sequencer.rerun_slot;
  assign set_busy = u_top.u_sequencer.set_busy;

  // find a last step on its way to the tile pins
  function automatic logic last_in_flight(input logic [SET_BITS-1:0] set);
    return (u_top.u_sequencer.step_valid && u_top.u_sequencer.step_last && (u_top.u_sequencer.step_set == set))
        || (u_top.u_feeder.memory_valid && u_top.u_feeder.memory_last && (u_top.u_feeder.memory_set == set))
        || (u_top.u_feeder.output_valid && u_top.u_feeder.output_last && (u_top.u_feeder.output_set == set))
        || (u_top.u_feeder.pins_last && (u_top.u_feeder.pins_set == set));
  endfunction

  // check unit and drain engine
  logic [2:0]          check_state;
  logic                attempt;
  logic [ACC_SETS-1:0] computed;
  logic [1:0]          engine_mode;

  assign check_state = u_top.u_check.state;
  assign attempt = u_top.u_check.attempt;
  assign computed = u_top.u_check.computed;
  assign engine_mode = u_top.u_drain.mode;

  // count the beats between the engine and the beat FIFO
  int stage_beats;

  always_comb begin
    stage_beats = 0;
    for (int stage = 0; stage < STAGES; stage++) begin
      stage_beats += int'(u_top.u_drain.stage[stage].beat);
    end
  end

  logic no_beats;
  assign no_beats = (stage_beats == 0) && !u_top.u_drain.captured_beat && (u_top.u_drain.count == 4'd0)
                 && !u_top.u_drain.dr_valid && !u_top.u_drain.drained_valid;

  // place a beat FIFO entry behind the read pointer
  function automatic logic [3:0] beat_offset(input logic [3:0] entry);
    logic [3:0] read_entry;
    read_entry = u_top.u_drain.read_pointer;
    return (entry >= read_entry) ? entry - read_entry : entry + 4'(BEAT_ENTRIES) - read_entry;
  endfunction

  function automatic logic [3:0] beat_next(input logic [3:0] entry);
    return (entry == 4'(BEAT_ENTRIES - 1)) ? 4'd0 : entry + 4'd1;
  endfunction

  // find the last beat of the draining result
  logic last_beat_queued;

  always_comb begin
    last_beat_queued = (u_top.u_drain.captured_beat && u_top.u_drain.captured_last) || u_top.u_drain.dr_last;
    for (int stage = 0; stage < STAGES; stage++) begin
      last_beat_queued |= u_top.u_drain.stage[stage].last;
    end
    for (int entry = 0; entry < BEAT_ENTRIES; entry++) begin
      last_beat_queued |= (beat_offset(4'(entry)) < u_top.u_drain.count) && u_top.u_drain.entry_last[entry];
    end
  end

  always_comb begin
    if (reset_seen) begin
      // claims of the two mutants
      idle_claim: assert (!(u_top.sequencer_busy && u_top.order_empty));
      if (rerun_active) begin
        rerun_claim: assert (u_top.rerun_set == rerun_slot);
      end

      // order window pointers
      assert (window_count <= 4'd8);
      assert (check_count <= window_count);
      assert (write_pointer == 3'(read_pointer + window_count[2:0]));
      assert (check_pointer == 3'(read_pointer + 3'(window_count - check_count)));
      for (int index = 0; index < 8; index++) begin
        if (in_window(3'(index)) && !not_passed(3'(index))) begin
          assert (done[index]);
        end
        if (in_window(3'(index)) && done[index]) begin
          assert (checked[index]);
        end
        if (in_window(3'(index)) && not_passed(3'(index)) && (3'(index) != check_pointer) && checked[index]) begin
          assert (done[index]);
        end
      end

      // command port and queue
      assert ((5'(window_count) + 5'(u_top.u_command.ready_in) + 5'(u_top.u_command.cmd_ready)) <= 5'd8);
      assert ((4'(u_top.u_command.count) + 4'(u_top.u_command.ready_in) + 4'(u_top.u_command.cmd_ready)) <= 4'd5);
      for (int slot = 0; slot < 5; slot++) begin
        if (3'(slot) < u_top.u_command.count) begin
          assert (in_window(u_top.u_command.entry[slot][2:0]));
          assert (not_passed(u_top.u_command.entry[slot][2:0]));
          assert (!started[u_top.u_command.entry[slot][2:0]]);
          assert (!checked[u_top.u_command.entry[slot][2:0]]);
          assert (!done[u_top.u_command.entry[slot][2:0]]);
          assert (u_top.u_command.entry[slot][13:5] != 9'd0);
          assert (u_top.u_command.entry[slot][13:5] <= 9'd256);
          for (int other = 0; other < slot; other++) begin
            assert (u_top.u_command.entry[other][2:0] != u_top.u_command.entry[slot][2:0]);
          end
        end
      end

      // current result
      if (current_active) begin
        assert (in_window(current_index));
        assert (not_passed(current_index));
        assert (started[current_index] && !checked[current_index] && !done[current_index]);
        assert (u_top.u_status.set[current_index] == current_set);
        assert (u_top.u_sequencer.current_depth != 9'd0);
        assert (u_top.u_sequencer.current_depth <= 9'd256);
        assert (u_top.u_sequencer.current_final == 8'(u_top.u_sequencer.current_depth - 9'd1));
        assert (u_top.u_sequencer.current_step <= u_top.u_sequencer.current_final);
        assert (current_set < SET_BITS'(ACC_SETS));
        assert (set_busy[current_set]);
        assert (!computed[current_set]);
        assert (!last_in_flight(current_set));
      end

      // rerun
      if (rerun_active) begin
        assert (check_open);
        assert (check_state == CHECK_IDLE && attempt);
        assert (rerun_slot < SET_BITS'(ACC_SETS));
        assert (set_busy[rerun_slot]);
        assert (!computed[rerun_slot]);
        assert (!last_in_flight(rerun_slot));
        assert (!(current_active && (current_index == check_pointer)));
        assert (!(current_active && (current_set == rerun_slot)));
      end

      // free and computed sets
      for (int set = 0; set < ACC_SETS; set++) begin
        if (!set_busy[set]) begin
          assert (!computed[set] && !last_in_flight(SET_BITS'(set)));
        end
        if (computed[set]) begin
          assert (!last_in_flight(SET_BITS'(set)));
        end
      end

      // check of the result at the check pointer
      assert (check_state <= CHECK_STORE);
      if ((check_state == CHECK_COLLECT) || (check_state == CHECK_SUMMARIZE) || (check_state == CHECK_DECIDE)) begin
        assert (check_open);
        assert (!rerun_active);
        assert (!(current_active && (current_index == check_pointer)));
        assert (!(current_active && (current_set == check_set)));
        assert (check_set < SET_BITS'(ACC_SETS));
        assert (set_busy[check_set]);
        assert (!computed[check_set]);
        assert (!last_in_flight(check_set));
        assert (engine_mode != ENGINE_DRAIN);
        assert (no_beats);
      end
      if ((check_state == CHECK_IDLE) && attempt) begin
        assert (check_open);
        assert (!(current_active && (current_index == check_pointer)));
        assert (engine_mode != ENGINE_DRAIN);
        assert (no_beats);
      end
      if (check_state == CHECK_STORE) begin
        assert (check_draining && !attempt);
        assert (engine_mode == ENGINE_DRAIN);
      end

      // drain engine
      assert (engine_mode != 2'd3);
      if (engine_mode == ENGINE_CHECK) begin
        assert (check_state == CHECK_COLLECT);
        assert (u_top.u_drain.counter <= 6'd7);
      end
      if (engine_mode == ENGINE_DRAIN) begin
        assert (check_draining && !attempt);
        assert ((check_state == CHECK_IDLE) || (check_state == CHECK_STORE));
        assert (u_top.u_drain.engine_index == check_pointer);
        assert (u_top.u_drain.engine_set == check_set);
        assert (check_set < SET_BITS'(ACC_SETS));
        assert (set_busy[check_set]);
        assert (!computed[check_set] && !last_in_flight(check_set));
        assert (!(current_active && (current_set == check_set)));
        assert (!rerun_active);
        assert (u_top.u_drain.counter <= 6'd32);
      end

      // beat FIFO and credits
      assert (u_top.u_drain.write_pointer < 4'(BEAT_ENTRIES));
      assert (u_top.u_drain.read_pointer < 4'(BEAT_ENTRIES));
      assert (u_top.u_drain.count <= 4'(BEAT_ENTRIES));
      assert (beat_offset(u_top.u_drain.write_pointer) == ((u_top.u_drain.count == 4'(BEAT_ENTRIES)) ? 4'd0 : u_top.u_drain.count));
      assert ((32'(u_top.u_drain.credits) + stage_beats + 32'(u_top.u_drain.captured_beat) + 32'(u_top.u_drain.count)) == 32'(BEAT_ENTRIES));

      // beats in flight belong to the draining result, and its last beat is the youngest
      for (int stage = 0; stage < STAGES; stage++) begin
        if (u_top.u_drain.stage[stage].beat) begin
          assert (check_draining);
          assert (u_top.u_drain.stage[stage].index == check_pointer);
        end
        if (u_top.u_drain.stage[stage].last) begin
          assert (u_top.u_drain.stage[stage].beat);
          assert (engine_mode != ENGINE_DRAIN);
          for (int younger = 0; younger < stage; younger++) begin
            assert (!u_top.u_drain.stage[younger].beat);
          end
        end
      end
      if (u_top.u_drain.captured_beat) begin
        assert (check_draining);
        assert (u_top.u_drain.captured_index == check_pointer);
        if (u_top.u_drain.captured_last) begin
          assert ((engine_mode != ENGINE_DRAIN) && (stage_beats == 0));
        end
      end
      for (int entry = 0; entry < BEAT_ENTRIES; entry++) begin
        if (beat_offset(4'(entry)) < u_top.u_drain.count) begin
          assert (check_draining);
          assert (u_top.u_drain.entry_index[entry] == check_pointer);
          if (u_top.u_drain.entry_last[entry]) begin
            assert ((engine_mode != ENGINE_DRAIN) && (stage_beats == 0) && !u_top.u_drain.captured_beat);
            assert (beat_next(4'(entry)) == u_top.u_drain.write_pointer);
          end
        end
      end

      // beat in the output register, and the drained report after the last one
      if (u_top.u_drain.dr_valid) begin
        assert (check_draining);
        assert (u_top.u_drain.output_index == check_pointer);
      end
      if (u_top.u_drain.dr_last) begin
        assert (u_top.u_drain.dr_valid);
        assert ((engine_mode == ENGINE_IDLE) && (stage_beats == 0) && !u_top.u_drain.captured_beat && (u_top.u_drain.count == 4'd0));
      end
      if (u_top.u_drain.drained_valid) begin
        assert (check_draining);
        assert (u_top.u_drain.drained_index == check_pointer);
        assert ((engine_mode == ENGINE_IDLE) && (stage_beats == 0) && !u_top.u_drain.captured_beat && (u_top.u_drain.count == 4'd0));
        assert (!u_top.u_drain.dr_valid);
      end
      if (check_draining) begin
        assert ((engine_mode == ENGINE_DRAIN) || last_beat_queued || u_top.u_drain.drained_valid);
      end
    end
  end

  // reach the cases that the claims are about
  always_comb begin
    if (reset_seen) begin
      cover (u_top.sequencer_busy && (window_count == 4'd1) && u_top.queue_empty);
      cover (rerun_active && current_active);
      cover (window_count == 4'd8);
      cover (u_top.u_drain.dr_last);
      cover (u_top.u_drain.drained_valid);
    end
  end

endmodule
