// ============================================================================
// dtu_setup_queue.sv  -  plane queue, prefetch and broadcast register
// ============================================================================
module dtu_setup_queue
  import dtu_pkg::*;
#(
  parameter int QUEUE_PLANES = 128
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  arrival_valid,
  input  logic [PLANE_BITS-1:0] arrival_plane,

  input  logic [TAG_BITS-1:0]   plane_retired0,
  input  logic [TAG_BITS-1:0]   plane_retired1,
  input  logic [TAG_BITS-1:0]   plane_retired2,
  input  logic [TAG_BITS-1:0]   plane_retired3,

  output logic                  plane_valid,
  output logic [TAG_BITS-1:0]   plane_tag,
  output logic [PLANE_BITS-1:0] plane_data,
  output logic                  plane_sent
);

  localparam int ADDRESS_BITS = $clog2(QUEUE_PLANES);
  localparam int COUNT_BITS   = $clog2(QUEUE_PLANES + 1);
  localparam int HALF_BITS    = PLANE_BITS / 2;

  // ---------------------------------------------------------------- retired tags
  logic [TAG_BITS-1:0] retired [SLICES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        retired[s] <= '1;
      end
    end else begin
      retired[0] <= plane_retired0;
      retired[1] <= plane_retired1;
      retired[2] <= plane_retired2;
      retired[3] <= plane_retired3;
    end
  end

  // ---------------------------------------------------------------- state
  logic                    credit;
  logic [1:0]              prefetch_count;
  logic [PLANE_BITS-1:0]   prefetch_head;
  logic [PLANE_BITS-1:0]   prefetch_next;
  logic                    read_pending;
  logic [COUNT_BITS-1:0]   stored_count;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [ADDRESS_BITS-1:0] write_address;
  logic                    hold_valid;
  logic [PLANE_BITS-1:0]   hold_plane;
  logic [PLANE_BITS-1:0]   read_plane;

  // ---------------------------------------------------------------- broadcast choice
  // Order from oldest: prefetch, read in flight, SRAM, hold register, arrival.
  logic send;
  logic send_arrival;
  logic pop_prefetch;
  logic prefetch_room;
  logic older_empty;
  logic stored_empty;

  assign stored_empty  = stored_count == '0;
  assign older_empty   = ~read_pending & stored_empty & ~hold_valid;
  assign pop_prefetch  = credit & (prefetch_count != 2'd0);
  assign send_arrival  = credit & (prefetch_count == 2'd0) & arrival_valid & older_empty;
  assign send          = pop_prefetch | send_arrival;
  assign prefetch_room = (prefetch_count - 2'(pop_prefetch)) < 2'd2;

  // ---------------------------------------------------------------- prefetch fill
  logic                  hold_to_prefetch;
  logic                  arrival_to_prefetch;
  logic                  arrival_to_hold;
  logic                  push;
  logic [PLANE_BITS-1:0] push_plane;

  assign hold_to_prefetch    = hold_valid & ~read_pending & stored_empty & prefetch_room;
  assign arrival_to_prefetch = arrival_valid & ~send_arrival & older_empty & prefetch_room;
  assign arrival_to_hold     = arrival_valid & ~send_arrival & ~arrival_to_prefetch;
  assign push                = read_pending | hold_to_prefetch | arrival_to_prefetch;

  always_comb begin
    if (read_pending) begin
      push_plane = read_plane;
    end else if (hold_valid) begin
      push_plane = hold_plane;
    end else begin
      push_plane = arrival_plane;
    end
  end

  // ---------------------------------------------------------------- SRAM access
  // Reads go ahead of writes. A held plane is written only when no read is due,
  // unless a new arrival needs the hold register in the same cycle.
  logic                    room_for_read;
  logic                    forced_write;
  logic                    sram_read;
  logic                    sram_write;
  logic                    sram_enable;
  logic [ADDRESS_BITS-1:0] sram_address;
  logic [1:0]              prefetch_after;

  assign prefetch_after = prefetch_count - 2'(pop_prefetch) + 2'(read_pending);
  assign room_for_read  = prefetch_after < 2'd2;
  assign forced_write   = hold_valid & ~hold_to_prefetch & arrival_to_hold;
  assign sram_read      = ~stored_empty & room_for_read & ~forced_write;
  assign sram_write     = hold_valid & ~hold_to_prefetch & ~sram_read & (forced_write | ~stored_empty);
  assign sram_address   = sram_read ? read_address : write_address;

  // The macros stay idle while reset is applied, when the state above is not yet known.
  assign sram_enable = rst_n & (sram_read | sram_write);

  dtu_sram_128x64 u_queue_low (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (hold_plane[HALF_BITS-1:0]),
    .read_data  (read_plane[HALF_BITS-1:0])
  );

  dtu_sram_128x64 u_queue_high (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (hold_plane[PLANE_BITS-1:HALF_BITS]),
    .read_data  (read_plane[PLANE_BITS-1:HALF_BITS])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending  <= 1'b0;
      stored_count  <= '0;
      read_address  <= '0;
      write_address <= '0;
    end else begin
      read_pending  <= sram_read;
      stored_count  <= stored_count + COUNT_BITS'(sram_write) - COUNT_BITS'(sram_read);
      read_address  <= read_address + ADDRESS_BITS'(sram_read);
      write_address <= write_address + ADDRESS_BITS'(sram_write);
    end
  end

  // ---------------------------------------------------------------- hold register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= arrival_to_hold | (hold_valid & ~hold_to_prefetch & ~sram_write);
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_to_hold) begin
      hold_plane <= arrival_plane;
    end
  end

  // ---------------------------------------------------------------- prefetch registers
  logic load_head_from_next;
  logic load_head_from_push;
  logic load_next;

  assign load_head_from_next = pop_prefetch & (prefetch_count == 2'd2);
  assign load_head_from_push = push & ((prefetch_count == 2'd0) | ((prefetch_count == 2'd1) & pop_prefetch));
  assign load_next           = push & (((prefetch_count == 2'd1) & ~pop_prefetch) | ((prefetch_count == 2'd2) & pop_prefetch));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_count <= 2'd0;
    end else begin
      prefetch_count <= prefetch_count - 2'(pop_prefetch) + 2'(push);
    end
  end

  always_ff @(posedge clk) begin
    if (load_head_from_next) begin
      prefetch_head <= prefetch_next;
    end else if (load_head_from_push) begin
      prefetch_head <= push_plane;
    end
  end

  always_ff @(posedge clk) begin
    if (load_next) begin
      prefetch_next <= push_plane;
    end
  end

  // ---------------------------------------------------------------- broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_valid <= 1'b0;
      plane_tag   <= '1;
    end else begin
      plane_valid <= send;
      plane_tag   <= plane_tag + TAG_BITS'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      plane_data <= pop_prefetch ? prefetch_head : arrival_plane;
    end
  end

  assign plane_sent = send;

  // ---------------------------------------------------------------- cache credit
  // Credit for the next cycle is decided now for both outcomes of this cycle's
  // send, so the send decision starts from a flop. plane_tag holds the last tag sent.
  logic [SLICES-1:0] room_now;
  logic [SLICES-1:0] room_after_send;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      room_now[s]        = TAG_BITS'(plane_tag - retired[s]) < TAG_BITS'(PLANE_CACHE_ENTRIES);
      room_after_send[s] = TAG_BITS'(plane_tag + 1'b1 - retired[s]) < TAG_BITS'(PLANE_CACHE_ENTRIES);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else if (send) begin
      credit <= &room_after_send;
    end else begin
      credit <= &room_now;
    end
  end

endmodule
