// ============================================================================
// dtu_setup_expand.sv  -  primitive input register and region expansion
// ============================================================================
module dtu_setup_expand
  import dtu_pkg::*;
#(
  parameter int QUEUE_PLANES = 128
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           prim_valid,
  output logic                           prim_ready,
  input  logic [PRIM_BITS-1:0]           prim_data,

  input  logic [2*REGIONS-1:0]           cfg_region_density,
  input  logic [ORIGIN_BITS*REGIONS-1:0] cfg_region_x,
  input  logic [ORIGIN_BITS*REGIONS-1:0] cfg_region_y,

  input  logic                           plane_sent,
  output logic                           occupied,

  output logic [31:0]                    active_a,
  output logic [31:0]                    active_b,
  output logic [31:0]                    active_c,

  output logic                           region_valid,
  output logic                           region_last,
  output logic [1:0]                     region_density,
  output logic [ORIGIN_BITS-1:0]         region_x,
  output logic [ORIGIN_BITS-1:0]         region_y,
  output logic [2:0]                     region_function,
  output logic                           region_write
);

  localparam int COUNT_BITS = $clog2(QUEUE_PLANES + 1);

  // ---------------------------------------------------------------- region table copy
  logic [2*REGIONS-1:0]           density_table;
  logic [ORIGIN_BITS*REGIONS-1:0] x_table;
  logic [ORIGIN_BITS*REGIONS-1:0] y_table;

  always_ff @(posedge clk) begin
    density_table <= cfg_region_density;
    x_table       <= cfg_region_x;
    y_table       <= cfg_region_y;
  end

  // ---------------------------------------------------------------- input register
  logic               accept;
  logic               transfer;
  logic               held_valid;
  logic [31:0]        held_a;
  logic [31:0]        held_b;
  logic [31:0]        held_c;
  logic [REGIONS-1:0] held_mask;
  logic [2:0]         held_function;
  logic               held_write;

  assign accept = prim_valid & prim_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (accept) begin
      held_valid <= 1'b1;
    end else if (transfer) begin
      held_valid <= 1'b0;
    end
  end

  // The held fields load whenever the port is ready, so the late prim_valid only
  // steers held_valid. Ready is high only while the register is free or moving up.
  always_ff @(posedge clk) begin
    if (prim_ready) begin
      held_a        <= prim_data[PRIM_A_LSB +: 32];
      held_b        <= prim_data[PRIM_B_LSB +: 32];
      held_c        <= prim_data[PRIM_C_LSB +: 32];
      held_mask     <= prim_data[PRIM_REGIONS_LSB +: REGIONS];
      held_function <= prim_data[PRIM_FUNC_LSB +: 3];
      held_write    <= prim_data[PRIM_WRITE_BIT];
    end
  end

  // ---------------------------------------------------------------- expansion register
  logic [REGIONS-1:0] active_mask;
  logic [REGIONS-1:0] lowest_region;
  logic [REGIONS-1:0] remaining_mask;
  logic               final_region;
  logic               two_or_fewer;
  logic               expanding;
  logic [2:0]         active_function;
  logic               active_write;

  assign lowest_region  = active_mask & (~active_mask + 1'b1);
  assign remaining_mask = active_mask & (active_mask - 1'b1);
  assign final_region   = remaining_mask == '0;
  assign two_or_fewer   = (remaining_mask & (remaining_mask - 1'b1)) == '0;
  assign expanding      = |active_mask;

  // The held primitive moves up while the current one emits its last region, so
  // primitives of two regions keep the expansion busy every cycle.
  assign transfer = held_valid & final_region;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_mask <= '0;
    end else if (transfer) begin
      active_mask <= held_mask;
    end else begin
      active_mask <= remaining_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      active_a        <= held_a;
      active_b        <= held_b;
      active_c        <= held_c;
      active_function <= held_function;
      active_write    <= held_write;
    end
  end

  // ---------------------------------------------------------------- region lookup
  logic [1:0]             table_density;
  logic [ORIGIN_BITS-1:0] table_x;
  logic [ORIGIN_BITS-1:0] table_y;

  always_comb begin
    table_density = '0;
    table_x       = '0;
    table_y       = '0;
    for (int r = 0; r < REGIONS; r++) begin
      table_density = table_density | (density_table[2*r +: 2] & {2{lowest_region[r]}});
      table_x       = table_x | (x_table[ORIGIN_BITS*r +: ORIGIN_BITS] & {ORIGIN_BITS{lowest_region[r]}});
      table_y       = table_y | (y_table[ORIGIN_BITS*r +: ORIGIN_BITS] & {ORIGIN_BITS{lowest_region[r]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_valid <= 1'b0;
    end else begin
      region_valid <= expanding;
    end
  end

  // Density 3 is applied as 2.
  always_ff @(posedge clk) begin
    region_last     <= final_region;
    region_density  <= {table_density[1], table_density[0] & ~table_density[1]};
    region_x        <= table_x;
    region_y        <= table_y;
    region_function <= active_function;
    region_write    <= active_write;
  end

  // ---------------------------------------------------------------- queue reservation
  // reserved counts the planes past the expansion register. The held and active
  // primitives are each counted as eight planes, so the queue can never be asked
  // to hold more than QUEUE_PLANES.
  logic [COUNT_BITS-1:0] reserved;
  logic                  room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + COUNT_BITS'(expanding) - COUNT_BITS'(plane_sent);
    end
  end

  assign occupied = accept | held_valid | expanding | (reserved != '0);

  // ---------------------------------------------------------------- primitive ready
  // Ready is decided a cycle ahead. A primitive offered next cycle is taken only if
  // the input register is free by then and the queue has room for eight planes.
  always_comb begin
    case ({held_valid, expanding})
      2'b00:   room = reserved <= COUNT_BITS'(QUEUE_PLANES - REGIONS);
      2'b11:   room = reserved <= COUNT_BITS'(QUEUE_PLANES - 3 * REGIONS);
      default: room = reserved <= COUNT_BITS'(QUEUE_PLANES - 2 * REGIONS);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prim_ready <= 1'b0;
    end else begin
      prim_ready <= ~accept & room & (~held_valid | two_or_fewer);
    end
  end

endmodule
