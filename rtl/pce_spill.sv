module pce_spill (
  input  logic         clk,
  input  logic         reset,
  input  logic         link_reset,
  input  logic         gate_reset,
  input  logic         scan_en,
  input  logic [22:0]  dram_base,

  input  logic         aw_valid,
  input  logic [4:0]   aw_entry,
  input  logic         aw_burst,
  output logic         aw_take,
  output logic         b_done,
  output logic         b_error,

  input  logic         readout_valid,
  input  logic [255:0] readout_data,
  input  logic         swap_issued,
  output logic         spill_credit,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic [3:0]   axi_awid,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   axi_bid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]   axi_bresp,

  output logic         quiet
);

  logic [10:0]  w_owed;
  logic [10:0]  w_owed_now;
  logic [5:0]   w_position;
  logic [5:0]   w_position_now;
  logic [5:0]   b_owed;
  logic         aw_load;
  logic         aw_sent;
  logic         w_load;
  logic         w_due;
  logic         w_open;
  logic         w_free;
  logic         w_sent;
  logic         b_accept;
  logic         b_taken;
  logic         b_seen;
  logic [1:0]   b_seen_response;

  logic [1:0]   skid_count;
  logic [1:0]   skid_count_now;
  logic         skid_write;
  logic         skid_read;
  logic         skid_read_now;
  logic [255:0] skid_data [2];
  logic [1:0]   skid_clk;
  logic         skid_pop;
  logic         skid_popped;
  logic         skid_push;
  logic [255:0] skid_push_data;
  logic [6:0]   stage_count;
  logic [5:0]   stage_write_pointer;
  logic [5:0]   stage_read_pointer;
  logic         stage_pending;
  logic         stage_empty;
  logic         stage_write;
  logic         stage_read;
  logic [255:0] stage_read_data;
  logic         readout_to_skid;
  logic [6:0]   credit;

  logic         w_clk;
  logic [255:0] w_data;

  assign axi_awid = 4'h0;
  assign axi_awlen = 8'd63;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'd1;

  // the handshakes load only the edge registers and one flag each, and every count takes in last cycle's
  // flag, so the late ready and valid inputs reach nothing else
  assign w_owed_now = w_owed - 11'(w_sent);
  assign w_position_now = w_position + 6'(w_sent);
  assign skid_count_now = skid_count - 2'(skid_popped);
  assign skid_read_now = skid_read ^ skid_popped;

  // address channel, held through a core reset until accepted, at most every other cycle
  assign aw_load = (!axi_awvalid || axi_awready) && !reset && aw_valid && !aw_sent;
  assign aw_take = aw_sent;

  // write channel, in core reset the owed beats go out with no strobes
  assign w_due = (w_owed_now != 11'd0) && (reset || skid_count_now != 2'd0);
  assign w_free = !axi_wvalid || axi_wready;
  assign w_load = w_free && w_due;
  assign skid_pop = w_load && !reset;

  assign b_accept = axi_bvalid && axi_bready;

  // link state: edge registers and what the NoC is still owed
  always_ff @(posedge clk) begin
    if (link_reset) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_wstrb <= '0;
      axi_wlast <= 1'b0;
      axi_bready <= 1'b0;
      aw_sent <= 1'b0;
      w_sent <= 1'b0;
      b_taken <= 1'b0;
      w_owed <= '0;
      w_position <= '0;
      b_owed <= '0;
    end else begin
      axi_bready <= 1'b1;
      aw_sent <= aw_load;
      w_sent <= w_load;
      b_taken <= b_accept;
      if (aw_load) begin
        axi_awvalid <= 1'b1;
        axi_awaddr <= {dram_base, aw_entry, aw_burst, 11'd0};
      end else if (axi_awready) begin
        axi_awvalid <= 1'b0;
      end
      if (w_load) begin
        axi_wvalid <= 1'b1;
        axi_wstrb <= {32{!reset}};
        axi_wlast <= (w_position_now == 6'd63);
      end else if (axi_wready) begin
        axi_wvalid <= 1'b0;
      end
      w_position <= w_position_now;
      w_owed <= w_owed_now + (aw_sent ? 11'd64 : 11'd0);
      b_owed <= b_owed + 6'(aw_sent) - 6'(b_taken);
    end
  end

  // axi_wready selects the held beat instead of gating the clock, because it arrives too late for an
  // early-clocked ICG
  // the gate opens on the same condition, with the gate reset in place of the core reset
  assign w_open = (w_owed_now != 11'd0) && (gate_reset || skid_count_now != 2'd0);

  pce_clock_gate u_w_gate (
    .clk       (clk),
    .enable    (w_open),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  assign w_data = skid_data[skid_read_now] & {256{!reset}};

  always_ff @(posedge w_clk)
    axi_wdata <= w_free ? w_data : axi_wdata;

  assign quiet = (w_owed_now == 11'd0) && (b_owed == 6'(b_taken)) && !aw_sent;

  // responses, discarded while the core is in reset
  always_ff @(posedge clk) begin
    if (reset) begin
      b_seen <= 1'b0;
      b_seen_response <= '0;
    end else begin
      b_seen <= b_accept;
      b_seen_response <= axi_bresp;
    end
  end

  assign b_done = b_seen;
  assign b_error = (b_seen_response != 2'b00);

  // staging buffer takes beats only when the flop skid is full or already behind it
  assign stage_empty = (stage_count == 7'd0) && !stage_pending;
  assign readout_to_skid = readout_valid && stage_empty && (skid_count_now != 2'd2);
  assign stage_write = readout_valid && !readout_to_skid;
  assign stage_read = !stage_write && (stage_count != 7'd0) && !stage_pending && (skid_count_now != 2'd2);
  assign skid_push = readout_to_skid || stage_pending;
  assign skid_push_data = stage_pending ? stage_read_data : readout_data;

  pce_sram_64x256 u_stage (
    .clk        (clk),
    .enable     (stage_write || stage_read),
    .write      (stage_write),
    .address    (stage_write ? stage_write_pointer : stage_read_pointer),
    .write_data (readout_data),
    .read_data  (stage_read_data)
  );

  // a credit of 64 swaps covers arriving beats that keep the single port busy writing while the skid runs dry
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= '0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_popped <= 1'b0;
      stage_count <= '0;
      stage_write_pointer <= '0;
      stage_read_pointer <= '0;
      stage_pending <= 1'b0;
      credit <= 7'd64;
    end else begin
      skid_count <= skid_count_now + 2'(skid_push);
      if (skid_push)
        skid_write <= !skid_write;
      skid_read <= skid_read_now;
      skid_popped <= skid_pop;
      stage_count <= stage_count + 7'(stage_write) - 7'(stage_read);
      if (stage_write)
        stage_write_pointer <= stage_write_pointer + 6'd1;
      if (stage_read)
        stage_read_pointer <= stage_read_pointer + 6'd1;
      stage_pending <= stage_read;
      credit <= credit + 7'(skid_popped) - 7'(swap_issued);
    end
  end

  // two-beat flop skid
  for (genvar k = 0; k < 2; k++) begin : g_skid
    pce_clock_gate u_gate (
      .clk       (clk),
      .enable    (skid_push && skid_write == 1'(k)),
      .reset     (1'b0),
      .scan_en   (scan_en),
      .gated_clk (skid_clk[k])
    );

    logic [255:0] data;

    always_ff @(posedge skid_clk[k])
      data <= skid_push_data;

    assign skid_data[k] = data;
  end

  assign spill_credit = (credit != 7'd0);

endmodule
