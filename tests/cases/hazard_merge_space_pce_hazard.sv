// Bad input for checks/bench_banks.sh: pce_hazard as it was before commit 6df2a97. Its refill space is counted from
// the merge pointer, so with ten contexts (NUM_BANKS 5) a push can overwrite the record whose R beats still arrive,
// and an R error response then poisons another entry's stripe.
module pce_hazard #(
  parameter int CONTEXT_BITS = 3
) (
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    spill_push,
  input  logic [4:0]              spill_push_entry,
  output logic                    spill_space,
  output logic                    aw_valid,
  output logic [4:0]              aw_entry,
  output logic                    aw_burst,
  input  logic                    aw_take,
  input  logic                    b_done,
  input  logic                    b_error,
  output logic                    spill_retire,
  output logic [4:0]              spill_retire_entry,
  output logic                    spill_retire_error,

  input  logic                    refill_push,
  input  logic [4:0]              refill_push_entry,
  input  logic [CONTEXT_BITS-1:0] refill_push_context,
  output logic                    refill_space,
  output logic                    ar_valid,
  output logic [4:0]              ar_entry,
  output logic                    ar_burst,
  input  logic                    ar_take,
  input  logic                    r_done,
  output logic [4:0]              r_entry,
  output logic [CONTEXT_BITS-1:0] merge_context,
  input  logic                    merge_take
);

  // eight spill records and eight refill records, each list in issue order
  logic [4:0]              spill_entry [8];
  logic [7:0]              spill_error;
  logic [3:0]              spill_tail;
  logic [3:0]              aw_pointer;
  logic                    aw_half;
  logic [3:0]              b_pointer;
  logic                    b_half;
  logic [3:0]              spill_used;
  logic [7:0]              spill_live;

  logic [4:0]              refill_entry [8];
  logic [CONTEXT_BITS-1:0] refill_context [8];
  logic [3:0]              refill_tail;
  logic [3:0]              ar_pointer;
  logic                    ar_half;
  logic [3:0]              r_pointer;
  logic [3:0]              merge_pointer;
  logic                    spill_conflict;
  logic                    ar_ready;

  assign spill_used = spill_tail - b_pointer;
  assign spill_space = (spill_used != 4'd8);
  assign aw_valid = (aw_pointer != spill_tail);
  assign aw_entry = spill_entry[aw_pointer[2:0]];
  assign aw_burst = aw_half;
  assign spill_retire = b_done && b_half;
  assign spill_retire_entry = spill_entry[b_pointer[2:0]];
  assign spill_retire_error = b_error || spill_error[b_pointer[2:0]];

  always_comb begin
    for (int k = 0; k < 8; k++)
      spill_live[k] = (3'(k) - b_pointer[2:0]) < spill_used[2:0] || spill_used[3];
  end

  // a refill read waits for the B response of any spill of the same entry
  always_comb begin
    spill_conflict = 1'b0;
    for (int k = 0; k < 8; k++)
      if (spill_live[k] && spill_entry[k] == refill_entry[ar_pointer[2:0]])
        spill_conflict = 1'b1;
  end

  assign refill_space = ((refill_tail - merge_pointer) != 4'd8);
  assign ar_ready = (ar_pointer != refill_tail) && !spill_conflict;
  assign r_entry = refill_entry[r_pointer[2:0]];
  assign merge_context = refill_context[merge_pointer[2:0]];

  // next read request, registered a cycle ahead so that axi_arready only enables the address register
  // a take clears it for one cycle, because the pointer moves at the end of the take cycle; a spill is never pushed
  // for an entry whose refill is queued, since such a context cannot be the victim
  always_ff @(posedge clk) begin
    if (reset) begin
      ar_valid <= 1'b0;
      ar_entry <= '0;
      ar_burst <= 1'b0;
    end else begin
      ar_valid <= ar_ready && !ar_take;
      ar_entry <= refill_entry[ar_pointer[2:0]];
      ar_burst <= ar_half;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < 8; k++) begin
        spill_entry[k] <= '0;
        refill_entry[k] <= '0;
        refill_context[k] <= '0;
      end
      spill_error <= '0;
      spill_tail <= '0;
      aw_pointer <= '0;
      aw_half <= 1'b0;
      b_pointer <= '0;
      b_half <= 1'b0;
      refill_tail <= '0;
      ar_pointer <= '0;
      ar_half <= 1'b0;
      r_pointer <= '0;
      merge_pointer <= '0;
    end else begin
      if (spill_push) begin
        spill_entry[spill_tail[2:0]] <= spill_push_entry;
        spill_error[spill_tail[2:0]] <= 1'b0;
        spill_tail <= spill_tail + 4'd1;
      end
      if (aw_take) begin
        aw_half <= !aw_half;
        if (aw_half)
          aw_pointer <= aw_pointer + 4'd1;
      end
      if (b_done) begin
        b_half <= !b_half;
        if (b_half)
          b_pointer <= b_pointer + 4'd1;
        else
          spill_error[b_pointer[2:0]] <= b_error;
      end

      if (refill_push) begin
        refill_entry[refill_tail[2:0]] <= refill_push_entry;
        refill_context[refill_tail[2:0]] <= refill_push_context;
        refill_tail <= refill_tail + 4'd1;
      end
      if (ar_take) begin
        ar_half <= !ar_half;
        if (ar_half)
          ar_pointer <= ar_pointer + 4'd1;
      end
      if (r_done)
        r_pointer <= r_pointer + 4'd1;
      if (merge_take)
        merge_pointer <= merge_pointer + 4'd1;
    end
  end

endmodule
