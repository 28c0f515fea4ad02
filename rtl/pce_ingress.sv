module pce_ingress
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

  input  logic                    ing_valid,
  output logic                    ing_ready,
  input  logic [255:0]            ing_data,
  input  logic                    ing_last,
  input  logic [15:0]             ing_stripe,
  input  logic [14:0]             ing_seq,
  input  logic [4:0]              ing_chunk,
  input  logic                    ingress_enable,

  output logic [15:0]             lookup_stripe,
  input  logic                    lookup_hit,
  input  logic [4:0]              lookup_entry,

  output logic                    header_read,
  output logic [4:0]              header_entry,

  output logic                    decision_valid,
  output logic [15:0]             decision_stripe,
  output logic [14:0]             decision_seq,
  output logic [4:0]              decision_chunk,
  output logic                    decision_hit,
  output logic [4:0]              decision_entry,
  input  logic                    decision_done,
  input  logic                    decision_drop,
  input  logic [CONTEXT_BITS-1:0] decision_context,

  output logic                    head_valid,
  output logic [CONTEXT_BITS-1:0] head_context,
  output logic [6:0]              head_beat,
  output logic [BANK_BITS-1:0]    head_bank,
  output logic [7:0]              head_row,
  output logic                    head_zero,
  output logic                    head_drop,
  output logic                    head_poison,
  input  logic                    head_done,
  input  logic                    head_granted,

  output logic [255:0]            ingress_bus
);

  localparam int SLICE_BITS = 64;
  localparam int SLICES = 256 / SLICE_BITS;

  logic [7:0]              position;
  logic                    discard;
  logic                    accept;
  logic                    store;
  logic                    beat_first;
  logic                    beat_short;
  logic                    beat_long;

  logic                    edge_valid;
  logic                    edge_first;
  logic                    edge_short;
  logic                    edge_long;
  logic [6:0]              edge_beat;
  logic [15:0]             edge_stripe;
  logic [14:0]             edge_seq;
  logic [4:0]              edge_chunk;
  logic [255:0]            edge_data;
  logic                    skid_valid;
  logic                    skid_first;
  logic                    skid_short;
  logic                    skid_long;
  logic [6:0]              skid_beat;
  logic [15:0]             skid_stripe;
  logic [14:0]             skid_seq;
  logic [4:0]              skid_chunk;
  logic [255:0]            skid_data;
  logic                    edge_free;
  logic                    edge_take;
  logic                    edge_load;
  logic                    edge_open;
  logic                    skid_load;
  logic                    skid_open;
  logic                    skid_valid_next;
  logic                    discard_next;

  logic                    header_in_line;
  logic                    header_left;
  logic                    burst_open_next;
  logic                    header_fresh;
  logic                    line_shift;
  logic                    head_room;
  logic                    head_drains;
  logic                    header_wait;
  logic                    header_stall;
  logic                    edge_blocked;
  logic                    head_fill;
  logic                    head_short;
  logic                    head_synthetic;
  logic                    line_open;

  logic                    line1_valid;
  logic                    line1_first;
  logic                    line1_short;
  logic                    line1_long;
  logic [6:0]              line1_beat;
  logic [255:0]            line1_data;
  logic                    line2_valid;
  logic                    line2_first;
  logic                    line2_short;
  logic                    line2_long;
  logic [6:0]              line2_beat;
  logic [255:0]            line2_data;
  logic                    line3_valid;
  logic                    line3_first;
  logic                    line3_short;
  logic                    line3_long;
  logic [6:0]              line3_beat;
  logic [255:0]            line3_data;
  logic [255:0]            head_data;

  logic [15:0]             header_stripe;
  logic [14:0]             header_seq;
  logic [4:0]              header_chunk;
  logic                    header_hit;
  logic [CONTEXT_BITS-1:0] burst_context;
  logic                    burst_drop;
  logic                    decided;
  logic [CONTEXT_BITS-1:0] decided_context;
  logic                    decided_drop;
  logic [CONTEXT_BITS-1:0] header_context;
  logic                    header_drop;
  logic [BANK_BITS-1:0]    next_bank;
  logic [7:0]              next_row;

  logic                    bus5_valid;
  logic                    bus6_valid;
  logic [255:0]            bus5_data;
  logic [255:0]            bus6_data;
  logic [255:0]            bus7_data;

  logic                    edge_reset;
  logic                    edge_clk;
  logic                    skid_clk;
  logic                    line_clk;
  logic                    head_clk;
  logic                    bus5_clk;
  logic                    bus6_clk;
  logic                    bus7_clk;

  // port handshake and burst position
  assign accept = ing_valid && ing_ready;
  assign store = accept && !discard && !position[7];
  assign beat_first = (position == 8'd0);
  assign beat_short = ing_last && (position < 8'd127);
  assign beat_long = (position == 8'd127) && !ing_last;

  // the burst position and the discard flag live on the link reset, so a core reset alone finds the host mid-burst
  always_ff @(posedge clk) begin
    if (link_reset) begin
      position <= '0;
      discard <= 1'b0;
    end else begin
      if (accept) begin
        if (ing_last)
          position <= '0;
        else if (!position[7])
          position <= position + 8'd1;
      end
      discard <= discard_next;
    end
  end

  always_comb begin
    discard_next = discard;
    if (reset)
      discard_next = (position != 8'd0);
    else if (accept && ing_last)
      discard_next = 1'b0;
  end

  // edge register and skid
  assign edge_free = !edge_valid || edge_take;
  assign edge_load = edge_free && (skid_valid || store);
  assign skid_load = store && !edge_free;
  assign skid_valid_next = skid_valid ? !edge_free : skid_load;
  assign edge_reset = reset || link_reset;

  // a burst in progress after this cycle keeps the port open, so clearing ingress_enable takes effect at the
  // next burst boundary
  assign burst_open_next = accept ? !ing_last : (position != 8'd0);

  // the gates open on registered state alone, because ing_valid arrives too late and the line shift too
  // deep for an early-clocked ICG, so a register may load a beat that was not offered while its valid
  // flag drops, and the edge register holds through a select when it is not free
  assign edge_open = skid_valid || ing_ready;
  assign skid_open = ing_ready && !skid_valid;

  always_ff @(posedge clk) begin
    if (edge_reset) begin
      edge_valid <= 1'b0;
      skid_valid <= 1'b0;
      ing_ready <= 1'b0;
    end else begin
      edge_valid <= edge_load || (edge_valid && !edge_take);
      skid_valid <= skid_valid_next;
      ing_ready <= discard_next || ((ingress_enable || burst_open_next) && !skid_valid_next);
    end
  end

  // the gate reset also covers the link reset
  pce_clock_gate u_edge_gate (
    .clk       (clk),
    .enable    (edge_open),
    .reset     (gate_reset),
    .scan_en   (scan_en),
    .gated_clk (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    if (edge_reset) begin
      edge_first <= 1'b0;
      edge_short <= 1'b0;
      edge_long <= 1'b0;
      edge_beat <= '0;
      edge_stripe <= '0;
      edge_seq <= '0;
      edge_chunk <= '0;
    end else if (edge_free && skid_valid) begin
      edge_first <= skid_first;
      edge_short <= skid_short;
      edge_long <= skid_long;
      edge_beat <= skid_beat;
      edge_stripe <= skid_stripe;
      edge_seq <= skid_seq;
      edge_chunk <= skid_chunk;
    end else if (edge_free) begin
      edge_first <= beat_first;
      edge_short <= beat_short;
      edge_long <= beat_long;
      edge_beat <= position[6:0];
      edge_stripe <= ing_stripe;
      edge_seq <= ing_seq;
      edge_chunk <= ing_chunk;
    end
  end

  pce_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_open),
    .reset     (gate_reset),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (edge_reset) begin
      skid_first <= 1'b0;
      skid_short <= 1'b0;
      skid_long <= 1'b0;
      skid_beat <= '0;
      skid_stripe <= '0;
      skid_seq <= '0;
      skid_chunk <= '0;
    end else begin
      skid_first <= beat_first;
      skid_short <= beat_short;
      skid_long <= beat_long;
      skid_beat <= position[6:0];
      skid_stripe <= ing_stripe;
      skid_seq <= ing_seq;
      skid_chunk <= ing_chunk;
    end
  end

  always_ff @(posedge skid_clk)
    skid_data <= ing_data;

  // tag compare runs on the edge register
  assign lookup_stripe = edge_stripe;

  // line control
  assign header_in_line = (line1_valid && line1_first) || (line2_valid && line2_first) || (line3_valid && line3_first);
  assign head_fill = head_short && (head_beat != 7'd127) && !head_drop;
  assign head_drains = head_done && !head_fill;
  assign head_room = !head_valid || head_drains;
  assign header_wait = line3_valid && line3_first && !decided;
  assign header_stall = header_wait && !decision_done;
  assign header_context = decided ? decided_context : decision_context;
  assign header_drop = decided ? decided_drop : decision_drop;
  assign line_shift = head_room && !header_stall;
  // a header waits at the tag compare until the header ahead of it has left the line and the directory has
  // written a new stripe's tag, which lands a cycle after the decision
  assign edge_blocked = edge_first && (header_in_line || header_left);
  assign edge_take = line_shift && edge_valid && !edge_blocked;
  assign head_synthetic = head_valid && head_done && head_fill;

  always_ff @(posedge clk) begin
    if (reset) begin
      line1_valid <= 1'b0;
      line2_valid <= 1'b0;
      line3_valid <= 1'b0;
      header_fresh <= 1'b0;
      header_left <= 1'b0;
      decided <= 1'b0;
    end else begin
      header_left <= line_shift && line3_valid && line3_first;
      if (line_shift)
        decided <= 1'b0;
      else if (decision_done)
        decided <= 1'b1;
      header_fresh <= edge_take && edge_first;
      if (line_shift) begin
        line1_valid <= edge_take;
        line2_valid <= line1_valid;
        line3_valid <= line2_valid;
      end
    end
  end

  // kept apart from the select copies below, which have the same inputs
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset)
      head_valid <= 1'b0;
    else if (head_synthetic)
      head_valid <= 1'b1;
    else if (line_shift)
      head_valid <= line3_valid;
    else if (head_done)
      head_valid <= 1'b0;
  end

  // header of the one burst between the edge and the decision
  always_ff @(posedge clk) begin
    if (reset) begin
      header_stripe <= '0;
      header_seq <= '0;
      header_chunk <= '0;
      header_hit <= 1'b0;
      header_entry <= '0;
    end else if (edge_take && edge_first) begin
      header_stripe <= edge_stripe;
      header_seq <= edge_seq;
      header_chunk <= edge_chunk;
      header_hit <= lookup_hit;
      header_entry <= lookup_entry;
    end
  end

  assign header_read = header_fresh && header_hit;
  // a decision taken while the head is full is kept until the header moves
  assign decision_valid = line3_valid && line3_first && !decided;

  always_ff @(posedge clk) begin
    if (reset) begin
      decided_context <= '0;
      decided_drop <= 1'b0;
    end else if (decision_done) begin
      decided_context <= decision_context;
      decided_drop <= decision_drop;
    end
  end
  assign decision_stripe = header_stripe;
  assign decision_seq = header_seq;
  assign decision_chunk = header_chunk;
  assign decision_hit = header_hit;
  assign decision_entry = header_entry;

  // lookup delay line
  // the shift rides on the bank grant, far too late for an early-clocked ICG, so the gate opens while a
  // stage that can move holds a beat and the shift itself selects between load and hold
  assign line_open = edge_valid || line1_valid || line2_valid;

  pce_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (line_open),
    .reset     (gate_reset),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (reset) begin
      line1_first <= 1'b0;
      line1_short <= 1'b0;
      line1_long <= 1'b0;
      line1_beat <= '0;
      line2_first <= 1'b0;
      line2_short <= 1'b0;
      line2_long <= 1'b0;
      line2_beat <= '0;
      line3_first <= 1'b0;
      line3_short <= 1'b0;
      line3_long <= 1'b0;
      line3_beat <= '0;
    end else if (line_shift) begin
      line1_first <= edge_first;
      line1_short <= edge_short;
      line1_long <= edge_long;
      line1_beat <= edge_beat;
      line2_first <= line1_first;
      line2_short <= line1_short;
      line2_long <= line1_long;
      line2_beat <= line1_beat;
      line3_first <= line2_first;
      line3_short <= line2_short;
      line3_long <= line2_long;
      line3_beat <= line2_beat;
    end
  end

  // issue head, which also makes the zero beats that complete a short burst
  always_comb begin
    next_bank = head_bank + BANK_BITS'(1);
    next_row = head_row;
    if (head_bank == BANK_BITS'(NUM_BANKS - 1)) begin
      next_bank = '0;
      next_row = head_row + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_beat <= '0;
      head_zero <= 1'b0;
      head_short <= 1'b0;
      head_poison <= 1'b0;
      head_context <= '0;
      head_drop <= 1'b0;
      burst_context <= '0;
      burst_drop <= 1'b0;
      head_bank <= '0;
      head_row <= '0;
    end else if (head_synthetic) begin
      head_beat <= head_beat + 7'd1;
      head_zero <= 1'b1;
      head_poison <= 1'b0;
      head_bank <= next_bank;
      head_row <= next_row;
    end else if (line_shift && line3_valid) begin
      head_beat <= line3_beat;
      head_zero <= 1'b0;
      head_short <= line3_short;
      head_poison <= line3_short || line3_long;
      if (line3_first) begin
        head_context <= header_context;
        head_drop <= header_drop;
        burst_context <= header_context;
        burst_drop <= header_drop;
        head_bank <= BANK_BITS'(context_base_bank(NUM_BANKS, 4'(header_context)));
        head_row <= context_base_row(NUM_BANKS, 4'(header_context));
      end else begin
        head_context <= burst_context;
        head_drop <= burst_drop;
        head_bank <= next_bank;
        head_row <= next_row;
      end
    end
  end

  // zero beats leave the data alone, so only a shift out of a valid third stage needs the clock
  pce_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (line3_valid),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  // data registers
  // each 64-bit slice of a data register takes its own copy of the shift, because the shift comes late from
  // the grant and the decision. Every copy rests on a kept copy of head_valid, so synthesis cannot merge them.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LOW = s * SLICE_BITS;

    logic [4:0] copy_valid;
    logic [4:0] shift;

    for (genvar c = 0; c < 5; c++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk) begin
        if (reset)
          copy_valid[c] <= 1'b0;
        else if (head_synthetic)
          copy_valid[c] <= 1'b1;
        else if (line_shift)
          copy_valid[c] <= line3_valid;
        else if (head_done)
          copy_valid[c] <= 1'b0;
      end

      assign shift[c] = (!copy_valid[c] || head_drains) && !header_stall;
    end

    always_ff @(posedge edge_clk)
      if (!edge_valid || (shift[0] && !edge_blocked))
        edge_data[LOW +: SLICE_BITS] <= skid_valid ? skid_data[LOW +: SLICE_BITS] : ing_data[LOW +: SLICE_BITS];

    always_ff @(posedge line_clk) begin
      if (shift[1])
        line1_data[LOW +: SLICE_BITS] <= edge_data[LOW +: SLICE_BITS];
      if (shift[2])
        line2_data[LOW +: SLICE_BITS] <= line1_data[LOW +: SLICE_BITS];
      if (shift[3])
        line3_data[LOW +: SLICE_BITS] <= line2_data[LOW +: SLICE_BITS];
    end

    always_ff @(posedge head_clk)
      if (shift[4])
        head_data[LOW +: SLICE_BITS] <= line3_data[LOW +: SLICE_BITS];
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

  // the first stage opens for every op that can be granted, because bus6 only copies it after a grant
  pce_clock_gate u_bus5_gate (
    .clk       (clk),
    .enable    (head_valid && !head_drop),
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

  // zero beats are cleared here, from the registered flag, to keep the grant off the data
  always_ff @(posedge bus5_clk)
    bus5_data <= head_data & {256{!head_zero}};

  always_ff @(posedge bus6_clk)
    bus6_data <= bus5_data;

  always_ff @(posedge bus7_clk)
    bus7_data <= bus6_data;

  assign ingress_bus = bus7_data;

endmodule
