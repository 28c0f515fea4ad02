`timescale 1ns/1ps

module four_state_tb;

  localparam RING_NODE = 6'h05;
  localparam CONTROL = 12'h001;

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
  reg ing_last;
  reg [255:0] ing_data;
  reg [15:0] ing_stripe;
  reg [14:0] ing_seq;
  reg [4:0] ing_chunk;
  wire ing_ready;

  wire drn_valid;
  wire drn_last;
  wire drn_err;
  wire [255:0] drn_data;
  wire [15:0] drn_stripe;
  wire [14:0] drn_seq;
  reg drn_ready = 1'b0;

  wire axi_awvalid;
  reg axi_awready = 1'b0;
  wire [39:0] axi_awaddr;
  wire [3:0] axi_awid;
  wire [7:0] axi_awlen;
  wire [2:0] axi_awsize;
  wire [1:0] axi_awburst;
  wire axi_wvalid;
  reg axi_wready = 1'b0;
  wire [255:0] axi_wdata;
  wire [31:0] axi_wstrb;
  wire axi_wlast;
  reg axi_bvalid = 1'b0;
  wire axi_bready;
  reg [3:0] axi_bid;
  reg [1:0] axi_bresp;
  wire axi_arvalid;
  reg axi_arready = 1'b0;
  wire [39:0] axi_araddr;
  wire [3:0] axi_arid;
  wire [7:0] axi_arlen;
  wire [2:0] axi_arsize;
  wire [1:0] axi_arburst;
  reg axi_rvalid = 1'b0;
  wire axi_rready;
  reg [3:0] axi_rid;
  reg [255:0] axi_rdata;
  reg [1:0] axi_rresp;
  reg axi_rlast;

  reg ring_in_valid = 1'b0;
  reg [63:0] ring_in_data;
  wire ring_out_valid;
  wire [63:0] ring_out_data;

  reg [271:0] ft_in_data = 272'd0;
  wire [271:0] ft_out_data;

  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [25:0] scan_in = 26'd0;
  wire [25:0] scan_out;

  pce dut (.*);

  // unknown and reset-value monitors
  integer unknown_count = 0;
  integer reset_miss_count = 0;
  integer samples = 0;
  integer index;
  reg watch = 1'b0;
  reg quiet_ingress = 1'b0;
  reg quiet_link = 1'b0;
  reg quiet_ring = 1'b0;
  reg quiet_ft = 1'b0;

  integer unknown_by_output [0:10];
  realtime unknown_first [0:10];
  reg [8*16-1:0] output_name [0:10];

  initial begin
    output_name[0] = "ing_ready";
    output_name[1] = "drn_valid";
    output_name[2] = "drn_last";
    output_name[3] = "drn_err";
    output_name[4] = "axi_awvalid";
    output_name[5] = "axi_wvalid";
    output_name[6] = "axi_wlast";
    output_name[7] = "axi_bready";
    output_name[8] = "axi_arvalid";
    output_name[9] = "axi_rready";
    output_name[10] = "ring_out_valid";
    for (index = 0; index <= 10; index = index + 1)
      unknown_by_output[index] = 0;
  end

  task report_unknown(input integer which);
    begin
      unknown_count = unknown_count + 1;
      if (unknown_by_output[which] == 0)
        unknown_first[which] = $realtime;
      unknown_by_output[which] = unknown_by_output[which] + 1;
    end
  endtask

  task report_reset_miss(input [8*16-1:0] name);
    begin
      reset_miss_count = reset_miss_count + 1;
      if (reset_miss_count <= 20)
        $display("RESET VALUE %0s not zero at %t", name, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (watch) begin
      samples = samples + 1;
      if (^ing_ready === 1'bx) report_unknown(0);
      if (^drn_valid === 1'bx) report_unknown(1);
      if (^drn_last === 1'bx) report_unknown(2);
      if (^drn_err === 1'bx) report_unknown(3);
      if (^axi_awvalid === 1'bx) report_unknown(4);
      if (^axi_wvalid === 1'bx) report_unknown(5);
      if (^axi_wlast === 1'bx) report_unknown(6);
      if (^axi_bready === 1'bx) report_unknown(7);
      if (^axi_arvalid === 1'bx) report_unknown(8);
      if (^axi_rready === 1'bx) report_unknown(9);
    end

    if (quiet_ingress && ing_ready !== 1'b0) report_reset_miss("ing_ready");

    if (quiet_link) begin
      if (drn_valid !== 1'b0) report_reset_miss("drn_valid");
      if (axi_awvalid !== 1'b0) report_reset_miss("axi_awvalid");
      if (axi_wvalid !== 1'b0) report_reset_miss("axi_wvalid");
      if (axi_bready !== 1'b0) report_reset_miss("axi_bready");
      if (axi_arvalid !== 1'b0) report_reset_miss("axi_arvalid");
      if (axi_rready !== 1'b0) report_reset_miss("axi_rready");
    end
  end

  always @(negedge ring_clk) begin
    if (watch && ^ring_out_valid === 1'bx) report_unknown(10);
    if (quiet_ring && ring_out_valid !== 1'b0) report_reset_miss("ring_out_valid");
  end

  always @(negedge ft_clk) begin
    if (quiet_ft && ft_out_data !== 272'd0) report_reset_miss("ft_out_data");
  end

  // stimulus that never stops
  reg [31:0] noise = 32'h1234_5678;

  always @(negedge clk) begin
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    drn_ready = noise[3] | noise[9];
    axi_awready = noise[5] | noise[11];
    axi_wready = noise[7] | noise[13];
    axi_arready = noise[2] | noise[17];
  end

  always @(negedge ft_clk) begin
    ft_in_data = {$random, $random, $random, $random, $random, $random, $random, $random, $random};
  end

  // minimal DRAM, reset with the link
  integer write_bursts_owed = 0;
  integer read_beats_owed = 0;
  integer read_beat = 0;

  always @(posedge clk) begin
    if (!link_rst_n) begin
      write_bursts_owed = 0;
      read_beats_owed = 0;
      read_beat = 0;
    end else begin
      if (axi_wvalid === 1'b1 && axi_wready && axi_wlast === 1'b1)
        write_bursts_owed = write_bursts_owed + 1;
      if (axi_bvalid && axi_bready === 1'b1)
        write_bursts_owed = write_bursts_owed - 1;
      if (axi_arvalid === 1'b1 && axi_arready)
        read_beats_owed = read_beats_owed + 64;
      if (axi_rvalid && axi_rready === 1'b1) begin
        read_beats_owed = read_beats_owed - 1;
        read_beat = (read_beat + 1) % 64;
      end
    end
  end

  always @(negedge clk) begin
    axi_bvalid = write_bursts_owed > 0;
    axi_bid = axi_bvalid ? 4'h0 : 4'hx;
    axi_bresp = axi_bvalid ? 2'b00 : 2'bxx;
    axi_rvalid = read_beats_owed > 0;
    axi_rid = axi_rvalid ? 4'h1 : 4'hx;
    axi_rresp = axi_rvalid ? 2'b00 : 2'bxx;
    axi_rlast = axi_rvalid ? read_beat == 63 : 1'bx;
    axi_rdata = axi_rvalid ? {8{$random}} : 256'bx;
  end

  // ring access
  reg [7:0] ring_tag = 8'd0;
  reg [3:0] ring_status;
  reg ring_answered;

  task ring_send(input [1:0] kind, input [11:0] address, input [31:0] value);
    begin
      ring_tag = ring_tag + 8'd1;
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = {kind, RING_NODE, ring_tag, 4'h0, address, value};
    end
  endtask

  // a refusal comes back in the request's own slot, one cycle later
  task ring_access(input [1:0] kind, input [11:0] address, input [31:0] value);
    integer wait_cycles;
    begin
      ring_send(kind, address, value);
      ring_answered = 1'b0;
      wait_cycles = 0;
      while (!ring_answered && wait_cycles < 64) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 64'bx;
        if (ring_out_valid === 1'b1 && ring_out_data[63:62] === 2'b11 && ring_out_data[55:48] === ring_tag) begin
          ring_answered = 1'b1;
          ring_status = ring_out_data[47:44];
        end
        wait_cycles = wait_cycles + 1;
      end
    end
  endtask

  // the core stays in reset until the AXI edge owes nothing, so retry on status 3
  task enable_ingress;
    integer tries;
    begin
      tries = 0;
      ring_status = 4'd3;
      while ((ring_status == 4'd3 || ring_status == 4'd1) && tries < 50) begin
        ring_access(2'b10, CONTROL, 32'd1);
        if (!ring_answered) begin
          $display("FAIL no ring response to the CONTROL write at %t", $realtime);
          finish_run(1'b1);
        end
        tries = tries + 1;
      end
      if (ring_status != 4'd0) begin
        $display("FAIL CONTROL write ended with status %0d at %t", ring_status, $realtime);
        finish_run(1'b1);
      end
    end
  endtask

  // ingress host
  reg ing_accept = 1'b0;
  reg host_abort = 1'b0;
  integer beats_sent = 0;

  always @(posedge clk) ing_accept <= ing_valid && ing_ready === 1'b1;

  task ingress_idle;
    begin
      ing_valid = 1'b0;
      ing_last = 1'bx;
      ing_data = 256'bx;
      ing_stripe = 16'bx;
      ing_seq = 15'bx;
      ing_chunk = 5'bx;
    end
  endtask

  task send_chunk(input [15:0] stripe, input [14:0] seq, input [4:0] chunk);
    integer beat;
    integer stall;
    begin
      beat = 0;
      stall = 0;
      while (beat < 128 && !host_abort) begin
        @(negedge clk);
        if (ing_accept) begin
          beat = beat + 1;
          beats_sent = beats_sent + 1;
          stall = 0;
        end else if (ing_valid) begin
          stall = stall + 1;
        end
        if (stall > 4000) begin
          $display("FAIL ingress held off for 4000 cycles at beat %0d of stripe %h chunk %0d", beat, stripe, chunk);
          finish_run(1'b1);
        end
        if (beat == 128 || host_abort) begin
          ingress_idle;
        end else if (ing_accept || !ing_valid) begin
          if (noise[4:2] == 3'd0) begin
            ingress_idle;
          end else begin
            ing_valid = 1'b1;
            ing_last = beat == 127;
            ing_data = {8{$random}};
            ing_stripe = beat == 0 ? stripe : 16'bx;
            ing_seq = beat == 0 ? seq : 15'bx;
            ing_chunk = beat == 0 ? chunk : 5'bx;
          end
        end
      end
      @(negedge clk);
      ingress_idle;
    end
  endtask

  // one reset alone
  task pulse_reset(input integer which);
    begin
      case (which)
        0: begin
          @(negedge clk) rst_n = 1'b0;
          repeat (4) @(negedge clk);
          quiet_ingress = 1'b1;
          repeat (16) @(negedge clk);
          quiet_ingress = 1'b0;
          rst_n = 1'b1;
        end
        1: begin
          @(negedge clk) link_rst_n = 1'b0;
          repeat (4) @(negedge clk);
          quiet_ingress = 1'b1;
          quiet_link = 1'b1;
          repeat (16) @(negedge clk);
          quiet_ingress = 1'b0;
          quiet_link = 1'b0;
          link_rst_n = 1'b1;
        end
        2: begin
          @(negedge ft_clk) ft_rst_n = 1'b0;
          repeat (4) @(negedge ft_clk);
          quiet_ft = 1'b1;
          repeat (16) @(negedge ft_clk);
          quiet_ft = 1'b0;
          ft_rst_n = 1'b1;
        end
        3: begin
          @(negedge ring_clk) ring_rst_n = 1'b0;
          repeat (4) @(negedge ring_clk);
          quiet_ring = 1'b1;
          repeat (16) @(negedge ring_clk);
          quiet_ring = 1'b0;
          ring_rst_n = 1'b1;
        end
      endcase
    end
  endtask

  task finish_run(input failed);
    begin
      for (index = 0; index <= 10; index = index + 1)
        if (unknown_by_output[index] != 0)
          $display("UNKNOWN %0s in %0d samples, first at %t", output_name[index], unknown_by_output[index], unknown_first[index]);
      $display("four_state samples %0d unknown %0d reset_value_misses %0d beats %0d", samples, unknown_count, reset_miss_count, beats_sent);
      if (failed || unknown_count != 0 || reset_miss_count != 0)
        $display("FOUR STATE FAIL");
      else
        $display("FOUR STATE PASS");
      $finish;
    end
  endtask

  integer chunk;
  integer wait_cycles;
  integer drained;
  integer base;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    ingress_idle;
    ring_in_data = 64'bx;

    // power-on with every reset asserted
    repeat (6) @(negedge ring_clk);
    watch = 1'b1;
    quiet_ingress = 1'b1;
    quiet_link = 1'b1;
    quiet_ring = 1'b1;
    quiet_ft = 1'b1;
    repeat (6) @(negedge ring_clk);
    quiet_ingress = 1'b0;
    quiet_link = 1'b0;
    quiet_ring = 1'b0;
    quiet_ft = 1'b0;
    link_rst_n = 1'b1;
    rst_n = 1'b1;
    ft_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    enable_ingress;

    // one stripe, with the feed-through and ring resets in mid-traffic
    fork
      for (chunk = 0; chunk < 31; chunk = chunk + 1)
        send_chunk(16'h0000, 15'd0, chunk[4:0]);
      begin
        wait (beats_sent == 300);
        pulse_reset(2);
        wait (beats_sent == 500);
        ring_send(2'b01, 12'h000, 32'd0);
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 64'bx;
        pulse_reset(3);
      end
    join

    // core reset alone while the stripe drains and a burst is open
    wait_cycles = 0;
    while (drn_valid !== 1'b1 && wait_cycles < 4000) begin
      @(negedge clk);
      wait_cycles = wait_cycles + 1;
    end
    if (drn_valid !== 1'b1) begin
      $display("FAIL the closed stripe did not start to drain within 4000 cycles");
      finish_run(1'b1);
    end
    fork
      send_chunk(16'h0801, 15'd0, 5'd0);
      begin
        drained = 0;
        while (drained < 40) begin
          @(posedge clk);
          if (drn_valid === 1'b1 && drn_ready)
            drained = drained + 1;
        end
        pulse_reset(0);
        enable_ingress;
      end
    join

    // link reset alone in mid-burst, and the host restarts
    base = beats_sent;
    fork
      begin
        send_chunk(16'h1002, 15'd0, 5'd0);
        send_chunk(16'h1002, 15'd0, 5'd1);
      end
      begin
        wait (beats_sent == base + 188);
        host_abort = 1'b1;
        pulse_reset(1);
        host_abort = 1'b0;
        enable_ingress;
      end
    join
    send_chunk(16'h1803, 15'd0, 5'd0);
    repeat (200) @(negedge clk);

    finish_run(1'b0);
  end

  initial begin
    #100000;
    $display("FAIL watchdog at %t", $realtime);
    finish_run(1'b1);
  end

endmodule
