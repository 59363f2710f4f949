// rslv shared definitions

package rslv_pkg;

  // tile geometry
  localparam int PIXEL_BITS = 10;
  localparam int QUAD_BITS = 8;
  localparam int QUADS = 256;
  localparam int SAMPLES = 4;
  localparam int BANKS = 4;

  // pixel word, RGBA16F with R in the low half word
  localparam int FP16_BITS = 16;
  localparam int PIXEL_WIDTH = 64;
  localparam int SAMPLE_DATA_BITS = SAMPLES * PIXEL_WIDTH;

  // weights are signed Q2.14, so 1.0 is 16'h4000
  localparam int WEIGHT_BITS = 16;
  localparam logic [WEIGHT_BITS-1:0] WEIGHT_ONE = 16'h4000;
  localparam logic [WEIGHT_BITS-1:0] WEIGHT_BOX = 16'h1000;

  // filters
  localparam logic [1:0] FILTER_BOX = 2'd0;
  localparam logic [1:0] FILTER_PROGRAMMED = 2'd1;
  localparam logic [1:0] FILTER_CUSTOM = 2'd2;
  localparam logic [1:0] FILTER_RESERVED = 2'd3;

  // output formats
  localparam logic [1:0] FORMAT_RGBA8 = 2'd0;
  localparam logic [1:0] FORMAT_SRGB8 = 2'd1;
  localparam logic [1:0] FORMAT_RGB10A2 = 2'd2;
  localparam logic [1:0] FORMAT_FP16 = 2'd3;

  // partition pipeline, in cycles after the read-request register
  localparam int READ_LATENCY = 4;
  localparam int LANE_LATENCY = 5;

  // queue depths
  localparam int WRITE_QUEUE_DEPTH = 4;
  localparam int READ_QUEUE_DEPTH = 8;

  // canonical quiet NaN
  localparam logic [FP16_BITS-1:0] FP16_QNAN = 16'h7E00;

endpackage
