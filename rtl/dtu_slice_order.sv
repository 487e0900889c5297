// ============================================================================
// dtu_slice_order.sv  -  word and tile ordering, hierarchical-Z decision
// ============================================================================
module dtu_slice_order
  import dtu_pkg::*;
#(
  parameter int BOUND_BITS = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    advance,
  input  logic                    fast_clear,
  input  logic                    in_valid,
  input  logic                    in_access,
  input  logic                    in_bin_end,
  input  logic                    in_first_half,
  input  logic                    in_second_half,
  input  logic [QX_BITS-1:0]      in_qx,
  input  logic [QY_BITS-1:0]      in_qy,
  input  logic [3:0]              in_mask,
  input  logic [TAG_BITS-1:0]     in_tag,
  input  logic                    in_last,
  input  logic [1:0]              in_lane,
  input  logic [2:0]              in_function,
  input  logic                    in_write,
  input  logic [4*DEPTH_BITS-1:0] in_depth,
  output logic [TILE_BITS-1:0]    bound_tile,
  input  logic [DEPTH_BITS-1:0]   bound_minimum,
  input  logic [DEPTH_BITS-1:0]   bound_maximum,
  output logic [WORD_BITS:0]      clear_index,
  input  logic                    cleared,
  output logic                    clear_write,
  output logic [WORD_BITS:0]      clear_write_index,
  input  logic                    stage_valid,
  input  logic [TILE_BITS-1:0]    stage_tile,
  input  logic                    result_pending,
  input  logic [TILE_BITS-1:0]    result_tile,
  output logic                    out_valid,
  output logic                    out_access,
  output logic                    out_bin_end,
  output logic                    out_first_half,
  output logic                    out_second_half,
  output logic                    out_bank,
  output logic [WORD_BITS-1:0]    out_word,
  output logic [TILE_BITS-1:0]    out_tile,
  output logic [4*DEPTH_BITS-1:0] out_depth,
  output logic [3:0]              out_mask,
  output logic [2:0]              out_function,
  output logic                    out_write,
  output logic                    out_cleared,
  output logic                    out_bypass,
  output logic                    out_read,
  output logic                    out_reject,
  output logic                    out_accept,
  output logic                    out_forced,
  output logic                    out_may_push,
  output logic [BOUND_BITS-1:0]   out_minimum,
  output logic [BOUND_BITS-1:0]   out_maximum,
  output logic [QX_BITS-1:0]      out_qx,
  output logic [QY_BITS-1:0]      out_qy,
  output logic [TAG_BITS-1:0]     out_tag,
  output logic                    out_last,
  output logic [1:0]              out_lane
);

  logic                  bank;
  logic [WORD_BITS-1:0]  word;
  logic [TILE_BITS-1:0]  tile;
  logic [DEPTH_BITS-1:0] depth [4];
  logic [BOUND_BITS-1:0] upper [4];

  logic [WORD_BITS:0]    last_index;
  logic                  last_known;
  logic                  prior_same;

  logic                  tile_busy;
  logic                  hz_function;
  logic [3:0]            below_minimum;
  logic [3:0]            equal_minimum;
  logic [3:0]            below_maximum;
  logic [3:0]            equal_maximum;
  logic                  reject_test;
  logic                  accept_test;
  logic                  reject;
  logic                  accept;
  logic                  skip;
  logic                  word_known;

  logic [15:0]           lower;
  logic [15:0]           same;
  logic [3:0]            is_minimum;
  logic [3:0]            is_maximum;
  logic [BOUND_BITS-1:0] minimum;
  logic [BOUND_BITS-1:0] maximum;

  // ---------------------------------------------------------------- addresses
  assign bank  = bank_of(in_qx, in_qy);
  assign word  = word_of(in_qx, in_qy);
  assign tile  = tile_of(in_qx, in_qy);

  assign bound_tile  = tile;
  assign clear_index = {bank, word};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      depth[i] = in_depth[DEPTH_BITS*i +: DEPTH_BITS];
      upper[i] = depth[i][DEPTH_BITS-1 -: BOUND_BITS];
    end
  end

  // ---------------------------------------------------------------- previous access to the word
  // A repeat of the previous access's word takes that access's result word
  // from the compare stage and skips the read.
  assign prior_same = last_known & (last_index == {bank, word});

  // ---------------------------------------------------------------- hierarchical-Z
  // Bounds are trusted only while no access to the tile is between issue and
  // bound update.
  assign tile_busy = (out_valid & out_access & (out_tile == tile))
                   | (stage_valid & (stage_tile == tile))
                   | (result_pending & (result_tile == tile));

  assign hz_function = (in_function == FUNC_LESS)
                     | (in_function == FUNC_LESS_EQUAL)
                     | (in_function == FUNC_GREATER)
                     | (in_function == FUNC_GREATER_EQUAL);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      below_minimum[i] = depth[i] < bound_minimum;
      equal_minimum[i] = depth[i] == bound_minimum;
      below_maximum[i] = depth[i] < bound_maximum;
      equal_maximum[i] = depth[i] == bound_maximum;
    end
  end

  always_comb begin
    case (in_function)
      FUNC_LESS: begin
        reject_test = &(~in_mask | ~below_maximum);
        accept_test = &below_minimum;
      end
      FUNC_LESS_EQUAL: begin
        reject_test = &(~in_mask | ~(below_maximum | equal_maximum));
        accept_test = &(below_minimum | equal_minimum);
      end
      FUNC_GREATER: begin
        reject_test = &(~in_mask | below_minimum | equal_minimum);
        accept_test = &(~(below_maximum | equal_maximum));
      end
      default: begin
        reject_test = &(~in_mask | below_minimum);
        accept_test = &(~below_maximum);
      end
    endcase
  end

  assign reject     = hz_function & !tile_busy & reject_test;
  assign accept     = hz_function & !tile_busy & accept_test & (&in_mask);
  assign skip       = reject | accept;
  assign word_known = cleared | !skip | (accept & in_write);

  // ---------------------------------------------------------------- bounds of the new depths
  // Only the upper bits reach the tile bounds and only they are compared.
  always_comb begin
    lower = '0;
    same  = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (j > i) begin
          lower[4*i + j] = upper[i] < upper[j];
          same[4*i + j]  = upper[i] == upper[j];
          lower[4*j + i] = !lower[4*i + j] & !same[4*i + j];
        end
      end
    end
  end

  // Ties go to the lowest sample so that exactly one sample is selected.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      is_minimum[i] = in_mask[i];
      is_maximum[i] = in_mask[i];
      for (int j = 0; j < 4; j++) begin
        if (j > i) begin
          is_minimum[i] = is_minimum[i] & (!in_mask[j] | lower[4*i + j] | same[4*i + j]);
          is_maximum[i] = is_maximum[i] & (!in_mask[j] | !lower[4*i + j]);
        end else if (j < i) begin
          is_minimum[i] = is_minimum[i] & (!in_mask[j] | lower[4*i + j]);
          is_maximum[i] = is_maximum[i] & (!in_mask[j] | lower[4*j + i]);
        end
      end
    end
  end

  always_comb begin
    minimum = '0;
    maximum = '0;
    for (int i = 0; i < 4; i++) begin
      minimum = minimum | ({BOUND_BITS{is_minimum[i]}} & upper[i]);
      maximum = maximum | ({BOUND_BITS{is_maximum[i]}} & upper[i]);
    end
  end

  // ---------------------------------------------------------------- clear bit and last word
  assign clear_write       = advance & in_valid & in_access & cleared & in_write;
  assign clear_write_index = {bank, word};

  always_ff @(posedge clk) begin
    if (!rst_n || fast_clear) begin
      last_known <= 1'b0;
      last_index <= '0;
    end else if (advance && in_valid && in_access) begin
      last_known <= word_known;
      last_index <= {bank, word};
    end
  end

  // ---------------------------------------------------------------- stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_access      <= in_access;
      out_bin_end     <= in_bin_end;
      out_first_half  <= in_first_half;
      out_second_half <= in_second_half;
      out_bank        <= bank;
      out_word        <= word;
      out_tile        <= tile;
      out_depth       <= in_depth;
      out_mask        <= in_mask;
      out_function    <= in_function;
      out_write       <= in_write;
      out_cleared     <= cleared;
      out_bypass      <= prior_same & !cleared;
      out_read        <= !cleared & !skip & !prior_same;
      out_reject      <= reject;
      out_accept      <= accept;
      out_forced      <= cleared & in_write;
      out_may_push    <= !in_first_half & (in_write | in_second_half);
      out_minimum     <= minimum;
      out_maximum     <= maximum;
      out_qx          <= in_qx;
      out_qy          <= in_qy;
      out_tag         <= in_tag;
      out_last        <= in_last;
      out_lane        <= in_lane;
    end
  end

endmodule
