module pce_drain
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

  input  logic                    drain_offer,
  input  logic [CONTEXT_BITS-1:0] drain_offer_context,
  input  logic [15:0]             drain_offer_stripe,
  input  logic                    drain_offer_error,
  input  logic                    drain_offer_zero,
  input  logic [14:0]             drain_offer_seq,
  output logic                    drain_start,
  output logic                    drain_release,

  input  logic [4:0]              sequence_stream,
  output logic [14:0]             sequence_value,
  output logic                    sequence_advanced,
  output logic [4:0]              sequence_advanced_stream,
  output logic                    sequence_written,
  output logic [4:0]              sequence_written_stream,
  input  logic                    drain_seq_write,
  input  logic [4:0]              drain_seq_stream,
  input  logic [14:0]             drain_seq_value,
  input  logic [4:0]              read_select,
  output logic [14:0]             drain_seq_read,

  output logic                    read_request,
  output logic [BANK_BITS-1:0]    read_bank,
  output logic [7:0]              read_row,
  input  logic                    read_granted,
  input  logic                    readout_valid,
  input  logic [255:0]            readout_data,

  output logic                    drn_valid,
  input  logic                    drn_ready,
  output logic [255:0]            drn_data,
  output logic                    drn_last,
  output logic [15:0]             drn_stripe,
  output logic [14:0]             drn_seq,
  output logic                    drn_err,

  output logic                    quiet
);

  localparam int FIFO_DEPTH = 5;

  logic [14:0]          next_seq [32];

  logic                 busy;
  logic                 zero;
  logic                 error;
  logic [4:0]           stream;
  logic [15:0]          stripe;
  logic [14:0]          seq;
  logic [6:0]           beat;
  logic [BANK_BITS-1:0] next_bank;
  logic [7:0]           next_row;
  logic [2:0]           in_flight;
  logic [2:0]           fifo_count;
  logic [2:0]           fifo_count_now;
  logic [2:0]           fifo_write;
  logic [2:0]           fifo_read;
  logic [2:0]           fifo_read_now;
  logic                 fifo_popped;
  logic [255:0]         fifo_data [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_error;
  logic                 fifo_push;
  logic                 fifo_pop;
  logic [255:0]         fifo_push_data;
  logic [FIFO_DEPTH-1:0] fifo_clk;
  logic                 room;
  logic                 zero_push;
  logic                 beat_done;
  logic                 last_beat;
  logic                 drain_done;
  logic                 advance_allowed;
  logic                 offer_due;
  logic [4:0]           offer_stream;
  logic                 advance_sequence;

  logic [6:0]           position;
  logic [6:0]           position_now;
  logic                 edge_load;
  logic                 edge_loaded;
  logic                 edge_due;
  logic                 edge_open;
  logic                 edge_free;
  logic [255:0]         edge_data;

  logic                 edge_clk;

  // a read's buffer entry comes free five cycles after its grant (three of read latency, the push, the pop and the
  // registered pop count), so five buffered beats give one beat per cycle
  assign room = (fifo_count_now + 3'(in_flight[0]) + 3'(in_flight[1]) + 3'(in_flight[2])) < 3'(FIFO_DEPTH);
  assign read_request = busy && !zero && room;
  assign zero_push = busy && zero && room && (in_flight == 3'd0);
  assign beat_done = read_granted || zero_push;
  assign last_beat = beat_done && (beat == 7'd127);
  assign drain_start = drain_offer && !busy && (in_flight == 3'd0);
  assign drain_release = drain_done;

  always_comb begin
    next_bank = read_bank + BANK_BITS'(1);
    next_row = read_row;
    if (read_bank == BANK_BITS'(NUM_BANKS - 1)) begin
      next_bank = '0;
      next_row = read_row + 8'd1;
    end
  end

  // read-out sequencing
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      zero <= 1'b0;
      error <= 1'b0;
      stream <= '0;
      stripe <= '0;
      seq <= '0;
      in_flight <= '0;
      beat <= '0;
      read_bank <= '0;
      read_row <= '0;
    end else begin
      in_flight <= {in_flight[1:0], read_granted};
      if (drain_start) begin
        busy <= 1'b1;
        zero <= drain_offer_zero;
        error <= drain_offer_error;
        stream <= drain_offer_stripe[15:11];
        stripe <= drain_offer_stripe;
        seq <= drain_offer_zero ? drain_offer_seq : next_seq[drain_offer_stripe[15:11]];
        beat <= '0;
        read_bank <= BANK_BITS'(context_base_bank(NUM_BANKS, 4'(drain_offer_context)));
        read_row <= context_base_row(NUM_BANKS, 4'(drain_offer_context));
      end else if (beat_done) begin
        beat <= beat + 7'd1;
        read_bank <= next_bank;
        read_row <= next_row;
        if (beat == 7'd127)
          busy <= 1'b0;
      end
    end
  end

  // next drain sequence per write stream
  // a drain ends a cycle after its last read, so the late bank grant reaches neither the 32 sequence
  // registers nor the directory
  // whether an aborted stripe is due is settled at its start and kept up to date through DRAIN_SEQ writes
  assign offer_stream = drain_offer_stripe[15:11];
  assign offer_due = (drain_seq_write && drain_seq_stream == offer_stream) ? (drain_seq_value == drain_offer_seq)
                                                                          : (next_seq[offer_stream] == drain_offer_seq);
  assign advance_sequence = drain_done && advance_allowed;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_done <= 1'b0;
      advance_allowed <= 1'b0;
    end else begin
      drain_done <= last_beat;
      if (drain_start)
        advance_allowed <= !drain_offer_zero || offer_due;
      else if (busy && drain_seq_write && drain_seq_stream == stream)
        advance_allowed <= !zero || (drain_seq_value == seq);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < 32; s++)
        next_seq[s] <= '0;
      sequence_advanced <= 1'b0;
      sequence_advanced_stream <= '0;
      sequence_written <= 1'b0;
      sequence_written_stream <= '0;
    end else begin
      sequence_advanced <= advance_sequence;
      sequence_advanced_stream <= stream;
      sequence_written <= drain_seq_write;
      sequence_written_stream <= drain_seq_stream;
      if (advance_sequence)
        next_seq[stream] <= seq + 15'd1;
      if (drain_seq_write)
        next_seq[drain_seq_stream] <= drain_seq_value;
    end
  end

  assign sequence_value = next_seq[sequence_stream];
  assign drain_seq_read = next_seq[read_select];

  // read-out buffer
  // drn_ready loads only the edge registers and one flag each, and the buffer and chunk position take in
  // last cycle's flags, so the late ready reaches nothing else
  assign fifo_push = readout_valid || zero_push;
  assign fifo_push_data = readout_data & {256{!zero_push}};
  assign fifo_pop = edge_load && !reset;
  assign fifo_count_now = fifo_count - 3'(fifo_popped);
  assign fifo_read_now = (fifo_popped && fifo_read == 3'(FIFO_DEPTH - 1)) ? 3'd0 : fifo_read + 3'(fifo_popped);

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_count <= '0;
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_popped <= 1'b0;
      fifo_error <= '0;
    end else begin
      fifo_count <= fifo_count_now + 3'(fifo_push);
      fifo_read <= fifo_read_now;
      fifo_popped <= fifo_pop;
      if (fifo_push) begin
        fifo_write <= (fifo_write == 3'(FIFO_DEPTH - 1)) ? 3'd0 : fifo_write + 3'd1;
        fifo_error[fifo_write] <= error;
      end
    end
  end

  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_fifo
    pce_clock_gate u_gate (
      .clk       (clk),
      .enable    (fifo_push && fifo_write == 3'(k)),
      .reset     (1'b0),
      .scan_en   (scan_en),
      .gated_clk (fifo_clk[k])
    );

    logic [255:0] data;

    always_ff @(posedge fifo_clk[k])
      data <= fifo_push_data;

    assign fifo_data[k] = data;
  end

  // drain edge, on the link reset: a chunk cut by a core reset is finished with zero beats flagged in error
  assign position_now = position + 7'(edge_loaded);
  assign edge_due = reset ? (position_now != 7'd0) : (fifo_count_now != 3'd0);
  assign edge_free = !drn_valid || drn_ready;
  assign edge_load = edge_free && edge_due;

  always_ff @(posedge clk) begin
    if (link_reset) begin
      drn_valid <= 1'b0;
      drn_last <= 1'b0;
      drn_err <= 1'b0;
      drn_stripe <= '0;
      drn_seq <= '0;
      position <= '0;
      edge_loaded <= 1'b0;
    end else begin
      position <= position_now;
      edge_loaded <= edge_load;
      if (edge_load) begin
        drn_valid <= 1'b1;
        drn_last <= (position_now == 7'd127);
        drn_err <= reset || fifo_error[fifo_read_now];
        if (position_now == 7'd0) begin
          drn_stripe <= stripe;
          drn_seq <= seq;
        end
      end else if (drn_ready) begin
        drn_valid <= 1'b0;
      end
    end
  end

  // the gate sees only whether a beat is due, and drn_ready selects between the new beat and the held one,
  // because the ready input arrives too late for an early-clocked ICG
  assign edge_open = gate_reset ? (position_now != 7'd0) : (fifo_count_now != 3'd0);

  pce_clock_gate u_edge_gate (
    .clk       (clk),
    .enable    (edge_open),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (edge_clk)
  );

  assign edge_data = fifo_data[fifo_read_now] & {256{!reset}};

  always_ff @(posedge edge_clk)
    drn_data <= edge_free ? edge_data : drn_data;

  // a cut chunk is finished once its last beat has been taken
  assign quiet = (position_now == 7'd0) && !drn_valid;

endmodule
