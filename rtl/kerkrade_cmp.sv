// Kerkrade-CMP compare-to-reference trigger, top level
module kerkrade_cmp #(
  parameter int SLIP = 8
) (
  // core
  input  logic        core_clk,
  input  logic        core_rst_n,

  // lanes
  input  logic        rx_clk0,
  input  logic        rx_rst0_n,
  input  logic [63:0] lane0_data,
  input  logic        lane0_marker,
  input  logic        rx_clk1,
  input  logic        rx_rst1_n,
  input  logic [63:0] lane1_data,
  input  logic        lane1_marker,
  input  logic        rx_clk2,
  input  logic        rx_rst2_n,
  input  logic [63:0] lane2_data,
  input  logic        lane2_marker,
  input  logic        rx_clk3,
  input  logic        rx_rst3_n,
  input  logic [63:0] lane3_data,
  input  logic        lane3_marker,

  // trigger
  output logic        trig_pulse,
  output logic [12:0] trig_position,
  output logic [47:0] trig_timestamp,

  // AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
