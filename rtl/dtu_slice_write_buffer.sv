// ============================================================================
// dtu_slice_write_buffer.sv  -  pending writes of one bank
// ============================================================================
module dtu_slice_write_buffer
  import dtu_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      push,
  input  logic [WORD_BITS-1:0]      push_word,
  input  logic [QUAD_WORD_BITS-1:0] push_data,
  input  logic                      drain,
  output logic                      head_valid,
  output logic [WORD_BITS-1:0]      head_word,
  output logic [QUAD_WORD_BITS-1:0] head_data,
  input  logic [WORD_BITS-1:0]      lookup_word,
  output logic                      lookup_hit,
  output logic [QUAD_WORD_BITS-1:0] lookup_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]          entry_valid;
  logic [WORD_BITS-1:0]      entry_word [DEPTH];
  logic [QUAD_WORD_BITS-1:0] entry_data [DEPTH];
  logic [POINTER_BITS-1:0]   head;
  logic [POINTER_BITS-1:0]   tail;

  logic [DEPTH-1:0]          push_match;
  logic                      coalesce;
  logic                      allocate;

  // ---------------------------------------------------------------- coalescing
  // A write to a word that is already waiting replaces that entry, and each
  // word has at most one entry. The head is skipped when it drains in this
  // cycle.
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      push_match[k] = entry_valid[k]
                    & (entry_word[k] == push_word)
                    & !(drain & (head == POINTER_BITS'(k)));
    end
  end

  assign coalesce = push & (|push_match);
  assign allocate = push & !(|push_match);

  // ---------------------------------------------------------------- entries
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if ((coalesce && push_match[k]) || (allocate && (tail == POINTER_BITS'(k)))) begin
        entry_word[k] <= push_word;
        entry_data[k] <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head        <= '0;
      tail        <= '0;
      count       <= '0;
    end else begin
      if (drain) begin
        entry_valid[head] <= 1'b0;
        head              <= (head == POINTER_BITS'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      if (allocate) begin
        entry_valid[tail] <= 1'b1;
        tail              <= (tail == POINTER_BITS'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      count <= count + COUNT_BITS'(allocate) - COUNT_BITS'(drain);
    end
  end

  // ---------------------------------------------------------------- head
  assign head_valid = count != '0;
  assign head_word  = entry_word[head];
  assign head_data  = entry_data[head];

  // ---------------------------------------------------------------- forwarding lookup
  always_comb begin
    lookup_hit  = 1'b0;
    lookup_data = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (entry_valid[k] && (entry_word[k] == lookup_word)) begin
        lookup_hit  = 1'b1;
        lookup_data = lookup_data | entry_data[k];
      end
    end
  end

endmodule
