// ============================================================================
// dtu_top_prim.sv  -  primitive ingress and bin boundary
// ============================================================================
module dtu_top_prim (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             prim_valid,
  output logic                             prim_ready,
  input  logic [dtu_pkg::PRIM_BITS-1:0]    prim_data,
  output logic                             setup_valid,
  input  logic                             setup_ready,
  output logic [dtu_pkg::PRIM_BITS-1:0]    setup_data,
  input  logic                             setup_ok,
  input  logic                             setup_busy,
  input  logic                             cfg_valid,
  input  logic                             cfg_pending,
  input  logic                             bin_resolved,
  output logic                             bin_boundary,
  output logic                             pending
);

  import dtu_pkg::*;

  localparam int KEPT_BITS  = PRIM_KIND_BIT + 1;
  localparam int COUNT_BITS = 8;

  logic                         ready_q;
  logic                         port_ready;
  logic                         accept;
  logic                         accept_bin_end;
  logic                         held_valid;
  logic                         held_valid_next;
  logic [KEPT_BITS-1:0]         held_data;
  logic                         held_bin_end;
  logic                         take;
  logic                         consume;
  logic                         port_open;
  logic                         port_open_next;
  logic signed [COUNT_BITS-1:0] bins_open;
  logic                         count_full;
  logic                         count_empty;

  // ------------------------------------------------------------ port
  // The synchronized reset clears the port ready at once, without a clock edge.
  assign port_ready     = ready_q & rst_n;
  assign prim_ready     = port_ready;
  assign accept         = prim_valid & port_ready;
  assign accept_bin_end = accept & prim_data[PRIM_KIND_BIT];

  // ------------------------------------------------------------ ingress register
  assign held_bin_end    = held_data[PRIM_KIND_BIT];
  assign setup_valid     = held_valid & ~held_bin_end & setup_ok;
  assign take            = setup_valid & setup_ready;
  assign consume         = held_valid & held_bin_end;
  assign held_valid_next = accept | (held_valid & ~take & ~consume);
  assign setup_data      = {{(PRIM_BITS - KEPT_BITS){1'b0}}, held_data};
  assign pending         = held_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held_data <= prim_data[KEPT_BITS-1:0];
    end
  end

  // Bits [127:109] are reserved and never read.
  logic unused_reserved;
  assign unused_reserved = ^prim_data[PRIM_BITS-1:KEPT_BITS];

  // ------------------------------------------------------------ bin accounting
  // Primitive bin ends consumed minus bins resolved. A bin that is resolved
  // before its primitive bin end arrives leaves the count below zero. The
  // count saturates, so a long run of unmatched bins cannot wrap it.
  assign count_full  = (bins_open == COUNT_BITS'({1'b0, {(COUNT_BITS - 1){1'b1}}}));
  assign count_empty = (bins_open == COUNT_BITS'({1'b1, {(COUNT_BITS - 1){1'b0}}}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bins_open <= '0;
    end else if (consume && !bin_resolved && !count_full) begin
      bins_open <= bins_open + 1'b1;
    end else if (bin_resolved && !consume && !count_empty) begin
      bins_open <= bins_open - 1'b1;
    end
  end

  assign bin_boundary = ~port_open & ~held_valid & ~setup_busy & (bins_open <= 0);

  // ------------------------------------------------------------ open and close
  // After a core reset the port waits closed at a boundary, so the first
  // configuration is applied before any primitive.
  always_comb begin
    port_open_next = port_open;
    if (accept_bin_end) begin
      port_open_next = 1'b0;
    end else if (!port_open && bin_boundary && !cfg_pending && cfg_valid) begin
      port_open_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_open <= 1'b0;
      ready_q   <= 1'b0;
    end else begin
      port_open <= port_open_next;
      ready_q   <= port_open_next & cfg_valid & ~held_valid_next;
    end
  end

endmodule
