// ============================================================================
// dtu_top_egress.sv  -  two-entry output queue, pointer-selected output
// ============================================================================
module dtu_top_egress #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0][WIDTH-1:0] entry_data;
  logic                  write_pointer;
  logic                  read_pointer;
  logic                  occupied;
  logic                  full;
  logic                  push;
  logic                  pop;

  assign in_ready  = ~full;
  assign out_valid = occupied;
  assign out_data  = entry_data[read_pointer];
  assign push      = in_valid & ~full;
  assign pop       = occupied & out_ready;

  // ------------------------------------------------------------ pointers and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      occupied      <= 1'b0;
      full          <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      occupied      <= full | push | (occupied & ~pop);
      full          <= (full & ~pop) | (push & occupied & ~pop);
    end
  end

  // ------------------------------------------------------------ entries
  // The entries load on push alone, so out_ready reaches no data register.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (push && write_pointer == 1'(i)) begin
        entry_data[i] <= in_data;
      end
    end
  end

endmodule
