// ============================================================================
// pmi_pkg.sv             Sizes, formats and shared types
// ============================================================================

package pmi_pkg;

  // Sizing
  parameter int LANES         = 1;
  parameter int HYPOTHESES    = 96;
  parameter int MAX_ESTIMATES = 137;
  parameter int MAX_SUBBANDS  = 19;

  // Register addresses
  parameter logic [7:0] ADDR_CONTROL = 8'h00;
  parameter logic [7:0] ADDR_SUBBAND = 8'h01;
  parameter logic [7:0] ADDR_NOISE   = 8'h02;
  parameter logic [7:0] ADDR_COMMIT  = 8'h03;
  parameter logic [7:0] ADDR_MASK0   = 8'h04;
  parameter logic [7:0] ADDR_MASK1   = 8'h05;
  parameter logic [7:0] ADDR_MASK2   = 8'h06;
  parameter logic [7:0] ADDR_STATUS  = 8'h08;
  parameter logic [7:0] ADDR_STATUS1 = 8'h09;
  parameter logic [7:0] ADDR_ID      = 8'h0F;
  parameter logic [31:0] ID_VALUE    = 32'h504D_0001;

  // Covariance: 4 real diagonal entries, 6 complex entries above it
  // in the order 01, 02, 03, 12, 13, 23
  typedef struct packed {
    logic signed [3:0][23:0] diag;
    logic signed [5:0][23:0] off_re;
    logic signed [5:0][23:0] off_im;
  } cov_t;

  // Configuration snapshot carried by each report
  typedef struct packed {
    logic [1:0]  carrier;
    logic [1:0]  subband_size;
    logic [4:0]  subband_first;
    logic [23:0] noise;
    logic [95:0] mask;
  } config_t;

  // Status counters sent to the ring domain
  typedef struct packed {
    logic [15:0] dropped;
    logic [15:0] reports;
    logic [15:0] truncated;
  } status_t;

  // Report record handed from the search to the selector
  typedef struct packed {
    logic [95:0] mask;
    logic [1:0]  carrier;
    logic        truncated;
    logic [4:0]  subbands;
  } record_t;

endpackage
