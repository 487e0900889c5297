// ============================================================================
// dtu_slice_result.sv  -  coverage results in input order
// ============================================================================
module dtu_slice_result
  import dtu_pkg::*;
#(
  parameter int DEPTH = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      access_valid,
  input  logic                      access_first_half,
  input  logic                      access_second_half,
  input  logic [3:0]                access_pass,
  input  logic [QX_BITS-1:0]        access_qx,
  input  logic [QY_BITS-1:0]        access_qy,
  input  logic [TAG_BITS-1:0]       access_tag,
  input  logic                      access_last,
  input  logic [1:0]                access_lane,
  input  logic                      bin_end_push,
  input  logic [1:0]                bin_end_lane,
  input  logic                      issue_result,
  output logic                      issue_space,
  output logic                      bin_end_space,
  output logic                      cov_valid,
  input  logic                      cov_ready,
  output logic [SLICE_COV_BITS-1:0] cov_data,
  output logic                      occupied
);

  // Pointers carry one bit above the index. Their difference is the fill, and
  // cov_ready only steps the read pointer. DEPTH must be a power of two.
  localparam int INDEX_BITS   = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam int COUNT_BITS   = INDEX_BITS + 2;

  logic [3:0]                first_pass;
  logic                      push;
  logic [SLICE_COV_BITS-1:0] push_data;
  logic [3:0]                merged_pass;

  logic [SLICE_COV_BITS-1:0] store [DEPTH];
  logic [POINTER_BITS-1:0]   read_pointer;
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   fill;
  logic [COUNT_BITS-1:0]     stored;
  logic                      take;
  logic                      store_pop;
  logic [COUNT_BITS-1:0]     reserved;

  // ---------------------------------------------------------------- boundary quad merge
  // The pass mask arrives late from the compare and passes only an OR before
  // the store.
  always_ff @(posedge clk) begin
    if (access_valid && access_first_half) begin
      first_pass <= access_pass;
    end
  end

  assign merged_pass = access_pass | (access_second_half ? first_pass : 4'b0000);

  always_comb begin
    push_data = '0;
    if (bin_end_push) begin
      push_data[C_KIND_BIT]      = 1'b1;
      push_data[C_LANE_LSB +: 2] = bin_end_lane;
    end else begin
      push_data[C_QX_LSB +: QX_BITS]   = access_qx;
      push_data[C_QY_LSB +: QY_BITS]   = access_qy;
      push_data[C_PASS_LSB +: 4]       = merged_pass;
      push_data[C_TAG_LSB +: TAG_BITS] = access_tag;
      push_data[C_LAST_BIT]            = access_last;
      push_data[C_LANE_LSB +: 2]       = access_lane;
    end
  end

  assign push = bin_end_push | (access_valid & !access_first_half);

  // ---------------------------------------------------------------- store
  always_ff @(posedge clk) begin
    if (push) begin
      store[write_pointer[INDEX_BITS-1:0]] <= push_data;
    end
  end

  // ---------------------------------------------------------------- output register
  // The port register loads only from the store head, which leaves cov_ready
  // a single select.
  assign fill      = write_pointer - read_pointer;
  assign stored    = COUNT_BITS'(fill);
  assign take      = cov_ready | !cov_valid;
  assign store_pop = take & (stored != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cov_valid     <= 1'b0;
      read_pointer  <= '0;
      write_pointer <= '0;
    end else begin
      if (take) begin
        cov_valid <= stored != '0;
      end
      if (store_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cov_data <= store[read_pointer[INDEX_BITS-1:0]];
    end
  end

  // ---------------------------------------------------------------- space
  // An access issues only when its result and every result in flight fit.
  assign reserved      = stored + COUNT_BITS'(access_valid & !access_first_half);
  assign issue_space   = !issue_result | (reserved < COUNT_BITS'(DEPTH));
  assign bin_end_space = stored < COUNT_BITS'(DEPTH);
  assign occupied      = cov_valid | (stored != '0);

endmodule
