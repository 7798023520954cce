// Elbaite-PTM shared constants
package ptm_pkg;

  // stream and timestamp
  localparam int BEATS_PER_SNAPSHOT = 128;
  localparam int BINS_PER_SNAPSHOT = 512;
  localparam int FIRST_READY_TS = 2;

  // lane pipeline
  localparam int LANE_LATENCY = 60;
  localparam int LANE_AXIS_RETURN = 1;
  localparam int LANE_TERMS_DEPTH = 3;
  localparam int LANE_K_RETURN = 2;

  // register map
  localparam logic [31:0] PTM_ID = 32'h5054_4D01;

endpackage
