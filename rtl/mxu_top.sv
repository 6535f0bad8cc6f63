// Wadebridge-MXU top level

module mxu_top
  import mxu_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [63:0]            cmd_data,
  output logic                   cmd_sts_valid,
  input  logic                   cmd_sts_ready,
  output logic [15:0]            cmd_sts_data,
  input  logic                   ld_valid,
  output logic                   ld_ready,
  input  logic [255:0]           ld_data,
  input  logic                   ld_last,
  output logic                   dr_valid,
  input  logic                   dr_ready,
  output logic [255:0]           dr_data,
  output logic                   dr_last,
  output logic                   fault,
  input  logic                   ring_in_valid,
  input  logic [7:0]             ring_in_data,
  output logic                   ring_out_valid,
  output logic [7:0]             ring_out_data,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_reset_n;
  logic core_ready_reset_n;
  logic ring_reset_n;
  logic [TILE_COUNT-1:0] tile_rst_n;

  // command queue head
  logic                head_valid;
  logic [2:0]          head_index;
  logic                head_buffer;
  logic                head_keep;
  logic [8:0]          head_depth;
  logic [15:0]         head_row_mask;
  logic [15:0]         head_col_mask;
  logic [14:0]         head_inject;
  logic                head_pop;
  logic                head_next;
  logic                queue_empty;

  // order window and status FIFO
  logic                alloc_valid;
  logic                alloc_rejected;
  logic [7:0]          alloc_tag;
  logic [2:0]          alloc_index;
  logic [3:0]          window_count;
  logic                start_valid;
  logic [SET_BITS-1:0] start_slot;
  logic                reject_valid;
  logic                abandon_valid;
  logic [2:0]          abandon_index;
  logic                abandon_buffer;
  logic                abandon_keep;
  logic                check_valid;
  logic [2:0]          check_index;
  logic [7:0]          check_tag;
  logic [SET_BITS-1:0] check_set;
  logic                check_buffer;
  logic                checked_valid;
  logic [1:0]          checked_code;
  logic [2:0]          checked_tile;
  logic                status_full;
  logic                drained_valid;
  logic [2:0]          drained_index;
  logic                order_empty;

  // buffers and banks
  logic                write_valid;
  logic                write_buffer;
  logic                write_first;
  logic                write_close;
  logic                target_valid;
  logic                target_buffer;
  logic [1:0]          empty_count;
  logic                release_valid;
  logic                release_buffer;
  logic [1:0][1:0]     buffer_state;
  logic [1:0][8:0]     buffer_written;
  logic [1:0]          buffer_taken;
  logic [1:0]          bank_enable;
  logic [1:0]          bank_write;
  logic [1:0][7:0]     bank_address;
  logic [255:0]        bank_write_data;
  logic [1:0][127:0]   bank_a;
  logic [1:0][127:0]   bank_b;

  // sequencer
  logic                read_issue;
  logic                read_bank;
  logic [7:0]          read_address;
  logic                step_valid;
  logic                step_enable;
  logic                step_first;
  logic                step_last;
  logic [SET_BITS-1:0] step_set;
  logic                step_bank;
  logic [15:0]         step_row_mask;
  logic [15:0]         step_col_mask;
  logic                step_inject;
  logic [2:0]          step_inject_tile;
  logic [4:0]          step_inject_position;
  logic [4:0]          step_inject_bit;
  logic                sequencer_busy;
  logic                set_free_valid;
  logic [SET_BITS-1:0] set_free_set;
  logic                rerun_valid;
  logic [SET_BITS-1:0] rerun_set;

  // tile pins
  logic [TILE_COUNT-1:0]               tile_active_early;
  logic [TILE_COUNT-1:0]               tile_valid;
  logic [TILE_COUNT-1:0]               tile_first;
  logic [TILE_COUNT-1:0][SET_BITS-1:0] tile_set;
  logic [TILE_COUNT-1:0][3:0]          tile_row_en;
  logic [TILE_COUNT-1:0][7:0]          tile_col_en;
  logic [TILE_COUNT-1:0][31:0]         tile_a;
  logic [TILE_COUNT-1:0][63:0]         tile_b;
  logic [TILE_COUNT-1:0]               tile_inject;
  logic [TILE_COUNT-1:0][4:0]          tile_inject_position;
  logic [TILE_COUNT-1:0][4:0]          tile_inject_bit;
  logic [TILE_COUNT-1:0]               tile_drain_req;
  logic [TILE_COUNT-1:0][SET_BITS-1:0] tile_drain_set;
  logic [TILE_COUNT-1:0][3:0]          tile_drain_word;
  logic [TILE_COUNT-1:0]               tile_drain_valid;
  logic [TILE_COUNT-1:0][127:0]        tile_drain_data;
  logic                                pins_last;
  logic [SET_BITS-1:0]                 pins_set;

  // check and drain
  logic                check_start;
  logic                drain_start;
  logic [SET_BITS-1:0] start_set;
  logic [2:0]          start_index;
  logic                engine_idle;
  logic                check_data_next;
  logic                check_data_valid;
  logic                check_word;
  logic [1:0]          check_column;
  logic [127:0]        check_upper;
  logic [127:0]        check_lower;
  logic                store_write;
  logic [5:0]          store_address;
  logic [255:0]        store_data;
  logic                log_write;
  logic [5:0]          log_address;
  logic [27:0]         log_data;
  logic [15:0]         log_count;
  logic [15:0]         chk_count;

  // registers and ring
  logic                reg_req;
  logic                reg_write;
  logic [7:0]          reg_addr;
  logic [31:0]         reg_wdata;
  logic                reg_done;
  logic [31:0]         reg_rdata;
  logic [1:0]          reg_code;
  logic                fault_clear;
  logic                inject_write;
  logic [14:0]         inject_wdata;
  logic [14:0]         inject_value;
  logic                idle;
  logic                store_enable;
  logic                store_we;
  logic [5:0]          store_addr;
  logic [255:0]        store_wdata;
  logic [255:0]        store_rdata;
  logic                log_enable;
  logic                log_we;
  logic [5:0]          log_addr;
  logic [27:0]         log_wdata;
  logic [27:0]         log_rdata;
  logic                request_valid;
  logic                request_write;
  logic [7:0]          request_address;
  logic [31:0]         request_data;
  logic                reply_close;
  logic                crossing_idle;
  logic [1:0]          reply_code;
  logic [31:0]         reply_data;

  // synchronize the resets
  mxu_reset_sync #(
    .DELAYED (1'b1)
  ) u_core_reset_sync (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .rst_early_n (core_ready_reset_n),
    .rst_sync_n  (core_reset_n)
  );

  mxu_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_async_n (ring_rst_n),
    .rst_early_n (),
    .rst_sync_n  (ring_reset_n)
  );

  // register the reset beside each tile
  always_ff @(posedge core_clk) begin
    tile_rst_n <= {TILE_COUNT{core_reset_n}};
  end

  // take and queue the commands
  mxu_command_unit u_command (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .ready_rst_n   (core_ready_reset_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .inject_write  (inject_write),
    .inject_wdata  (inject_wdata),
    .inject_value  (inject_value),
    .alloc_valid    (alloc_valid),
    .alloc_rejected (alloc_rejected),
    .alloc_tag      (alloc_tag),
    .alloc_index    (alloc_index),
    .window_count   (window_count),
    .head_valid    (head_valid),
    .head_index    (head_index),
    .head_buffer   (head_buffer),
    .head_keep     (head_keep),
    .head_depth    (head_depth),
    .head_row_mask (head_row_mask),
    .head_col_mask (head_col_mask),
    .head_inject   (head_inject),
    .head_pop      (head_pop),
    .head_next     (head_next),
    .empty         (queue_empty)
  );

  mxu_status_fifo u_status (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .alloc_valid    (alloc_valid),
    .alloc_rejected (alloc_rejected),
    .alloc_tag      (alloc_tag),
    .alloc_index    (alloc_index),
    .count          (window_count),
    .start_valid    (start_valid),
    .start_index    (head_index),
    .start_set      (start_slot),
    .start_buffer   (head_buffer),
    .reject_valid   (reject_valid),
    .reject_index   (head_index),
    .abandon_valid  (abandon_valid),
    .abandon_index  (abandon_index),
    .check_valid    (check_valid),
    .check_index    (check_index),
    .check_tag      (check_tag),
    .check_set      (check_set),
    .check_buffer   (check_buffer),
    .checked_valid  (checked_valid),
    .checked_code   (checked_code),
    .checked_tile   (checked_tile),
    .status_full    (status_full),
    .drained_valid  (drained_valid),
    .drained_index  (drained_index),
    .cmd_sts_valid  (cmd_sts_valid),
    .cmd_sts_ready  (cmd_sts_ready),
    .cmd_sts_data   (cmd_sts_data),
    .empty          (order_empty)
  );

  // write the loads and own the buffers
  mxu_load_writer u_load (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .ready_rst_n   (core_ready_reset_n),
    .scan_en       (scan_en),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_data       (ld_data),
    .ld_last       (ld_last),
    .read_issue    (read_issue),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .target_valid  (target_valid),
    .target_buffer (target_buffer),
    .empty_count   (empty_count),
    .write_valid   (write_valid),
    .write_buffer  (write_buffer),
    .write_first   (write_first),
    .write_close   (write_close),
    .bank_enable   (bank_enable),
    .bank_write    (bank_write),
    .bank_address  (bank_address),
    .write_data    (bank_write_data)
  );

  mxu_buffer_manager u_buffers (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .write_valid    (write_valid),
    .write_buffer   (write_buffer),
    .write_first    (write_first),
    .write_close    (write_close),
    .target_valid   (target_valid),
    .target_buffer  (target_buffer),
    .empty_count    (empty_count),
    .start_valid    (start_valid),
    .start_buffer   (head_buffer),
    .start_keep     (head_keep),
    .abandon_valid  (abandon_valid),
    .abandon_buffer (abandon_buffer),
    .abandon_keep   (abandon_keep),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .state          (buffer_state),
    .written        (buffer_written),
    .taken          (buffer_taken)
  );

  // place even steps in bank 0 and odd steps in bank 1
  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    mxu_sram_operand u_sram_a (
      .clk        (core_clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_write_data[127:0]),
      .read_data  (bank_a[bank])
    );

    mxu_sram_operand u_sram_b (
      .clk        (core_clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_write_data[255:128]),
      .read_data  (bank_b[bank])
    );
  end

  // sequence the steps
  mxu_sequencer u_sequencer (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .head_valid           (head_valid),
    .head_next            (head_next),
    .head_index           (head_index),
    .head_buffer          (head_buffer),
    .head_keep            (head_keep),
    .head_depth           (head_depth),
    .head_row_mask        (head_row_mask),
    .head_col_mask        (head_col_mask),
    .head_inject          (head_inject),
    .head_pop             (head_pop),
    .start_valid          (start_valid),
    .start_set            (start_slot),
    .reject_valid         (reject_valid),
    .abandon_valid        (abandon_valid),
    .abandon_index        (abandon_index),
    .abandon_buffer       (abandon_buffer),
    .abandon_keep         (abandon_keep),
    .buffer_state         (buffer_state),
    .buffer_written       (buffer_written),
    .buffer_taken         (buffer_taken),
    .set_free_valid       (set_free_valid),
    .set_free_set         (set_free_set),
    .rerun_valid          (rerun_valid),
    .rerun_set            (rerun_set),
    .read_issue           (read_issue),
    .read_bank            (read_bank),
    .read_address         (read_address),
    .step_valid           (step_valid),
    .step_enable          (step_enable),
    .step_first           (step_first),
    .step_last            (step_last),
    .step_set             (step_set),
    .step_bank            (step_bank),
    .step_row_mask        (step_row_mask),
    .step_col_mask        (step_col_mask),
    .step_inject          (step_inject),
    .step_inject_tile     (step_inject_tile),
    .step_inject_position (step_inject_position),
    .step_inject_bit      (step_inject_bit),
    .busy                 (sequencer_busy)
  );

  // feed the tiles
  mxu_feeder u_feeder (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .step_valid           (step_valid),
    .step_enable          (step_enable),
    .step_first           (step_first),
    .step_last            (step_last),
    .step_set             (step_set),
    .step_bank            (step_bank),
    .step_row_mask        (step_row_mask),
    .step_col_mask        (step_col_mask),
    .step_inject          (step_inject),
    .step_inject_tile     (step_inject_tile),
    .step_inject_position (step_inject_position),
    .step_inject_bit      (step_inject_bit),
    .a_even               (bank_a[0]),
    .a_odd                (bank_a[1]),
    .b_even               (bank_b[0]),
    .b_odd                (bank_b[1]),
    .tile_active_early    (tile_active_early),
    .tile_valid           (tile_valid),
    .tile_first           (tile_first),
    .tile_set             (tile_set),
    .tile_row_en          (tile_row_en),
    .tile_col_en          (tile_col_en),
    .tile_a               (tile_a),
    .tile_b               (tile_b),
    .tile_inject          (tile_inject),
    .tile_inject_position (tile_inject_position),
    .tile_inject_bit      (tile_inject_bit),
    .pins_last            (pins_last),
    .pins_set             (pins_set)
  );

  // place the tiles, t = 2r + c
  mxu_tile u_tile_r0_c0 (
    .core_clk          (core_clk),
    .rst_n             (tile_rst_n[0]),
    .step_active_early (tile_active_early[0]),
    .step_valid        (tile_valid[0]),
    .step_first        (tile_first[0]),
    .step_set          (tile_set[0]),
    .step_row_en       (tile_row_en[0]),
    .step_col_en       (tile_col_en[0]),
    .step_a            (tile_a[0]),
    .step_b            (tile_b[0]),
    .step_inject       (tile_inject[0]),
    .inject_position   (tile_inject_position[0]),
    .inject_bit        (tile_inject_bit[0]),
    .drain_req         (tile_drain_req[0]),
    .drain_set         (tile_drain_set[0]),
    .drain_word        (tile_drain_word[0]),
    .drain_valid       (tile_drain_valid[0]),
    .drain_data        (tile_drain_data[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[TILE_SCAN_CHAINS*0+:TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[TILE_SCAN_CHAINS*0+:TILE_SCAN_CHAINS])
  );

  mxu_tile u_tile_r0_c1 (
    .core_clk          (core_clk),
    .rst_n             (tile_rst_n[1]),
    .step_active_early (tile_active_early[1]),
    .step_valid        (tile_valid[1]),
    .step_first        (tile_first[1]),
    .step_set          (tile_set[1]),
    .step_row_en       (tile_row_en[1]),
    .step_col_en       (tile_col_en[1]),
    .step_a            (tile_a[1]),
    .step_b            (tile_b[1]),
    .step_inject       (tile_inject[1]),
    .inject_position   (tile_inject_position[1]),
    .inject_bit        (tile_inject_bit[1]),
    .drain_req         (tile_drain_req[1]),
    .drain_set         (tile_drain_set[1]),
    .drain_word        (tile_drain_word[1]),
    .drain_valid       (tile_drain_valid[1]),
    .drain_data        (tile_drain_data[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[TILE_SCAN_CHAINS*1+:TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[TILE_SCAN_CHAINS*1+:TILE_SCAN_CHAINS])
  );

  mxu_tile u_tile_r1_c0 (
    .core_clk          (core_clk),
    .rst_n             (tile_rst_n[2]),
    .step_active_early (tile_active_early[2]),
    .step_valid        (tile_valid[2]),
    .step_first        (tile_first[2]),
    .step_set          (tile_set[2]),
    .step_row_en       (tile_row_en[2]),
    .step_col_en       (tile_col_en[2]),
    .step_a            (tile_a[2]),
    .step_b            (tile_b[2]),
    .step_inject       (tile_inject[2]),
    .inject_position   (tile_inject_position[2]),
    .inject_bit        (tile_inject_bit[2]),
    .drain_req         (tile_drain_req[2]),
    .drain_set         (tile_drain_set[2]),
    .drain_word        (tile_drain_word[2]),
    .drain_valid       (tile_drain_valid[2]),
    .drain_data        (tile_drain_data[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[TILE_SCAN_CHAINS*2+:TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[TILE_SCAN_CHAINS*2+:TILE_SCAN_CHAINS])
  );

  mxu_tile u_tile_r1_c1 (
    .core_clk          (core_clk),
    .rst_n             (tile_rst_n[3]),
    .step_active_early (tile_active_early[3]),
    .step_valid        (tile_valid[3]),
    .step_first        (tile_first[3]),
    .step_set          (tile_set[3]),
    .step_row_en       (tile_row_en[3]),
    .step_col_en       (tile_col_en[3]),
    .step_a            (tile_a[3]),
    .step_b            (tile_b[3]),
    .step_inject       (tile_inject[3]),
    .inject_position   (tile_inject_position[3]),
    .inject_bit        (tile_inject_bit[3]),
    .drain_req         (tile_drain_req[3]),
    .drain_set         (tile_drain_set[3]),
    .drain_word        (tile_drain_word[3]),
    .drain_valid       (tile_drain_valid[3]),
    .drain_data        (tile_drain_data[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[TILE_SCAN_CHAINS*3+:TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[TILE_SCAN_CHAINS*3+:TILE_SCAN_CHAINS])
  );

  mxu_tile u_tile_r2_c0 (
    .core_clk          (core_clk),
    .rst_n             (tile_rst_n[4]),
    .step_active_early (tile_active_early[4]),
    .step_valid        (tile_valid[4]),
    .step_first        (tile_first[4]),
    .step_set          (tile_set[4]),
    .step_row_en       (tile_row_en[4]),
    .step_col_en       (tile_col_en[4]),
    .step_a            (tile_a[4]),
    .step_b            (tile_b[4]),
    .step_inject       (tile_inject[4]),
    .inject_position   (tile_inject_position[4]),
    .inject_bit        (tile_inject_bit[4]),
    .drain_req         (tile_drain_req[4]),
    .drain_set         (tile_drain_set[4]),
    .drain_word        (tile_drain_word[4]),
    .drain_valid       (tile_drain_valid[4]),
    .drain_data        (tile_drain_data[4]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[TILE_SCAN_CHAINS*4+:TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[TILE_SCAN_CHAINS*4+:TILE_SCAN_CHAINS])
  );

  mxu_tile u_tile_r2_c1 (
    .core_clk          (core_clk),
    .rst_n             (tile_rst_n[5]),
    .step_active_early (tile_active_early[5]),
    .step_valid        (tile_valid[5]),
    .step_first        (tile_first[5]),
    .step_set          (tile_set[5]),
    .step_row_en       (tile_row_en[5]),
    .step_col_en       (tile_col_en[5]),
    .step_a            (tile_a[5]),
    .step_b            (tile_b[5]),
    .step_inject       (tile_inject[5]),
    .inject_position   (tile_inject_position[5]),
    .inject_bit        (tile_inject_bit[5]),
    .drain_req         (tile_drain_req[5]),
    .drain_set         (tile_drain_set[5]),
    .drain_word        (tile_drain_word[5]),
    .drain_valid       (tile_drain_valid[5]),
    .drain_data        (tile_drain_data[5]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[TILE_SCAN_CHAINS*5+:TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[TILE_SCAN_CHAINS*5+:TILE_SCAN_CHAINS])
  );

  mxu_tile u_tile_r3_c0 (
    .core_clk          (core_clk),
    .rst_n             (tile_rst_n[6]),
    .step_active_early (tile_active_early[6]),
    .step_valid        (tile_valid[6]),
    .step_first        (tile_first[6]),
    .step_set          (tile_set[6]),
    .step_row_en       (tile_row_en[6]),
    .step_col_en       (tile_col_en[6]),
    .step_a            (tile_a[6]),
    .step_b            (tile_b[6]),
    .step_inject       (tile_inject[6]),
    .inject_position   (tile_inject_position[6]),
    .inject_bit        (tile_inject_bit[6]),
    .drain_req         (tile_drain_req[6]),
    .drain_set         (tile_drain_set[6]),
    .drain_word        (tile_drain_word[6]),
    .drain_valid       (tile_drain_valid[6]),
    .drain_data        (tile_drain_data[6]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[TILE_SCAN_CHAINS*6+:TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[TILE_SCAN_CHAINS*6+:TILE_SCAN_CHAINS])
  );

  mxu_tile u_tile_r3_c1 (
    .core_clk          (core_clk),
    .rst_n             (tile_rst_n[7]),
    .step_active_early (tile_active_early[7]),
    .step_valid        (tile_valid[7]),
    .step_first        (tile_first[7]),
    .step_set          (tile_set[7]),
    .step_row_en       (tile_row_en[7]),
    .step_col_en       (tile_col_en[7]),
    .step_a            (tile_a[7]),
    .step_b            (tile_b[7]),
    .step_inject       (tile_inject[7]),
    .inject_position   (tile_inject_position[7]),
    .inject_bit        (tile_inject_bit[7]),
    .drain_req         (tile_drain_req[7]),
    .drain_set         (tile_drain_set[7]),
    .drain_word        (tile_drain_word[7]),
    .drain_valid       (tile_drain_valid[7]),
    .drain_data        (tile_drain_data[7]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[TILE_SCAN_CHAINS*7+:TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[TILE_SCAN_CHAINS*7+:TILE_SCAN_CHAINS])
  );

  // collect the drain
  mxu_drain_collector u_drain (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .check_start      (check_start),
    .drain_start      (drain_start),
    .start_set        (start_set),
    .start_index      (start_index),
    .engine_idle      (engine_idle),
    .check_data_next  (check_data_next),
    .check_data_valid (check_data_valid),
    .check_word       (check_word),
    .check_column     (check_column),
    .check_upper      (check_upper),
    .check_lower      (check_lower),
    .set_free_valid   (set_free_valid),
    .set_free_set     (set_free_set),
    .drained_valid    (drained_valid),
    .drained_index    (drained_index),
    .tile_drain_req   (tile_drain_req),
    .tile_drain_set   (tile_drain_set),
    .tile_drain_word  (tile_drain_word),
    .tile_drain_valid (tile_drain_valid),
    .tile_drain_data  (tile_drain_data),
    .dr_valid         (dr_valid),
    .dr_ready         (dr_ready),
    .dr_data          (dr_data),
    .dr_last          (dr_last)
  );

  // check, retry and log
  mxu_check_unit u_check (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .check_valid      (check_valid),
    .check_index      (check_index),
    .status_full      (status_full),
    .check_tag        (check_tag),
    .check_set        (check_set),
    .check_buffer     (check_buffer),
    .checked_valid    (checked_valid),
    .checked_code     (checked_code),
    .checked_tile     (checked_tile),
    .pins_last        (pins_last),
    .pins_set         (pins_set),
    .engine_idle      (engine_idle),
    .check_start      (check_start),
    .drain_start      (drain_start),
    .start_set        (start_set),
    .start_index      (start_index),
    .check_data_next  (check_data_next),
    .check_data_valid (check_data_valid),
    .check_word       (check_word),
    .check_column     (check_column),
    .check_upper      (check_upper),
    .check_lower      (check_lower),
    .rerun_valid      (rerun_valid),
    .rerun_set        (rerun_set),
    .release_valid    (release_valid),
    .release_buffer   (release_buffer),
    .store_write      (store_write),
    .store_address    (store_address),
    .store_data       (store_data),
    .log_write        (log_write),
    .log_address      (log_address),
    .log_data         (log_data),
    .log_count        (log_count),
    .chk_count        (chk_count),
    .fault_clear      (fault_clear),
    .fault            (fault)
  );

  // keep the checksum store and the retry log
  mxu_sram_checksum u_sram_checksum (
    .clk        (core_clk),
    .enable     (store_enable),
    .write      (store_we),
    .address    (store_addr),
    .write_data (store_wdata),
    .read_data  (store_rdata)
  );

  mxu_sram_log u_sram_log (
    .clk        (core_clk),
    .enable     (log_enable),
    .write      (log_we),
    .address    (log_addr),
    .write_data (log_wdata),
    .read_data  (log_rdata)
  );

  // serve the registers
  assign idle = queue_empty && order_empty && !sequencer_busy;

  mxu_reg_file u_registers (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata),
    .reg_code      (reg_code),
    .fault         (fault),
    .idle          (idle),
    .inject_value  (inject_value),
    .log_count     (log_count),
    .chk_count     (chk_count),
    .fault_clear   (fault_clear),
    .inject_write  (inject_write),
    .inject_wdata  (inject_wdata),
    .store_write   (store_write),
    .store_address (store_address),
    .store_data    (store_data),
    .log_write     (log_write),
    .log_address   (log_address),
    .log_data      (log_data),
    .store_enable  (store_enable),
    .store_we      (store_we),
    .store_addr    (store_addr),
    .store_wdata   (store_wdata),
    .store_rdata   (store_rdata),
    .log_enable    (log_enable),
    .log_we        (log_we),
    .log_addr      (log_addr),
    .log_wdata     (log_wdata),
    .log_rdata     (log_rdata)
  );

  // join the register ring
  mxu_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .reply_close     (reply_close),
    .crossing_idle   (crossing_idle),
    .reply_code      (reply_code),
    .reply_data      (reply_data)
  );

  mxu_ring_crossing u_ring_crossing (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .reply_close     (reply_close),
    .crossing_idle   (crossing_idle),
    .reply_code      (reply_code),
    .reply_data      (reply_data),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .ring_rst_pin_n  (ring_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_done        (reg_done),
    .reg_rdata       (reg_rdata),
    .reg_code        (reg_code)
  );

  // Tie the core and ring chains low, because they are stitched after synthesis.
  assign scan_out[SCAN_CHAINS-1:TILE_COUNT*TILE_SCAN_CHAINS] = '0;

endmodule
