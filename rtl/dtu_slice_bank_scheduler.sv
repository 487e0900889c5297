// ============================================================================
// dtu_slice_bank_scheduler.sv  -  bank access, write buffers and forwarding
// ============================================================================
module dtu_slice_bank_scheduler
  import dtu_pkg::*;
#(
  parameter int BUFFER_DEPTH = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      issue,
  input  logic                      issue_read,
  input  logic                      issue_bank,
  input  logic [WORD_BITS-1:0]      issue_word,
  input  logic                      issue_may_push,
  output logic                      issue_space,
  input  logic                      stage_valid,
  input  logic                      stage_bank,
  input  logic                      stage_may_push,
  input  logic                      result_push,
  input  logic                      result_forward,
  input  logic                      result_bank,
  input  logic [WORD_BITS-1:0]      result_word,
  input  logic [QUAD_WORD_BITS-1:0] result_data,
  input  logic                      resolve_read,
  input  logic                      resolve_bank,
  input  logic [WORD_BITS-1:0]      resolve_word,
  output logic [1:0]                bank_enable,
  output logic [1:0]                bank_write,
  output logic [WORD_BITS-1:0]      bank_address    [2],
  output logic [QUAD_WORD_BITS-1:0] bank_write_data [2],
  output logic                      forward_valid,
  output logic [QUAD_WORD_BITS-1:0] forward_data,
  output logic                      buffers_empty
);

  localparam int COUNT_BITS = $clog2(BUFFER_DEPTH + 1);

  logic [1:0]                buffer_push;
  logic [1:0]                buffer_drain;
  logic [1:0]                head_valid;
  logic [WORD_BITS-1:0]      head_word   [2];
  logic [QUAD_WORD_BITS-1:0] head_data   [2];
  logic [1:0]                lookup_hit;
  logic [QUAD_WORD_BITS-1:0] lookup_data [2];
  logic [COUNT_BITS-1:0]     count       [2];
  logic [1:0]                stage_write;
  logic [1:0]                space;
  logic [1:0]                read;
  logic [1:0]                resolve;

  // ---------------------------------------------------------------- write buffers
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign buffer_push[b] = result_push & (result_bank == b[0]);

    dtu_slice_write_buffer #(
      .DEPTH (BUFFER_DEPTH)
    ) u_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .push        (buffer_push[b]),
      .push_word   (result_word),
      .push_data   (result_data),
      .drain       (buffer_drain[b]),
      .head_valid  (head_valid[b]),
      .head_word   (head_word[b]),
      .head_data   (head_data[b]),
      .lookup_word (issue_word),
      .lookup_hit  (lookup_hit[b]),
      .lookup_data (lookup_data[b]),
      .count       (count[b])
    );

    // Space is reserved at issue for the writes of every access still in flight.
    assign stage_write[b]  = stage_valid & stage_may_push & (stage_bank == b[0]);
    assign space[b]        = (count[b] + COUNT_BITS'(stage_write[b]) + COUNT_BITS'(buffer_push[b])) < COUNT_BITS'(BUFFER_DEPTH);

    // ---------------------------------------------------------------- bank port
    // Reads go first. A write waits for a cycle in which its bank has no read.
    assign read[b]         = issue & issue_read & (issue_bank == b[0]);
    assign resolve[b]      = resolve_read & (resolve_bank == b[0]);
    assign buffer_drain[b] = head_valid[b] & !read[b] & !resolve[b];

    assign bank_enable[b]     = read[b] | resolve[b] | buffer_drain[b];
    assign bank_write[b]      = buffer_drain[b];
    assign bank_address[b]    = read[b] ? issue_word : (resolve[b] ? resolve_word : head_word[b]);
    assign bank_write_data[b] = head_data[b];
  end

  assign issue_space   = !issue_may_push | space[issue_bank];
  assign buffers_empty = !(|head_valid);

  // ---------------------------------------------------------------- forwarding at issue
  // The newest completed result comes first, then the buffer of the bank. The
  // access just ahead is taken later from the compare stage.
  logic result_hit;

  assign result_hit = result_forward & (result_bank == issue_bank) & (result_word == issue_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else if (issue) begin
      forward_valid <= result_hit | lookup_hit[issue_bank];
    end
  end

  always_ff @(posedge clk) begin
    forward_data <= result_hit ? result_data : lookup_data[issue_bank];
  end

endmodule
