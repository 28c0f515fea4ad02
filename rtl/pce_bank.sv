module pce_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         ingress_request,
  input  logic         ingress_read,
  input  logic         ingress_merge,
  input  logic         ingress_swap,
  input  logic [7:0]   ingress_row,
  input  logic         refill_request,
  input  logic         refill_read,
  input  logic         refill_merge,
  input  logic         refill_swap,
  input  logic [7:0]   refill_row,
  input  logic         drain_request,
  input  logic [7:0]   drain_row,
  output logic         ingress_grant,
  output logic         refill_grant,
  output logic         drain_grant,

  input  logic [255:0] ingress_data,
  input  logic [255:0] refill_data,

  output logic [255:0] read_data,
  output logic         read_spill,
  output logic         read_drain
);

  logic         stage5_read;
  logic         stage5_write;
  logic         stage5_merge;
  logic         stage5_spill;
  logic         stage5_drain;
  logic         stage5_refill;
  logic [7:0]   stage5_row;
  logic         stage6_read;
  logic         stage6_write;
  logic         stage6_merge;
  logic         stage6_spill;
  logic         stage6_drain;
  logic         stage6_refill;
  logic [7:0]   stage6_row;
  logic         stage7_write;
  logic         stage7_merge;
  logic         stage7_spill;
  logic         stage7_drain;
  logic         stage7_refill;
  logic [7:0]   stage7_row;
  logic         forward;
  logic         prefer_refill;
  logic         slot_busy;
  logic         ingress_ok;
  logic         refill_ok;
  logic         drain_ok;
  logic         macro_enable;
  logic [7:0]   macro_address;
  logic [255:0] macro_read;
  logic [255:0] read_register;
  logic [255:0] parity_register;
  logic [255:0] old_parity;
  logic [255:0] source_data;
  logic [255:0] new_parity;
  logic         read_clk;
  logic         parity_clk;

  // slot check: the op two cycles ahead writes in the slot a new read would use
  assign slot_busy = stage6_write;
  assign ingress_ok = ingress_request && !(ingress_read && slot_busy);
  assign refill_ok = refill_request && !(refill_read && slot_busy);
  assign drain_ok = drain_request && !slot_busy;

  // merges and ingress take turns, drain reads fill the gaps
  assign ingress_grant = ingress_ok && (!refill_ok || !prefer_refill);
  assign refill_grant = refill_ok && (!ingress_ok || prefer_refill);
  assign drain_grant = drain_ok && !ingress_ok && !refill_ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage5_read <= 1'b0;
      stage5_write <= 1'b0;
      stage5_merge <= 1'b0;
      stage5_spill <= 1'b0;
      stage5_drain <= 1'b0;
      stage5_refill <= 1'b0;
      stage6_read <= 1'b0;
      stage6_write <= 1'b0;
      stage6_merge <= 1'b0;
      stage6_spill <= 1'b0;
      stage6_drain <= 1'b0;
      stage6_refill <= 1'b0;
      stage7_write <= 1'b0;
      stage7_merge <= 1'b0;
      stage7_spill <= 1'b0;
      stage7_drain <= 1'b0;
      stage7_refill <= 1'b0;
      forward <= 1'b0;
      prefer_refill <= 1'b0;
    end else begin
      stage5_read <= (ingress_grant && ingress_read) || (refill_grant && refill_read) || drain_grant;
      stage5_write <= ingress_grant || refill_grant;
      stage5_merge <= (ingress_grant && ingress_merge) || (refill_grant && refill_merge);
      stage5_spill <= (ingress_grant && ingress_swap) || (refill_grant && refill_swap);
      stage5_drain <= drain_grant;
      stage5_refill <= refill_grant;
      stage6_read <= stage5_read;
      stage6_write <= stage5_write;
      stage6_merge <= stage5_merge;
      stage6_spill <= stage5_spill;
      stage6_drain <= stage5_drain;
      stage6_refill <= stage5_refill;
      stage7_write <= stage6_write;
      stage7_merge <= stage6_merge;
      stage7_spill <= stage6_spill;
      stage7_drain <= stage6_drain;
      stage7_refill <= stage6_refill;

      // a merge that read the row one cycle before the previous write lands takes that write's result
      forward <= stage6_merge && stage7_write && (stage6_row == stage7_row);

      if (ingress_grant)
        prefer_refill <= 1'b1;
      else if (refill_grant)
        prefer_refill <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage5_row <= '0;
      stage6_row <= '0;
      stage7_row <= '0;
    end else begin
      if (ingress_grant)
        stage5_row <= ingress_row;
      else if (refill_grant)
        stage5_row <= refill_row;
      else
        stage5_row <= drain_row;
      stage6_row <= stage5_row;
      stage7_row <= stage6_row;
    end
  end

  // macro port
  assign macro_enable = stage5_read || stage7_write;
  assign macro_address = stage7_write ? stage7_row : stage5_row;

  pce_sram_256x128 u_low (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (stage7_write),
    .address    (macro_address),
    .write_data (new_parity[127:0]),
    .read_data  (macro_read[127:0])
  );

  pce_sram_256x128 u_high (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (stage7_write),
    .address    (macro_address),
    .write_data (new_parity[255:128]),
    .read_data  (macro_read[255:128])
  );

  // read data register
  pce_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (stage6_read),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk)
    read_register <= macro_read;

  // xor and parity register
  assign source_data = stage7_refill ? refill_data : ingress_data;
  assign old_parity = forward ? parity_register : read_register;
  assign new_parity = source_data ^ (old_parity & {256{stage7_merge}});

  pce_clock_gate u_parity_gate (
    .clk       (clk),
    .enable    (stage7_write),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (parity_clk)
  );

  always_ff @(posedge parity_clk)
    parity_register <= new_parity;

  assign read_data = read_register;
  assign read_spill = stage7_spill;
  assign read_drain = stage7_drain;

endmodule
