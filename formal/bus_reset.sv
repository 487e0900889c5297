// ============================================================================
// bus_reset.sv  -  AHB slave response around hresetn
// ============================================================================
module bus_reset
  import dtu_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,

  input  logic        other_hsel,
  input  logic [11:0] other_haddr,
  input  logic [1:0]  other_htrans,
  input  logic        other_hwrite,
  input  logic [2:0]  other_hsize,
  input  logic        other_hready,
  input  logic [31:0] other_hwdata,

  input  logic        core_in_reset,
  input  logic        transfer_busy,
  input  logic        apply_pending,
  input  logic        pm_flag_sync,
  input  logic [9:0]  status_reading_code,
  input  logic        status_reading_valid,
  input  logic [7:0]  status_reading_count,
  input  logic [15:0] status_bins,
  input  logic [31:0] status_quads,
  input  logic [31:0] status_accesses,
  input  logic [31:0] status_reads,
  input  logic [15:0] status_errors
);

  localparam int ORIGINS = ORIGIN_BITS * REGIONS;

  // ---------------------------------------------------------------- two slaves
  // Both slaves see the same bus while hresetn is high. At an edge where it is
  // low, the second one sees any other bus values, which covers whatever HREADY
  // the unbounded path from hresetn gives the master at the asserting edge.
  logic               second_hsel;
  logic [11:0]        second_haddr;
  logic [1:0]         second_htrans;
  logic               second_hwrite;
  logic [2:0]         second_hsize;
  logic               second_hready;
  logic [31:0]        second_hwdata;

  assign second_hsel   = hresetn ? ahb_hsel   : other_hsel;
  assign second_haddr  = hresetn ? ahb_haddr  : other_haddr;
  assign second_htrans = hresetn ? ahb_htrans : other_htrans;
  assign second_hwrite = hresetn ? ahb_hwrite : other_hwrite;
  assign second_hsize  = hresetn ? ahb_hsize  : other_hsize;
  assign second_hready = hresetn ? ahb_hready : other_hready;
  assign second_hwdata = hresetn ? ahb_hwdata : other_hwdata;

  logic                  first_hreadyout;
  logic                  first_hresp;
  logic [31:0]           first_hrdata;
  logic [DEPTH_BITS-1:0] first_clear_depth;
  logic [9:0]            first_pm_threshold;
  logic [2*REGIONS-1:0]  first_region_density;
  logic [ORIGINS-1:0]    first_region_x;
  logic [ORIGINS-1:0]    first_region_y;
  logic                  first_apply_write;

  logic                  second_hreadyout;
  logic                  second_hresp;
  logic [31:0]           second_hrdata;
  logic [DEPTH_BITS-1:0] second_clear_depth;
  logic [9:0]            second_pm_threshold;
  logic [2*REGIONS-1:0]  second_region_density;
  logic [ORIGINS-1:0]    second_region_x;
  logic [ORIGINS-1:0]    second_region_y;
  logic                  second_apply_write;

  dtu_top_ahb first (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hready           (ahb_hready),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hreadyout        (first_hreadyout),
    .ahb_hresp            (first_hresp),
    .ahb_hrdata           (first_hrdata),
    .clear_depth          (first_clear_depth),
    .pm_threshold         (first_pm_threshold),
    .region_density       (first_region_density),
    .region_x             (first_region_x),
    .region_y             (first_region_y),
    .apply_write          (first_apply_write),
    .core_in_reset        (core_in_reset),
    .transfer_busy        (transfer_busy),
    .apply_pending        (apply_pending),
    .pm_flag_sync         (pm_flag_sync),
    .status_reading_code  (status_reading_code),
    .status_reading_valid (status_reading_valid),
    .status_reading_count (status_reading_count),
    .status_bins          (status_bins),
    .status_quads         (status_quads),
    .status_accesses      (status_accesses),
    .status_reads         (status_reads),
    .status_errors        (status_errors)
  );

  dtu_top_ahb second (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .ahb_hsel             (second_hsel),
    .ahb_haddr            (second_haddr),
    .ahb_htrans           (second_htrans),
    .ahb_hwrite           (second_hwrite),
    .ahb_hsize            (second_hsize),
    .ahb_hready           (second_hready),
    .ahb_hwdata           (second_hwdata),
    .ahb_hreadyout        (second_hreadyout),
    .ahb_hresp            (second_hresp),
    .ahb_hrdata           (second_hrdata),
    .clear_depth          (second_clear_depth),
    .pm_threshold         (second_pm_threshold),
    .region_density       (second_region_density),
    .region_x             (second_region_x),
    .region_y             (second_region_y),
    .apply_write          (second_apply_write),
    .core_in_reset        (core_in_reset),
    .transfer_busy        (transfer_busy),
    .apply_pending        (apply_pending),
    .pm_flag_sync         (pm_flag_sync),
    .status_reading_code  (status_reading_code),
    .status_reading_valid (status_reading_valid),
    .status_reading_count (status_reading_count),
    .status_bins          (status_bins),
    .status_quads         (status_quads),
    .status_accesses      (status_accesses),
    .status_reads         (status_reads),
    .status_errors        (status_errors)
  );

  // ---------------------------------------------------------------- history
  logic started     = 1'b0;
  logic reset_seen  = 1'b0;
  logic hresetn_last;

  always_ff @(posedge hclk) begin
    started      <= 1'b1;
    hresetn_last <= hresetn;
    if (!hresetn) begin
      reset_seen <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- ready during reset
  always_comb begin
    if (!hresetn) begin
      assert (first_hreadyout);
    end
  end

  // ---------------------------------------------------------------- release
  // After any edge with hresetn low the slave answers ready and OKAY whatever
  // hresetn does next, so the release, which follows an hclk edge, cannot move
  // ahb_hreadyout through the untimed path.
  always_comb begin
    if (started && !hresetn_last) begin
      assert (first_hreadyout);
      assert (!first_hresp);
      assert (first_hrdata == 32'd0);
      assert (!first_apply_write);
    end
  end

  // ---------------------------------------------------------------- no memory of the reset edges
  // Once a reset edge has passed, the slave never depends on what the bus
  // showed at an edge with hresetn low, HREADY included. The outputs that
  // follow the bus within a cycle are compared only while both buses agree.
  always_comb begin
    if (reset_seen && hresetn) begin
      assert (first_hreadyout == second_hreadyout);
      assert (first_hresp == second_hresp);
      assert (first_hrdata == second_hrdata);
      assert (first_apply_write == second_apply_write);
    end
    if (reset_seen) begin
      assert (first_clear_depth == second_clear_depth);
      assert (first_pm_threshold == second_pm_threshold);
      assert (first_region_density == second_region_density);
      assert (first_region_x == second_region_x);
      assert (first_region_y == second_region_y);
    end
  end

  // ---------------------------------------------------------------- reach
  // hresetn falls in the first cycle of an ERROR response, the one case in
  // which the path to ahb_hreadyout is sensitized, and the bus works again
  // after the release.
  always_comb begin
    cover (started && !hresetn && hresetn_last && first.error_first);
    cover (reset_seen && hresetn && first_hresp && !first_hreadyout);
  end

endmodule
