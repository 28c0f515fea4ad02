module pce_refill
  import pce_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  localparam int CONTEXT_BITS = $clog2(2 * NUM_BANKS),
  localparam int BANK_BITS = $clog2(NUM_BANKS)
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    link_reset,
  input  logic                    gate_reset,
  input  logic                    scan_en,
  input  logic [22:0]             dram_base,

  input  logic                    ar_valid,
  input  logic [4:0]              ar_entry,
  input  logic                    ar_burst,
  output logic                    ar_take,
  output logic                    r_done,
  input  logic [4:0]              r_entry,
  output logic                    refill_error,
  output logic [4:0]              refill_error_entry,
  input  logic [CONTEXT_BITS-1:0] merge_context,
  output logic                    merge_take,

  output logic                    head_valid,
  output logic [CONTEXT_BITS-1:0] head_context,
  output logic [6:0]              head_beat,
  output logic [BANK_BITS-1:0]    head_bank,
  output logic [7:0]              head_row,
  input  logic                    head_granted,
  output logic [255:0]            refill_bus,

  output logic                    axi_arvalid,
  input  logic                    axi_arready,
  output logic [39:0]             axi_araddr,
  output logic [3:0]              axi_arid,
  output logic [7:0]              axi_arlen,
  output logic [2:0]              axi_arsize,
  output logic [1:0]              axi_arburst,
  input  logic                    axi_rvalid,
  output logic                    axi_rready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]              axi_rid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [255:0]            axi_rdata,
  input  logic [1:0]              axi_rresp,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                    axi_rlast,
  // verilator lint_on UNUSEDSIGNAL

  output logic                    quiet
);

  localparam int SLICE_BITS = 64;
  localparam int SLICES = 256 / SLICE_BITS;

  logic [10:0]             r_owed;
  logic                    ar_load;
  logic                    ar_sent;
  logic                    r_taken;
  logic                    r_accept;
  logic                    r_push;
  logic                    r_open;
  logic                    r_gate_open;
  logic                    r_seen;
  logic                    r_seen_error;
  logic [6:0]              r_beat;

  logic [1:0]              edge_count;
  logic [255:0]            edge_head;
  logic [255:0]            edge_tail;
  logic                    edge_pop;
  logic [1:0]              edge_count_next;
  logic                    head_free;
  logic                    edge_to_head;
  logic                    edge_to_head_ready;
  logic                    stage_to_head;
  logic                    head_load;
  logic                    head_source;
  logic                    edge_full_last;
  logic                    head_stalled;
  logic                    write_wanted;
  logic                    read_wanted;
  logic                    last_write;
  logic [6:0]              stage_count;
  logic [5:0]              stage_write_pointer;
  logic [5:0]              stage_read_pointer;
  logic                    stage_holding;
  logic                    stage_write;
  logic                    stage_read;
  logic [255:0]            stage_read_data;
  logic [255:0]            head_data;
  logic [BANK_BITS-1:0]    next_bank;
  logic [7:0]              next_row;

  logic                    bus5_valid;
  logic                    bus6_valid;
  logic [255:0]            bus5_data;
  logic [255:0]            bus6_data;
  logic [255:0]            bus7_data;

  logic                    edge_head_clk;
  logic                    edge_tail_clk;
  logic                    head_clk;
  logic                    bus5_clk;
  logic                    bus6_clk;
  logic                    bus7_clk;

  assign axi_arid = 4'h1;
  assign axi_arlen = 8'd63;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;

  // address channel, held through a core reset until accepted, at most every other cycle
  // the handshakes load only the edge registers and one flag each, and the count takes in last cycle's flags
  assign ar_load = (!axi_arvalid || axi_arready) && !reset && ar_valid && !ar_sent;
  assign ar_take = ar_sent;
  assign r_accept = axi_rvalid && axi_rready;
  assign r_push = r_accept && !reset;

  always_ff @(posedge clk) begin
    if (link_reset) begin
      axi_arvalid <= 1'b0;
      axi_rready <= 1'b0;
      ar_sent <= 1'b0;
      r_taken <= 1'b0;
      r_owed <= '0;
    end else begin
      ar_sent <= ar_load;
      r_taken <= r_accept;
      if (ar_load) begin
        axi_arvalid <= 1'b1;
        axi_araddr <= {dram_base, ar_entry, ar_burst, 11'd0};
      end else if (axi_arready) begin
        axi_arvalid <= 1'b0;
      end
      axi_rready <= reset || (edge_count_next != 2'd2);
      r_owed <= r_owed + (ar_sent ? 11'd64 : 11'd0) - 11'(r_taken);
    end
  end

  assign quiet = (r_owed == 11'(r_taken)) && !ar_sent;

  // read data bookkeeping, one record of 128 beats per refill
  always_ff @(posedge clk) begin
    if (reset) begin
      r_seen <= 1'b0;
      r_seen_error <= 1'b0;
      r_beat <= '0;
    end else begin
      r_seen <= r_push;
      r_seen_error <= r_push && (axi_rresp != 2'b00);
      if (r_seen)
        r_beat <= r_beat + 7'd1;
    end
  end

  assign r_done = r_seen && (r_beat == 7'd127);
  assign refill_error = r_seen_error;
  assign refill_error_entry = r_entry;

  // edge skid, the staging buffer behind it and the merge head
  // the staging macro is driven from registered state only, so the merge grant never reaches its enables;
  // a read beat stays on the macro output until the head takes it
  // an empty macro takes a beat only after the head stalled, because the edge also stays full behind the macro's
  // own write, read and hold, and with R data streaming that alone would keep every beat on the slow path
  assign write_wanted = (edge_count != 2'd0) && (stage_count != 7'd64)
                        && ((stage_count != 7'd0) || (edge_count == 2'd2 && edge_full_last && head_stalled));
  assign read_wanted = (stage_count != 7'd0);
  assign stage_write = !stage_holding && write_wanted && (!read_wanted || !last_write);
  assign stage_read = !stage_holding && read_wanted && !stage_write;

  assign head_free = !head_valid || head_granted;
  assign head_source = stage_holding || ((edge_count != 2'd0) && (stage_count == 7'd0) && !stage_write);
  assign stage_to_head = stage_holding && head_free;
  assign edge_to_head_ready = (edge_count != 2'd0) && (stage_count == 7'd0) && !stage_holding && !stage_write;
  assign edge_to_head = edge_to_head_ready && head_free;
  assign edge_pop = edge_to_head || stage_write;
  assign edge_count_next = edge_count + 2'(r_push) - 2'(edge_pop);
  assign head_load = edge_to_head || stage_to_head;
  assign merge_take = head_load && (head_beat == 7'd127);

  pce_sram_64x256 u_stage (
    .clk        (clk),
    .enable     (stage_write || stage_read),
    .write      (stage_write),
    .address    (stage_write ? stage_write_pointer : stage_read_pointer),
    .write_data (edge_head),
    .read_data  (stage_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      edge_count <= '0;
      stage_count <= '0;
      stage_write_pointer <= '0;
      stage_read_pointer <= '0;
      stage_holding <= 1'b0;
      edge_full_last <= 1'b0;
      head_stalled <= 1'b0;
      last_write <= 1'b0;
      head_beat <= 7'd127;
      head_context <= '0;
      head_bank <= '0;
      head_row <= '0;
    end else begin
      edge_count <= edge_count_next;
      stage_count <= stage_count + 7'(stage_write) - 7'(stage_read);
      if (stage_write)
        stage_write_pointer <= stage_write_pointer + 6'd1;
      if (stage_read)
        stage_read_pointer <= stage_read_pointer + 6'd1;
      if (stage_read)
        stage_holding <= 1'b1;
      else if (stage_to_head)
        stage_holding <= 1'b0;
      edge_full_last <= (edge_count == 2'd2);
      head_stalled <= head_valid && !head_granted;
      if (stage_write || stage_read)
        last_write <= stage_write;
      if (head_load) begin
        head_beat <= head_beat + 7'd1;
        if (head_beat == 7'd127) begin
          head_context <= merge_context;
          head_bank <= BANK_BITS'(context_base_bank(NUM_BANKS, 4'(merge_context)));
          head_row <= context_base_row(NUM_BANKS, 4'(merge_context));
        end else begin
          head_bank <= next_bank;
          head_row <= next_row;
        end
      end
    end
  end

  // kept apart from the select copies below, which have the same inputs
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset)
      head_valid <= 1'b0;
    else if (head_load)
      head_valid <= 1'b1;
    else if (head_granted)
      head_valid <= 1'b0;
  end

  always_comb begin
    next_bank = head_bank + BANK_BITS'(1);
    next_row = head_row;
    if (head_bank == BANK_BITS'(NUM_BANKS - 1)) begin
      next_bank = '0;
      next_row = head_row + 8'd1;
    end
  end

  // two-beat flop skid at the R port
  // the gates open on registered state alone, because axi_rvalid arrives too late and the pop too deep
  // for an early-clocked ICG, so the registered rready stands in for the push and a slot may take a beat
  // that was not sent, but only when that slot is left empty
  assign r_open = axi_rready && !reset;
  assign r_gate_open = axi_rready && !gate_reset;

  pce_clock_gate u_edge_head_gate (
    .clk       (clk),
    .enable    (r_gate_open || edge_count == 2'd2),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (edge_head_clk)
  );

  pce_clock_gate u_edge_tail_gate (
    .clk       (clk),
    .enable    (r_gate_open && edge_count != 2'd0),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (edge_tail_clk)
  );

  // the merge grant is too late for an early-clocked ICG, so the gate opens whenever a beat waits for
  // the head and the load itself selects between the new beat and the held one
  pce_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_source),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  // data registers
  // each 64-bit slice of the edge and head registers takes its own copy of the pop and load selects, because
  // the merge grant comes late. Every copy rests on a kept copy of head_valid, so synthesis cannot merge them.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LOW = s * SLICE_BITS;

    logic [2:0] copy_valid;
    logic [2:0] free;
    logic       pop_head;
    logic       pop_tail;

    for (genvar c = 0; c < 3; c++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk) begin
        if (reset)
          copy_valid[c] <= 1'b0;
        else if (head_load)
          copy_valid[c] <= 1'b1;
        else if (head_granted)
          copy_valid[c] <= 1'b0;
      end

      assign free[c] = !copy_valid[c] || head_granted;
    end

    assign pop_head = (edge_to_head_ready && free[0]) || stage_write;
    assign pop_tail = (edge_to_head_ready && free[1]) || stage_write;

    always_ff @(posedge edge_head_clk)
      if ((pop_head && edge_count == 2'd2) || (r_open && (edge_count == 2'd0 || (edge_count == 2'd1 && pop_head))))
        edge_head[LOW +: SLICE_BITS] <= (edge_count == 2'd2) ? edge_tail[LOW +: SLICE_BITS] : axi_rdata[LOW +: SLICE_BITS];

    always_ff @(posedge edge_tail_clk)
      if (r_open && ((edge_count == 2'd1 && !pop_tail) || (edge_count == 2'd2 && pop_tail)))
        edge_tail[LOW +: SLICE_BITS] <= axi_rdata[LOW +: SLICE_BITS];

    always_ff @(posedge head_clk)
      if (head_source && free[2])
        head_data[LOW +: SLICE_BITS] <= stage_holding ? stage_read_data[LOW +: SLICE_BITS] : edge_head[LOW +: SLICE_BITS];
  end

  // data follows its op to the xor three cycles after issue
  always_ff @(posedge clk) begin
    if (reset) begin
      bus5_valid <= 1'b0;
      bus6_valid <= 1'b0;
    end else begin
      bus5_valid <= head_granted;
      bus6_valid <= bus5_valid;
    end
  end

  // the first stage opens for every waiting op, because bus6 only copies it after a grant
  pce_clock_gate u_bus5_gate (
    .clk       (clk),
    .enable    (head_valid),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (bus5_clk)
  );

  pce_clock_gate u_bus6_gate (
    .clk       (clk),
    .enable    (bus5_valid),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (bus6_clk)
  );

  pce_clock_gate u_bus7_gate (
    .clk       (clk),
    .enable    (bus6_valid),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (bus7_clk)
  );

  always_ff @(posedge bus5_clk)
    bus5_data <= head_data;

  always_ff @(posedge bus6_clk)
    bus6_data <= bus5_data;

  always_ff @(posedge bus7_clk)
    bus7_data <= bus6_data;

  assign refill_bus = bus7_data;

endmodule
