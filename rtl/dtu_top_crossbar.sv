// ============================================================================
// dtu_top_crossbar.sv  -  quad routing from lanes to slice queues
// ============================================================================
module dtu_top_crossbar (
  input  logic                                                 clk,
  input  logic                                                 rst_n,
  input  logic [dtu_pkg::LANES-1:0]                            lane_valid,
  input  logic [dtu_pkg::LANES-1:0][dtu_pkg::Q_RETIRE_BIT-1:0] lane_word,
  input  logic [dtu_pkg::SLICES-1:0]                           slice_ok,
  output logic [dtu_pkg::SLICES-1:0]                           quad_valid,
  input  logic [dtu_pkg::SLICES-1:0]                           quad_ready,
  output logic [dtu_pkg::SLICES-1:0][dtu_pkg::SLICE_QUAD_BITS-1:0] quad_data,
  output logic                                                 space,
  output logic [dtu_pkg::SLICES-1:0]                           slice_pending,
  output logic [dtu_pkg::LANES-1:0]                            route_valid,
  output logic [dtu_pkg::LANES-1:0]                            route_all,
  output logic [dtu_pkg::LANES-1:0][1:0]                       route_slice
);

  import dtu_pkg::*;

  logic [LANES-1:0]                live;
  logic [LANES-1:0]                is_quad;
  logic [LANES-1:0]                is_end;
  logic [LANES-1:0]                is_bin;
  logic [LANES-1:0]                is_last;
  logic [LANES-1:0][1:0]           owner;
  logic [LANES-1:0][TAG_BITS-1:0]  end_tag;
  logic [LANES-1:0]                end_event;
  logic [LANES-1:0]                bin_below;
  logic [LANES-1:0]                newest_window;
  logic [TAG_BITS-1:0]             newest_end;
  logic [TAG_BITS-1:0]             newest_end_next;
  logic [SLICES-1:0]               queue_space;

  function automatic logic within_window(input logic [TAG_BITS-1:0] tag,
                                         input logic [TAG_BITS-1:0] base);
    logic [TAG_BITS-1:0] distance;
    distance = tag - base;
    return distance <= TAG_BITS'(PLANE_CACHE_ENTRIES);
  endfunction

  // ------------------------------------------------------------ lane decode
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      live[k]    = lane_valid[k] & (lane_word[k][1:0] != KIND_MALFORMED);
      is_quad[k] = live[k] & (lane_word[k][1:0] == KIND_QUAD);
      is_end[k]  = live[k] & (lane_word[k][1:0] == KIND_PRIM_END);
      is_bin[k]  = live[k] & (lane_word[k][1:0] == KIND_BIN_END);
      is_last[k] = lane_word[k][Q_LAST_BIT];
      owner[k]   = slice_of(lane_word[k][Q_QX_LSB +: QX_BITS], lane_word[k][Q_QY_LSB +: QY_BITS]);
      end_tag[k] = lane_word[k][Q_END_TAG_LSB +: TAG_BITS];
    end
  end

  // bin ends in lower lanes
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      bin_below[k] = seen;
      seen         = seen | is_bin[k];
    end
  end

  // ------------------------------------------------------------ newest end event
  // Every end event reaches every slice, so the end tag of the newest one is
  // shared. It is the merge base of a slice with no open queue tail.
  always_comb begin
    newest_end_next = newest_end;
    for (int k = 0; k < LANES; k++) begin
      end_event[k]     = is_end[k] | (is_quad[k] & is_last[k]);
      newest_window[k] = within_window(end_tag[k], newest_end);
      if (end_event[k]) begin
        newest_end_next = end_tag[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_end <= '1;
    end else begin
      newest_end <= newest_end_next;
    end
  end

  // ------------------------------------------------------------ per-slice routing
  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    logic [LANES-1:0]                      entry_lane;
    logic [LANES-1:0]                      event_lane;
    logic [LANES-1:0]                      base_window;
    logic [LANES-1:0]                      window;
    logic [LANES-1:0]                      target_open;
    logic [LANES-1:0]                      merge_lane;
    logic [LANES-1:0]                      slot_valid;
    logic [LANES-1:0]                      slot_retire;
    logic [LANES-1:0][1:0]                 slot_kind;
    logic [LANES-1:0][TAG_BITS-1:0]        slot_end_tag;
    logic [LANES-1:0][SLICE_QUAD_BITS-1:0] slot_data;
    logic                                  tail_open;
    logic                                  tail_bin_end;
    logic                                  tail_bin_end_next;
    logic                                  tail_merge;
    logic [TAG_BITS-1:0]                   tail_end_tag;
    logic [TAG_BITS-1:0]                   base;
    logic [TAG_BITS-1:0]                   base_next;
    logic                                  head_valid;
    logic                                  head_ready;
    logic [SLICE_QUAD_BITS-1:0]            head_data;
    logic                                  queue_pending;
    logic                                  port_valid;

    // A quad or bin end makes an entry. An end event rides on the newest entry
    // for this slice, in this beat or waiting in the queue, and takes a slot of
    // its own when it may not ride. A later end tag replaces an earlier one.
    always_comb begin
      for (int k = 0; k < LANES; k++) begin
        entry_lane[k] = (is_quad[k] & (owner[k] == 2'(s))) | is_bin[k];
        event_lane[k] = is_end[k] | (is_quad[k] & is_last[k] & (owner[k] != 2'(s)));
      end
    end

    // ---------------------------------------------------------- merge limit
    // An entry waits at plane lookup for every plane up to its end tag, so an
    // event rides only while its end tag stays within the cache of the base,
    // the end tag of the newest event that can no longer take a merge. Without
    // an open tail that is the newest event of all. Lanes in this beat compare
    // with the base from before the beat, which can only stop merges.
    always_comb begin
      for (int k = 0; k < LANES; k++) begin
        base_window[k] = within_window(end_tag[k], base);
        window[k]      = tail_open ? base_window[k] : newest_window[k];
      end
    end

    // A bin end never takes a merge. Every event behind it belongs to the
    // next bin, whose planes setup receives only after this bin has resolved.
    // An event above a bin end in its beat takes a slot even where a quad of
    // the next bin could carry it, which keeps the decode flat.
    always_comb begin
      for (int k = 0; k < LANES; k++) begin
        logic older;
        older = 1'b0;
        for (int j = 0; j < k; j++) begin
          older = older | entry_lane[j] | event_lane[j];
        end
        target_open[k] = ~bin_below[k] & (older | (tail_open & ~tail_bin_end));
      end
    end

    // Each term looks at fixed lane pairs, so the slot decode stays shallow
    // between the lane registers and the queue.
    always_comb begin
      for (int k = 0; k < LANES; k++) begin
        merge_lane[k] = event_lane[k] & window[k] & target_open[k];
        slot_valid[k] = entry_lane[k] | (event_lane[k] & ~merge_lane[k]);
      end

      for (int k = 0; k < LANES; k++) begin
        logic blocked;
        slot_retire[k]  = (is_quad[k] & is_last[k]) | ~entry_lane[k];
        slot_end_tag[k] = end_tag[k];
        slot_kind[k]    = entry_lane[k] ? lane_word[k][1:0] : KIND_PRIM_END;
        blocked         = 1'b0;
        for (int j = k + 1; j < LANES; j++) begin
          if (merge_lane[j] && !blocked) begin
            slot_retire[k]  = 1'b1;
            slot_end_tag[k] = end_tag[j];
          end
          blocked = blocked | slot_valid[j];
        end
      end

      tail_merge   = 1'b0;
      tail_end_tag = '0;
      begin
        logic blocked;
        blocked = 1'b0;
        for (int j = 0; j < LANES; j++) begin
          if (merge_lane[j] && !blocked) begin
            tail_merge   = 1'b1;
            tail_end_tag = end_tag[j];
          end
          blocked = blocked | slot_valid[j];
        end
      end

      for (int k = 0; k < LANES; k++) begin
        slot_data[k] = {2'(k), slot_retire[k], slot_end_tag[k],
                        lane_word[k][Q_END_TAG_LSB-1:Q_QX_LSB], slot_kind[k]};
      end
    end

    // ---------------------------------------------------------- base and tail kind
    // When this beat appends entries, only its last entry stays open, so the
    // base becomes the newest event in a lower lane than that entry.
    always_comb begin
      base_next         = (tail_open & ~(|slot_valid)) ? base : newest_end;
      tail_bin_end_next = tail_bin_end;
      for (int k = 0; k < LANES; k++) begin
        logic later;
        later = 1'b0;
        for (int j = k + 1; j < LANES; j++) begin
          later = later | slot_valid[j];
        end
        if (end_event[k] && later) begin
          base_next = end_tag[k];
        end
        if (slot_valid[k]) begin
          tail_bin_end_next = is_bin[k];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        base         <= '1;
        tail_bin_end <= 1'b0;
      end else begin
        base         <= base_next;
        tail_bin_end <= tail_bin_end_next;
      end
    end

    // ---------------------------------------------------------- queue
    dtu_top_crossbar_queue #(
      .HEAD_OUTPUT (!(s == 0 || s == SLICES - 1))
    ) u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .slot_valid   (slot_valid),
      .slot_data    (slot_data),
      .tail_merge   (tail_merge),
      .tail_end_tag (tail_end_tag),
      .tail_open    (tail_open),
      .head_valid   (head_valid),
      .head_ready   (head_ready),
      .head_data    (head_data),
      .space        (queue_space[s]),
      .pending      (queue_pending)
    );

    // ---------------------------------------------------------- slice port
    // A far slice gets a register stage placed beside it, so its long route
    // runs flop to flop. A near slice takes the head register of its queue.
    if (s == 0 || s == SLICES - 1) begin : gen_far
      dtu_top_stage #(
        .WIDTH (SLICE_QUAD_BITS)
      ) u_relay (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (head_valid),
        .in_ready  (head_ready),
        .in_data   (head_data),
        .out_valid (port_valid),
        .out_ready (quad_ready[s] & slice_ok[s]),
        .out_data  (quad_data[s])
      );
    end else begin : gen_near
      assign port_valid   = head_valid;
      assign head_ready   = quad_ready[s] & slice_ok[s];
      assign quad_data[s] = head_data;
    end

    assign quad_valid[s]    = port_valid & slice_ok[s];
    assign slice_pending[s] = (|event_lane) | queue_pending | port_valid;
  end

  assign space = &queue_space;

  // ------------------------------------------------------------ lane routes for coverage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_valid <= '0;
    end else begin
      route_valid <= is_quad | is_bin;
    end
  end

  always_ff @(posedge clk) begin
    route_all   <= is_bin;
    route_slice <= owner;
  end

endmodule
