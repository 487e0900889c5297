// ============================================================================
// dtu_slice_lookup.sv  -  plane lookup and boundary quad split
// ============================================================================
module dtu_slice_lookup
  import dtu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       advance,
  input  logic                       head_valid,
  input  logic [SLICE_QUAD_BITS-1:0] head_data,
  output logic                       head_pop,
  output logic [TAG_BITS-1:0]        first_tag,
  output logic [TAG_BITS-1:0]        second_tag,
  output logic [TAG_BITS-1:0]        end_tag,
  output logic [TAG_BITS-1:0]        read_tag,
  input  logic                       first_resident,
  input  logic                       second_resident,
  input  logic                       end_resident,
  input  logic [PLANE_C_BITS-1:0]    plane_c,
  input  logic [PLANE_AB_BITS-1:0]   plane_a,
  input  logic [PLANE_AB_BITS-1:0]   plane_b,
  input  logic [2:0]                 plane_function,
  input  logic                       plane_write,
  output logic                       out_valid,
  output logic                       out_access,
  output logic                       out_bin_end,
  output logic                       out_first_half,
  output logic                       out_second_half,
  output logic                       out_retire,
  output logic [TAG_BITS-1:0]        out_end_tag,
  output logic [QX_BITS-1:0]         out_qx,
  output logic [QY_BITS-1:0]         out_qy,
  output logic [3:0]                 out_mask,
  output logic [TAG_BITS-1:0]        out_tag,
  output logic                       out_last,
  output logic [1:0]                 out_lane,
  output logic [PLANE_C_BITS-1:0]    out_c,
  output logic [PLANE_AB_BITS-1:0]   out_a,
  output logic [PLANE_AB_BITS-1:0]   out_b,
  output logic [2:0]                 out_function,
  output logic                       out_write
);

  logic [1:0] kind;
  logic       is_quad;
  logic       is_split;
  logic       retires;
  logic       planes_resident;
  logic       go;
  logic       second_pending;
  logic       emit_first_half;

  // ---------------------------------------------------------------- head fields
  assign kind       = head_data[Q_KIND_LSB +: 2];
  assign is_quad    = kind == KIND_QUAD;
  assign is_split   = is_quad & head_data[Q_SPLIT_BIT];
  assign retires    = head_data[Q_RETIRE_BIT] | (kind == KIND_PRIM_END);
  assign first_tag  = head_data[Q_TAG_LSB +: TAG_BITS];
  assign second_tag = head_data[Q_TAG2_LSB +: TAG_BITS];
  assign end_tag    = head_data[Q_END_TAG_LSB +: TAG_BITS];
  assign read_tag   = second_pending ? second_tag : first_tag;

  // ---------------------------------------------------------------- wait for planes
  // Every plane the entry names, its end tag included, must be resident first.
  assign planes_resident = (!is_quad | first_resident)
                         & (!is_split | second_resident)
                         & (!retires | end_resident);

  assign go              = head_valid & planes_resident & advance;
  assign emit_first_half = is_split & !second_pending;
  assign head_pop        = go & !emit_first_half;

  // ---------------------------------------------------------------- split state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
    end else if (go) begin
      second_pending <= emit_first_half;
    end
  end

  // ---------------------------------------------------------------- stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_access      <= is_quad;
      out_bin_end     <= kind == KIND_BIN_END;
      out_first_half  <= emit_first_half;
      out_second_half <= second_pending;
      out_retire      <= retires & !emit_first_half;
      out_end_tag     <= end_tag;
      out_qx          <= head_data[Q_QX_LSB +: QX_BITS];
      out_qy          <= head_data[Q_QY_LSB +: QY_BITS];
      out_mask        <= second_pending ? head_data[Q_MASK2_LSB +: 4] : head_data[Q_MASK_LSB +: 4];
      out_tag         <= first_tag;
      out_last        <= head_data[Q_LAST_BIT];
      out_lane        <= head_data[Q_LANE_LSB +: 2];
      out_c           <= plane_c;
      out_a           <= plane_a;
      out_b           <= plane_b;
      out_function    <= plane_function;
      out_write       <= plane_write;
    end
  end

endmodule
