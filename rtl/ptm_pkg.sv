// Elbaite-PTM shared constants
package ptm_pkg;

  // lane pipeline, from a lane's first input register to its mom_done
  localparam int LANE_LATENCY = 104;
  localparam int LANE_K_RETURN = 2;

  // register map
  localparam logic [31:0] PTM_ID = 32'h5054_4D01;

endpackage
