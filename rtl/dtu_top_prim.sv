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
  input  logic [2:0]                       rast_bin_ends,
  input  logic [dtu_pkg::SLICES-1:0]       resolve_started,
  output logic                             rast_hold,
  output logic [dtu_pkg::SLICES-1:0]       resolve_hold,
  output logic                             bin_boundary,
  output logic                             pending
);

  import dtu_pkg::*;

  localparam int KEPT_BITS  = PRIM_KIND_BIT + 1;
  localparam int COUNT_BITS = 8;
  localparam int AHEAD_BITS = 3;
  localparam int LEAD_LIMIT = 120;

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
  logic signed [COUNT_BITS-1:0] lead;
  logic signed [COUNT_BITS:0]   lead_seen;
  logic signed [COUNT_BITS:0]   apply_point;
  logic                         boundary;
  logic [SLICES-1:0]            started_seen;
  logic [SLICES-1:0]            start;
  logic [SLICES-1:0][AHEAD_BITS-1:0] ahead;
  logic [AHEAD_BITS-1:0]        ahead_max;
  logic [SLICES-1:0]            hold_next;
  logic                         settle_ok;
  logic [2:0]                   settle;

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
  // lead limit below keeps it above -128.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bins_open <= '0;
    end else if (consume && !bin_resolved) begin
      bins_open <= bins_open + 1'b1;
    end else if (bin_resolved && !consume) begin
      bins_open <= bins_open - 1'b1;
    end
  end

  assign boundary = ~port_open & ~held_valid & ~setup_busy & (bins_open <= 0);

  // ------------------------------------------------------------ rasterizer lead
  // Rasterizer bin ends in the lane registers minus primitive bin ends
  // consumed. The port ready is a flop and a beat holds up to four bin ends,
  // so two beats can still come after the limit is seen, and the lead stays
  // at 127 or below.
  assign lead_seen = (COUNT_BITS + 1)'(lead) + (COUNT_BITS + 1)'(rast_bin_ends);
  assign rast_hold = lead_seen >= (COUNT_BITS + 1)'(LEAD_LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead <= '0;
    end else begin
      lead <= COUNT_BITS'(lead_seen - (COUNT_BITS + 1)'(consume));
    end
  end

  // ------------------------------------------------------------ resolve hold
  // With a transfer pending, no slice starts the resolve of a bin after the
  // boundary at which it applies, and the transfer is applied only once every
  // resolve started has left the port. A slice that started a bin before it
  // saw the hold brings the other slices through that bin first. Each count
  // is resolves started by the slice minus bins resolved at the port.
  assign start       = resolve_started ^ started_seen;
  assign apply_point = (COUNT_BITS + 1)'(bins_open) + (COUNT_BITS + 1)'(port_open);

  always_comb begin
    ahead_max = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (ahead[s] > ahead_max) begin
        ahead_max = ahead[s];
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      hold_next[s] = cfg_pending & (ahead[s] == ahead_max) &
                     ($signed({{(COUNT_BITS + 1 - AHEAD_BITS){1'b0}}, ahead[s]}) >= apply_point);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_seen <= '0;
      ahead        <= '0;
      resolve_hold <= '0;
    end else begin
      started_seen <= resolve_started;
      for (int s = 0; s < SLICES; s++) begin
        ahead[s] <= ahead[s] + AHEAD_BITS'(start[s]) - AHEAD_BITS'(bin_resolved);
      end
      resolve_hold <= hold_next;
    end
  end

  // A resolve started just before a slice saw its hold shows in its count
  // three cycles later, so the hold must stand that long before the apply.
  assign settle_ok = cfg_pending & (&hold_next) & (ahead_max == '0);

  always_ff @(posedge clk) begin
    if (!rst_n || !settle_ok) begin
      settle <= '0;
    end else if (!settle[2]) begin
      settle <= settle + 1'b1;
    end
  end

  assign bin_boundary = boundary & (~cfg_pending | (settle_ok & settle[2]));

  // ------------------------------------------------------------ open and close
  // After a core reset the port waits closed at a boundary, so the first
  // configuration is applied before any primitive.
  always_comb begin
    port_open_next = port_open;
    if (accept_bin_end) begin
      port_open_next = 1'b0;
    end else if (!port_open && boundary && !cfg_pending && cfg_valid) begin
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
