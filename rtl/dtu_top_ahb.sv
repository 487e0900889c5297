// ============================================================================
// dtu_top_ahb.sv  -  AHB-Lite slave and register file
// ============================================================================
module dtu_top_ahb
  import dtu_pkg::*;
(
  input  logic                          hclk,
  input  logic                          hresetn,

  input  logic                          ahb_hsel,
  input  logic [11:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic                          ahb_hready,
  input  logic [31:0]                   ahb_hwdata,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp,
  output logic [31:0]                   ahb_hrdata,

  output logic [DEPTH_BITS-1:0]         clear_depth,
  output logic [9:0]                    pm_threshold,
  output logic [2*REGIONS-1:0]          region_density,
  output logic [ORIGIN_BITS*REGIONS-1:0] region_x,
  output logic [ORIGIN_BITS*REGIONS-1:0] region_y,
  output logic                          apply_write,

  input  logic                          core_in_reset,
  input  logic                          transfer_busy,
  input  logic                          apply_pending,
  input  logic                          pm_flag_sync,
  input  logic [9:0]                    status_reading_code,
  input  logic                          status_reading_valid,
  input  logic [7:0]                    status_reading_count,
  input  logic [15:0]                   status_bins,
  input  logic [31:0]                   status_quads,
  input  logic [31:0]                   status_accesses,
  input  logic [31:0]                   status_reads,
  input  logic [15:0]                   status_errors
);

  // ---------------------------------------------------------------- register map (word index)
  localparam logic [4:0]  INDEX_ID             = 5'd0;
  localparam logic [4:0]  INDEX_CONTROL        = 5'd1;
  localparam logic [4:0]  INDEX_STATUS         = 5'd2;
  localparam logic [4:0]  INDEX_CLEAR_DEPTH    = 5'd3;
  localparam logic [4:0]  INDEX_PM_THRESHOLD   = 5'd4;
  localparam logic [4:0]  INDEX_REGION_DENSITY = 5'd5;
  localparam logic [4:0]  INDEX_ORIGIN_FIRST   = 5'd8;
  localparam logic [4:0]  INDEX_SENSOR         = 5'd16;
  localparam logic [4:0]  INDEX_BINS           = 5'd17;
  localparam logic [4:0]  INDEX_QUADS          = 5'd18;
  localparam logic [4:0]  INDEX_ACCESSES       = 5'd19;
  localparam logic [4:0]  INDEX_READS          = 5'd20;
  localparam logic [4:0]  INDEX_ERRORS         = 5'd21;

  localparam logic [31:0] ID_VALUE             = 32'h4454_0100;

  logic        address_valid;
  logic [4:0]  address_index;
  logic [1:0]  address_byte;
  logic        address_upper;
  logic [4:0]  address_page;
  logic        address_mapped;
  logic [3:0]  address_lanes;

  logic        data_read;
  logic        data_write;
  logic [4:0]  data_index;
  logic [3:0]  data_lanes;
  logic [2:0]  data_region;
  logic        error_first;
  logic        error_second;

  logic [31:0] region_origin [REGIONS];
  logic [31:0] read_value;

  // ---------------------------------------------------------------- address phase
  assign address_valid = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign address_index = ahb_haddr[6:2];
  assign address_byte  = ahb_haddr[1:0];
  assign address_upper = ahb_haddr[1];
  assign address_page  = ahb_haddr[11:7];

  // Offsets 0x018 and 0x01C are left unmapped.
  assign address_mapped = (address_page == 5'd0) & (address_index <= INDEX_ERRORS) & (address_index[4:1] != 4'b0011);

  // Sizes above a word are taken as a word, since the bus is 32 bits wide.
  always_comb begin
    case (ahb_hsize)
      3'd0:    address_lanes = 4'b0001 << address_byte;
      3'd1:    address_lanes = address_upper ? 4'b1100 : 4'b0011;
      default: address_lanes = 4'b1111;
    endcase
  end

  // ---------------------------------------------------------------- data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_read    <= 1'b0;
      data_write   <= 1'b0;
      error_first  <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_read    <= address_valid & address_mapped & !ahb_hwrite;
      data_write   <= address_valid & address_mapped & ahb_hwrite;
      error_first  <= address_valid & !address_mapped;
      error_second <= error_first;
    end
  end

  always_ff @(posedge hclk) begin
    if (address_valid) begin
      data_index <= address_index;
      data_lanes <= address_lanes;
    end
  end

  // ---------------------------------------------------------------- response
  // HREADYOUT comes straight from the reset pin as well, because the flops clear
  // only on an hclk edge.
  assign ahb_hreadyout = !hresetn | !error_first;
  // The response flops clear only at the first hclk edge in reset, so hresetn
  // forces OKAY at once, as it forces ready (bench case bus_reset).
  assign ahb_hresp     = hresetn & (error_first | error_second);

  // ---------------------------------------------------------------- register writes
  function automatic logic [31:0] merge_lanes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  lanes
  );
    logic [31:0] merged;
    for (int lane = 0; lane < 4; lane++) begin
      merged[8*lane +: 8] = lanes[lane] ? new_value[8*lane +: 8] : old_value[8*lane +: 8];
    end
    return merged;
  endfunction

  logic [31:0] clear_depth_next;
  logic [9:0]  pm_threshold_next;
  logic [15:0] region_density_next;

  assign clear_depth_next          = merge_lanes(clear_depth, ahb_hwdata, data_lanes);
  assign pm_threshold_next[7:0]    = data_lanes[0] ? ahb_hwdata[7:0] : pm_threshold[7:0];
  assign pm_threshold_next[9:8]    = data_lanes[1] ? ahb_hwdata[9:8] : pm_threshold[9:8];
  assign region_density_next[7:0]  = data_lanes[0] ? ahb_hwdata[7:0] : region_density[7:0];
  assign region_density_next[15:8] = data_lanes[1] ? ahb_hwdata[15:8] : region_density[15:8];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      clear_depth    <= 32'hFFFF_FFFF;
      pm_threshold   <= 10'h3FF;
      region_density <= '0;
    end else if (data_write) begin
      if (data_index == INDEX_CLEAR_DEPTH) begin
        clear_depth <= clear_depth_next;
      end
      if (data_index == INDEX_PM_THRESHOLD) begin
        pm_threshold <= pm_threshold_next;
      end
      if (data_index == INDEX_REGION_DENSITY) begin
        region_density <= region_density_next;
      end
    end
  end

  for (genvar region = 0; region < REGIONS; region++) begin : g_origin
    always_ff @(posedge hclk) begin
      if (!hresetn) begin
        region_origin[region] <= '0;
      end else if (data_write && data_index == INDEX_ORIGIN_FIRST + 5'(region)) begin
        region_origin[region] <= merge_lanes(region_origin[region], ahb_hwdata, data_lanes);
      end
    end

    assign region_x[ORIGIN_BITS*region +: ORIGIN_BITS] = region_origin[region][15:0];
    assign region_y[ORIGIN_BITS*region +: ORIGIN_BITS] = region_origin[region][31:16];
  end

  assign apply_write = data_write & (data_index == INDEX_CONTROL) & data_lanes[0] & ahb_hwdata[0];

  // ---------------------------------------------------------------- read data
  assign data_region = data_index[2:0];

  always_comb begin
    read_value = '0;
    case (data_index)
      INDEX_ID: begin
        read_value = ID_VALUE;
      end
      INDEX_STATUS: begin
        read_value = {28'd0, pm_flag_sync, apply_pending, transfer_busy, core_in_reset};
      end
      INDEX_CLEAR_DEPTH: begin
        read_value = clear_depth;
      end
      INDEX_PM_THRESHOLD: begin
        read_value = {22'd0, pm_threshold};
      end
      INDEX_REGION_DENSITY: begin
        read_value = {16'd0, region_density};
      end
      5'd8, 5'd9, 5'd10, 5'd11, 5'd12, 5'd13, 5'd14, 5'd15: begin
        read_value = region_origin[data_region];
      end
      INDEX_SENSOR: begin
        read_value = {status_reading_count, 7'd0, status_reading_valid, 6'd0, status_reading_code};
      end
      INDEX_BINS: begin
        read_value = {16'd0, status_bins};
      end
      INDEX_QUADS: begin
        read_value = status_quads;
      end
      INDEX_ACCESSES: begin
        read_value = status_accesses;
      end
      INDEX_READS: begin
        read_value = status_reads;
      end
      INDEX_ERRORS: begin
        read_value = {16'd0, status_errors};
      end
      default: begin
        read_value = '0;
      end
    endcase

    // Counters read 0 while the core is held in reset.
    if (data_index >= INDEX_SENSOR && core_in_reset) begin
      read_value = '0;
    end
  end

  assign ahb_hrdata = data_read ? read_value : 32'd0;

endmodule
