// Resync: search, survivor tracking, decision, settling checks and the base move
//
// The candidate stage takes one word of match bits a cycle.  A search opens at the
// first sample that fails offset 0 while armed, keeps the offsets that match every
// sample of its 32-sample window, and fires the trigger when the last one fails.  The
// decision stage picks the surviving offset of smallest magnitude (the negative one
// on a tie) and judges the settling samples at that offset, using per-offset verdicts
// that the candidate stage recorded for every offset.  The base moves at the edge
// that selects the fifth valid word after the window's last word.
module cmp_resync #(
  parameter  int SLIP    = 8,
  localparam int OFFSETS = 2 * SLIP + 1
) (
  input  logic                   clk,
  input  logic                   reset_n,

  // configuration and commands
  input  logic                   cfg_enable,
  input  logic [12:0]            cfg_start,
  input  logic [13:0]            cfg_length,
  input  logic                   cmd_rearm,
  input  logic                   deskew_aligned,

  // pipeline
  input  logic                   select_valid,
  input  logic                   select_start,
  input  logic                   window_valid,
  input  logic                   compare_valid,
  input  logic                   match_valid,
  input  logic                   match_start,
  input  logic [4*OFFSETS-1:0]   match_bits,

  // base move to the reference stream
  output logic                   move_apply,
  output logic signed [4:0]      move_offset,

  // decision to the trigger unit
  output logic                   trigger_request,
  output logic [47:0]            trigger_sample_index,
  output logic [12:0]            trigger_word_position,
  output logic signed [4:0]      trigger_offset,

  // decision to the event log
  output logic                   log_write,
  output logic [63:0]            log_entry,

  // status
  output logic                   compare_running,
  output logic                   compare_armed,
  output logic                   compare_searching,
  output logic                   resync_event,
  output logic [12:0]            current_base
);

  localparam int ZERO          = SLIP;
  localparam int SETTLING_WORDS = 5;

  // candidate stage state
  logic                   running_q;
  logic                   armed_q;
  logic                   searching_q;
  logic [OFFSETS-1:0]     survivors_q;
  logic [3:0]             words_left_q;
  logic [1:0]             end_sample_q;
  logic [2:0]             settle_left_q;
  logic [45:0]            word_count_q;
  logic [12:0]            position_q;
  logic [47:0]            search_start_q;

  // candidate register
  logic                   cand_valid_q;
  logic                   cand_exhausted_q;
  logic [1:0]             cand_exhaust_sample_q;
  logic                   cand_window_end_q;
  logic                   cand_settle_q;
  logic [OFFSETS-1:0]     cand_fail_q;
  logic [1:0]             cand_first_q [OFFSETS];
  logic [45:0]            cand_word_index_q;
  logic [12:0]            cand_position_q;

  // decision register
  logic                   decision_trigger_q;
  logic [47:0]            decision_index_q;
  logic [12:0]            decision_position_q;
  logic signed [4:0]      decision_offset_q;
  logic                   decision_log_q;
  logic [63:0]            decision_entry_q;
  logic                   decision_resync_q;
  logic [OFFSETS-1:0]     winner_onehot_q;
  logic signed [4:0]      winner_offset_q;
  logic                   settle_fired_q;

  // base move
  logic                   move_pending_q;
  logic [2:0]             move_remaining_q;
  logic [12:0]            base_q;

  logic                   stream_on;
  logic                   active;
  logic                   start_now;
  logic                   take_word;

  assign stream_on = cfg_enable && deskew_aligned;
  assign active    = running_q && stream_on;
  assign start_now = match_valid && match_start && stream_on;
  assign take_word   = match_valid && stream_on && (running_q || match_start);

  // candidate stage

  logic [OFFSETS-1:0]     sample_match [4];
  logic                   eff_searching;
  logic [2:0]             eff_settle_left;
  logic                   eff_armed;
  logic [45:0]            word_index;
  logic [12:0]            word_position;
  logic                   last_word;
  logic                   settling_word;
  logic                   settle_trigger_now;
  logic                   settle_block;
  logic                   may_start;
  logic [3:0]             zero_miss;
  logic [3:0]             start_at;
  logic                   starting;
  logic [1:0]             start_sample;
  logic [3:0]             window_sample;
  logic [3:0]             settle_sample;
  logic [OFFSETS-1:0]     chain [4];
  logic [3:0]             empty;
  logic                   exhausted;
  logic [1:0]             exhaust_sample;
  logic                   window_end;
  logic [OFFSETS-1:0]     fail;
  logic [1:0]             first [OFFSETS];
  logic signed [15:0]     position_sum;
  logic [12:0]            position_next;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sample_match[j] = match_bits[j*OFFSETS +: OFFSETS];
      zero_miss[j]    = !sample_match[j][ZERO];
    end
  end

  assign eff_searching   = start_now ? 1'b0 : searching_q;
  assign eff_settle_left = start_now ? 3'd0 : settle_left_q;
  assign eff_armed       = start_now ? 1'b1 : armed_q;
  assign word_index      = start_now ? 46'd0 : word_count_q;
  assign word_position   = start_now ? cfg_start : position_q;
  assign last_word       = eff_searching && words_left_q == 4'd1;
  assign settling_word   = !eff_searching && eff_settle_left != 3'd0;

  // A settling failure decided this cycle disarms before the next word can start a
  // search.  The word in the decision stage can only be the last settling word here,
  // so its verdict uses the registered winner and stays off the winner pick.
  assign settle_block = active && cand_valid_q && cand_settle_q && !settle_fired_q && armed_q
                     && (winner_onehot_q & cand_fail_q) != '0;
  assign may_start = take_word && !eff_searching && eff_settle_left == 3'd0 && eff_armed
                  && !(settle_block && !start_now);

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int j = 0; j < 4; j++) begin
      start_at[j] = may_start && zero_miss[j] && !seen;
      seen        = seen || (may_start && zero_miss[j]);
    end
  end

  assign starting = |start_at;

  always_comb begin
    start_sample = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (start_at[j]) begin
        start_sample = 2'(j);
      end
    end
  end

  // survivor chain through the four samples
  always_comb begin
    logic [OFFSETS-1:0] previous;
    logic               opened;
    previous = eff_searching ? survivors_q : '0;
    opened   = 1'b0;
    for (int j = 0; j < 4; j++) begin
      window_sample[j] = eff_searching && (!last_word || 2'(j) <= end_sample_q);
      settle_sample[j] = take_word && ((last_word && 2'(j) > end_sample_q) || settling_word);
      if (start_at[j]) begin
        chain[j] = sample_match[j];
        chain[j][ZERO] = 1'b0;
        opened = 1'b1;
      end else if (window_sample[j] || opened) begin
        chain[j] = previous & sample_match[j];
      end else begin
        chain[j] = previous;
      end
      empty[j] = take_word && (window_sample[j] || opened) && chain[j] == '0;
      previous = chain[j];
    end
  end

  assign exhausted  = |empty;
  assign window_end = take_word && last_word && !exhausted;

  always_comb begin
    exhaust_sample = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (empty[j]) begin
        exhaust_sample = 2'(j);
      end
    end
  end

  // settling verdicts for every offset
  always_comb begin
    for (int o = 0; o < OFFSETS; o++) begin
      fail[o]  = 1'b0;
      first[o] = 2'd0;
      for (int j = 3; j >= 0; j--) begin
        if (settle_sample[j] && !sample_match[j][o]) begin
          fail[o]  = 1'b1;
          first[o] = 2'(j);
        end
      end
    end
  end

  // position of the next word, moved by the winner after the last settling word
  assign position_sum = 16'(signed'({3'b000, word_position})) + 16'sd4
                      + ((settling_word && eff_settle_left == 3'd1) ? 16'(winner_offset_q) : 16'sd0);

  always_comb begin
    if (position_sum < 0) begin
      position_next = 13'(position_sum + 16'(signed'({2'b00, cfg_length})));
    end else if (position_sum >= 16'(signed'({2'b00, cfg_length}))) begin
      position_next = 13'(position_sum - 16'(signed'({2'b00, cfg_length})));
    end else begin
      position_next = position_sum[12:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running_q      <= 1'b0;
      armed_q        <= 1'b0;
      searching_q    <= 1'b0;
      survivors_q    <= '0;
      words_left_q   <= '0;
      end_sample_q   <= '0;
      settle_left_q  <= '0;
      word_count_q   <= '0;
      position_q     <= '0;
      search_start_q <= '0;
    end else if (!stream_on) begin
      running_q      <= 1'b0;
      armed_q        <= 1'b0;
      searching_q    <= 1'b0;
      survivors_q    <= '0;
      settle_left_q  <= '0;
    end else begin
      if (start_now) begin
        running_q <= 1'b1;
      end
      armed_q <= (eff_armed && !exhausted && !settle_trigger_now)
              || (cmd_rearm && (running_q || start_now));
      if (take_word) begin
        survivors_q   <= chain[3];
        searching_q   <= (eff_searching && !last_word && !exhausted) || (starting && !exhausted);
        word_count_q  <= word_index + 46'd1;
        position_q    <= position_next;
        if (starting) begin
          words_left_q   <= (start_sample == 2'd0) ? 4'd7 : 4'd8;
          end_sample_q   <= start_sample - 2'd1;
          search_start_q <= {word_index, start_sample};
        end else if (eff_searching) begin
          words_left_q <= words_left_q - 4'd1;
        end
        if (window_end) begin
          settle_left_q <= 3'(SETTLING_WORDS);
        end else if (settling_word) begin
          settle_left_q <= eff_settle_left - 3'd1;
        end else begin
          settle_left_q <= eff_settle_left;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cand_valid_q          <= 1'b0;
      cand_exhausted_q      <= 1'b0;
      cand_exhaust_sample_q <= '0;
      cand_window_end_q     <= 1'b0;
      cand_settle_q         <= 1'b0;
      cand_fail_q           <= '0;
      for (int o = 0; o < OFFSETS; o++) begin
        cand_first_q[o] <= '0;
      end
      cand_word_index_q     <= '0;
      cand_position_q       <= '0;
    end else begin
      cand_valid_q          <= take_word;
      cand_exhausted_q      <= take_word && exhausted;
      cand_exhaust_sample_q <= exhaust_sample;
      cand_window_end_q     <= window_end;
      cand_settle_q         <= take_word && !exhausted && |settle_sample;
      cand_fail_q           <= fail;
      for (int o = 0; o < OFFSETS; o++) begin
        cand_first_q[o] <= first[o];
      end
      cand_word_index_q     <= word_index;
      cand_position_q       <= word_position;
    end
  end

  // decision stage

  logic [2*SLIP-1:0]      ordered;
  logic [2*SLIP-1:0]      ordered_pick;
  logic [OFFSETS-1:0]     pick_onehot;
  logic signed [4:0]      pick_offset;
  logic [OFFSETS-1:0]     verdict_onehot;
  logic signed [4:0]      verdict_offset;
  logic                   settle_fail;
  logic [1:0]             settle_first;
  logic                   exhaust_trigger_now;
  logic                   window_end_now;
  logic                   trigger_now;
  logic [1:0]             trigger_sample;

  // Preference order -1, +1, -2, +2, ... so the first survivor in it wins.
  always_comb begin
    for (int r = 0; r < 2 * SLIP; r++) begin
      ordered[r] = survivors_q[(r % 2 == 0) ? ZERO - (r / 2 + 1) : ZERO + (r / 2 + 1)];
    end
    for (int r = 0; r < 2 * SLIP; r++) begin
      ordered_pick[r] = ordered[r] && (ordered & ((2*SLIP)'(1) << r) - (2*SLIP)'(1)) == '0;
    end
    pick_onehot = '0;
    pick_offset = '0;
    for (int r = 0; r < 2 * SLIP; r++) begin
      pick_onehot[(r % 2 == 0) ? ZERO - (r / 2 + 1) : ZERO + (r / 2 + 1)] = ordered_pick[r];
      pick_offset = pick_offset | (ordered_pick[r] ? 5'((r % 2 == 0) ? -(r / 2 + 1) : (r / 2 + 1)) : 5'sd0);
    end
  end

  assign verdict_onehot = cand_window_end_q ? pick_onehot : winner_onehot_q;
  assign verdict_offset = cand_window_end_q ? pick_offset : winner_offset_q;

  always_comb begin
    settle_fail  = |(verdict_onehot & cand_fail_q);
    settle_first = 2'd0;
    for (int o = 0; o < OFFSETS; o++) begin
      settle_first = settle_first | (verdict_onehot[o] ? cand_first_q[o] : 2'd0);
    end
  end

  // Only the first failing sample of a settling interval fires.
  assign settle_trigger_now  = active && cand_valid_q && cand_settle_q && settle_fail && armed_q
                            && (cand_window_end_q || !settle_fired_q);
  assign exhaust_trigger_now = active && cand_valid_q && cand_exhausted_q;
  assign window_end_now      = active && cand_window_end_q;
  assign trigger_now         = exhaust_trigger_now || settle_trigger_now;
  assign trigger_sample      = cand_exhausted_q ? cand_exhaust_sample_q : settle_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decision_trigger_q  <= 1'b0;
      decision_index_q    <= '0;
      decision_position_q <= '0;
      decision_offset_q   <= '0;
      decision_log_q      <= 1'b0;
      decision_entry_q    <= '0;
      decision_resync_q   <= 1'b0;
      winner_onehot_q     <= '0;
      winner_offset_q     <= '0;
      settle_fired_q      <= 1'b0;
    end else begin
      decision_trigger_q <= trigger_now;
      if (trigger_now) begin
        decision_index_q    <= {cand_word_index_q, trigger_sample};
        decision_position_q <= cand_position_q;
        decision_offset_q   <= cand_exhausted_q ? 5'sd0 : verdict_offset;
      end
      decision_log_q    <= active && cand_valid_q && (cand_exhausted_q || cand_window_end_q);
      decision_entry_q  <= {7'd0, cand_exhausted_q, 3'd0, cand_exhausted_q ? 5'd0 : pick_offset, search_start_q};
      decision_resync_q <= window_end_now;
      if (window_end_now) begin
        winner_onehot_q <= pick_onehot;
        winner_offset_q <= pick_offset;
      end
      if (settle_trigger_now) begin
        settle_fired_q <= 1'b1;
      end else if (window_end_now) begin
        settle_fired_q <= 1'b0;
      end
    end
  end

  assign trigger_request         = decision_trigger_q && active;
  assign trigger_sample_index    = decision_index_q;
  assign trigger_word_position   = decision_position_q;
  assign trigger_offset          = decision_offset_q;
  assign log_write               = decision_log_q && active;
  assign log_entry               = decision_entry_q;
  assign resync_event            = decision_resync_q && active;

  // base move, at the select of the fifth valid word after the window's last word

  logic [2:0]             in_flight;
  logic [2:0]             remaining_now;
  logic signed [14:0]     base_sum;
  logic [12:0]            base_next;

  // Words behind the decided word that are already past window select
  assign in_flight     = 3'(window_valid) + 3'(compare_valid) + 3'(match_valid) + 3'(cand_valid_q);
  assign remaining_now = 3'(SETTLING_WORDS) - in_flight;

  assign move_apply = active && select_valid
                   && ((decision_resync_q && remaining_now == 3'd1)
                    || (move_pending_q && move_remaining_q == 3'd1));
  assign move_offset = winner_offset_q;

  assign base_sum = 15'(signed'({2'b00, base_q})) + 15'(winner_offset_q);

  always_comb begin
    if (base_sum < 0) begin
      base_next = 13'(base_sum + 15'(signed'({1'b0, cfg_length})));
    end else if (base_sum >= 15'(signed'({1'b0, cfg_length}))) begin
      base_next = 13'(base_sum - 15'(signed'({1'b0, cfg_length})));
    end else begin
      base_next = base_sum[12:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      move_pending_q   <= 1'b0;
      move_remaining_q <= '0;
      base_q           <= '0;
    end else begin
      if (!active) begin
        move_pending_q <= 1'b0;
      end else if (decision_resync_q) begin
        move_pending_q   <= !(select_valid && remaining_now == 3'd1);
        move_remaining_q <= remaining_now - 3'(select_valid);
      end else if (move_pending_q && select_valid) begin
        move_pending_q   <= move_remaining_q != 3'd1;
        move_remaining_q <= move_remaining_q - 3'd1;
      end
      if (select_start) begin
        base_q <= cfg_start;
      end else if (move_apply) begin
        base_q <= base_next;
      end
    end
  end

  assign current_base      = base_q;
  assign compare_running   = running_q;
  assign compare_armed     = running_q && armed_q;
  assign compare_searching = running_q && searching_q;

  // latency checks and invariants

  // Index of the word at window select, for the latency checks only
  logic [3:0]             select_index_q;
  logic [3:0]             select_index;
  logic                   loop_active_q;
  logic                   loop_moved_q;
  logic [4:0]             loop_cycles_q;
  logic [4:0]             loop_allowance_q;
  logic                   loop_now;
  logic                   loop_moved;
  logic [4:0]             loop_cycles;
  logic [4:0]             loop_allowance;

  assign select_index   = select_start ? 4'd0 : select_index_q;
  assign loop_now       = (decision_resync_q && active) || loop_active_q;
  assign loop_moved     = decision_resync_q ? 1'b0 : loop_moved_q;
  assign loop_cycles    = decision_resync_q ? 5'd0 : loop_cycles_q;
  assign loop_allowance = decision_resync_q ? 5'(3'd4 - in_flight) : loop_allowance_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_index_q   <= '0;
      loop_active_q    <= 1'b0;
      loop_moved_q     <= 1'b0;
      loop_cycles_q    <= '0;
      loop_allowance_q <= '0;
    end else begin
      if (select_valid) begin
        select_index_q <= select_index + 4'd1;
      end
      loop_active_q    <= loop_now && active && !(loop_moved && select_valid);
      loop_moved_q     <= loop_moved || move_apply;
      loop_cycles_q    <= loop_cycles + 5'd1;
      loop_allowance_q <= loop_allowance + 5'(!select_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      // The trigger pulse follows the decision register by one edge, so a decided word
      // that left the deskew output register five edges ago meets the six-edge plan.
      if (trigger_request) begin
        trigger_latency: assert (($past(select_valid, 5) && $past(select_index, 5) == decision_index_q[5:2])
                              || ($past(select_valid, 6) && $past(select_index, 6) == decision_index_q[5:2]))
          else $error("trigger more than 7 edges after its word left deskew");
      end
      // The first word selected at the moved base reaches the match register three
      // edges after its select.  Bubbles among the settling words delay it and are
      // not counted.
      if (loop_now && loop_moved && select_valid) begin
        resync_latency: assert (32'(loop_cycles) + 3 - 32'(loop_allowance) <= 6)
          else $error("resync decision reaches its first compare later than 6 edges");
        resync_latency_plan: assert (32'(loop_cycles) + 3 - 32'(loop_allowance) == 4)
          else $error("resync loop differs from the planned 4 edges");
      end
      if (may_start && settle_trigger_now) begin
        settle_block_agrees: assert (settle_block)
          else $error("search start not blocked by a settling trigger");
      end
      if (window_end_now) begin
        winner_is_survivor: assert (pick_onehot != '0 && (pick_onehot & (pick_onehot - 1'b1)) == '0
                                    && (pick_onehot & ~survivors_q) == '0)
          else $error("winner is not one surviving offset");
      end
      offset_zero_never_survives: assert (!survivors_q[ZERO])
        else $error("offset 0 among the survivors");
      window_end_has_survivor: assert (!(window_end_now && survivors_q == '0))
        else $error("window ended without survivors");
      pipeline_shift: assert (match_valid == $past(compare_valid) && compare_valid == $past(window_valid)
                              && window_valid == $past(select_valid))
        else $error("compare pipeline stalled");
    end
  end

endmodule
