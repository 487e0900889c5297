// ============================================================================
// dtu_top_merge.sv  -  coverage merge from slices onto lanes
// ============================================================================
module dtu_top_merge (
  input  logic                                                clk,
  input  logic                                                rst_n,
  input  logic [dtu_pkg::LANES-1:0]                           route_valid,
  input  logic [dtu_pkg::LANES-1:0]                           route_all,
  input  logic [dtu_pkg::LANES-1:0][1:0]                      route_slice,
  input  logic [dtu_pkg::SLICES-1:0]                          slice_cov_valid,
  output logic [dtu_pkg::SLICES-1:0]                          slice_cov_ready,
  input  logic [dtu_pkg::SLICES-1:0][dtu_pkg::SLICE_COV_BITS-1:0] slice_cov_data,
  input  logic [dtu_pkg::SLICES-1:0]                          slice_ok,
  output logic [dtu_pkg::LANES-1:0]                           cov_valid,
  input  logic [dtu_pkg::LANES-1:0]                           cov_ready,
  output logic [dtu_pkg::LANES*dtu_pkg::COV_BITS-1:0]         cov_data,
  output logic                                                lane_space,
  output logic                                                busy
);

  import dtu_pkg::*;

  logic [SLICES-1:0]                     result_valid;
  logic [SLICES-1:0]                     result_take;
  logic [SLICES-1:0][SLICE_COV_BITS-1:0] result_data;
  logic [SLICES-1:0]                     result_bin_end;
  logic [SLICES-1:0]                     stage_valid;
  logic [LANES-1:0]                      order_valid;
  logic [LANES-1:0]                      order_all;
  logic [LANES-1:0][1:0]                 order_slice;
  logic [LANES-1:0]                      order_space;
  logic [LANES-1:0]                      lane_take;
  logic [LANES-1:0]                      lane_ready;
  logic [LANES-1:0][COV_BITS-1:0]        lane_data;

  // ------------------------------------------------------------ result stages
  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    logic                      entry_ready;
    logic                      entry_valid;
    logic                      entry_take;
    logic [SLICE_COV_BITS-1:0] entry_data;

    dtu_top_stage #(
      .WIDTH (SLICE_COV_BITS)
    ) u_entry (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (slice_cov_valid[s] & slice_ok[s]),
      .in_ready  (entry_ready),
      .in_data   (slice_cov_data[s]),
      .out_valid (entry_valid),
      .out_ready (entry_take),
      .out_data  (entry_data)
    );

    assign slice_cov_ready[s] = entry_ready & slice_ok[s];

    if (s == 0 || s == SLICES - 1) begin : gen_far
      dtu_top_stage #(
        .WIDTH (SLICE_COV_BITS)
      ) u_relay (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (entry_valid),
        .in_ready  (entry_take),
        .in_data   (entry_data),
        .out_valid (result_valid[s]),
        .out_ready (result_take[s]),
        .out_data  (result_data[s])
      );
    end else begin : gen_near
      assign result_valid[s] = entry_valid;
      assign result_data[s]  = entry_data;
      assign entry_take      = result_take[s];
    end

    assign result_bin_end[s] = result_valid[s] & result_data[s][C_KIND_BIT];
    assign stage_valid[s]    = entry_valid | result_valid[s];
  end

  // ------------------------------------------------------------ lane order
  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    dtu_top_merge_order u_order (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (route_valid[k]),
      .push_all   (route_all[k]),
      .push_slice (route_slice[k]),
      .pop        (lane_take[k]),
      .head_valid (order_valid[k]),
      .head_all   (order_all[k]),
      .head_slice (order_slice[k]),
      .space      (order_space[k])
    );
  end

  assign lane_space = &order_space;

  // ------------------------------------------------------------ lane selection
  // Lane k takes a slice's head result only when that result carries lane k,
  // and a bin end only when every slice shows its bin-end result for lane k
  // and every other lane's egress stage is empty, so that the bin end follows
  // each result of its bin on every lane.
  always_comb begin
    result_take = '0;
    for (int k = 0; k < LANES; k++) begin
      logic [SLICE_COV_BITS-1:0] head;
      logic                      quad_match;
      logic                      bin_match;

      head       = result_data[order_slice[k]];
      quad_match = result_valid[order_slice[k]] & ~head[C_KIND_BIT] &
                   (head[C_LANE_LSB +: 2] == 2'(k));
      bin_match  = 1'b1;
      for (int j = 0; j < LANES; j++) begin
        if (j != k) begin
          bin_match = bin_match & ~cov_valid[j];
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        bin_match = bin_match & result_bin_end[s] & (result_data[s][C_LANE_LSB +: 2] == 2'(k));
      end

      lane_take[k] = order_valid[k] & lane_ready[k] & (order_all[k] ? bin_match : quad_match);
      lane_data[k] = order_all[k] ? COV_BITS'(1) : head[COV_BITS-1:0];

      if (lane_take[k] && order_all[k]) begin
        result_take = '1;
      end else if (lane_take[k]) begin
        result_take[order_slice[k]] = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------ egress registers
  for (genvar k = 0; k < LANES; k++) begin : gen_egress
    dtu_top_stage #(
      .WIDTH (COV_BITS)
    ) u_egress (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (lane_take[k]),
      .in_ready  (lane_ready[k]),
      .in_data   (lane_data[k]),
      .out_valid (cov_valid[k]),
      .out_ready (cov_ready[k]),
      .out_data  (cov_data[COV_BITS*k +: COV_BITS])
    );
  end

  assign busy = (|order_valid) | (|stage_valid) | (|cov_valid) | (|route_valid);

endmodule
