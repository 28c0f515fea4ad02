module pce_directory
  import pce_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  localparam int CONTEXTS = 2 * NUM_BANKS,
  localparam int CONTEXT_BITS = $clog2(CONTEXTS)
) (
  input  logic                    clk,
  input  logic                    reset,

  input  logic [15:0]             lookup_stripe,
  output logic                    lookup_hit,
  output logic [4:0]              lookup_entry,

  input  logic                    header_read,
  input  logic [4:0]              header_entry,

  input  logic                    decision_valid,
  input  logic [15:0]             decision_stripe,
  input  logic [14:0]             decision_seq,
  input  logic [4:0]              decision_chunk,
  input  logic                    decision_hit,
  input  logic [4:0]              decision_entry,
  output logic                    decision_done,
  output logic                    decision_drop,
  output logic [CONTEXT_BITS-1:0] decision_context,

  input  logic                    head_valid,
  input  logic [CONTEXT_BITS-1:0] head_context,
  input  logic [6:0]              head_beat,
  input  logic                    head_zero,
  input  logic                    head_drop,
  input  logic                    head_poison,
  output logic                    head_done,
  output logic                    ingress_request,
  output logic                    ingress_read,
  output logic                    ingress_merge,
  output logic                    ingress_swap,
  input  logic                    ingress_granted,

  input  logic                    refill_valid,
  input  logic [CONTEXT_BITS-1:0] refill_context,
  input  logic [6:0]              refill_beat,
  output logic                    refill_request,
  output logic                    refill_read,
  output logic                    refill_merge,
  output logic                    refill_swap,
  input  logic                    refill_granted,

  input  logic                    spill_credit,
  output logic                    swap_issued,

  output logic                    drain_offer,
  output logic [CONTEXT_BITS-1:0] drain_offer_context,
  output logic [15:0]             drain_offer_stripe,
  output logic                    drain_offer_error,
  output logic                    drain_offer_zero,
  output logic [14:0]             drain_offer_seq,
  input  logic                    drain_start,
  input  logic                    drain_release,

  output logic [4:0]              sequence_stream,
  input  logic [14:0]             sequence_value,
  input  logic                    sequence_advanced,
  input  logic [4:0]              sequence_advanced_stream,
  input  logic                    sequence_written,
  input  logic [4:0]              sequence_written_stream,

  output logic                    spill_push,
  output logic [4:0]              spill_push_entry,
  input  logic                    spill_space,
  input  logic                    spill_retire,
  input  logic [4:0]              spill_retire_entry,
  input  logic                    spill_retire_error,
  output logic                    refill_push,
  output logic [4:0]              refill_push_entry,
  output logic [CONTEXT_BITS-1:0] refill_push_context,
  input  logic                    refill_space,
  input  logic                    refill_error,
  input  logic [4:0]              refill_error_entry,

  input  logic                    abort_valid,
  input  logic [4:0]              abort_entry,
  input  logic [4:0]              read_select,
  output logic [15:0]             entry_stripe_read,
  output logic [5:0]              free_entries,
  output logic                    entry_wait,
  output logic [31:0]             entry_valid,
  output logic                    event_reject,
  output logic                    event_poison,
  output logic                    event_axi_error,
  output logic                    event_abort
);

  // entries
  logic [15:0]             tag [ENTRIES];
  logic [ENTRIES-1:0]      entry_hot;
  logic [ENTRIES-1:0]      entry_spilling;
  logic [ENTRIES-1:0]      entry_spilled;
  logic [ENTRIES-1:0]      entry_full;
  logic [ENTRIES-1:0]      entry_turn;
  logic [ENTRIES-1:0]      entry_recheck;
  logic [ENTRIES-1:0]      entry_poisoned;
  logic [ENTRIES-1:0]      entry_aborted;
  logic [ENTRIES-1:0]      entry_draining;

  // contexts
  logic [CONTEXTS-1:0]     owner_valid;
  logic [4:0]              owner [CONTEXTS];
  logic [7:0]              frontier [CONTEXTS];
  logic [CONTEXTS-1:0]     victim;
  logic [1:0]              count [CONTEXTS];
  logic [CONTEXTS-1:0]     refill_pending;
  logic [CONTEXTS-1:0]     context_draining;
  logic [CONTEXTS-1:0]     older [CONTEXTS];
  logic [CONTEXTS-1:0]     quiet;
  logic [CONTEXTS-1:0]     eligible;
  logic [CONTEXTS-1:0]     oldest;
  logic                    victim_active;

  // pre-chosen take candidates, rechecked when used
  logic                    free_context_valid;
  logic [CONTEXT_BITS-1:0] free_context;
  logic                    victim_choice_valid;
  logic [CONTEXT_BITS-1:0] victim_choice;
  logic                    free_entry_valid;
  logic [4:0]              free_entry;
  logic                    free_ok;
  logic                    victim_ok;
  logic                    take_ok;
  logic [CONTEXT_BITS-1:0] take_context;

  // directory macro
  logic                    macro_enable;
  logic                    macro_write;
  logic [4:0]              macro_address;
  logic [45:0]             macro_write_data;
  logic [45:0]             macro_read_data;
  logic                    write_pending;
  logic                    write_new;
  logic [4:0]              write_entry;
  logic [45:0]             write_data;
  logic                    header_capture;
  logic [30:0]             header_bitmap;
  logic [14:0]             header_sequence;

  // decision
  logic                    hit_live;
  logic                    hit_hot;
  logic [CONTEXT_BITS-1:0] hit_context;
  logic                    chunk_bad;
  logic                    reject;
  logic                    need_take;
  logic                    need_entry;
  logic                    need_refill;
  logic                    entry_ok;
  logic                    decision_accept;
  logic [4:0]              target_entry;
  logic [30:0]             new_bitmap;
  logic                    decision_take;

  // drain refill take
  logic                    drain_take_valid;
  logic [4:0]              drain_take_entry;
  logic                    drain_take;
  logic                    take_now;
  logic [4:0]              take_entry;
  logic [CONTEXT_BITS-1:0] touch_context;
  logic                    touch_pending;
  logic [CONTEXT_BITS-1:0] touch_pending_context;

  // drain offer
  logic                    offer_valid;
  logic [4:0]              offer_entry;
  logic [CONTEXT_BITS-1:0] offer_context;
  logic                    offer_hot;
  logic                    offer_error;
  logic                    offer_zero;
  logic [14:0]             offer_seq;
  logic                    offer_stale;
  logic                    active_hot;
  logic [4:0]              active_entry;
  logic [CONTEXT_BITS-1:0] active_context;

  // probe of waiting stripes and aborted entries
  logic [1:0]              probe_state;
  logic                    probe_fetch;
  logic [4:0]              probe_entry;
  logic [14:0]             probe_seq;
  logic [14:0]             probe_due_seq;
  logic                    probe_read;
  logic                    probe_hold_fetch;
  logic [4:0]              probe_hold_entry;
  logic                    abort_fetch_valid;
  logic [4:0]              abort_fetch_entry;
  logic [14:0]             abort_fetch_seq;

  // issue classification
  logic [7:0]              ingress_frontier;
  logic                    ingress_below;
  logic                    ingress_at;
  logic                    ingress_skip;
  logic [7:0]              refill_frontier;
  logic                    refill_below;
  logic                    refill_at;
  logic [CONTEXTS-1:0]     advance;

  logic                    abort_now;

  // landing of the last write of a burst or refill
  logic [2:0]              burst_end_valid;
  logic [CONTEXT_BITS-1:0] burst_end_context [3];
  logic [2:0]              refill_end_valid;
  logic [CONTEXT_BITS-1:0] refill_end_context [3];

  // an abort takes an entry in use whose drain has not started, and a drain that starts in the same cycle counts
  // as started
  assign abort_now = abort_valid && entry_valid[abort_entry] && !entry_draining[abort_entry]
                     && !(drain_start && offer_entry == abort_entry);

  // tag compare on the edge register
  always_comb begin
    lookup_hit = 1'b0;
    lookup_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_valid[e] && tag[e] == lookup_stripe) begin
        lookup_hit = 1'b1;
        lookup_entry = 5'(e);
      end
    end
  end

  // context state summaries
  always_comb begin
    victim_active = |victim;
    for (int c = 0; c < CONTEXTS; c++) begin
      quiet[c] = (count[c] == 2'd0) && !refill_pending[c] && frontier[c][7];
      eligible[c] = owner_valid[c] && quiet[c] && !victim[c] && !context_draining[c]
                    && !entry_aborted[owner[c]]
                    && !(offer_valid && offer_hot && offer_context == CONTEXT_BITS'(c));
    end
  end

  // least recently written eligible context
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      oldest[c] = eligible[c];
      for (int j = 0; j < CONTEXTS; j++)
        if (j != c && eligible[j] && !older[c][j])
          oldest[c] = 1'b0;
    end
  end

  // take choice: a free context first, otherwise the pre-chosen victim if it still qualifies
  assign free_ok = free_context_valid && !owner_valid[free_context];
  assign victim_ok = victim_choice_valid && eligible[victim_choice] && !victim_active && spill_space;
  assign take_ok = free_ok || victim_ok;
  assign take_context = free_ok ? free_context : victim_choice;
  assign entry_ok = free_entry_valid && !entry_valid[free_entry];

  // decision at the third stage
  always_comb begin
    hit_hot = 1'b0;
    hit_context = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (owner_valid[c] && owner[c] == decision_entry) begin
        hit_hot = 1'b1;
        hit_context = CONTEXT_BITS'(c);
      end
    end
  end

  assign hit_live = decision_hit && entry_valid[decision_entry];
  assign chunk_bad = (decision_chunk == 5'd31);
  assign reject = chunk_bad || (hit_live && (entry_aborted[decision_entry] || header_bitmap[decision_chunk]
                                             || header_sequence != decision_seq));
  assign need_entry = !hit_live;
  assign need_take = !(hit_live && hit_hot);
  assign need_refill = hit_live && !hit_hot && (entry_spilled[decision_entry] || entry_spilling[decision_entry]);

  assign drain_take = drain_take_valid && entry_valid[drain_take_entry] && !entry_hot[drain_take_entry]
                      && entry_turn[drain_take_entry] && !entry_aborted[drain_take_entry]
                      && !entry_draining[drain_take_entry] && take_ok && refill_space;

  assign decision_done = decision_valid && !drain_take
                         && (reject || ((!need_take || take_ok) && (!need_entry || entry_ok)
                                        && (!need_refill || refill_space)));
  assign decision_accept = decision_done && !reject;
  assign decision_take = decision_accept && need_take;
  assign decision_drop = reject;
  assign decision_context = (hit_live && hit_hot) ? hit_context : take_context;
  assign target_entry = need_entry ? free_entry : decision_entry;
  assign new_bitmap = (need_entry ? 31'd0 : header_bitmap) | (31'd1 << decision_chunk);
  assign entry_wait = decision_valid && !reject && need_entry && !entry_ok;
  assign take_now = drain_take || decision_take;
  assign take_entry = drain_take ? drain_take_entry : target_entry;
  assign touch_context = drain_take ? take_context : decision_context;

  // hazard pushes at a take
  always_comb begin
    spill_push = 1'b0;
    spill_push_entry = owner[take_context];
    refill_push = 1'b0;
    refill_push_entry = decision_entry;
    refill_push_context = take_context;
    if (drain_take) begin
      spill_push = owner_valid[take_context];
      refill_push = 1'b1;
      refill_push_entry = drain_take_entry;
    end else if (decision_take) begin
      spill_push = owner_valid[take_context];
      refill_push = need_refill;
    end
  end

  // issue classification against the fill frontier
  assign ingress_frontier = frontier[head_context];
  assign ingress_below = {1'b0, head_beat} < ingress_frontier;
  assign ingress_at = {1'b0, head_beat} == ingress_frontier;
  assign ingress_skip = head_valid && !head_drop && head_zero && ingress_below;
  assign ingress_request = head_valid && !head_drop && !ingress_skip
                           && (ingress_below || (ingress_at && (!victim[head_context] || spill_credit)));
  assign ingress_read = ingress_below || victim[head_context];
  assign ingress_merge = ingress_below;
  assign ingress_swap = !ingress_below && victim[head_context];
  assign head_done = head_valid && (head_drop || ingress_skip || ingress_granted);

  assign refill_frontier = frontier[refill_context];
  assign refill_below = {1'b0, refill_beat} < refill_frontier;
  assign refill_at = {1'b0, refill_beat} == refill_frontier;
  assign refill_request = refill_valid && (refill_below || (refill_at && (!victim[refill_context] || spill_credit)));
  assign refill_read = refill_below || victim[refill_context];
  assign refill_merge = refill_below;
  assign refill_swap = !refill_below && victim[refill_context];

  assign swap_issued = (ingress_granted && ingress_swap) || (refill_granted && refill_swap);

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++)
      advance[c] = (ingress_granted && ingress_at && head_context == CONTEXT_BITS'(c))
                   || (refill_granted && refill_at && refill_context == CONTEXT_BITS'(c));
  end

  // directory macro: header reads and decision writes never meet, the probe takes the idle cycles
  assign probe_read = (probe_state == 2'd0) && !header_read && !write_pending
                      && ((!abort_fetch_valid && |(entry_aborted & entry_valid & ~entry_draining)) || |entry_recheck);
  assign macro_enable = header_read || write_pending || probe_read;
  assign macro_write = write_pending;
  assign macro_write_data = write_data;

  always_comb begin
    if (write_pending)
      macro_address = write_entry;
    else if (header_read)
      macro_address = header_entry;
    else
      macro_address = probe_entry;
  end

  pce_sram_32x46 u_macro (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (macro_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      header_bitmap <= '0;
      header_sequence <= '0;
      probe_seq <= '0;
      probe_due_seq <= '0;
      write_entry <= '0;
      write_data <= '0;
    end else begin
      if (header_capture) begin
        header_bitmap <= macro_read_data[30:0];
        header_sequence <= macro_read_data[45:31];
      end
      if (probe_state == 2'd1) begin
        probe_seq <= macro_read_data[45:31];
        probe_due_seq <= sequence_value;
      end
      if (decision_accept) begin
        write_entry <= target_entry;
        write_data <= {decision_seq, new_bitmap};
      end
    end
  end

  // probe picks an aborted entry to fetch its sequence, otherwise a closed stripe to recheck
  always_comb begin
    probe_fetch = 1'b0;
    probe_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--)
      if (entry_recheck[e])
        probe_entry = 5'(e);
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!abort_fetch_valid && entry_valid[e] && entry_aborted[e] && !entry_draining[e]) begin
        probe_fetch = 1'b1;
        probe_entry = 5'(e);
      end
    end
  end

  assign sequence_stream = tag[probe_hold_entry][15:11];

  // directory state
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_hot <= '0;
      entry_spilling <= '0;
      entry_spilled <= '0;
      entry_full <= '0;
      entry_turn <= '0;
      entry_recheck <= '0;
      entry_poisoned <= '0;
      entry_aborted <= '0;
      entry_draining <= '0;
      owner_valid <= '0;
      victim <= '0;
      refill_pending <= '0;
      context_draining <= '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        owner[c] <= '0;
        frontier[c] <= 8'd128;
        count[c] <= 2'd0;
        for (int j = 0; j < CONTEXTS; j++)
          older[c][j] <= (c < j);
      end
      for (int k = 0; k < 3; k++) begin
        burst_end_context[k] <= '0;
        refill_end_context[k] <= '0;
      end
      for (int e = 0; e < ENTRIES; e++)
        tag[e] <= '0;
      write_pending <= 1'b0;
      write_new <= 1'b0;
      touch_pending <= 1'b0;
      touch_pending_context <= '0;
      header_capture <= 1'b0;
      probe_state <= 2'd0;
      probe_hold_fetch <= 1'b0;
      probe_hold_entry <= '0;
      abort_fetch_valid <= 1'b0;
      abort_fetch_entry <= '0;
      abort_fetch_seq <= '0;
      active_hot <= 1'b0;
      active_entry <= '0;
      active_context <= '0;
      free_context_valid <= 1'b0;
      free_context <= '0;
      victim_choice_valid <= 1'b0;
      victim_choice <= '0;
      free_entry_valid <= 1'b0;
      free_entry <= '0;
      drain_take_valid <= 1'b0;
      drain_take_entry <= '0;
      burst_end_valid <= '0;
      refill_end_valid <= '0;
      free_entries <= 6'd32;
      event_reject <= 1'b0;
      event_poison <= 1'b0;
      event_axi_error <= 1'b0;
      event_abort <= 1'b0;
    end else begin
      // new stripe, a cycle after its decision and ahead of any other update of the entry
      // the ingress holds the next header at the tag compare for a cycle after this header has left its line, so
      // the compare sees the new tag
      if (write_new) begin
        entry_valid[write_entry] <= 1'b1;
        tag[write_entry] <= decision_stripe;
        entry_spilling[write_entry] <= 1'b0;
        entry_full[write_entry] <= 1'b0;
        entry_turn[write_entry] <= 1'b0;
        entry_recheck[write_entry] <= 1'b0;
        entry_poisoned[write_entry] <= 1'b0;
        entry_aborted[write_entry] <= 1'b0;
        entry_draining[write_entry] <= 1'b0;
      end

      write_pending <= decision_accept;
      write_new <= decision_accept && need_entry;
      header_capture <= header_read;
      event_reject <= decision_done && reject;
      event_poison <= head_done && !head_drop && head_poison;
      event_axi_error <= (spill_retire && spill_retire_error) || refill_error;
      event_abort <= abort_now && !entry_aborted[abort_entry];

      // fill frontier
      for (int c = 0; c < CONTEXTS; c++) begin
        if (advance[c]) begin
          frontier[c] <= frontier[c] + 8'd1;
          if (frontier[c] == 8'd127)
            victim[c] <= 1'b0;
        end
      end

      // last write of a burst or of a refill lands three cycles after issue
      burst_end_valid <= {burst_end_valid[1:0], head_done && !head_drop && head_beat == 7'd127};
      burst_end_context[0] <= head_context;
      burst_end_context[1] <= burst_end_context[0];
      burst_end_context[2] <= burst_end_context[1];
      refill_end_valid <= {refill_end_valid[1:0], refill_granted && refill_beat == 7'd127};
      refill_end_context[0] <= refill_context;
      refill_end_context[1] <= refill_end_context[0];
      refill_end_context[2] <= refill_end_context[1];
      for (int c = 0; c < CONTEXTS; c++) begin
        if (refill_end_valid[2] && refill_end_context[2] == CONTEXT_BITS'(c))
          refill_pending[c] <= 1'b0;
        count[c] <= count[c] + 2'(decision_accept && decision_context == CONTEXT_BITS'(c))
                    - 2'(burst_end_valid[2] && burst_end_context[2] == CONTEXT_BITS'(c));
      end

      // context take, by a drain refill or by a new chunk
      if (take_now) begin
        if (owner_valid[take_context]) begin
          entry_hot[owner[take_context]] <= 1'b0;
          entry_spilling[owner[take_context]] <= 1'b1;
          victim[take_context] <= 1'b1;
        end
        owner_valid[take_context] <= 1'b1;
        owner[take_context] <= take_entry;
        frontier[take_context] <= 8'd0;
        context_draining[take_context] <= 1'b0;
        refill_pending[take_context] <= drain_take || need_refill;
        entry_hot[take_entry] <= 1'b1;
        entry_spilled[take_entry] <= 1'b0;
      end

      // recency, a cycle late, which is safe because a touched context is not quiet and so not a victim
      touch_pending <= drain_take || decision_accept;
      touch_pending_context <= touch_context;
      if (touch_pending) begin
        for (int c = 0; c < CONTEXTS; c++) begin
          older[c][touch_pending_context] <= (touch_pending_context != CONTEXT_BITS'(c));
          older[touch_pending_context][c] <= 1'b0;
        end
      end

      // spill complete
      if (spill_retire) begin
        entry_spilling[spill_retire_entry] <= 1'b0;
        if (!entry_hot[spill_retire_entry] && !(take_now && take_entry == spill_retire_entry))
          entry_spilled[spill_retire_entry] <= 1'b1;
        if (spill_retire_error)
          entry_poisoned[spill_retire_entry] <= 1'b1;
      end
      if (refill_error)
        entry_poisoned[refill_error_entry] <= 1'b1;

      // burst length fault
      if (head_done && !head_drop && head_poison)
        entry_poisoned[owner[head_context]] <= 1'b1;

      // abort, of an entry whose drain has not started
      if (abort_now)
        entry_aborted[abort_entry] <= 1'b1;

      // probe
      case (probe_state)
        2'd0: begin
          if (probe_read) begin
            probe_state <= 2'd1;
            probe_hold_fetch <= probe_fetch;
            probe_hold_entry <= probe_entry;
          end
        end
        2'd1: probe_state <= 2'd2;
        default: begin
          probe_state <= 2'd0;
          if (probe_hold_fetch) begin
            abort_fetch_valid <= 1'b1;
            abort_fetch_entry <= probe_hold_entry;
            abort_fetch_seq <= probe_seq;
          end else begin
            entry_recheck[probe_hold_entry] <= 1'b0;
            entry_turn[probe_hold_entry] <= entry_full[probe_hold_entry] && (probe_seq == probe_due_seq);
          end
        end
      endcase

      // a new drain sequence makes the stream's closed stripes look again
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_valid[e] && !entry_draining[e]) begin
          if ((sequence_advanced && tag[e][15:11] == sequence_advanced_stream)
              || (sequence_written && tag[e][15:11] == sequence_written_stream)) begin
            entry_turn[e] <= 1'b0;
            entry_recheck[e] <= entry_full[e];
          end
        end
      end

      // a full bitmap closes the stripe, the probe then decides whether it is next in its stream; this comes after
      // the loop above, so a new drain sequence in the closing cycle cannot clear the recheck
      if (decision_accept && new_bitmap == {31{1'b1}}) begin
        entry_full[target_entry] <= 1'b1;
        entry_recheck[target_entry] <= 1'b1;
      end

      // drain start and release
      if (drain_start) begin
        entry_draining[offer_entry] <= 1'b1;
        if (offer_hot)
          context_draining[offer_context] <= 1'b1;
        if (offer_zero)
          abort_fetch_valid <= 1'b0;
        active_hot <= offer_hot;
        active_entry <= offer_entry;
        active_context <= offer_context;
      end
      if (drain_release) begin
        entry_valid[active_entry] <= 1'b0;
        entry_hot[active_entry] <= 1'b0;
        entry_spilled[active_entry] <= 1'b0;
        entry_full[active_entry] <= 1'b0;
        entry_turn[active_entry] <= 1'b0;
        entry_recheck[active_entry] <= 1'b0;
        entry_aborted[active_entry] <= 1'b0;
        entry_draining[active_entry] <= 1'b0;
        tag[active_entry] <= '0;
        if (active_hot) begin
          owner_valid[active_context] <= 1'b0;
          context_draining[active_context] <= 1'b0;
        end
      end

      // candidates for the next cycle
      free_context_valid <= !(&owner_valid);
      for (int c = CONTEXTS - 1; c >= 0; c--)
        if (!owner_valid[c])
          free_context <= CONTEXT_BITS'(c);
      victim_choice_valid <= |oldest;
      for (int c = CONTEXTS - 1; c >= 0; c--)
        if (oldest[c])
          victim_choice <= CONTEXT_BITS'(c);
      free_entry_valid <= !(&entry_valid);
      for (int e = ENTRIES - 1; e >= 0; e--)
        if (!entry_valid[e])
          free_entry <= 5'(e);
      free_entries <= 6'(ENTRIES - $countones(entry_valid));

      drain_take_valid <= 1'b0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (entry_valid[e] && entry_full[e] && entry_turn[e] && !entry_aborted[e] && !entry_hot[e]
            && !entry_draining[e] && (entry_spilled[e] || entry_spilling[e])) begin
          drain_take_valid <= 1'b1;
          drain_take_entry <= 5'(e);
        end
      end
    end
  end

  // drain offer, registered and checked again at the start
  always_ff @(posedge clk) begin
    if (reset) begin
      offer_valid <= 1'b0;
      offer_entry <= '0;
      offer_context <= '0;
      offer_hot <= 1'b0;
      offer_zero <= 1'b0;
      offer_error <= 1'b0;
      offer_seq <= '0;
    end else begin
      offer_valid <= 1'b0;
      if (abort_fetch_valid && !entry_hot[abort_fetch_entry] && !entry_spilling[abort_fetch_entry]
          && !entry_draining[abort_fetch_entry]) begin
        offer_valid <= 1'b1;
        offer_entry <= abort_fetch_entry;
        offer_hot <= 1'b0;
        offer_zero <= 1'b1;
        offer_error <= 1'b1;
        offer_seq <= abort_fetch_seq;
      end
      for (int c = CONTEXTS - 1; c >= 0; c--) begin
        if (owner_valid[c] && quiet[c] && !context_draining[c] && !victim[c] && !entry_draining[owner[c]]
            && ((entry_full[owner[c]] && entry_turn[owner[c]] && !entry_aborted[owner[c]])
                || (abort_fetch_valid && entry_aborted[owner[c]] && abort_fetch_entry == owner[c]))) begin
          offer_valid <= 1'b1;
          offer_entry <= owner[c];
          offer_context <= CONTEXT_BITS'(c);
          offer_hot <= 1'b1;
          offer_zero <= entry_aborted[owner[c]];
          offer_error <= entry_aborted[owner[c]] || entry_poisoned[owner[c]];
          offer_seq <= abort_fetch_seq;
        end
      end
    end
  end

  // a take in the cycle the offer was formed may have moved its context
  assign offer_stale = offer_hot && !(owner_valid[offer_context] && owner[offer_context] == offer_entry
                                      && quiet[offer_context]);
  assign drain_offer = offer_valid && !offer_stale;
  assign drain_offer_context = offer_context;
  assign drain_offer_stripe = tag[offer_entry];
  assign drain_offer_error = offer_error;
  assign drain_offer_zero = offer_zero;
  assign drain_offer_seq = offer_seq;

  // ring reads
  assign entry_stripe_read = tag[read_select];

endmodule
