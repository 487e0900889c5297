// ============================================================================
// dtu_top_stage.sv  -  two-entry register stage, registered ready
// ============================================================================
module dtu_top_stage #(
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

  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             pop;

  // The upstream ready comes from a flop, so a long route may feed this stage.
  assign in_ready  = ~spare_valid;
  assign out_valid = head_valid;
  assign out_data  = head_data;
  assign push      = in_valid & ~spare_valid;
  assign pop       = head_valid & out_ready;

  // ------------------------------------------------------------ occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= spare_valid | push | (head_valid & ~pop);
      spare_valid <= (spare_valid & ~pop) | (push & head_valid & ~pop);
    end
  end

  // ------------------------------------------------------------ data
  always_ff @(posedge clk) begin
    if (pop && spare_valid) begin
      head_data <= spare_data;
    end else if (push && (pop || !head_valid)) begin
      head_data <= in_data;
    end
    if (push && head_valid && !pop) begin
      spare_data <= in_data;
    end
  end

endmodule
