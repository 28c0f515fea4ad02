module pce_ring_node #(
  parameter logic [5:0] RING_NODE_ID = 6'h05
) (
  input logic ring_clk,
  input logic ring_reset,
  input logic ring_in_valid,
  input logic [63:0] ring_in_data,
  output logic ring_out_valid,
  output logic [63:0] ring_out_data,

  input logic clk,
  input logic core_reset,
  input logic gate_reset,
  input logic scan_en,
  output logic ingress_enable,
  output logic [22:0] dram_base,
  output logic abort_valid,
  output logic [4:0] abort_entry,
  output logic drain_seq_write,
  output logic [4:0] drain_seq_stream,
  output logic [14:0] drain_seq_value,
  output logic [4:0] read_select,
  input logic [14:0] drain_seq_read,
  input logic [15:0] entry_stripe_read,
  input logic [5:0] free_entries,
  input logic entry_wait,
  input logic [31:0] entry_valid,
  input logic event_reject,
  input logic event_poison,
  input logic event_axi_error,
  input logic event_abort,
  input logic drain_taken,
  input logic drain_taken_err
);

  localparam logic [1:0] KIND_READ = 2'b01;
  localparam logic [1:0] KIND_WRITE = 2'b10;
  localparam logic [1:0] KIND_RESPONSE = 2'b11;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BUSY = 4'd1;
  localparam logic [3:0] STATUS_BAD_ADDRESS = 4'd2;
  localparam logic [3:0] STATUS_CORE_RESET = 4'd3;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h001;
  localparam logic [11:0] ADDRESS_STATUS = 12'h002;
  localparam logic [11:0] ADDRESS_ERR_FLAGS = 12'h003;
  localparam logic [11:0] ADDRESS_ERR_COUNT = 12'h004;
  localparam logic [11:0] ADDRESS_DRAM_BASE_LO = 12'h005;
  localparam logic [11:0] ADDRESS_DRAM_BASE_HI = 12'h006;
  localparam logic [11:0] ADDRESS_ABORT = 12'h007;
  localparam logic [11:0] ADDRESS_ENTRY_VALID = 12'h008;
  localparam logic [11:0] ADDRESS_DRAIN_COUNT = 12'h009;
  localparam logic [6:0] BLOCK_DRAIN_SEQ = 7'h01;
  localparam logic [6:0] BLOCK_ENTRY_STRIPE = 7'h02;

  localparam logic [31:0] ID_VALUE = 32'h5043_4501;

  // ready stays low this long after a core reset, so that the ring side samples it low at least twice
  localparam logic [4:0] STARTUP_CYCLES = 5'd31;

  typedef enum logic [2:0] {
    RING_LINK,
    RING_ACKNOWLEDGE,
    RING_RELEASE,
    RING_SETTLE,
    RING_REPLY
  } ring_phase_t;

  typedef enum logic [1:0] {
    CORE_WAIT_LOW,
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACKNOWLEDGE
  } core_phase_t;

  function automatic logic register_exists(input logic [11:0] address);
    return address <= ADDRESS_DRAIN_COUNT || address[11:5] == BLOCK_DRAIN_SEQ || address[11:5] == BLOCK_ENTRY_STRIPE;
  endfunction

  // handshake between the domains
  logic request;
  logic restart;
  logic request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic acknowledge;
  logic core_ready;
  logic restart_seen;
  logic [31:0] read_data;

  logic acknowledge_ring;
  logic core_ready_ring;
  logic restart_seen_ring;
  logic request_core;
  logic restart_core;

  pce_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  // reset high so that a request in the first cycle after a ring reset is held rather than refused
  pce_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_ready_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (core_ready),
    .q     (core_ready_ring)
  );

  pce_sync u_restart_seen_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (restart_seen),
    .q     (restart_seen_ring)
  );

  // reset high so that a request raised before a core reset is never served after it
  pce_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .reset (core_reset),
    .d     (request),
    .q     (request_core)
  );

  pce_sync u_restart_sync (
    .clk   (clk),
    .reset (core_reset),
    .d     (restart),
    .q     (restart_core)
  );

  // incoming word
  logic [1:0] in_kind;
  logic [5:0] in_node;
  logic [7:0] in_tag;
  logic [11:0] in_address;
  logic [31:0] in_data;
  logic for_node;
  logic accept;
  logic [3:0] refusal;

  assign in_kind = ring_in_data[63:62];
  assign in_node = ring_in_data[61:56];
  assign in_tag = ring_in_data[55:48];
  assign in_address = ring_in_data[43:32];
  assign in_data = ring_in_data[31:0];

  assign for_node = ring_in_valid && (in_kind == KIND_READ || in_kind == KIND_WRITE) && in_node == RING_NODE_ID;

  ring_phase_t ring_phase;
  logic pending;
  logic abandon;
  logic settle_count;
  logic [7:0] request_tag;
  logic [31:0] reply_data;
  logic reply_ready;
  logic link_ready;
  logic reply_capture;

  assign accept = for_node && !pending && register_exists(in_address) && core_ready_ring;

  always_comb begin
    if (pending)
      refusal = STATUS_BUSY;
    else if (!register_exists(in_address))
      refusal = STATUS_BAD_ADDRESS;
    else
      refusal = STATUS_CORE_RESET;
  end

  assign reply_ready = pending && ring_phase == RING_REPLY;
  assign link_ready = !restart && !restart_seen_ring && !acknowledge_ring;
  assign reply_capture = pending && ring_phase == RING_ACKNOWLEDGE && core_ready_ring && acknowledge_ring;

  // outgoing slot
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (ring_in_valid && !for_node) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= ring_in_data;
    end else if (for_node && !accept) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {KIND_RESPONSE, RING_NODE_ID, in_tag, refusal, in_address, 32'h0};
    end else if (!ring_in_valid && reply_ready) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {KIND_RESPONSE, RING_NODE_ID, request_tag, abandon ? STATUS_CORE_RESET : STATUS_OK, request_address,
                        abandon ? 32'h0 : reply_data};
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end
  end

  // ring side of the access
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      pending <= 1'b0;
      ring_phase <= RING_LINK;
      request <= 1'b0;
      restart <= 1'b1;
      abandon <= 1'b0;
      settle_count <= 1'b0;
    end else begin
      // the core half runs on through a ring reset and may still answer the abandoned access, so no
      // request is raised until the core has seen restart, dropped its acknowledge and let restart go
      if (restart_seen_ring)
        restart <= 1'b0;

      if (accept) begin
        pending <= 1'b1;
        ring_phase <= RING_LINK;
        abandon <= 1'b0;
      end else if (pending) begin
        case (ring_phase)
          RING_LINK: begin
            if (!core_ready_ring) begin
              abandon <= 1'b1;
              ring_phase <= RING_REPLY;
            end else if (link_ready) begin
              request <= 1'b1;
              ring_phase <= RING_ACKNOWLEDGE;
            end
          end

          RING_ACKNOWLEDGE: begin
            if (!core_ready_ring) begin
              abandon <= 1'b1;
              request <= 1'b0;
              ring_phase <= RING_RELEASE;
            end else if (acknowledge_ring) begin
              request <= 1'b0;
              ring_phase <= RING_RELEASE;
            end
          end

          // keep watching ready until the settle ends, because a core reset that clears the data
          // while it is being sampled shows on ready at most one ring cycle after the acknowledge falls
          RING_RELEASE: begin
            if (!core_ready_ring)
              abandon <= 1'b1;
            if (!acknowledge_ring) begin
              settle_count <= 1'b0;
              ring_phase <= RING_SETTLE;
            end
          end

          RING_SETTLE: begin
            if (!core_ready_ring)
              abandon <= 1'b1;
            settle_count <= 1'b1;
            if (settle_count)
              ring_phase <= RING_REPLY;
          end

          default: begin
            if (!ring_in_valid)
              pending <= 1'b0;
          end
        endcase
      end
    end
  end

  // held request
  // the registers follow the ring while no access is pending, so the gate needs no ring input, and they
  // are held from the accepted word until the reply
  logic request_clk;

  pce_clock_gate u_request_gate (
    .clk       (ring_clk),
    .enable    (!pending),
    .reset     (ring_reset),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (ring_reset) begin
      request_write <= 1'b0;
      request_tag <= '0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      request_write <= in_kind == KIND_WRITE;
      request_tag <= in_tag;
      request_address <= in_address;
      request_data <= in_data;
    end
  end

  // reply data
  logic reply_clk;

  pce_clock_gate u_reply_gate (
    .clk       (ring_clk),
    .enable    (reply_capture),
    .reset     (ring_reset),
    .scan_en   (scan_en),
    .gated_clk (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (ring_reset)
      reply_data <= '0;
    else
      reply_data <= read_data;
  end

  // core side of the access
  core_phase_t core_phase;
  logic armed;
  logic [4:0] startup_count;
  logic [1:0] access_count;
  logic access_start;
  logic access_done;
  logic access_write;
  logic [11:0] access_address;
  // bits 16:15 of a write have no register behind them
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] access_data;
  // verilator lint_on UNUSEDSIGNAL

  assign access_start = core_phase == CORE_IDLE && request_core && core_ready && !restart_core;
  assign access_done = core_phase == CORE_ACCESS && access_count == 2'd2 && !restart_core;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_phase <= CORE_WAIT_LOW;
      acknowledge <= 1'b0;
      armed <= 1'b0;
      core_ready <= 1'b0;
      startup_count <= '0;
      restart_seen <= 1'b0;
      access_count <= '0;
    end else begin
      restart_seen <= restart_core;

      if (!request_core)
        armed <= 1'b1;

      if (!core_ready && startup_count != STARTUP_CYCLES)
        startup_count <= startup_count + 5'd1;

      if (startup_count == STARTUP_CYCLES && armed)
        core_ready <= 1'b1;

      case (core_phase)
        CORE_WAIT_LOW: begin
          if (!request_core && !restart_core)
            core_phase <= CORE_IDLE;
        end

        // a request seen before the core is ready was raised before the reset, so it is left for the ring to drop
        CORE_IDLE: begin
          if (restart_core || (request_core && !core_ready)) begin
            core_phase <= CORE_WAIT_LOW;
          end else if (access_start) begin
            access_count <= '0;
            core_phase <= CORE_ACCESS;
          end
        end

        CORE_ACCESS: begin
          access_count <= access_count + 2'd1;
          if (restart_core) begin
            core_phase <= CORE_WAIT_LOW;
          end else if (access_done) begin
            acknowledge <= 1'b1;
            core_phase <= CORE_ACKNOWLEDGE;
          end
        end

        default: begin
          if (restart_core) begin
            acknowledge <= 1'b0;
            core_phase <= CORE_WAIT_LOW;
          end else if (!request_core) begin
            acknowledge <= 1'b0;
            core_phase <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // captured access
  logic access_clk;

  pce_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (access_start),
    .reset     (gate_reset),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (core_reset) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  assign read_select = access_address[4:0];
  assign abort_entry = access_data[4:0];
  assign drain_seq_stream = access_address[4:0];
  assign drain_seq_value = access_data[14:0];

  // register writes
  logic [3:0] err_flags;
  logic [15:0] err_count;
  logic write_done;
  logic write_base;
  logic write_count;
  logic write_drain_count;

  assign write_done = access_done && access_write;
  assign write_base = write_done && (access_address == ADDRESS_DRAM_BASE_LO || access_address == ADDRESS_DRAM_BASE_HI);
  assign write_count = write_done && access_address == ADDRESS_ERR_COUNT;
  assign write_drain_count = write_done && access_address == ADDRESS_DRAIN_COUNT;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ingress_enable <= 1'b0;
      err_flags <= '0;
      abort_valid <= 1'b0;
      drain_seq_write <= 1'b0;
    end else begin
      if (write_done && access_address == ADDRESS_CONTROL)
        ingress_enable <= access_data[0];

      // an event in the same cycle as a clear is kept
      if (write_done && access_address == ADDRESS_ERR_FLAGS)
        err_flags <= (err_flags & ~access_data[3:0]) | {event_abort, event_axi_error, event_poison, event_reject};
      else
        err_flags <= err_flags | {event_abort, event_axi_error, event_poison, event_reject};

      abort_valid <= write_done && access_address == ADDRESS_ABORT;
      drain_seq_write <= write_done && access_address[11:5] == BLOCK_DRAIN_SEQ;
    end
  end

  logic base_clk;

  pce_clock_gate u_base_gate (
    .clk       (clk),
    .enable    (write_base),
    .reset     (gate_reset),
    .scan_en   (scan_en),
    .gated_clk (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (core_reset)
      dram_base <= '0;
    else if (access_address == ADDRESS_DRAM_BASE_LO)
      dram_base[14:0] <= access_data[31:17];
    else
      dram_base[22:15] <= access_data[7:0];
  end

  logic count_clk;

  pce_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (write_count || event_reject),
    .reset     (gate_reset),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  // a reject in the same cycle as a clear counts as the first of the new count
  always_ff @(posedge count_clk) begin
    if (core_reset)
      err_count <= '0;
    else if (write_count)
      err_count <= {15'h0, event_reject};
    else if (err_count != 16'hffff)
      err_count <= err_count + 16'h1;
  end

  // drained stripes, and those of them drained with the error flag
  // the registers take clk itself with their enable as data, so that the change adds no clock gate. A stripe
  // counted in the same cycle as a clear is the first of the new count
  logic [15:0] drain_count;
  logic [15:0] drain_err_count;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      drain_count <= '0;
      drain_err_count <= '0;
    end else if (write_drain_count) begin
      drain_count <= {15'h0, drain_taken};
      drain_err_count <= {15'h0, drain_taken && drain_taken_err};
    end else if (drain_taken) begin
      // neither half stops at 0xffff
      drain_count <= drain_count + 16'h1;
      if (drain_taken_err)
        drain_err_count <= drain_err_count + 16'h1;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (access_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONTROL: read_value = {31'h0, ingress_enable};
      ADDRESS_STATUS: read_value = {22'h0, |err_flags, entry_wait, 2'b00, free_entries};
      ADDRESS_ERR_FLAGS: read_value = {28'h0, err_flags};
      ADDRESS_ERR_COUNT: read_value = {16'h0, err_count};
      ADDRESS_DRAM_BASE_LO: read_value = {dram_base[14:0], 17'h0};
      ADDRESS_DRAM_BASE_HI: read_value = {24'h0, dram_base[22:15]};
      ADDRESS_ENTRY_VALID: read_value = entry_valid;
      ADDRESS_DRAIN_COUNT: read_value = {drain_err_count, drain_count};
      default: begin
        if (access_address[11:5] == BLOCK_DRAIN_SEQ)
          read_value = {17'h0, drain_seq_read};
        else if (access_address[11:5] == BLOCK_ENTRY_STRIPE)
          read_value = {16'h0, entry_stripe_read};
        else
          read_value = 32'h0;
      end
    endcase
  end

  logic read_clk;

  pce_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access_done),
    .reset     (gate_reset),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (core_reset || access_write)
      read_data <= '0;
    else
      read_data <= read_value;
  end

endmodule
