module pce #(
  parameter int NUM_BANKS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_rst_n,
  input  logic         ft_clk,
  input  logic         ft_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [255:0] ing_data,
  input  logic         ing_last,
  input  logic [15:0]  ing_stripe,
  input  logic [14:0]  ing_seq,
  input  logic [4:0]   ing_chunk,

  output logic         drn_valid,
  input  logic         drn_ready,
  output logic [255:0] drn_data,
  output logic         drn_last,
  output logic [15:0]  drn_stripe,
  output logic [14:0]  drn_seq,
  output logic         drn_err,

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
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [3:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,

  input  logic [271:0] ft_in_data,
  output logic [271:0] ft_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [25:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [25:0]  scan_out
);

  localparam int CONTEXT_BITS = $clog2(2 * NUM_BANKS);
  localparam int BANK_BITS = $clog2(NUM_BANKS);

  // resets
  logic                    core_reset_port;
  logic                    link_reset;
  logic                    ft_reset;
  logic                    ring_reset;
  logic                    core_reset_held;
  logic                    core_reset;
  logic                    gate_reset_held;
  logic                    gate_reset;
  logic                    spill_quiet;
  logic                    refill_quiet;
  logic                    drain_quiet;
  logic                    link_quiet;
  logic [1:0]              link_quiet_delay;

  // ring registers
  logic                    ingress_enable;
  logic [22:0]             dram_base;
  logic                    abort_valid;
  logic [4:0]              abort_entry;
  logic                    drain_seq_write;
  logic [4:0]              drain_seq_stream;
  logic [14:0]             drain_seq_value;
  logic [4:0]              read_select;
  logic [14:0]             drain_seq_read;
  logic [15:0]             entry_stripe_read;
  logic [5:0]              free_entries;
  logic                    entry_wait;
  logic [31:0]             entry_valid;
  logic                    event_reject;
  logic                    event_poison;
  logic                    event_axi_error;
  logic                    event_abort;

  // ingress to directory
  logic [15:0]             lookup_stripe;
  logic                    lookup_hit;
  logic [4:0]              lookup_entry;
  logic                    header_read;
  logic [4:0]              header_entry;
  logic                    decision_valid;
  logic [15:0]             decision_stripe;
  logic [14:0]             decision_seq;
  logic [4:0]              decision_chunk;
  logic                    decision_hit;
  logic [4:0]              decision_entry;
  logic                    decision_done;
  logic                    decision_drop;
  logic [CONTEXT_BITS-1:0] decision_context;

  // issue sources
  logic                    head_valid;
  logic [CONTEXT_BITS-1:0] head_context;
  logic [6:0]              head_beat;
  logic [BANK_BITS-1:0]    head_bank;
  logic [7:0]              head_row;
  logic                    head_zero;
  logic                    head_drop;
  logic                    head_poison;
  logic                    head_done;
  logic                    ingress_request;
  logic                    ingress_read;
  logic                    ingress_merge;
  logic                    ingress_swap;
  logic                    ingress_granted;
  logic [255:0]            ingress_bus;
  logic                    refill_valid;
  logic [CONTEXT_BITS-1:0] refill_context;
  logic [6:0]              refill_beat;
  logic [BANK_BITS-1:0]    refill_bank;
  logic [7:0]              refill_row;
  logic                    refill_request;
  logic                    refill_read;
  logic                    refill_merge;
  logic                    refill_swap;
  logic                    refill_granted;
  logic [255:0]            refill_bus;
  logic                    drain_request;
  logic [BANK_BITS-1:0]    drain_bank;
  logic [7:0]              drain_row;
  logic                    drain_granted;
  logic                    swap_requested;
  logic                    swap_issued;
  logic                    spill_credit;

  // drain
  logic                    drain_offer;
  logic [CONTEXT_BITS-1:0] drain_offer_context;
  logic [15:0]             drain_offer_stripe;
  logic                    drain_offer_error;
  logic                    drain_offer_zero;
  logic [14:0]             drain_offer_seq;
  logic                    drain_start;
  logic                    drain_release;
  logic [4:0]              sequence_stream;
  logic [14:0]             sequence_value;
  logic                    sequence_advanced;
  logic [4:0]              sequence_advanced_stream;
  logic                    sequence_written;
  logic [4:0]              sequence_written_stream;

  // hazard tracker
  logic                    spill_push;
  logic [4:0]              spill_push_entry;
  logic                    spill_space;
  logic                    spill_retire;
  logic [4:0]              spill_retire_entry;
  logic                    spill_retire_error;
  logic                    refill_push;
  logic [4:0]              refill_push_entry;
  logic [CONTEXT_BITS-1:0] refill_push_context;
  logic                    refill_space;
  logic                    refill_error;
  logic [4:0]              refill_error_entry;
  logic                    aw_valid;
  logic [4:0]              aw_entry;
  logic                    aw_burst;
  logic                    aw_take;
  logic                    b_done;
  logic                    b_error;
  logic                    ar_valid;
  logic [4:0]              ar_entry;
  logic                    ar_burst;
  logic                    ar_take;
  logic                    r_done;
  logic [4:0]              r_entry;
  logic [CONTEXT_BITS-1:0] merge_context;
  logic                    merge_take;

  // banks
  logic [NUM_BANKS-1:0]    bank_ingress_grant;
  logic [NUM_BANKS-1:0]    bank_refill_grant;
  logic [NUM_BANKS-1:0]    bank_drain_grant;
  logic [NUM_BANKS-1:0]    bank_read_spill;
  logic [NUM_BANKS-1:0]    bank_read_drain;
  logic [255:0]            bank_read_data [NUM_BANKS];
  logic [255:0]            readout_data;
  logic                    readout_spill;
  logic                    readout_drain;

  assign scan_out = '0;

  // reset synchronizers
  pce_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset_out  (core_reset_port)
  );

  pce_reset_sync u_link_reset_sync (
    .clk        (clk),
    .reset_n_in (link_rst_n),
    .test_mode  (test_mode),
    .reset_out  (link_reset)
  );

  pce_reset_sync u_ft_reset_sync (
    .clk        (ft_clk),
    .reset_n_in (ft_rst_n),
    .test_mode  (test_mode),
    .reset_out  (ft_reset)
  );

  pce_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .test_mode  (test_mode),
    .reset_out  (ring_reset)
  );

  // the core stays in reset until the AXI and drain edges owe nothing
  assign link_quiet = spill_quiet && refill_quiet && drain_quiet;

  always_ff @(posedge clk) begin
    if (link_reset) begin
      link_quiet_delay <= 2'b11;
      core_reset_held <= 1'b0;
    end else begin
      link_quiet_delay <= {link_quiet_delay[0], link_quiet};
      core_reset_held <= (core_reset_port || core_reset_held) && !link_quiet_delay[1];
    end
  end

  // the hold only extends the reset, so the synchronizer outputs reach the core with no register between
  // two quiet stages release the core at the fourth edge after the last owed transfer
  assign core_reset = core_reset_port || link_reset || (core_reset_held && !test_mode);

  // the clock gates take their own copy of the core reset, equal to it in every cycle, because they are
  // clocked well ahead of the registers and cannot wait for the reset tree of the whole domain
  (* keep *)
  always_ff @(posedge clk) begin
    if (link_reset)
      gate_reset_held <= 1'b0;
    else
      gate_reset_held <= (core_reset_port || gate_reset_held) && !link_quiet_delay[1];
  end

  assign gate_reset = core_reset_port || link_reset || (gate_reset_held && !test_mode);

  // feed-through
  pce_feedthrough u_feedthrough (
    .ft_clk      (ft_clk),
    .ft_reset    (ft_reset),
    .ft_in_data  (ft_in_data),
    .ft_out_data (ft_out_data)
  );

  // register ring
  pce_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .clk               (clk),
    .core_reset        (core_reset),
    .gate_reset        (gate_reset),
    .scan_en           (scan_en),
    .ingress_enable    (ingress_enable),
    .dram_base         (dram_base),
    .abort_valid       (abort_valid),
    .abort_entry       (abort_entry),
    .drain_seq_write   (drain_seq_write),
    .drain_seq_stream  (drain_seq_stream),
    .drain_seq_value   (drain_seq_value),
    .read_select       (read_select),
    .drain_seq_read    (drain_seq_read),
    .entry_stripe_read (entry_stripe_read),
    .free_entries      (free_entries),
    .entry_wait        (entry_wait),
    .entry_valid       (entry_valid),
    .event_reject      (event_reject),
    .event_poison      (event_poison),
    .event_axi_error   (event_axi_error),
    .event_abort       (event_abort)
  );

  // ingress
  pce_ingress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ingress (
    .clk              (clk),
    .reset            (core_reset),
    .link_reset       (link_reset),
    .gate_reset       (gate_reset),
    .scan_en          (scan_en),
    .ing_valid        (ing_valid),
    .ing_ready        (ing_ready),
    .ing_data         (ing_data),
    .ing_last         (ing_last),
    .ing_stripe       (ing_stripe),
    .ing_seq          (ing_seq),
    .ing_chunk        (ing_chunk),
    .ingress_enable   (ingress_enable),
    .lookup_stripe    (lookup_stripe),
    .lookup_hit       (lookup_hit),
    .lookup_entry     (lookup_entry),
    .header_read      (header_read),
    .header_entry     (header_entry),
    .decision_valid   (decision_valid),
    .decision_stripe  (decision_stripe),
    .decision_seq     (decision_seq),
    .decision_chunk   (decision_chunk),
    .decision_hit     (decision_hit),
    .decision_entry   (decision_entry),
    .decision_done    (decision_done),
    .decision_drop    (decision_drop),
    .decision_context (decision_context),
    .head_valid       (head_valid),
    .head_context     (head_context),
    .head_beat        (head_beat),
    .head_bank        (head_bank),
    .head_row         (head_row),
    .head_zero        (head_zero),
    .head_drop        (head_drop),
    .head_poison      (head_poison),
    .head_done        (head_done),
    .head_granted     (ingress_granted),
    .ingress_bus      (ingress_bus)
  );

  // directory and contexts
  pce_directory #(
    .NUM_BANKS (NUM_BANKS)
  ) u_directory (
    .clk                      (clk),
    .reset                    (core_reset),
    .lookup_stripe            (lookup_stripe),
    .lookup_hit               (lookup_hit),
    .lookup_entry             (lookup_entry),
    .header_read              (header_read),
    .header_entry             (header_entry),
    .decision_valid           (decision_valid),
    .decision_stripe          (decision_stripe),
    .decision_seq             (decision_seq),
    .decision_chunk           (decision_chunk),
    .decision_hit             (decision_hit),
    .decision_entry           (decision_entry),
    .decision_done            (decision_done),
    .decision_drop            (decision_drop),
    .decision_context         (decision_context),
    .head_valid               (head_valid),
    .head_context             (head_context),
    .head_beat                (head_beat),
    .head_zero                (head_zero),
    .head_drop                (head_drop),
    .head_poison              (head_poison),
    .head_done                (head_done),
    .ingress_request          (ingress_request),
    .ingress_read             (ingress_read),
    .ingress_merge            (ingress_merge),
    .ingress_swap             (ingress_swap),
    .ingress_granted          (ingress_granted),
    .refill_valid             (refill_valid),
    .refill_context           (refill_context),
    .refill_beat              (refill_beat),
    .refill_request           (refill_request),
    .refill_read              (refill_read),
    .refill_merge             (refill_merge),
    .refill_swap              (refill_swap),
    .refill_granted           (refill_granted),
    .spill_credit             (spill_credit),
    .swap_issued              (swap_issued),
    .drain_offer              (drain_offer),
    .drain_offer_context      (drain_offer_context),
    .drain_offer_stripe       (drain_offer_stripe),
    .drain_offer_error        (drain_offer_error),
    .drain_offer_zero         (drain_offer_zero),
    .drain_offer_seq          (drain_offer_seq),
    .drain_start              (drain_start),
    .drain_release            (drain_release),
    .sequence_stream          (sequence_stream),
    .sequence_value           (sequence_value),
    .sequence_advanced        (sequence_advanced),
    .sequence_advanced_stream (sequence_advanced_stream),
    .sequence_written         (sequence_written),
    .sequence_written_stream  (sequence_written_stream),
    .spill_push               (spill_push),
    .spill_push_entry         (spill_push_entry),
    .spill_space              (spill_space),
    .spill_retire             (spill_retire),
    .spill_retire_entry       (spill_retire_entry),
    .spill_retire_error       (spill_retire_error),
    .refill_push              (refill_push),
    .refill_push_entry        (refill_push_entry),
    .refill_push_context      (refill_push_context),
    .refill_space             (refill_space),
    .refill_error             (refill_error),
    .refill_error_entry       (refill_error_entry),
    .abort_valid              (abort_valid),
    .abort_entry              (abort_entry),
    .read_select              (read_select),
    .entry_stripe_read        (entry_stripe_read),
    .free_entries             (free_entries),
    .entry_wait               (entry_wait),
    .entry_valid              (entry_valid),
    .event_reject             (event_reject),
    .event_poison             (event_poison),
    .event_axi_error          (event_axi_error),
    .event_abort              (event_abort)
  );

  pce_hazard #(
    .CONTEXT_BITS (CONTEXT_BITS)
  ) u_hazard (
    .clk                 (clk),
    .reset               (core_reset),
    .spill_push          (spill_push),
    .spill_push_entry    (spill_push_entry),
    .spill_space         (spill_space),
    .aw_valid            (aw_valid),
    .aw_entry            (aw_entry),
    .aw_burst            (aw_burst),
    .aw_take             (aw_take),
    .b_done              (b_done),
    .b_error             (b_error),
    .spill_retire        (spill_retire),
    .spill_retire_entry  (spill_retire_entry),
    .spill_retire_error  (spill_retire_error),
    .refill_push         (refill_push),
    .refill_push_entry   (refill_push_entry),
    .refill_push_context (refill_push_context),
    .refill_space        (refill_space),
    .ar_valid            (ar_valid),
    .ar_entry            (ar_entry),
    .ar_burst            (ar_burst),
    .ar_take             (ar_take),
    .r_done              (r_done),
    .r_entry             (r_entry),
    .merge_context       (merge_context),
    .merge_take          (merge_take)
  );

  // parity banks and the shared read-out bus
  assign swap_requested = (ingress_request && ingress_swap) || (refill_request && refill_swap);

  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_bank
    pce_bank u_bank (
      .clk             (clk),
      .reset           (core_reset),
      .scan_en         (scan_en),
      .ingress_request (ingress_request && head_bank == BANK_BITS'(k)),
      .ingress_read    (ingress_read),
      .ingress_merge   (ingress_merge),
      .ingress_swap    (ingress_swap),
      .ingress_row     (head_row),
      .refill_request  (refill_request && refill_bank == BANK_BITS'(k)),
      .refill_read     (refill_read),
      .refill_merge    (refill_merge),
      .refill_swap     (refill_swap),
      .refill_row      (refill_row),
      .drain_request   (drain_request && !swap_requested && drain_bank == BANK_BITS'(k)),
      .drain_row       (drain_row),
      .ingress_grant   (bank_ingress_grant[k]),
      .refill_grant    (bank_refill_grant[k]),
      .drain_grant     (bank_drain_grant[k]),
      .ingress_data    (ingress_bus),
      .refill_data     (refill_bus),
      .read_data       (bank_read_data[k]),
      .read_spill      (bank_read_spill[k]),
      .read_drain      (bank_read_drain[k])
    );
  end

  assign ingress_granted = |bank_ingress_grant;
  assign refill_granted = |bank_refill_grant;
  assign drain_granted = |bank_drain_grant;

  always_comb begin
    readout_data = '0;
    for (int k = 0; k < NUM_BANKS; k++)
      readout_data = readout_data | (bank_read_data[k] & {256{bank_read_spill[k] || bank_read_drain[k]}});
  end

  assign readout_spill = |bank_read_spill;
  assign readout_drain = |bank_read_drain;

  // spill and refill on the AXI port
  pce_spill u_spill (
    .clk           (clk),
    .reset         (core_reset),
    .link_reset    (link_reset),
    .gate_reset    (gate_reset),
    .scan_en       (scan_en),
    .dram_base     (dram_base),
    .aw_valid      (aw_valid),
    .aw_entry      (aw_entry),
    .aw_burst      (aw_burst),
    .aw_take       (aw_take),
    .b_done        (b_done),
    .b_error       (b_error),
    .readout_valid (readout_spill),
    .readout_data  (readout_data),
    .swap_issued   (swap_issued),
    .spill_credit  (spill_credit),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awid      (axi_awid),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .quiet         (spill_quiet)
  );

  pce_refill #(
    .NUM_BANKS (NUM_BANKS)
  ) u_refill (
    .clk                (clk),
    .reset              (core_reset),
    .link_reset         (link_reset),
    .gate_reset         (gate_reset),
    .scan_en            (scan_en),
    .dram_base          (dram_base),
    .ar_valid           (ar_valid),
    .ar_entry           (ar_entry),
    .ar_burst           (ar_burst),
    .ar_take            (ar_take),
    .r_done             (r_done),
    .r_entry            (r_entry),
    .refill_error       (refill_error),
    .refill_error_entry (refill_error_entry),
    .merge_context      (merge_context),
    .merge_take         (merge_take),
    .head_valid         (refill_valid),
    .head_context       (refill_context),
    .head_beat          (refill_beat),
    .head_bank          (refill_bank),
    .head_row           (refill_row),
    .head_granted       (refill_granted),
    .refill_bus         (refill_bus),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_arid           (axi_arid),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .quiet              (refill_quiet)
  );

  // drain
  pce_drain #(
    .NUM_BANKS (NUM_BANKS)
  ) u_drain (
    .clk                      (clk),
    .reset                    (core_reset),
    .link_reset               (link_reset),
    .gate_reset               (gate_reset),
    .scan_en                  (scan_en),
    .drain_offer              (drain_offer),
    .drain_offer_context      (drain_offer_context),
    .drain_offer_stripe       (drain_offer_stripe),
    .drain_offer_error        (drain_offer_error),
    .drain_offer_zero         (drain_offer_zero),
    .drain_offer_seq          (drain_offer_seq),
    .drain_start              (drain_start),
    .drain_release            (drain_release),
    .sequence_stream          (sequence_stream),
    .sequence_value           (sequence_value),
    .sequence_advanced        (sequence_advanced),
    .sequence_advanced_stream (sequence_advanced_stream),
    .sequence_written         (sequence_written),
    .sequence_written_stream  (sequence_written_stream),
    .drain_seq_write          (drain_seq_write),
    .drain_seq_stream         (drain_seq_stream),
    .drain_seq_value          (drain_seq_value),
    .read_select              (read_select),
    .drain_seq_read           (drain_seq_read),
    .read_request             (drain_request),
    .read_bank                (drain_bank),
    .read_row                 (drain_row),
    .read_granted             (drain_granted),
    .readout_valid            (readout_drain),
    .readout_data             (readout_data),
    .drn_valid                (drn_valid),
    .drn_ready                (drn_ready),
    .drn_data                 (drn_data),
    .drn_last                 (drn_last),
    .drn_stripe               (drn_stripe),
    .drn_seq                  (drn_seq),
    .drn_err                  (drn_err),
    .quiet                    (drain_quiet)
  );

endmodule
