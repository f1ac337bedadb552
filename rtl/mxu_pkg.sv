package mxu_pkg;

  localparam int N = 8;
  localparam int MAX_M = 128;
  localparam int MAX_K = 256;
  localparam int KB_MAX = 32;
  localparam int VA_W = 48;
  localparam int PA_W = 40;
  localparam int VPN_W = 36;
  localparam int PPN_W = 28;
  localparam int PAGE_BYTES = 4096;
  localparam int BEAT_BITS = 256;
  localparam int BEAT_BYTES = 32;

  // datapath timing
  localparam int KB_SPACING = 2 * N - 1;
  localparam int ARRAY_LATENCY = 2 * N + 1;

endpackage
