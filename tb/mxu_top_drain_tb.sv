// Drain request monitor

module mxu_top_drain_tb;

  import mxu_pkg::*;

  localparam int DATA_WORDS = 8;
  localparam int ERROR_LIMIT = 10;

  mxu_top_tb bench ();

  bit [TILE_COUNT-1:0][DATA_WORDS-1:0] asked = '0;
  bit [SET_BITS-1:0] drain_set = '0;
  bit set_known = 0;
  bit reset_seen = 0;
  longint drains = 0;
  longint requests = 0;
  int errors = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("[%0.1f ns] drain requests: ERROR %s", $realtime, text);
  endfunction

  // A drain ends at the edge at which the beat that carries dr_last moves. The
  // next check starts only after that edge, so every data word request on the
  // tile pins up to it belongs to the drain that it ends. Nothing is judged
  // before the first core reset, because the run may start with the pin high.
  always @(posedge bench.core_clk) begin
    if (bench.core_rst_n !== 1'b1 || !reset_seen) begin
      asked = '0;
      set_known = 0;
      reset_seen = reset_seen || bench.core_rst_n === 1'b0;
    end else begin
      // take the data word requests of this edge
      for (int tile = 0; tile < TILE_COUNT; tile++) begin
        if (bench.dut.tile_drain_req[tile] === 1'b1 && bench.dut.tile_drain_word[tile] < DATA_WORDS) begin
          requests++;
          if (asked[tile][bench.dut.tile_drain_word[tile]])
            error($sformatf("tile %0d asked for word %0d twice in one drain", tile, bench.dut.tile_drain_word[tile]));
          asked[tile][bench.dut.tile_drain_word[tile]] = 1;
          if (set_known && bench.dut.tile_drain_set[tile] != drain_set)
            error($sformatf("tile %0d asked for set %0d in a drain of set %0d", tile, bench.dut.tile_drain_set[tile],
                            drain_set));
          drain_set = bench.dut.tile_drain_set[tile];
          set_known = 1;
        end
      end

      // close the drain when its last beat moves
      if (bench.dr_valid === 1'b1 && bench.dr_ready === 1'b1 && bench.dr_last === 1'b1) begin
        drains++;
        for (int tile = 0; tile < TILE_COUNT; tile++) begin
          if (asked[tile] != '1)
            error($sformatf("tile %0d was asked only for words %b (bit n is word n) before the last beat", tile,
                            asked[tile]));
        end
        asked = '0;
        set_known = 0;
      end
    end
  end

  // Start the resets run from a power-up state in which the ring reset
  // synchronizer still reads high and the ring node holds a whole frame that
  // writes 0x00000003 to INJECT. The node raises it at its second edge, before
  // the reset reaches it. The pin byte comes from the run's seed.
  initial begin
    string test;
    int seed;
    bit [7:0] pin_byte;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("test=%s", test) && test == "resets") begin
      pin_byte = $random(seed);
      bench.dut.u_ring_reset_sync.u_sync.stage1 = 1'b1;
      bench.dut.u_ring_reset_sync.u_sync.stage2 = 1'b1;
      bench.dut.u_ring_node.in_valid = 1'b1;
      bench.dut.u_ring_node.in_data = pin_byte;
      bench.dut.u_ring_node.aligned = 1'b1;
      bench.dut.u_ring_node.byte_count = 4'd7;
      bench.dut.u_ring_node.check_sum = pin_byte;
      bench.dut.u_ring_node.delay = '0;
      bench.dut.u_ring_node.delay[7] = 8'h00;
      bench.dut.u_ring_node.delay[6] = 8'h02;
      bench.dut.u_ring_node.delay[5] = 8'h04;
      bench.dut.u_ring_node.delay[4] = 8'h03;
      bench.dut.u_ring_crossing.request = 1'b0;
      bench.dut.u_ring_crossing.acknowledge = 1'b0;
      bench.dut.u_ring_crossing.u_request_sync.stage1 = 1'b0;
      bench.dut.u_ring_crossing.u_request_sync.stage2 = 1'b0;
      bench.dut.u_ring_crossing.u_acknowledge_sync.stage1 = 1'b0;
      bench.dut.u_ring_crossing.u_acknowledge_sync.stage2 = 1'b0;
      $display("[%0.1f ns] power-up state: ring reset synchronizer high, ring node holding a write of 0x00000003 to INJECT",
               $realtime);
    end
  end

  final begin
    if (errors == 0 && drains > 0)
      $display("drain requests: PASS: %0d drains, %0d data word requests, each tile asked for words 0 to 7 exactly once in each",
               drains, requests);
    else if (drains == 0)
      $display("drain requests: FAIL: no drain ended, so nothing was checked");
    else
      $display("drain requests: FAIL: %0d errors in %0d drains", errors, drains);
  end

endmodule
