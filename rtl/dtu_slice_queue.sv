// ============================================================================
// dtu_slice_queue.sv  -  slice input queue with end event merging
// ============================================================================
module dtu_slice_queue
  import dtu_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       quad_valid,
  output logic                       quad_ready,
  input  logic [SLICE_QUAD_BITS-1:0] quad_data,
  output logic                       head_valid,
  output logic [SLICE_QUAD_BITS-1:0] head_data,
  input  logic                       head_pop,
  output logic                       occupied
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 2);

  logic                       port_valid;
  logic [SLICE_QUAD_BITS-1:0] port_data;

  logic [SLICE_QUAD_BITS-1:0] entries [DEPTH];
  logic [POINTER_BITS-1:0]    read_pointer;
  logic [POINTER_BITS-1:0]    write_pointer;
  logic [POINTER_BITS-1:0]    tail_pointer;
  logic [COUNT_BITS-1:0]      count;
  logic [COUNT_BITS-1:0]      held;
  logic                       tail_bin_end;
  logic                       tail_retire;
  logic [TAG_BITS-1:0]        tail_end_tag;

  logic                       stored;
  logic                       port_event;
  logic [TAG_BITS-1:0]        port_end_tag;
  logic                       merge;
  logic                       bypass;
  logic                       push;
  logic                       store_pop;

  // ---------------------------------------------------------------- port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= quad_valid & quad_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= quad_data;
  end

  // ---------------------------------------------------------------- head
  // With the queue empty, the port register serves as the head and an idle
  // slice loses no cycle.
  assign stored     = count != '0;
  assign head_valid = stored | port_valid;
  assign head_data  = stored ? entries[read_pointer] : port_data;
  assign bypass     = !stored & head_pop;
  assign store_pop  = stored & head_pop;

  // ---------------------------------------------------------------- merge decision
  // An end event rides on the newest waiting entry. The head is never a
  // target, because it may leave in this cycle, and an entry that retires
  // already takes only the same end tag again, so that no entry waits for the
  // planes of two primitives.
  assign port_event   = port_data[Q_KIND_LSB +: 2] == KIND_PRIM_END;
  assign port_end_tag = port_data[Q_END_TAG_LSB +: TAG_BITS];

  assign merge = port_valid
               & port_event
               & (count >= COUNT_BITS'(2))
               & !tail_bin_end
               & (!tail_retire | (tail_end_tag == port_end_tag));
  assign push  = port_valid & !merge & !bypass;

  // ---------------------------------------------------------------- storage
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= port_data;
    end
    if (merge) begin
      entries[tail_pointer][Q_RETIRE_BIT]              <= 1'b1;
      entries[tail_pointer][Q_END_TAG_LSB +: TAG_BITS] <= port_end_tag;
    end
  end

  // ---------------------------------------------------------------- pointers and tail copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      tail_pointer  <= '0;
      count         <= '0;
      tail_bin_end  <= 1'b0;
      tail_retire   <= 1'b0;
      tail_end_tag  <= '0;
    end else begin
      if (store_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        tail_pointer  <= write_pointer;
        tail_bin_end  <= port_data[Q_KIND_LSB +: 2] == KIND_BIN_END;
        tail_retire   <= port_data[Q_RETIRE_BIT] | port_event;
        tail_end_tag  <= port_end_tag;
      end
      if (merge) begin
        tail_retire  <= 1'b1;
        tail_end_tag <= port_end_tag;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(store_pop);
    end
  end

  // ---------------------------------------------------------------- ready
  // The port register must always find room in the queue. Pops are left out
  // and both outcomes of the port handshake are prepared, which keeps
  // quad_valid two gates from the ready register.
  assign held = count + COUNT_BITS'(port_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_ready <= 1'b0;
    end else if (quad_valid & quad_ready) begin
      quad_ready <= (held + 1'b1) < COUNT_BITS'(DEPTH);
    end else begin
      quad_ready <= held < COUNT_BITS'(DEPTH);
    end
  end

  assign occupied = head_valid;

endmodule
