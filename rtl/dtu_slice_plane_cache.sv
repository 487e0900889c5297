// ============================================================================
// dtu_slice_plane_cache.sv  -  resident plane window and tag lookup
// ============================================================================
module dtu_slice_plane_cache
  import dtu_pkg::*;
#(
  parameter int ENTRIES = PLANE_CACHE_ENTRIES
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     plane_valid,
  input  logic [TAG_BITS-1:0]      plane_tag,
  input  logic [PLANE_WRITE_BIT:0] plane_data,
  output logic [TAG_BITS-1:0]      plane_retired,
  input  logic                     retire_valid,
  input  logic [TAG_BITS-1:0]      retire_tag,
  input  logic [TAG_BITS-1:0]      first_tag,
  input  logic [TAG_BITS-1:0]      second_tag,
  input  logic [TAG_BITS-1:0]      end_tag,
  output logic                     first_resident,
  output logic                     second_resident,
  output logic                     end_resident,
  input  logic [TAG_BITS-1:0]      read_tag,
  output logic [PLANE_C_BITS-1:0]  read_c,
  output logic [PLANE_AB_BITS-1:0] read_a,
  output logic [PLANE_AB_BITS-1:0] read_b,
  output logic [2:0]               read_function,
  output logic                     read_write,
  output logic                     arriving
);

  localparam int STORED_BITS = PLANE_WRITE_BIT + 1;
  localparam int INDEX_BITS  = $clog2(ENTRIES);

  logic                   arrival_valid;
  logic [TAG_BITS-1:0]    arrival_tag;
  logic [STORED_BITS-1:0] arrival_data;

  logic [STORED_BITS-1:0] entry_data  [ENTRIES];
  logic [TAG_BITS-1:0]    entry_tag   [ENTRIES];
  logic [ENTRIES-1:0]     entry_valid;
  logic [INDEX_BITS-1:0]  write_index;
  logic [TAG_BITS-1:0]    newest;
  logic [TAG_BITS-1:0]    retired;
  logic [STORED_BITS-1:0] read_word;

  // ---------------------------------------------------------------- port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= plane_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_tag  <= plane_tag;
    arrival_data <= plane_data;
  end

  // ---------------------------------------------------------------- entries
  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      entry_data[write_index] <= arrival_data;
      entry_tag[write_index]  <= arrival_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_index <= '0;
      newest      <= '1;
      retired     <= '1;
    end else begin
      if (arrival_valid) begin
        entry_valid[write_index] <= 1'b1;
        write_index              <= (write_index == INDEX_BITS'(ENTRIES - 1)) ? '0 : write_index + 1'b1;
        newest                   <= arrival_tag;
      end
      if (retire_valid) begin
        retired <= retire_tag;
      end
    end
  end

  assign plane_retired = retired;
  assign arriving      = arrival_valid;

  // ---------------------------------------------------------------- window
  function automatic logic in_window(input logic [TAG_BITS-1:0] tag,
                                     input logic [TAG_BITS-1:0] oldest,
                                     input logic [TAG_BITS-1:0] youngest);
    logic [TAG_BITS-1:0] offset;
    logic [TAG_BITS-1:0] span;
    offset = tag - oldest;
    span   = youngest - oldest;
    return (offset != '0) && (offset <= span);
  endfunction

  assign first_resident  = in_window(first_tag, retired, newest);
  assign second_resident = in_window(second_tag, retired, newest);
  assign end_resident    = in_window(end_tag, retired, newest);

  // ---------------------------------------------------------------- lookup
  // Entries hold the last arrivals with consecutive tags, and at most one matches.
  always_comb begin
    read_word = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (entry_valid[k] && (entry_tag[k] == read_tag)) begin
        read_word = read_word | entry_data[k];
      end
    end
  end

  assign read_c        = read_word[PLANE_C_LSB +: PLANE_C_BITS];
  assign read_a        = read_word[PLANE_A_LSB +: PLANE_AB_BITS];
  assign read_b        = read_word[PLANE_B_LSB +: PLANE_AB_BITS];
  assign read_function = read_word[PLANE_FUNC_LSB +: 3];
  assign read_write    = read_word[PLANE_WRITE_BIT];

endmodule
