// ============================================================================
// dtu_slice_tile_state.sv  -  tile depth bounds and fast-clear bits
// ============================================================================
module dtu_slice_tile_state
  import dtu_pkg::*;
#(
  parameter int BOUND_BITS = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [BOUND_BITS-1:0]   clear_bound,
  input  logic                    fast_clear,
  input  logic [TILE_BITS-1:0]    bound_tile,
  output logic [DEPTH_BITS-1:0]   bound_minimum,
  output logic [DEPTH_BITS-1:0]   bound_maximum,
  input  logic [WORD_BITS:0]      clear_index,
  output logic                    cleared,
  input  logic                    clear_write,
  input  logic [WORD_BITS:0]      clear_write_index,
  input  logic                    update_valid,
  input  logic [TILE_BITS-1:0]    update_tile,
  input  logic [BOUND_BITS-1:0]   update_minimum,
  input  logic [BOUND_BITS-1:0]   update_maximum
);

  localparam int TILES     = 1 << TILE_BITS;
  localparam int FILL_BITS = DEPTH_BITS - BOUND_BITS;

  // Bounds keep the upper bits only. The minimum reads with zeros below and
  // the maximum with ones, which keeps both on the safe side of every stored
  // depth. A fresh tile has not been written since the last clear. Its bounds
  // come from the clear depth as configured now, which stays right when a new
  // clear depth is applied between bins.
  logic [BOUND_BITS-1:0]    tile_minimum [TILES];
  logic [BOUND_BITS-1:0]    tile_maximum [TILES];
  logic [TILES-1:0]         tile_fresh;
  logic [SLICE_QUADS-1:0]   quad_cleared;

  logic [BOUND_BITS-1:0]    read_minimum;
  logic [BOUND_BITS-1:0]    read_maximum;
  logic [BOUND_BITS-1:0]    current_minimum;
  logic [BOUND_BITS-1:0]    current_maximum;
  logic [BOUND_BITS-1:0]    next_minimum;
  logic [BOUND_BITS-1:0]    next_maximum;

  // ---------------------------------------------------------------- bound read
  assign read_minimum  = tile_fresh[bound_tile] ? clear_bound : tile_minimum[bound_tile];
  assign read_maximum  = tile_fresh[bound_tile] ? clear_bound : tile_maximum[bound_tile];
  assign bound_minimum = {read_minimum, {FILL_BITS{1'b0}}};
  assign bound_maximum = {read_maximum, {FILL_BITS{1'b1}}};

  // ---------------------------------------------------------------- bound update
  assign current_minimum = tile_fresh[update_tile] ? clear_bound : tile_minimum[update_tile];
  assign current_maximum = tile_fresh[update_tile] ? clear_bound : tile_maximum[update_tile];
  assign next_minimum    = (update_minimum < current_minimum) ? update_minimum : current_minimum;
  assign next_maximum    = (update_maximum > current_maximum) ? update_maximum : current_maximum;

  always_ff @(posedge clk) begin
    if (update_valid) begin
      tile_minimum[update_tile] <= next_minimum;
      tile_maximum[update_tile] <= next_maximum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fast_clear) begin
      tile_fresh <= '1;
    end else if (update_valid) begin
      tile_fresh[update_tile] <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- fast clear
  assign cleared = quad_cleared[clear_index];

  always_ff @(posedge clk) begin
    if (!rst_n || fast_clear) begin
      quad_cleared <= '1;
    end else if (clear_write) begin
      quad_cleared[clear_write_index] <= 1'b0;
    end
  end

endmodule
