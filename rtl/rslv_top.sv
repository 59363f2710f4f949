// Multisample resolve unit

module rslv_top (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         por_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // sample write stream, north
  input  logic         sw_valid,
  output logic         sw_ready,
  input  logic [255:0] sw_data,
  input  logic [9:0]   sw_pixel,
  input  logic [3:0]   sw_mask,
  input  logic [1:0]   sw_subpass,

  // resolve command, north
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_subpass,
  input  logic [1:0]   cmd_filter,
  input  logic [1:0]   cmd_format,
  input  logic [5:0]   cmd_width,
  input  logic [5:0]   cmd_height,
  input  logic [39:0]  cmd_base,
  input  logic [15:0]  cmd_pitch,

  // AXI4 write channels to L2, south
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp,

  // register ring, south, on ring_clk
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // neighbour load-return bus, west in and east out
  input  logic         lr_in_valid,
  input  logic [255:0] lr_in_data,
  output logic         lr_out_valid,
  output logic [255:0] lr_out_data,

  // scan: four core chains and one ring_clk chain (index 4)
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

endmodule
