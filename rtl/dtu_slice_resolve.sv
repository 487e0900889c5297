// ============================================================================
// dtu_slice_resolve.sv  -  bin end, resolve reader and fast clear
// ============================================================================
module dtu_slice_resolve
  import dtu_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      bin_end_waiting,
  input  logic                      hold,
  input  logic                      pipeline_drained,
  input  logic                      result_space,
  output logic                      bin_end_push,
  output logic                      bin_end_release,
  output logic                      fast_clear,
  output logic                      active,
  output logic                      read,
  output logic                      read_bank,
  output logic [WORD_BITS-1:0]      read_word,
  output logic [WORD_BITS:0]        clear_index,
  input  logic                      cleared,
  input  logic [QUAD_WORD_BITS-1:0] bank0_data,
  input  logic [QUAD_WORD_BITS-1:0] bank1_data,
  input  logic [DEPTH_BITS-1:0]     clear_depth,
  input  logic [1:0]                slice_id,
  output logic                      rsv_valid,
  input  logic                      rsv_ready,
  output logic [QUAD_WORD_BITS-1:0] rsv_data,
  output logic                      rsv_last,
  output logic                      started,
  output logic                      occupied
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS   = $clog2(DEPTH + 2);
  localparam int INDEX_BITS   = $clog2(SLICE_QUADS);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    CLEAR,
    RELEASE
  } state_t;

  state_t                    state;
  logic [INDEX_BITS-1:0]     index;
  logic [QX_BITS-1:0]        qx;
  logic [QY_BITS-1:0]        qy;
  logic                      final_index;

  logic                      capture_valid;
  logic                      capture_bank;
  logic                      capture_cleared;
  logic                      capture_last;
  logic [QUAD_WORD_BITS:0]   capture_data;

  logic [QUAD_WORD_BITS:0]   store [DEPTH];
  logic [POINTER_BITS-1:0]   read_pointer;
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [COUNT_BITS-1:0]     stored;
  logic                      load;
  logic                      store_pop;
  logic [COUNT_BITS-1:0]     reserved;

  // ---------------------------------------------------------------- sequence
  assign bin_end_push    = (state == IDLE) & bin_end_waiting & pipeline_drained & result_space & ~hold;
  assign bin_end_release = state == RELEASE;
  assign fast_clear      = state == CLEAR;
  assign active          = state == READ;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (bin_end_push) begin
            state <= READ;
            index <= '0;
          end
        end
        READ: begin
          if (read) begin
            index <= index + 1'b1;
            if (final_index) begin
              state <= CLEAR;
            end
          end
        end
        CLEAR: begin
          state <= RELEASE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The top counts resolves by this toggle, which a stopped clock cannot
  // repeat as a pulse would.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (bin_end_push) begin
      started <= ~started;
    end
  end

  // ---------------------------------------------------------------- slice raster order
  // Row qy holds this slice's quads at qx = 4k + {s1^qy[0], s0^qy[1]}.
  assign qy          = index[INDEX_BITS-1 -: QY_BITS];
  assign qx          = {index[3:0], slice_id[1] ^ qy[0], slice_id[0] ^ qy[1]};
  assign read_bank   = bank_of(qx, qy);
  assign read_word   = word_of(qx, qy);
  assign clear_index = {read_bank, read_word};
  assign final_index = &index;

  // Every word is read, cleared or not, and the read never waits for the clear bit.
  assign reserved = stored + COUNT_BITS'(capture_valid);
  assign read     = active & (reserved < COUNT_BITS'(DEPTH));

  // ---------------------------------------------------------------- capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      capture_bank    <= read_bank;
      capture_cleared <= cleared;
      capture_last    <= final_index;
    end
  end

  always_comb begin
    if (capture_cleared) begin
      capture_data = {capture_last, {4{clear_depth}}};
    end else if (capture_bank) begin
      capture_data = {capture_last, bank1_data};
    end else begin
      capture_data = {capture_last, bank0_data};
    end
  end

  // ---------------------------------------------------------------- store
  always_ff @(posedge clk) begin
    if (capture_valid) begin
      store[write_pointer] <= capture_data;
    end
  end

  // ---------------------------------------------------------------- output register
  // The output register loads only while empty. rsv_ready then reaches one
  // flop, and the port gives at most a word every second cycle, twice the rate
  // that the raster order asks of one slice.
  assign load      = !rsv_valid & (stored != '0);
  assign store_pop = load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsv_valid     <= 1'b0;
      read_pointer  <= '0;
      write_pointer <= '0;
      stored        <= '0;
    end else begin
      rsv_valid <= rsv_valid ? !rsv_ready : load;
      if (store_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (capture_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      stored <= stored + COUNT_BITS'(capture_valid) - COUNT_BITS'(store_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {rsv_last, rsv_data} <= store[read_pointer];
    end
  end

  assign occupied = (state != IDLE) | capture_valid | rsv_valid | (stored != '0);

endmodule
