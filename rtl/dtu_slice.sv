// ============================================================================
// dtu_slice.sv  -  depth slice, one quarter of the bin
// ============================================================================
module dtu_slice
  import dtu_pkg::SLICE_QUAD_BITS, dtu_pkg::SLICE_COV_BITS, dtu_pkg::QUAD_WORD_BITS, dtu_pkg::PLANE_BITS;
  import dtu_pkg::PLANE_WRITE_BIT, dtu_pkg::PLANE_C_BITS, dtu_pkg::PLANE_AB_BITS, dtu_pkg::DEPTH_BITS;
  import dtu_pkg::TAG_BITS, dtu_pkg::QX_BITS, dtu_pkg::QY_BITS, dtu_pkg::WORD_BITS, dtu_pkg::TILE_BITS;
#(
  parameter int PLANE_CACHE_ENTRIES = dtu_pkg::PLANE_CACHE_ENTRIES
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       quad_valid,
  output logic                       quad_ready,
  input  logic [SLICE_QUAD_BITS-1:0] quad_data,
  input  logic                       plane_valid,
  input  logic [TAG_BITS-1:0]        plane_tag,
  input  logic [PLANE_BITS-1:0]      plane_data,
  output logic [TAG_BITS-1:0]        plane_retired,
  output logic                       cov_valid,
  input  logic                       cov_ready,
  output logic [SLICE_COV_BITS-1:0]  cov_data,
  output logic                       rsv_valid,
  input  logic                       rsv_ready,
  output logic [QUAD_WORD_BITS-1:0]  rsv_data,
  output logic                       rsv_last,
  input  logic [DEPTH_BITS-1:0]      cfg_clear_depth,
  input  logic [1:0]                 cfg_slice_id,
  input  logic                       resolve_hold,
  output logic                       resolve_started,
  output logic                       busy,
  output logic                       stat_access,
  output logic                       stat_read,
  input  logic [3:0]                 scan_in,
  output logic [3:0]                 scan_out,
  input  logic                       scan_en,
  input  logic                       test_mode
);

  localparam int QUEUE_DEPTH        = 4;
  localparam int WRITE_BUFFER_DEPTH = 5;
  localparam int RESULT_DEPTH       = 4;
  localparam int RESOLVE_DEPTH      = 2;
  localparam int BOUND_BITS         = 16;

  // ---------------------------------------------------------------- cache size check
  // A primitive may have eight planes, and all of them must be resident at once.
  if ((PLANE_CACHE_ENTRIES < 8) || (PLANE_CACHE_ENTRIES > 16)) begin : g_cache_size_check
    plane_cache_entries_out_of_range u_cache_size_check ();
  end

  // ---------------------------------------------------------------- scan
  // Chains are stitched by the flow.
  assign scan_out = '0;

  logic unused_inputs;
  assign unused_inputs = ^{scan_in, scan_en, test_mode, plane_data[PLANE_BITS-1]};

  // ---------------------------------------------------------------- port registers
  // The reset is registered too, because it reaches every control flop and
  // the fast-clear bits. quad_ready stays low for the cycle this adds, and no
  // plane comes that soon after a core reset, since setup first waits for a
  // configuration.
  logic                  reset_n;
  logic [DEPTH_BITS-1:0] clear_depth;
  logic [1:0]            slice_id;
  logic                  resolve_hold_q;

  always_ff @(posedge clk) begin
    reset_n        <= rst_n;
    clear_depth    <= cfg_clear_depth;
    slice_id       <= cfg_slice_id;
    resolve_hold_q <= resolve_hold;
  end

  // ---------------------------------------------------------------- pipeline control
  logic hold;
  logic advance;
  logic issue;

  // ---------------------------------------------------------------- input queue
  logic                       head_valid;
  logic [SLICE_QUAD_BITS-1:0] head_data;
  logic                       head_pop;
  logic                       queue_occupied;

  dtu_slice_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .quad_valid (quad_valid),
    .quad_ready (quad_ready),
    .quad_data  (quad_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop),
    .occupied   (queue_occupied)
  );

  // ---------------------------------------------------------------- plane cache and lookup
  logic [TAG_BITS-1:0]      first_tag;
  logic [TAG_BITS-1:0]      second_tag;
  logic [TAG_BITS-1:0]      end_tag;
  logic [TAG_BITS-1:0]      read_tag;
  logic                     first_resident;
  logic                     second_resident;
  logic                     end_resident;
  logic [PLANE_C_BITS-1:0]  plane_c;
  logic [PLANE_AB_BITS-1:0] plane_a;
  logic [PLANE_AB_BITS-1:0] plane_b;
  logic [2:0]               plane_function;
  logic                     plane_write;
  logic                     plane_arriving;
  logic                     retire_valid;
  logic [TAG_BITS-1:0]      retire_tag;

  dtu_slice_plane_cache #(
    .ENTRIES (PLANE_CACHE_ENTRIES)
  ) u_plane_cache (
    .clk             (clk),
    .rst_n           (reset_n),
    .plane_valid     (plane_valid),
    .plane_tag       (plane_tag),
    .plane_data      (plane_data[PLANE_WRITE_BIT:0]),
    .plane_retired   (plane_retired),
    .retire_valid    (retire_valid),
    .retire_tag      (retire_tag),
    .first_tag       (first_tag),
    .second_tag      (second_tag),
    .end_tag         (end_tag),
    .first_resident  (first_resident),
    .second_resident (second_resident),
    .end_resident    (end_resident),
    .read_tag        (read_tag),
    .read_c          (plane_c),
    .read_a          (plane_a),
    .read_b          (plane_b),
    .read_function   (plane_function),
    .read_write      (plane_write),
    .arriving        (plane_arriving)
  );

  logic                     r1_valid;
  logic                     r1_access;
  logic                     r1_bin_end;
  logic                     r1_first_half;
  logic                     r1_second_half;
  logic                     r1_retire;
  logic [TAG_BITS-1:0]      r1_end_tag;
  logic [QX_BITS-1:0]       r1_qx;
  logic [QY_BITS-1:0]       r1_qy;
  logic [3:0]               r1_mask;
  logic [TAG_BITS-1:0]      r1_tag;
  logic                     r1_last;
  logic [1:0]               r1_lane;
  logic [PLANE_C_BITS-1:0]  r1_c;
  logic [PLANE_AB_BITS-1:0] r1_a;
  logic [PLANE_AB_BITS-1:0] r1_b;
  logic [2:0]               r1_function;
  logic                     r1_write;

  dtu_slice_lookup u_lookup (
    .clk             (clk),
    .rst_n           (reset_n),
    .advance         (advance),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_pop        (head_pop),
    .first_tag       (first_tag),
    .second_tag      (second_tag),
    .end_tag         (end_tag),
    .read_tag        (read_tag),
    .first_resident  (first_resident),
    .second_resident (second_resident),
    .end_resident    (end_resident),
    .plane_c         (plane_c),
    .plane_a         (plane_a),
    .plane_b         (plane_b),
    .plane_function  (plane_function),
    .plane_write     (plane_write),
    .out_valid       (r1_valid),
    .out_access      (r1_access),
    .out_bin_end     (r1_bin_end),
    .out_first_half  (r1_first_half),
    .out_second_half (r1_second_half),
    .out_retire      (r1_retire),
    .out_end_tag     (r1_end_tag),
    .out_qx          (r1_qx),
    .out_qy          (r1_qy),
    .out_mask        (r1_mask),
    .out_tag         (r1_tag),
    .out_last        (r1_last),
    .out_lane        (r1_lane),
    .out_c           (r1_c),
    .out_a           (r1_a),
    .out_b           (r1_b),
    .out_function    (r1_function),
    .out_write       (r1_write)
  );

  // ---------------------------------------------------------------- evaluator
  logic [4*DEPTH_BITS-1:0] r3_depth;

  dtu_slice_evaluator u_evaluator (
    .clk     (clk),
    .advance (advance),
    .plane_c (r1_c),
    .plane_a (r1_a),
    .plane_b (r1_b),
    .qx      (r1_qx),
    .qy      (r1_qy),
    .depth   (r3_depth)
  );

  logic                r2_valid;
  logic                r2_access;
  logic                r2_bin_end;
  logic                r2_first_half;
  logic                r2_second_half;
  logic                r2_retire;
  logic [TAG_BITS-1:0] r2_end_tag;
  logic [QX_BITS-1:0]  r2_qx;
  logic [QY_BITS-1:0]  r2_qy;
  logic [3:0]          r2_mask;
  logic [TAG_BITS-1:0] r2_tag;
  logic                r2_last;
  logic [1:0]          r2_lane;
  logic [2:0]          r2_function;
  logic                r2_write;

  logic                r3_valid;
  logic                r3_access;
  logic                r3_bin_end;
  logic                r3_first_half;
  logic                r3_second_half;
  logic [QX_BITS-1:0]  r3_qx;
  logic [QY_BITS-1:0]  r3_qy;
  logic [3:0]          r3_mask;
  logic [TAG_BITS-1:0] r3_tag;
  logic                r3_last;
  logic [1:0]          r3_lane;
  logic [2:0]          r3_function;
  logic                r3_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
    end else if (advance) begin
      r2_valid <= r1_valid;
      r3_valid <= r2_valid & (r2_access | r2_bin_end);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      r2_access      <= r1_access;
      r2_bin_end     <= r1_bin_end;
      r2_first_half  <= r1_first_half;
      r2_second_half <= r1_second_half;
      r2_retire      <= r1_retire;
      r2_end_tag     <= r1_end_tag;
      r2_qx          <= r1_qx;
      r2_qy          <= r1_qy;
      r2_mask        <= r1_mask;
      r2_tag         <= r1_tag;
      r2_last        <= r1_last;
      r2_lane        <= r1_lane;
      r2_function    <= r1_function;
      r2_write       <= r1_write;
      r3_access      <= r2_access;
      r3_bin_end     <= r2_bin_end;
      r3_first_half  <= r2_first_half;
      r3_second_half <= r2_second_half;
      r3_qx          <= r2_qx;
      r3_qy          <= r2_qy;
      r3_mask        <= r2_mask;
      r3_tag         <= r2_tag;
      r3_last        <= r2_last;
      r3_lane        <= r2_lane;
      r3_function    <= r2_function;
      r3_write       <= r2_write;
    end
  end

  // Planes are copied at lookup, so an end event frees them as it leaves evaluation.
  assign retire_valid = advance & r2_valid & r2_retire;
  assign retire_tag   = r2_end_tag;

  // ---------------------------------------------------------------- tile and clear state
  logic [TILE_BITS-1:0]  bound_tile;
  logic [DEPTH_BITS-1:0] bound_minimum;
  logic [DEPTH_BITS-1:0] bound_maximum;
  logic [WORD_BITS:0]    order_clear_index;
  logic [WORD_BITS:0]    resolve_clear_index;
  logic [WORD_BITS:0]    clear_index;
  logic                  cleared;
  logic                  clear_write;
  logic [WORD_BITS:0]    clear_write_index;
  logic                  fast_clear;
  logic                  resolve_active;

  logic                  result_update;
  logic [TILE_BITS-1:0]  result_tile;
  logic [BOUND_BITS-1:0] result_minimum;
  logic [BOUND_BITS-1:0] result_maximum;

  assign clear_index = resolve_active ? resolve_clear_index : order_clear_index;

  dtu_slice_tile_state #(
    .BOUND_BITS (BOUND_BITS)
  ) u_tile_state (
    .clk               (clk),
    .rst_n             (reset_n),
    .clear_bound       (clear_depth[DEPTH_BITS-1 -: BOUND_BITS]),
    .fast_clear        (fast_clear),
    .bound_tile        (bound_tile),
    .bound_minimum     (bound_minimum),
    .bound_maximum     (bound_maximum),
    .clear_index       (clear_index),
    .cleared           (cleared),
    .clear_write       (clear_write),
    .clear_write_index (clear_write_index),
    .update_valid      (result_update),
    .update_tile       (result_tile),
    .update_minimum    (result_minimum),
    .update_maximum    (result_maximum)
  );

  // ---------------------------------------------------------------- order unit
  logic                    stage_valid;
  logic                    stage_bank;
  logic [TILE_BITS-1:0]    stage_tile;
  logic                    stage_may_push;
  logic                    stage_first_half;
  logic                    stage_second_half;
  logic [3:0]              stage_pass;
  logic [QX_BITS-1:0]      stage_qx;
  logic [QY_BITS-1:0]      stage_qy;
  logic [TAG_BITS-1:0]     stage_tag;
  logic                    stage_last;
  logic [1:0]              stage_lane;
  logic                    result_pending;

  logic                    r4_valid;
  logic                    r4_access;
  logic                    r4_bin_end;
  logic                    r4_first_half;
  logic                    r4_second_half;
  logic                    r4_bank;
  logic [WORD_BITS-1:0]    r4_word;
  logic [TILE_BITS-1:0]    r4_tile;
  logic [4*DEPTH_BITS-1:0] r4_depth;
  logic [3:0]              r4_mask;
  logic [2:0]              r4_function;
  logic                    r4_write;
  logic                    r4_cleared;
  logic                    r4_bypass;
  logic                    r4_read;
  logic                    r4_reject;
  logic                    r4_accept;
  logic                    r4_forced;
  logic                    r4_may_push;
  logic [BOUND_BITS-1:0]   r4_minimum;
  logic [BOUND_BITS-1:0]   r4_maximum;
  logic [QX_BITS-1:0]      r4_qx;
  logic [QY_BITS-1:0]      r4_qy;
  logic [TAG_BITS-1:0]     r4_tag;
  logic                    r4_last;
  logic [1:0]              r4_lane;

  dtu_slice_order #(
    .BOUND_BITS (BOUND_BITS)
  ) u_order (
    .clk               (clk),
    .rst_n             (reset_n),
    .advance           (advance),
    .fast_clear        (fast_clear),
    .in_valid          (r3_valid),
    .in_access         (r3_access),
    .in_bin_end        (r3_bin_end),
    .in_first_half     (r3_first_half),
    .in_second_half    (r3_second_half),
    .in_qx             (r3_qx),
    .in_qy             (r3_qy),
    .in_mask           (r3_mask),
    .in_tag            (r3_tag),
    .in_last           (r3_last),
    .in_lane           (r3_lane),
    .in_function       (r3_function),
    .in_write          (r3_write),
    .in_depth          (r3_depth),
    .bound_tile        (bound_tile),
    .bound_minimum     (bound_minimum),
    .bound_maximum     (bound_maximum),
    .clear_index       (order_clear_index),
    .cleared           (cleared),
    .clear_write       (clear_write),
    .clear_write_index (clear_write_index),
    .stage_valid       (stage_valid),
    .stage_tile        (stage_tile),
    .result_pending    (result_pending),
    .result_tile       (result_tile),
    .out_valid         (r4_valid),
    .out_access        (r4_access),
    .out_bin_end       (r4_bin_end),
    .out_first_half    (r4_first_half),
    .out_second_half   (r4_second_half),
    .out_bank          (r4_bank),
    .out_word          (r4_word),
    .out_tile          (r4_tile),
    .out_depth         (r4_depth),
    .out_mask          (r4_mask),
    .out_function      (r4_function),
    .out_write         (r4_write),
    .out_cleared       (r4_cleared),
    .out_bypass        (r4_bypass),
    .out_read          (r4_read),
    .out_reject        (r4_reject),
    .out_accept        (r4_accept),
    .out_forced        (r4_forced),
    .out_may_push      (r4_may_push),
    .out_minimum       (r4_minimum),
    .out_maximum       (r4_maximum),
    .out_qx            (r4_qx),
    .out_qy            (r4_qy),
    .out_tag           (r4_tag),
    .out_last          (r4_last),
    .out_lane          (r4_lane)
  );

  // ---------------------------------------------------------------- bank scheduler
  logic                      buffer_space;
  logic                      result_space;
  logic                      bin_end_space;
  logic                      bin_end_release;
  logic                      buffers_empty;

  logic                      result_push;
  logic                      result_forward;
  logic                      result_bank;
  logic [WORD_BITS-1:0]      result_word;
  logic [QUAD_WORD_BITS-1:0] result_data;

  logic                      resolve_read;
  logic                      resolve_bank;
  logic [WORD_BITS-1:0]      resolve_word;

  logic [1:0]                bank_enable;
  logic [1:0]                bank_write;
  logic [WORD_BITS-1:0]      bank_address    [2];
  logic [QUAD_WORD_BITS-1:0] bank_write_data [2];
  logic [QUAD_WORD_BITS-1:0] bank_read_data  [2];
  logic                      forward_valid;
  logic [QUAD_WORD_BITS-1:0] forward_data;

  // An access issues only with room for its write and its result, because
  // nothing stalls between issue and the result register.
  assign issue   = r4_valid & r4_access & buffer_space & result_space;
  assign hold    = r4_valid & ((r4_access & !(buffer_space & result_space)) | (r4_bin_end & !bin_end_release));
  assign advance = !hold;

  dtu_slice_bank_scheduler #(
    .BUFFER_DEPTH (WRITE_BUFFER_DEPTH)
  ) u_bank_scheduler (
    .clk             (clk),
    .rst_n           (reset_n),
    .issue           (issue),
    .issue_read      (r4_read),
    .issue_bank      (r4_bank),
    .issue_word      (r4_word),
    .issue_may_push  (r4_may_push),
    .issue_space     (buffer_space),
    .stage_valid     (stage_valid),
    .stage_bank      (stage_bank),
    .stage_may_push  (stage_may_push),
    .result_push     (result_push),
    .result_forward  (result_forward),
    .result_bank     (result_bank),
    .result_word     (result_word),
    .result_data     (result_data),
    .resolve_read    (resolve_read),
    .resolve_bank    (resolve_bank),
    .resolve_word    (resolve_word),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .forward_valid   (forward_valid),
    .forward_data    (forward_data),
    .buffers_empty   (buffers_empty)
  );

  for (genvar b = 0; b < 2; b++) begin : g_bank
    dtu_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

  // ---------------------------------------------------------------- compare, select and forward
  dtu_slice_compare #(
    .BOUND_BITS (BOUND_BITS)
  ) u_compare (
    .clk                (clk),
    .rst_n              (reset_n),
    .issue              (issue),
    .fast_clear         (fast_clear),
    .clear_depth        (clear_depth),
    .in_bank            (r4_bank),
    .in_word            (r4_word),
    .in_tile            (r4_tile),
    .in_depth           (r4_depth),
    .in_mask            (r4_mask),
    .in_function        (r4_function),
    .in_write           (r4_write),
    .in_first_half      (r4_first_half),
    .in_second_half     (r4_second_half),
    .in_cleared         (r4_cleared),
    .in_bypass          (r4_bypass),
    .in_read            (r4_read),
    .in_reject          (r4_reject),
    .in_accept          (r4_accept),
    .in_forced          (r4_forced),
    .in_may_push        (r4_may_push),
    .in_minimum         (r4_minimum),
    .in_maximum         (r4_maximum),
    .in_qx              (r4_qx),
    .in_qy              (r4_qy),
    .in_tag             (r4_tag),
    .in_last            (r4_last),
    .in_lane            (r4_lane),
    .forward_valid      (forward_valid),
    .forward_data       (forward_data),
    .bank0_data         (bank_read_data[0]),
    .bank1_data         (bank_read_data[1]),
    .stage_valid        (stage_valid),
    .stage_bank         (stage_bank),
    .stage_tile         (stage_tile),
    .stage_may_push     (stage_may_push),
    .stage_first_half   (stage_first_half),
    .stage_second_half  (stage_second_half),
    .stage_pass         (stage_pass),
    .stage_qx           (stage_qx),
    .stage_qy           (stage_qy),
    .stage_tag          (stage_tag),
    .stage_last         (stage_last),
    .stage_lane         (stage_lane),
    .result_pending     (result_pending),
    .result_push        (result_push),
    .result_forward     (result_forward),
    .result_bank        (result_bank),
    .result_word        (result_word),
    .result_data        (result_data),
    .result_update      (result_update),
    .result_tile        (result_tile),
    .result_minimum     (result_minimum),
    .result_maximum     (result_maximum)
  );

  // ---------------------------------------------------------------- coverage results
  logic bin_end_push;
  logic result_occupied;

  dtu_slice_result #(
    .DEPTH (RESULT_DEPTH)
  ) u_result (
    .clk                (clk),
    .rst_n              (reset_n),
    .access_valid       (stage_valid),
    .access_first_half  (stage_first_half),
    .access_second_half (stage_second_half),
    .access_pass        (stage_pass),
    .access_qx          (stage_qx),
    .access_qy          (stage_qy),
    .access_tag         (stage_tag),
    .access_last        (stage_last),
    .access_lane        (stage_lane),
    .bin_end_push       (bin_end_push),
    .bin_end_lane       (r4_lane),
    .issue_result       (r4_valid & r4_access & !r4_first_half),
    .issue_space        (result_space),
    .bin_end_space      (bin_end_space),
    .cov_valid          (cov_valid),
    .cov_ready          (cov_ready),
    .cov_data           (cov_data),
    .occupied           (result_occupied)
  );

  // ---------------------------------------------------------------- bin end and resolve
  logic resolve_occupied;

  dtu_slice_resolve #(
    .DEPTH (RESOLVE_DEPTH)
  ) u_resolve (
    .clk              (clk),
    .rst_n            (reset_n),
    .bin_end_waiting  (r4_valid & r4_bin_end),
    .hold             (resolve_hold_q),
    .pipeline_drained (!stage_valid & !result_pending & buffers_empty),
    .result_space     (bin_end_space),
    .bin_end_push     (bin_end_push),
    .bin_end_release  (bin_end_release),
    .fast_clear       (fast_clear),
    .active           (resolve_active),
    .read             (resolve_read),
    .read_bank        (resolve_bank),
    .read_word        (resolve_word),
    .clear_index      (resolve_clear_index),
    .cleared          (cleared),
    .bank0_data       (bank_read_data[0]),
    .bank1_data       (bank_read_data[1]),
    .clear_depth      (clear_depth),
    .slice_id         (slice_id),
    .rsv_valid        (rsv_valid),
    .rsv_ready        (rsv_ready),
    .rsv_data         (rsv_data),
    .rsv_last         (rsv_last),
    .started          (resolve_started),
    .occupied         (resolve_occupied)
  );

  // ---------------------------------------------------------------- status
  logic occupied;

  assign occupied = (quad_valid & quad_ready)
                  | plane_valid
                  | plane_arriving
                  | queue_occupied
                  | r1_valid
                  | r2_valid
                  | r3_valid
                  | r4_valid
                  | stage_valid
                  | result_pending
                  | !buffers_empty
                  | result_occupied
                  | resolve_occupied;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy        <= 1'b0;
      stat_access <= 1'b0;
      stat_read   <= 1'b0;
    end else begin
      busy        <= occupied;
      stat_access <= issue;
      stat_read   <= issue & r4_read;
    end
  end

endmodule
