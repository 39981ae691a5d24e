package pmc_pkg;

  // Sizing
  localparam int LANES = 8;
  localparam int DOMAINS = 8;
  localparam int SLOTS = 64 / LANES;
  localparam int DOMAINS_PER_LANE = DOMAINS / LANES;

  // Ring
  localparam logic [3:0] NODE_ID = 4'd3;

  // Running averages
  localparam int KMAX = 15;
  localparam int DOMAIN_AVG_W = 28 + KMAX;
  localparam int PKG_AVG_W = 32 + KMAX;

  // Memories: 0-7 weights, 8-15 telemetry, 16-17 V-F tables A and B
  localparam int MEMORIES = 18;

endpackage
