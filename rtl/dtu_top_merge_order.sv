// ============================================================================
// dtu_top_merge_order.sv  -  slice order of one coverage lane
// ============================================================================
module dtu_top_merge_order #(
  parameter int DEPTH = 32
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic       push_all,
  input  logic [1:0] push_slice,
  input  logic       pop,
  output logic       head_valid,
  output logic       head_all,
  output logic [1:0] head_slice,
  output logic       space
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = POINTER_BITS + 1;

  // Room for the route register, the lane register and two more beats.
  localparam int SPACE_LIMIT = DEPTH - 4;

  logic [2:0]              entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [2:0]              held;
  logic                    load;

  // The head sits in its own register, so the lane selection starts from a
  // flop. A push into an empty queue is also written to storage, and the
  // read pointer steps over it.
  assign load       = (~head_valid | pop) & ((count != '0) | push);
  assign head_all   = held[2];
  assign head_slice = held[1:0];
  assign space      = (count + COUNT_BITS'(head_valid) <= COUNT_BITS'(SPACE_LIMIT));

  // ------------------------------------------------------------ storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {push_all, push_slice};
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      held <= (count == '0) ? {push_all, push_slice} : entry[read_pointer];
    end
  end

  // ------------------------------------------------------------ pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      head_valid    <= load | (head_valid & ~pop);
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer  <= read_pointer + POINTER_BITS'(load);
      count         <= count + COUNT_BITS'(push) - COUNT_BITS'(load);
    end
  end

endmodule
