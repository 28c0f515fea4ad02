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
  logic [1:0]           fifo_write;
  logic [1:0]           fifo_read;
  logic [255:0]         fifo_data [4];
  logic [3:0]           fifo_error;
  logic                 fifo_push;
  logic                 fifo_pop;
  logic [255:0]         fifo_push_data;
  logic [3:0]           fifo_clk;
  logic                 room;
  logic                 zero_push;
  logic                 beat_done;
  logic                 last_beat;
  logic                 advance_sequence;

  logic [6:0]           position;
  logic                 edge_load;

  logic                 edge_clk;

  // four buffered beats cover the reads in flight at one beat per cycle
  assign room = (fifo_count + 3'(in_flight[0]) + 3'(in_flight[1]) + 3'(in_flight[2])) < 3'd4;
  assign read_request = busy && !zero && room;
  assign zero_push = busy && zero && room && (in_flight == 3'd0);
  assign beat_done = read_granted || zero_push;
  assign last_beat = beat_done && (beat == 7'd127);
  assign drain_start = drain_offer && !busy && (in_flight == 3'd0);
  assign drain_release = last_beat;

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
      in_flight <= '0;
      beat <= '0;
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
  assign advance_sequence = last_beat && (!zero || next_seq[stream] == seq);

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < 32; s++)
        next_seq[s] <= '0;
      sequence_advanced <= 1'b0;
      sequence_written <= 1'b0;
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
  assign fifo_push = readout_valid || zero_push;
  assign fifo_push_data = readout_data & {256{!zero_push}};
  assign fifo_pop = edge_load && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_count <= '0;
      fifo_write <= '0;
      fifo_read <= '0;
    end else begin
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      if (fifo_push) begin
        fifo_write <= fifo_write + 2'd1;
        fifo_error[fifo_write] <= error;
      end
      if (fifo_pop)
        fifo_read <= fifo_read + 2'd1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_fifo
    pce_clock_gate u_gate (
      .clk       (clk),
      .enable    (fifo_push && fifo_write == 2'(k)),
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
  assign edge_load = (!drn_valid || drn_ready) && (reset ? (position != 7'd0) : (fifo_count != 3'd0));

  always_ff @(posedge clk) begin
    if (link_reset) begin
      drn_valid <= 1'b0;
      position <= '0;
    end else begin
      if (edge_load) begin
        drn_valid <= 1'b1;
        drn_last <= (position == 7'd127);
        drn_err <= reset || fifo_error[fifo_read];
        position <= position + 7'd1;
        if (position == 7'd0) begin
          drn_stripe <= stripe;
          drn_seq <= seq;
        end
      end else if (drn_ready) begin
        drn_valid <= 1'b0;
      end
    end
  end

  pce_clock_gate u_edge_gate (
    .clk       (clk),
    .enable    (edge_load),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (edge_clk)
  );

  always_ff @(posedge edge_clk)
    drn_data <= fifo_data[fifo_read] & {256{!reset}};

  assign quiet = (position == 7'd0);

endmodule
