// ============================================================================
// dtu_slice_compare.sv  -  depth compare, select and forward
// ============================================================================
module dtu_slice_compare
  import dtu_pkg::*;
#(
  parameter int BOUND_BITS = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      issue,
  input  logic                      fast_clear,
  input  logic [DEPTH_BITS-1:0]     clear_depth,
  input  logic                      in_bank,
  input  logic [WORD_BITS-1:0]      in_word,
  input  logic [TILE_BITS-1:0]      in_tile,
  input  logic [4*DEPTH_BITS-1:0]   in_depth,
  input  logic [3:0]                in_mask,
  input  logic [2:0]                in_function,
  input  logic                      in_write,
  input  logic                      in_first_half,
  input  logic                      in_second_half,
  input  logic                      in_cleared,
  input  logic                      in_bypass,
  input  logic                      in_read,
  input  logic                      in_reject,
  input  logic                      in_accept,
  input  logic                      in_forced,
  input  logic                      in_may_push,
  input  logic [BOUND_BITS-1:0]     in_minimum,
  input  logic [BOUND_BITS-1:0]     in_maximum,
  input  logic [QX_BITS-1:0]        in_qx,
  input  logic [QY_BITS-1:0]        in_qy,
  input  logic [TAG_BITS-1:0]       in_tag,
  input  logic                      in_last,
  input  logic [1:0]                in_lane,
  input  logic                      forward_valid,
  input  logic [QUAD_WORD_BITS-1:0] forward_data,
  input  logic [QUAD_WORD_BITS-1:0] bank0_data,
  input  logic [QUAD_WORD_BITS-1:0] bank1_data,
  output logic                      stage_valid,
  output logic                      stage_bank,
  output logic [TILE_BITS-1:0]      stage_tile,
  output logic                      stage_may_push,
  output logic                      stage_first_half,
  output logic                      stage_second_half,
  output logic [3:0]                stage_pass,
  output logic [QX_BITS-1:0]        stage_qx,
  output logic [QY_BITS-1:0]        stage_qy,
  output logic [TAG_BITS-1:0]       stage_tag,
  output logic                      stage_last,
  output logic [1:0]                stage_lane,
  output logic                      result_pending,
  output logic                      result_push,
  output logic                      result_forward,
  output logic                      result_bank,
  output logic [WORD_BITS-1:0]      result_word,
  output logic [QUAD_WORD_BITS-1:0] result_data,
  output logic                      result_update,
  output logic [TILE_BITS-1:0]      result_tile,
  output logic [BOUND_BITS-1:0]     result_minimum,
  output logic [BOUND_BITS-1:0]     result_maximum
);

  logic [WORD_BITS-1:0]      stage_word;
  logic [4*DEPTH_BITS-1:0]   stage_depth;
  logic [3:0]                stage_mask;
  logic [2:0]                stage_function;
  logic                      stage_write;
  logic                      stage_cleared;
  logic                      stage_bypass;
  logic                      stage_read;
  logic                      stage_reject;
  logic                      stage_accept;
  logic                      stage_forced;
  logic [BOUND_BITS-1:0]     stage_minimum;
  logic [BOUND_BITS-1:0]     stage_maximum;
  logic                      result_first_half;
  logic                      result_dirty;
  logic                      result_changed;

  logic [QUAD_WORD_BITS-1:0] alternative;
  logic                      use_bank;
  logic [QUAD_WORD_BITS-1:0] bank_data;
  logic [QUAD_WORD_BITS-1:0] old_data;
  logic [QUAD_WORD_BITS-1:0] next_data;
  logic [3:0]                pass;
  logic [3:0]                test;
  logic                      changed;
  logic                      dirty;

  // ---------------------------------------------------------------- stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= issue;
    end
  end

  // The stage loads every cycle, since its contents count only with stage_valid.
  always_ff @(posedge clk) begin
    stage_bank        <= in_bank;
    stage_word        <= in_word;
    stage_tile        <= in_tile;
    stage_depth       <= in_depth;
    stage_mask        <= in_mask;
    stage_function    <= in_function;
    stage_write       <= in_write;
    stage_first_half  <= in_first_half;
    stage_second_half <= in_second_half;
    stage_cleared     <= in_cleared;
    stage_bypass      <= in_bypass;
    stage_read        <= in_read;
    stage_reject      <= in_reject;
    stage_accept      <= in_accept;
    stage_forced      <= in_forced;
    stage_may_push    <= in_may_push;
    stage_minimum     <= in_minimum;
    stage_maximum     <= in_maximum;
    stage_qx          <= in_qx;
    stage_qy          <= in_qy;
    stage_tag         <= in_tag;
    stage_last        <= in_last;
    stage_lane        <= in_lane;
  end

  // ---------------------------------------------------------------- old word
  // Every source but the bank data settles early. The bank data passes a
  // single mux before the compare.
  always_comb begin
    if (stage_cleared) begin
      alternative = {4{clear_depth}};
    end else if (stage_bypass) begin
      alternative = result_data;
    end else begin
      alternative = forward_data;
    end
  end

  assign use_bank  = stage_read & !stage_cleared & !stage_bypass & !forward_valid;
  assign bank_data = stage_bank ? bank1_data : bank0_data;
  assign old_data  = use_bank ? bank_data : alternative;

  // ---------------------------------------------------------------- compare and select
  // A hierarchical-Z decision replaces the compare, since the old word was not read.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      case (stage_function)
        FUNC_NEVER:         test[i] = 1'b0;
        FUNC_LESS:          test[i] = stage_depth[DEPTH_BITS*i +: DEPTH_BITS] <  old_data[DEPTH_BITS*i +: DEPTH_BITS];
        FUNC_EQUAL:         test[i] = stage_depth[DEPTH_BITS*i +: DEPTH_BITS] == old_data[DEPTH_BITS*i +: DEPTH_BITS];
        FUNC_LESS_EQUAL:    test[i] = stage_depth[DEPTH_BITS*i +: DEPTH_BITS] <= old_data[DEPTH_BITS*i +: DEPTH_BITS];
        FUNC_GREATER:       test[i] = stage_depth[DEPTH_BITS*i +: DEPTH_BITS] >  old_data[DEPTH_BITS*i +: DEPTH_BITS];
        FUNC_NOT_EQUAL:     test[i] = stage_depth[DEPTH_BITS*i +: DEPTH_BITS] != old_data[DEPTH_BITS*i +: DEPTH_BITS];
        FUNC_GREATER_EQUAL: test[i] = stage_depth[DEPTH_BITS*i +: DEPTH_BITS] >= old_data[DEPTH_BITS*i +: DEPTH_BITS];
        default:            test[i] = 1'b1;
      endcase
      pass[i] = stage_mask[i] & (stage_accept | (!stage_reject & test[i]));
      next_data[DEPTH_BITS*i +: DEPTH_BITS] = (pass[i] & stage_write) ? stage_depth[DEPTH_BITS*i +: DEPTH_BITS]
                                                                      : old_data[DEPTH_BITS*i +: DEPTH_BITS];
    end
  end

  // The first half of a boundary quad defers its write. The second half follows
  // it directly and takes this word whenever the first half changed it, and
  // the merged word is written once.
  assign changed = stage_write & (|pass);
  assign dirty   = changed | stage_forced | (stage_bypass & result_dirty & result_first_half);

  // ---------------------------------------------------------------- result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
    end else begin
      result_pending <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fast_clear) begin
      result_dirty <= 1'b0;
    end else if (stage_valid) begin
      result_dirty <= dirty;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      result_first_half  <= stage_first_half;
      result_changed     <= changed;
      result_bank        <= stage_bank;
      result_word        <= stage_word;
      result_data        <= next_data;
      result_tile        <= stage_tile;
      result_minimum     <= stage_minimum;
      result_maximum     <= stage_maximum;
    end
  end

  assign stage_pass     = pass;
  assign result_forward = result_dirty & !result_first_half;
  assign result_push    = result_pending & result_forward;
  assign result_update  = result_pending & result_changed;

endmodule
