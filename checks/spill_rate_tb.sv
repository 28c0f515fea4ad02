module spill_rate_tb;
  import pce_model_pkg::*;

  localparam int GOAL = 700;

  // two stripes and two chunks per stream, so the window holds every stream's stripe 1 whole
  localparam int ROUNDS = 2 * CHUNKS + 2;
  localparam int FIRST_CHUNK = 2 * STREAMS;
  localparam int LAST_CHUNK = ROUNDS * STREAMS - 1;
  localparam int STRIPES_IN_WINDOW = 2 * STREAMS;
  localparam longint WATCHDOG_CYCLES = 600000;

  localparam logic [11:0] ADDRESS_CONTROL = 12'h001;
  localparam logic [11:0] ADDRESS_DRAM_BASE_LO = 12'h005;
  localparam logic [11:0] ADDRESS_DRAM_BASE_HI = 12'h006;
  localparam logic [11:0] ADDRESS_DRAIN_SEQ = 12'h020;
  localparam logic [39:0] BASE = 40'hab_cd06_0000;

  // clocks and resets

  logic clk;
  logic ft_clk;
  logic ring_clk;
  logic rst_n;
  logic link_rst_n;
  logic ft_rst_n;
  logic ring_rst_n;

  initial begin
    clk = 1'b0;
    ft_clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    ft_rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  // odd start offsets keep the three clock edges apart
  initial begin
    #0.211;
    forever begin
      clk = 1'b1;
      #0.4545;
      clk = 1'b0;
      #0.4545;
    end
  end

  initial begin
    #0.377;
    forever begin
      ft_clk = 1'b1;
      #0.5;
      ft_clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    #1.093;
    forever begin
      ring_clk = 1'b1;
      #2.5;
      ring_clk = 1'b0;
      #2.5;
    end
  end

  // design

  logic         ing_valid;
  logic         ing_ready;
  logic [255:0] ing_data;
  logic         ing_last;
  logic [15:0]  ing_stripe;
  logic [14:0]  ing_seq;
  logic [4:0]   ing_chunk;
  logic         drn_valid;
  logic         drn_ready;
  logic [255:0] drn_data;
  logic         drn_last;
  logic         drn_err;
  logic [15:0]  drn_stripe;
  logic [14:0]  drn_seq;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [39:0]  axi_awaddr;
  logic [3:0]   axi_awid;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [3:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic [271:0] ft_out_data;
  logic [25:0]  scan_out;

  pce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_rst_n     (link_rst_n),
    .ft_clk         (ft_clk),
    .ft_rst_n       (ft_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .ing_data       (ing_data),
    .ing_last       (ing_last),
    .ing_stripe     (ing_stripe),
    .ing_seq        (ing_seq),
    .ing_chunk      (ing_chunk),
    .drn_valid      (drn_valid),
    .drn_ready      (drn_ready),
    .drn_data       (drn_data),
    .drn_last       (drn_last),
    .drn_err        (drn_err),
    .drn_stripe     (drn_stripe),
    .drn_seq        (drn_seq),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awid       (axi_awid),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ft_in_data     (272'h0),
    .ft_out_data    (ft_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (26'h0),
    .scan_out       (scan_out)
  );

  // reset state of each domain
  // the run has no reset after power-on, so the core state follows its two reset pins

  domain_state_t rst_state;
  domain_state_t link_state;
  domain_state_t ring_state;
  domain_state_t core_state;
  int rst_fall_edges;
  int rst_rise_edges;
  int link_fall_edges;
  int link_rise_edges;
  int ring_fall_edges;
  int ring_rise_edges;

  pce_reset_tracker rst_tracker (
    .clk        (clk),
    .reset_n    (rst_n),
    .bypass     (1'b0),
    .state      (rst_state),
    .fall_edges (rst_fall_edges),
    .rise_edges (rst_rise_edges)
  );

  pce_reset_tracker link_tracker (
    .clk        (clk),
    .reset_n    (link_rst_n),
    .bypass     (1'b0),
    .state      (link_state),
    .fall_edges (link_fall_edges),
    .rise_edges (link_rise_edges)
  );

  pce_reset_tracker ring_tracker (
    .clk        (ring_clk),
    .reset_n    (ring_rst_n),
    .bypass     (1'b0),
    .state      (ring_state),
    .fall_edges (ring_fall_edges),
    .rise_edges (ring_rise_edges)
  );

  always_comb begin
    if (link_state == DOMAIN_RESET || rst_state == DOMAIN_RESET)
      core_state = DOMAIN_RESET;
    else if (link_state == DOMAIN_MAYBE || rst_state == DOMAIN_MAYBE)
      core_state = DOMAIN_MAYBE;
    else
      core_state = DOMAIN_RUN;
  end

  // bench components at their defaults: DRAM at full rate with 100 cycles of latency, drn_ready held high

  logic link_idle;
  logic [22:0] dram_base;
  logic base_known;

  initial begin
    dram_base = BASE[39:17];
    base_known = 1'b0;
  end

  pce_ingress_driver ingress (
    .clk        (clk),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .ing_data   (ing_data),
    .ing_last   (ing_last),
    .ing_stripe (ing_stripe),
    .ing_seq    (ing_seq),
    .ing_chunk  (ing_chunk)
  );

  pce_drain_monitor drain (
    .clk        (clk),
    .core_state (core_state),
    .link_state (link_state),
    .drn_valid  (drn_valid),
    .drn_ready  (drn_ready),
    .drn_data   (drn_data),
    .drn_last   (drn_last),
    .drn_err    (drn_err),
    .drn_stripe (drn_stripe),
    .drn_seq    (drn_seq)
  );

  pce_dram dram (
    .clk         (clk),
    .noc_reset   (!link_rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  pce_axi_checker axi_checker (
    .clk         (clk),
    .core_state  (core_state),
    .link_state  (link_state),
    .noc_reset   (!link_rst_n),
    .base        (dram_base),
    .base_known  (base_known),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awid    (axi_awid),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .link_idle   (link_idle)
  );

  pce_ring_bfm ring (
    .ring_clk       (ring_clk),
    .ring_state     (ring_state),
    .core_state     (core_state),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  longint cycle;

  initial cycle = 0;

  always @(negedge clk)
    scoreboard.now = cycle;

  // window from the first beat of chunk FIRST_CHUNK to the last beat of chunk LAST_CHUNK, both cycles counted

  longint accepted_total;
  longint bursts_total;
  bit window_open;
  bit window_done;
  longint window_start;
  longint window_end;
  longint window_beats;
  longint window_gaps;
  longint write_beats;
  longint read_beats;
  longint drain_beats;
  longint drains;
  longint entry_waits;
  longint spills_at_start;
  longint refills_at_start;
  longint spills;
  longint refills;
  int burst_beat;
  longint round_start;
  longint round_rate;
  longint slowest_rate;
  longint fastest_rate;
  int slowest_round;

  initial begin
    accepted_total = 0;
    bursts_total = 0;
    window_open = 0;
    window_done = 0;
    window_beats = 0;
    window_gaps = 0;
    write_beats = 0;
    read_beats = 0;
    drain_beats = 0;
    drains = 0;
    entry_waits = 0;
    burst_beat = 0;
    slowest_rate = 1000;
    fastest_rate = 0;
    slowest_round = -1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (ing_valid && ing_ready && !window_open && !window_done && bursts_total == FIRST_CHUNK) begin
      window_open = 1;
      window_start = cycle;
      spills_at_start = dram.spills;
      refills_at_start = dram.refills;
    end

    if (window_open) begin
      if (!ing_valid)
        window_gaps++;
      if (ing_valid && ing_ready)
        window_beats++;
      if (axi_wvalid && axi_wready)
        write_beats++;
      if (axi_rvalid && axi_rready)
        read_beats++;
      if (drn_valid && drn_ready)
        drain_beats++;
      if (drn_valid && drn_ready && drn_last)
        drains++;
      if (scoreboard.waiting_stripe != null)
        entry_waits++;
    end

    // one round is a chunk of every stream
    if (ing_valid && ing_ready) begin
      if (burst_beat == 0 && bursts_total % STREAMS == 0)
        round_start = cycle;
      if (ing_last && (bursts_total + 1) % STREAMS == 0 && window_open) begin
        round_rate = (1000 * STREAMS * BEATS) / (cycle - round_start + 1);
        $display("round %0d, chunk %0d of stripe %0d: %0d beats per kcycle", bursts_total / STREAMS,
                 (bursts_total / STREAMS) % CHUNKS, (bursts_total / STREAMS) / CHUNKS, round_rate);
        if (round_rate < slowest_rate) begin
          slowest_rate = round_rate;
          slowest_round = int'(bursts_total / STREAMS);
        end
        if (round_rate > fastest_rate)
          fastest_rate = round_rate;
      end
      burst_beat = ing_last ? 0 : burst_beat + 1;
    end

    if (ing_valid && ing_ready) begin
      accepted_total++;
      if (ing_last)
        bursts_total++;
      if (window_open && ing_last && bursts_total == LAST_CHUNK + 1) begin
        window_open = 0;
        window_done = 1;
        window_end = cycle;
        spills = dram.spills - spills_at_start;
        refills = dram.refills - refills_at_start;
      end
    end

    if (cycle == WATCHDOG_CYCLES) begin
      scoreboard.error($sformatf("watchdog: %0d of %0d chunks accepted after %0d cycles", bursts_total,
                                 LAST_CHUNK + 1, cycle));
      finish();
    end
  end

  function automatic void finish();
    longint cycles;
    longint rate;
    scoreboard.final_check();
    if (window_done) begin
      cycles = window_end - window_start + 1;
      rate = (1000 * window_beats) / cycles;
      $display("spill_rate window cycles %0d to %0d, %0d beats in %0d cycles", window_start, window_end, window_beats,
               cycles);
      $display("spill_rate in the window: %0d stripes completed, %0d drained, %0d drain beats, %0d W beats, %0d R beats",
               STRIPES_IN_WINDOW, drains, drain_beats, write_beats, read_beats);
      $display("spill_rate in the window: %0d spills, %0d refills, %0d cycles with a new stripe waiting for an entry",
               spills, refills, entry_waits);
      $display("spill_rate rounds: slowest %0d (chunk %0d of stripe %0d) at %0d beats per kcycle, fastest %0d",
               slowest_round, slowest_round % CHUNKS, slowest_round / CHUNKS, slowest_rate, fastest_rate);
      if (window_gaps != 0)
        scoreboard.error($sformatf("ing_valid fell %0d times in the window", window_gaps));
      if (drains < STRIPES_IN_WINDOW)
        scoreboard.error($sformatf("%0d of %0d stripes drained in the window", drains, STRIPES_IN_WINDOW));
      $display("FIGURE spill_stripe_beats_per_kcycle %0d", rate);
      $display("spill_rate %0d beats per kcycle, goal %0d", rate, GOAL);
      if (rate < GOAL)
        scoreboard.error($sformatf("%0d beats per kcycle is below the goal of %0d", rate, GOAL));
    end else begin
      scoreboard.error("the window never closed");
    end
    $display("spill_rate run: %0d cycles, %0d chunks accepted, %0d drained, %0d spills, %0d refills, %0d errors",
             cycle, scoreboard.accepted_chunks, scoreboard.drained_chunks, dram.spills, dram.refills, scoreboard.errors);
    if (scoreboard.errors == 0)
      $display("SPILL RATE PASS");
    else
      $display("SPILL RATE FAIL %0d errors", scoreboard.errors);
    $finish;
  endfunction

  // stripe IDs are unique within the run: stream in the top bits, sequence number below
  function automatic bit [15:0] stripe_id(int stream, bit [14:0] seq);
    return {5'(stream), seq[10:0]};
  endfunction

  task automatic ring_write(logic [11:0] address, logic [31:0] data);
    ring.write_register(address, data);
    if (address[11:5] == ADDRESS_DRAIN_SEQ[11:5])
      scoreboard.write_drain_seq(int'(address[4:0]), data[14:0]);
  endtask

  // 32 streams, one chunk of each in turn, over two whole stripes and two chunks of a third
  bit [14:0] first_seq [STREAMS];

  initial begin
    repeat (2) @(posedge clk);
    repeat (6) @(posedge ring_clk);
    #0.13;
    link_rst_n = 1'b1;
    rst_n = 1'b1;
    ft_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    repeat (8) @(posedge clk);

    for (int s = 0; s < STREAMS; s++) begin
      first_seq[s] = 15'(100 + 7 * s);
      ring_write(ADDRESS_DRAIN_SEQ + 12'(s), 32'(first_seq[s]));
    end
    ring_write(ADDRESS_DRAM_BASE_LO, {BASE[31:17], 17'h0});
    ring_write(ADDRESS_DRAM_BASE_HI, {24'h0, BASE[39:32]});
    dram.base = dram_base;
    base_known = 1'b1;
    ring_write(ADDRESS_CONTROL, 32'h1);

    for (int round = 0; round < ROUNDS; round++)
      for (int s = 0; s < STREAMS; s++) begin
        bit [14:0] seq;
        seq = first_seq[s] + 15'(round / CHUNKS);
        ingress.push_chunk(stripe_id(s, seq), seq, 5'(round % CHUNKS));
        while (ingress.queued_beats() > 512)
          @(posedge clk);
      end
    while (!ingress.idle())
      @(posedge clk);
    repeat (400) @(posedge clk);
    finish();
  end

endmodule
