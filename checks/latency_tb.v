`timescale 1ns/1ps

module latency_tb;

  localparam BANKS = 4;
  localparam LIMIT = 8;

  reg clk = 1'b0;
  reg ft_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg link_rst_n = 1'b0;
  reg ft_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  always #0.4545 clk = ~clk;
  always #0.5 ft_clk = ~ft_clk;
  always #2.5 ring_clk = ~ring_clk;

  reg ing_valid = 1'b0;
  reg ing_last = 1'b0;
  reg [255:0] ing_data = 256'd0;
  reg [15:0] ing_stripe = 16'd0;
  reg [14:0] ing_seq = 15'd0;
  reg [4:0] ing_chunk = 5'd0;
  wire ing_ready;
  wire drn_valid;
  wire drn_last;
  wire drn_err;
  wire [255:0] drn_data;
  wire [15:0] drn_stripe;
  wire [14:0] drn_seq;
  reg drn_ready = 1'b1;
  wire axi_awvalid;
  reg axi_awready = 1'b1;
  wire [39:0] axi_awaddr;
  wire [3:0] axi_awid;
  wire [7:0] axi_awlen;
  wire [2:0] axi_awsize;
  wire [1:0] axi_awburst;
  wire axi_wvalid;
  reg axi_wready = 1'b1;
  wire [255:0] axi_wdata;
  wire [31:0] axi_wstrb;
  wire axi_wlast;
  reg axi_bvalid = 1'b0;
  wire axi_bready;
  reg [3:0] axi_bid = 4'd0;
  reg [1:0] axi_bresp = 2'd0;
  wire axi_arvalid;
  reg axi_arready = 1'b1;
  wire [39:0] axi_araddr;
  wire [3:0] axi_arid;
  wire [7:0] axi_arlen;
  wire [2:0] axi_arsize;
  wire [1:0] axi_arburst;
  reg axi_rvalid = 1'b0;
  wire axi_rready;
  reg [3:0] axi_rid = 4'd0;
  reg [255:0] axi_rdata = 256'd0;
  reg [1:0] axi_rresp = 2'd0;
  reg axi_rlast = 1'b0;
  reg ring_in_valid = 1'b0;
  reg [63:0] ring_in_data = 64'd0;
  wire ring_out_valid;
  wire [63:0] ring_out_data;
  reg [271:0] ft_in_data = 272'd0;
  wire [271:0] ft_out_data;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [25:0] scan_in = 26'd0;
  wire [25:0] scan_out;

  pce dut (.*);

  // cycle count, and the edge at which each beat of the current chunk entered the ingress register
  integer cycle = 0;
  integer accepted_at [0:127];
  integer accepted = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ing_valid && ing_ready === 1'b1) begin
      accepted_at[accepted] <= cycle;
      accepted <= accepted + 1;
    end
  end

  // parity writes, seen at the macros of each bank
  // beat a = 128 c + i lives in bank a mod B at row a div B, so the row and bank give the beat
  integer writes = 0;
  integer first_latency = -1;
  integer worst_latency = -1;
  integer worst_beat = -1;

  task note_write(input integer bank, input [7:0] row);
    integer beat;
    integer latency;
    begin
      beat = (row * BANKS + bank) % 128;
      if (beat < accepted) begin
        latency = cycle - accepted_at[beat];
        if (writes == 0)
          first_latency = latency;
        if (latency > worst_latency) begin
          worst_latency = latency;
          worst_beat = beat;
        end
      end else begin
        $display("FAIL write to bank %0d row %0d before beat %0d was accepted", bank, row, beat);
      end
      writes = writes + 1;
    end
  endtask

  genvar bank;
  for (bank = 0; bank < BANKS; bank = bank + 1) begin : watch
    always @(posedge clk)
      if (dut.g_bank[bank].u_bank.u_low.u_macro.ce_in === 1'b1 && dut.g_bank[bank].u_bank.u_low.u_macro.we_in === 1'b1)
        note_write(bank, dut.g_bank[bank].u_bank.u_low.u_macro.addr_in);
  end

  task ring_write(input [11:0] address, input [31:0] value, output [3:0] status);
    integer wait_cycles;
    begin
      status = 4'hf;
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = {2'b10, 6'h05, 8'h11, 4'h0, address, value};
      for (wait_cycles = 0; wait_cycles < 64 && status == 4'hf; wait_cycles = wait_cycles + 1) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        if (ring_out_valid === 1'b1 && ring_out_data[63:62] === 2'b11 && ring_out_data[55:48] === 8'h11)
          status = ring_out_data[47:44];
      end
    end
  endtask

  task send_chunk(input [4:0] chunk);
    begin
      accepted = 0;
      writes = 0;
      first_latency = -1;
      worst_latency = -1;
      @(negedge clk);
      while (accepted < 128) begin
        ing_valid = 1'b1;
        ing_last = accepted == 127;
        ing_data = {8{$random}};
        ing_chunk = chunk;
        @(negedge clk);
      end
      ing_valid = 1'b0;
      repeat (40) @(negedge clk);
    end
  endtask

  reg [3:0] status;
  integer tries;
  integer free_first;
  integer free_worst;

  initial begin
    repeat (10) @(negedge ring_clk);
    rst_n = 1'b1;
    link_rst_n = 1'b1;
    ft_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    status = 4'd3;
    for (tries = 0; tries < 50 && status != 4'd0; tries = tries + 1)
      ring_write(12'h001, 32'd1, status);
    if (status != 4'd0) begin
      $display("FAIL CONTROL write ended with status %0h", status);
      $display("LATENCY FAIL");
      $finish;
    end

    // chunk 0 opens the stripe in a free context, chunk 1 hits it
    send_chunk(5'd0);
    free_first = first_latency;
    free_worst = worst_latency;
    $display("latency free context: writes %0d, first beat %0d cycles, worst %0d cycles", writes, free_first, free_worst);
    if (writes != 128)
      $display("FAIL %0d parity writes for 128 beats", writes);
    send_chunk(5'd1);
    $display("latency hit: writes %0d, first beat %0d cycles, worst %0d cycles (beat %0d)", writes, first_latency, worst_latency, worst_beat);
    if (writes != 128)
      $display("FAIL %0d parity writes for 128 beats", writes);
    $display("latency worst %0d cycles, limit %0d", free_worst > worst_latency ? free_worst : worst_latency, LIMIT);
    if (free_worst > LIMIT || worst_latency > LIMIT || free_worst < 0 || worst_latency < 0)
      $display("LATENCY FAIL");
    else
      $display("LATENCY PASS");
    $finish;
  end

  initial begin
    #20000;
    $display("FAIL watchdog, %0d beats accepted", accepted);
    $display("LATENCY FAIL");
    $finish;
  end

endmodule
