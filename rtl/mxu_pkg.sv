// Wadebridge-MXU package

package mxu_pkg;

  // accumulator sets per tile
  parameter int ACC_SETS = 2;
  parameter int SET_BITS = 2;

  // grid and tile geometry
  parameter int GRID = 16;
  parameter int TILE_ROWS = 4;
  parameter int TILE_COLS = 8;
  parameter int TILE_COUNT = 8;

  // operand buffers
  parameter int MAX_DEPTH = 256;
  parameter int DEPTH_BITS = 9;

  // tile drain and check timing, in core_clk cycles at the tile pins
  parameter int TILE_DRAIN_LATENCY = 4;
  parameter int TILE_CHECK_DELAY = 6;

  // drain words of a tile
  parameter int WORD_CHECK0 = 8;
  parameter int WORD_CHECK1 = 9;

  // scan chains: at most 600 flops each, one clock domain each
  // A tile holds about 4,700 flops with two sets and 6,050 with three.
  parameter int TILE_SCAN_CHAINS = (ACC_SETS > 2) ? 11 : 8;
  // The top's own logic holds about 8,900 scan flops once the drain words are
  // registered above each column (Specification, Scan): 16 chains of about
  // 560 leave 7% below the limit.
  parameter int CORE_SCAN_CHAINS = 16;
  parameter int RING_SCAN_CHAINS = 1;
  parameter int SCAN_CHAINS = TILE_COUNT * TILE_SCAN_CHAINS + CORE_SCAN_CHAINS + RING_SCAN_CHAINS;

  // status result codes
  parameter logic [1:0] STS_DONE = 2'd0;
  parameter logic [1:0] STS_RETRIED = 2'd1;
  parameter logic [1:0] STS_FAULT = 2'd2;
  parameter logic [1:0] STS_REJECTED = 2'd3;

endpackage
