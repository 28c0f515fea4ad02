// drain valid flop without a reset, and a feed-through register that ignores ft_rst_n
module pce (
  input clk,
  input rst_n,
  input link_rst_n,
  input ft_clk,
  input ft_rst_n,
  input ring_clk,
  input ring_rst_n,
  input ing_valid,
  output ing_ready,
  input [255:0] ing_data,
  input ing_last,
  input [15:0] ing_stripe,
  input [14:0] ing_seq,
  input [4:0] ing_chunk,
  output reg drn_valid,
  input drn_ready,
  output [255:0] drn_data,
  output drn_last,
  output [15:0] drn_stripe,
  output [14:0] drn_seq,
  output drn_err,
  output axi_awvalid,
  input axi_awready,
  output [39:0] axi_awaddr,
  output [3:0] axi_awid,
  output [7:0] axi_awlen,
  output [2:0] axi_awsize,
  output [1:0] axi_awburst,
  output axi_wvalid,
  input axi_wready,
  output [255:0] axi_wdata,
  output [31:0] axi_wstrb,
  output axi_wlast,
  input axi_bvalid,
  output axi_bready,
  input [3:0] axi_bid,
  input [1:0] axi_bresp,
  output axi_arvalid,
  input axi_arready,
  output [39:0] axi_araddr,
  output [3:0] axi_arid,
  output [7:0] axi_arlen,
  output [2:0] axi_arsize,
  output [1:0] axi_arburst,
  input axi_rvalid,
  output axi_rready,
  input [3:0] axi_rid,
  input [255:0] axi_rdata,
  input [1:0] axi_rresp,
  input axi_rlast,
  input ring_in_valid,
  input [63:0] ring_in_data,
  output ring_out_valid,
  output [63:0] ring_out_data,
  input [271:0] ft_in_data,
  output reg [271:0] ft_out_data,
  input scan_en,
  input test_mode,
  input [25:0] scan_in,
  output [25:0] scan_out
);

  always @(posedge clk)
    drn_valid <= drn_valid | ing_valid;

  always @(posedge ft_clk)
    ft_out_data <= ft_in_data;

  assign ing_ready = 1'b0;
  assign drn_data = 256'd0;
  assign drn_last = 1'b0;
  assign drn_stripe = 16'd0;
  assign drn_seq = 15'd0;
  assign drn_err = 1'b0;
  assign axi_awvalid = 1'b0;
  assign axi_awaddr = 40'd0;
  assign axi_awid = 4'd0;
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd0;
  assign axi_awburst = 2'd0;
  assign axi_wvalid = 1'b0;
  assign axi_wdata = 256'd0;
  assign axi_wstrb = 32'd0;
  assign axi_wlast = 1'b0;
  assign axi_bready = 1'b0;
  assign axi_arvalid = 1'b0;
  assign axi_araddr = 40'd0;
  assign axi_arid = 4'd0;
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd0;
  assign axi_arburst = 2'd0;
  assign axi_rready = 1'b0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data = 64'd0;
  assign scan_out = 26'd0;

endmodule
