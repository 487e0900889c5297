// ============================================================================
// dtu_top_crossbar_queue.sv  -  per-slice entry queue, four writes per cycle
// ============================================================================
module dtu_top_crossbar_queue #(
  parameter int ROWS        = 3,
  parameter bit HEAD_OUTPUT = 1'b1
) (
  input  logic                                                clk,
  input  logic                                                rst_n,
  input  logic [dtu_pkg::LANES-1:0]                           slot_valid,
  input  logic [dtu_pkg::LANES-1:0][dtu_pkg::SLICE_QUAD_BITS-1:0] slot_data,
  input  logic                                                tail_merge,
  input  logic [dtu_pkg::TAG_BITS-1:0]                        tail_end_tag,
  output logic                                                tail_open,
  output logic                                                head_valid,
  input  logic                                                head_ready,
  output logic [dtu_pkg::SLICE_QUAD_BITS-1:0]                 head_data,
  output logic                                                space,
  output logic                                                pending
);

  localparam int LANES      = dtu_pkg::LANES;
  localparam int BANKS      = dtu_pkg::LANES;
  localparam int DEPTH      = BANKS * ROWS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ROW_BITS   = $clog2(ROWS);
  localparam int ENTRY_BITS = dtu_pkg::SLICE_QUAD_BITS;
  localparam int TAG_BITS   = dtu_pkg::TAG_BITS;

  // Two beats can be on their way when the registered port ready is decided.
  localparam int SPACE_LIMIT = DEPTH - 2 * LANES;

  logic [ENTRY_BITS-1:0]               entry [BANKS][ROWS];
  logic [1:0]                          write_bank;
  logic [1:0]                          read_bank;
  logic [BANKS-1:0][ROW_BITS-1:0]      write_row;
  logic [BANKS-1:0][ROW_BITS-1:0]      read_row;
  logic [COUNT_BITS-1:0]               count;
  logic [COUNT_BITS-1:0]               count_next;
  logic [COUNT_BITS-1:0]               count_hold;
  logic [COUNT_BITS-1:0]               count_pop;
  logic [2:0]                          push_count;
  logic [LANES-1:0][LANES-1:0]         position;
  logic [LANES:0]                      push_onehot;
  logic [LANES:0]                      fits_hold;
  logic [LANES:0]                      fits_pop;
  logic [BANKS-1:0][LANES-1:0]         bank_select;
  logic [BANKS-1:0]                    bank_write;
  logic [BANKS-1:0][COUNT_BITS-1:0]    bank_used;
  logic [BANKS-1:0]                    bank_free;
  logic [BANKS-1:0][BANKS-1:0]         bank_offset;
  logic [BANKS-1:0][ENTRY_BITS-1:0]    bank_data;
  logic [1:0]                          tail_bank;
  logic [ROW_BITS-1:0]                 tail_row;
  logic                                pop;
  logic [ENTRY_BITS-1:0]               stored_head;

  function automatic logic [ROW_BITS-1:0] next_row(input logic [ROW_BITS-1:0] row);
    return (row == ROW_BITS'(ROWS - 1)) ? '0 : row + 1'b1;
  endfunction

  // ------------------------------------------------------------ slot placement
  // Slot j of a beat goes to bank write_bank + j, so the banks fill in turn.
  // Slot numbers are kept one-hot and compared with an offset taken from
  // flops, which keeps adders off the path from the lane registers.
  always_comb begin
    logic [LANES:0] running;
    running    = {{LANES{1'b0}}, 1'b1};
    push_count = 3'd0;
    for (int k = 0; k < LANES; k++) begin
      position[k] = running[LANES-1:0];
      running     = slot_valid[k] ? {running[LANES-1:0], 1'b0} : running;
      push_count  = push_count + {2'd0, slot_valid[k]};
    end
    push_onehot = running;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_offset[b] = BANKS'(1) << 2'(2'(b) - write_bank);
      bank_data[b]   = '0;
      for (int k = 0; k < LANES; k++) begin
        bank_select[b][k] = slot_valid[k] & (|(position[k] & bank_offset[b]));
        bank_data[b]      = bank_data[b] | ({ENTRY_BITS{bank_select[b][k]}} & slot_data[k]);
      end
      bank_write[b] = |bank_select[b];
    end
  end

  // ------------------------------------------------------------ tail entry
  assign tail_bank = write_bank - 2'd1;
  assign tail_row  = (write_row[tail_bank] == '0) ? ROW_BITS'(ROWS - 1) : write_row[tail_bank] - 1'b1;

  // An entry that is offered downstream is never changed. With a head
  // register every stored entry is still waiting, otherwise the stored head
  // is on offer and the tail must be a second entry.
  assign tail_open = HEAD_OUTPUT ? (count != '0) : (count >= COUNT_BITS'(2));

  // ------------------------------------------------------------ storage
  // Every bank writes its next free row in every cycle, valid slot or not,
  // so the late slot decode steers only data and never a write enable. The
  // row stays free until the write pointer moves past it.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] distance;
      distance     = 2'(2'(b) - read_bank);
      bank_used[b] = COUNT_BITS'(count[COUNT_BITS-1:2]) + COUNT_BITS'(distance < count[1:0]);
      bank_free[b] = (bank_used[b] != COUNT_BITS'(ROWS));
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (bank_free[b] && write_row[b] == ROW_BITS'(r)) begin
          entry[b][r] <= bank_data[b];
        end else if (tail_merge && tail_bank == 2'(b) && tail_row == ROW_BITS'(r)) begin
          entry[b][r][dtu_pkg::Q_RETIRE_BIT]              <= 1'b1;
          entry[b][r][dtu_pkg::Q_END_TAG_LSB +: TAG_BITS] <= tail_end_tag;
        end
      end
    end
  end

  assign stored_head = entry[read_bank][read_row[read_bank]];

  // ------------------------------------------------------------ head
  if (HEAD_OUTPUT) begin : gen_head
    logic                  held_valid;
    logic [ENTRY_BITS-1:0] held_data;
    logic [ENTRY_BITS-1:0] first_slot;
    logic [ENTRY_BITS-1:0] next_head;
    logic                  head_free;

    // The first slot of a beat is also written to storage, and the read
    // pointer steps over it when it goes straight to the head register.
    always_comb begin
      logic older;
      older      = 1'b0;
      first_slot = '0;
      for (int k = 0; k < LANES; k++) begin
        first_slot = first_slot | ({ENTRY_BITS{slot_valid[k] & ~older}} & slot_data[k]);
        older      = older | slot_valid[k];
      end
    end

    // A tail merge on the last stored entry must follow it into the head.
    always_comb begin
      next_head = stored_head;
      if (tail_merge && count == COUNT_BITS'(1)) begin
        next_head[dtu_pkg::Q_RETIRE_BIT]              = 1'b1;
        next_head[dtu_pkg::Q_END_TAG_LSB +: TAG_BITS] = tail_end_tag;
      end
      if (count == '0) begin
        next_head = first_slot;
      end
    end

    assign head_free = ~held_valid | head_ready;
    assign pop       = head_free & ((count != '0) | (push_count != '0));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid <= 1'b0;
      end else begin
        held_valid <= pop | (held_valid & ~head_ready);
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        held_data <= next_head;
      end
    end

    assign head_valid = held_valid;
    assign head_data  = held_data;
  end else begin : gen_stored
    assign head_valid = (count != '0);
    assign head_data  = stored_head;
    assign pop        = head_valid & head_ready;
  end

  // ------------------------------------------------------------ count
  // The ready of a near slice arrives late, so it only selects between
  // results prepared without it.
  assign count_hold = count + COUNT_BITS'(push_count);
  assign count_pop  = count_hold - 1'b1;
  assign count_next = pop ? count_pop : count_hold;

  always_comb begin
    for (int n = 0; n <= LANES; n++) begin
      fits_hold[n] = (count <= COUNT_BITS'(SPACE_LIMIT - n));
      fits_pop[n]  = (count <= COUNT_BITS'(SPACE_LIMIT + 1 - n));
    end
  end

  assign space = pop ? (|(push_onehot & fits_pop)) : (|(push_onehot & fits_hold));
  assign pending    = head_valid | (count != '0) | (|slot_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 2'd0;
      read_bank  <= 2'd0;
      write_row  <= '0;
      read_row   <= '0;
      count      <= '0;
    end else begin
      write_bank <= write_bank + push_count[1:0];
      read_bank  <= read_bank + {1'b0, pop};
      count      <= count_next;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_write[b]) begin
          write_row[b] <= next_row(write_row[b]);
        end
        if (pop && read_bank == 2'(b)) begin
          read_row[b] <= next_row(read_row[b]);
        end
      end
    end
  end

endmodule
