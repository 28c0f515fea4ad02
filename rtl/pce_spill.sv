module pce_spill (
  input  logic         clk,
  input  logic         reset,
  input  logic         link_reset,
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
  logic [5:0]   w_position;
  logic [5:0]   b_owed;
  logic         aw_load;
  logic         w_load;
  logic         b_accept;
  logic         b_seen;
  logic [1:0]   b_seen_response;

  logic [1:0]   skid_count;
  logic [255:0] skid_head;
  logic [255:0] skid_tail;
  logic         skid_pop;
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
  logic         head_clk;
  logic         tail_clk;
  logic         head_load;
  logic         tail_load;

  assign axi_awid = 4'h0;
  assign axi_awlen = 8'd63;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'd1;

  // address channel, held through a core reset until accepted
  assign aw_load = (!axi_awvalid || axi_awready) && !reset && aw_valid;
  assign aw_take = aw_load;

  // write channel: wready loads the edge register directly; in core reset the owed beats go out with no strobes
  assign w_load = (!axi_wvalid || axi_wready) && (w_owed != 11'd0) && (reset || skid_count != 2'd0);
  assign skid_pop = w_load && !reset;

  assign b_accept = axi_bvalid && axi_bready;

  // link state: edge registers and what the NoC is still owed
  always_ff @(posedge clk) begin
    if (link_reset) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_bready <= 1'b0;
      w_owed <= '0;
      w_position <= '0;
      b_owed <= '0;
    end else begin
      axi_bready <= 1'b1;
      if (aw_load) begin
        axi_awvalid <= 1'b1;
        axi_awaddr <= {dram_base, aw_entry, aw_burst, 11'd0};
      end else if (axi_awready) begin
        axi_awvalid <= 1'b0;
      end
      if (w_load) begin
        axi_wvalid <= 1'b1;
        axi_wstrb <= {32{!reset}};
        axi_wlast <= (w_position == 6'd63);
        w_position <= w_position + 6'd1;
      end else if (axi_wready) begin
        axi_wvalid <= 1'b0;
      end
      w_owed <= w_owed + (aw_load ? 11'd64 : 11'd0) - 11'(w_load);
      b_owed <= b_owed + 6'(aw_load) - 6'(b_accept);
    end
  end

  pce_clock_gate u_w_gate (
    .clk       (clk),
    .enable    (w_load),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  always_ff @(posedge w_clk)
    axi_wdata <= skid_head & {256{!reset}};

  assign quiet = (w_owed == 11'd0) && (b_owed == 6'd0);

  // responses, discarded while the core is in reset
  always_ff @(posedge clk) begin
    if (reset) begin
      b_seen <= 1'b0;
    end else begin
      b_seen <= b_accept;
      b_seen_response <= axi_bresp;
    end
  end

  assign b_done = b_seen;
  assign b_error = (b_seen_response != 2'b00);

  // staging buffer takes beats only when the flop skid is full or already behind it; the credit of 64 swaps
  // covers the case where arriving beats keep the single port busy writing while the skid runs dry
  assign stage_empty = (stage_count == 7'd0) && !stage_pending;
  assign readout_to_skid = readout_valid && stage_empty && (skid_count != 2'd2 || skid_pop);
  assign stage_write = readout_valid && !readout_to_skid;
  assign stage_read = !stage_write && (stage_count != 7'd0) && !stage_pending
                      && ((skid_count - 2'(skid_pop)) != 2'd2);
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

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= '0;
      stage_count <= '0;
      stage_write_pointer <= '0;
      stage_read_pointer <= '0;
      stage_pending <= 1'b0;
      credit <= 7'd64;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      stage_count <= stage_count + 7'(stage_write) - 7'(stage_read);
      if (stage_write)
        stage_write_pointer <= stage_write_pointer + 6'd1;
      if (stage_read)
        stage_read_pointer <= stage_read_pointer + 6'd1;
      stage_pending <= stage_read;
      credit <= credit - 7'(swap_issued) + 7'(skid_pop);
    end
  end

  // two-beat flop skid
  assign head_load = (skid_pop && skid_count == 2'd2) || (skid_push && (skid_count == 2'd0 || (skid_count == 2'd1 && skid_pop)));
  assign tail_load = skid_push && ((skid_count == 2'd1 && !skid_pop) || (skid_count == 2'd2 && skid_pop));

  pce_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  pce_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_load),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge head_clk)
    skid_head <= (skid_count == 2'd2) ? skid_tail : skid_push_data;

  always_ff @(posedge tail_clk)
    skid_tail <= skid_push_data;

  assign spill_credit = (credit != 7'd0);

endmodule
