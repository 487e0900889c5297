// ============================================================================
// dtu_top_resolve.sv  -  resolve words from slices in raster order
// ============================================================================
module dtu_top_resolve (
  input  logic                                                clk,
  input  logic                                                rst_n,
  input  logic [dtu_pkg::SLICES-1:0]                          slice_rsv_valid,
  output logic [dtu_pkg::SLICES-1:0]                          slice_rsv_ready,
  input  logic [dtu_pkg::SLICES-1:0][dtu_pkg::QUAD_WORD_BITS-1:0] slice_rsv_data,
  input  logic [dtu_pkg::SLICES-1:0]                          slice_rsv_last,
  input  logic [dtu_pkg::SLICES-1:0]                          slice_ok,
  output logic                                                rsv_valid,
  input  logic                                                rsv_ready,
  output logic [dtu_pkg::QUAD_WORD_BITS-1:0]                  rsv_data,
  output logic                                                rsv_last,
  output logic                                                busy
);

  import dtu_pkg::*;

  localparam int ENTRY_BITS    = QUAD_WORD_BITS + 1;
  localparam int POSITION_BITS = QX_BITS + QY_BITS;

  logic [SLICES-1:0]                 head_valid;
  logic [SLICES-1:0][ENTRY_BITS-1:0] head_data;
  logic [SLICES-1:0]                 relay_held;
  logic [POSITION_BITS-1:0]          position;
  logic [POSITION_BITS-1:0]          position_step;
  logic [SLICES-1:0]                 owner_onehot;
  logic [SLICES-1:0]                 owner_step;
  logic [1:0]                        owner;
  logic                              take;
  logic                              egress_ready;
  logic [ENTRY_BITS-1:0]             egress_data;

  // ------------------------------------------------------------ slice ports
  // A far slice gets one register beside it. Its single entry gives half rate,
  // which is enough because raster order visits each slice once in four words.
  // A near slice feeds the egress queue directly.
  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    if (s == 0 || s == SLICES - 1) begin : gen_far
      logic                  relay_valid;
      logic [ENTRY_BITS-1:0] relay_data;
      logic                  relay_load;

      assign slice_rsv_ready[s] = ~relay_valid & slice_ok[s];
      assign relay_load         = slice_rsv_valid[s] & slice_rsv_ready[s];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          relay_valid <= 1'b0;
        end else begin
          relay_valid <= relay_load | (relay_valid & ~(take & (owner == 2'(s))));
        end
      end

      always_ff @(posedge clk) begin
        if (relay_load) begin
          relay_data <= {slice_rsv_last[s], slice_rsv_data[s]};
        end
      end

      assign head_valid[s]  = relay_valid;
      assign head_data[s]   = relay_data;
      assign relay_held[s] = relay_valid;
    end else begin : gen_near
      assign slice_rsv_ready[s] = owner_onehot[s] & egress_ready & slice_ok[s];
      assign head_valid[s]      = slice_rsv_valid[s] & slice_ok[s];
      assign head_data[s]       = {slice_rsv_last[s], slice_rsv_data[s]};
      assign relay_held[s]     = 1'b0;
    end
  end

  // ------------------------------------------------------------ raster order
  // The owner is also kept one-hot in flops, loaded ahead for the next
  // position, so the take and the ready to a near slice start from flops.
  assign owner = slice_of(position[QX_BITS-1:0], position[POSITION_BITS-1:QX_BITS]);
  assign take  = (|(owner_onehot & head_valid)) & egress_ready;

  assign position_step = position + 1'b1;
  assign owner_step    = SLICES'(1) << slice_of(position_step[QX_BITS-1:0], position_step[POSITION_BITS-1:QX_BITS]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position     <= '0;
      owner_onehot <= SLICES'(1);
    end else if (take) begin
      position     <= position_step;
      owner_onehot <= owner_step;
    end
  end

  // Only the owner of the last raster position ends the bin.
  assign egress_data = {head_data[owner][QUAD_WORD_BITS] & (&position),
                        head_data[owner][QUAD_WORD_BITS-1:0]};

  // ------------------------------------------------------------ egress queue
  // rsv_ready steers only the read pointer, which selects the port word from
  // the two entries, and the two flags. Its 500 ps of external delay leaves no
  // time to fan out to the data registers at SS, nor room for hold delay at FF,
  // as the top's sign-off timing showed.
  dtu_top_egress #(
    .WIDTH (ENTRY_BITS)
  ) u_egress (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (take),
    .in_ready  (egress_ready),
    .in_data   (egress_data),
    .out_valid (rsv_valid),
    .out_ready (rsv_ready),
    .out_data  ({rsv_last, rsv_data})
  );

  assign busy = (|relay_held) | rsv_valid;

endmodule
