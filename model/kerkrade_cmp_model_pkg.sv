// Sample-level reference model of the compare, search, resync, trigger and event log
package kerkrade_cmp_model_pkg;

  typedef enum int {
    OUTCOME_RESYNC,
    OUTCOME_SEARCH_TRIGGER,
    OUTCOME_SETTLING_TRIGGER
  } outcome_kind_t;

  // One search or settling verdict
  typedef struct {
    outcome_kind_t kind;
    longint        t0;
    longint        sample;
    int            offset;
    int            base_before;
    int            base_after;
  } outcome_t;

  typedef struct {
    longint sample;
    int     position;
  } trigger_t;

  typedef struct {
    longint t0;
    int     offset;
    bit     outcome;
  } log_entry_t;

  class kerkrade_cmp_model;

    // configuration
    int        slip;
    int        length;
    int        start;
    bit [31:0] reference [8192];
    bit [31:0] mask [256];
    bit [31:0] tolerance_one [256];
    bit [31:0] tolerance_two [256];

    // compare state
    bit     running;
    bit     armed;
    bit     searching;
    longint t;
    int     base;
    longint t0;
    bit     survivors [int];
    longint settling_end;
    bit     settling_fired;

    // quiet windows, used where the bench knows an event's sample only within bounds
    longint quiet_low [$];
    longint quiet_high [$];
    string  quiet_reason [$];
    string  faults [$];

    // results
    outcome_t   outcomes [$];
    trigger_t   triggers [$];
    log_entry_t log [$];
    longint     log_count;
    longint     resync_count;
    int         trigger_position;
    longint     trigger_timestamp;

    function new(int slip_value = 8);
      slip = slip_value;
      foreach (reference[i]) reference[i] = '0;
      foreach (mask[g]) begin
        mask[g] = '0;
        tolerance_one[g] = '0;
        tolerance_two[g] = '0;
      end
      core_reset();
    endfunction

    // Registers and compare state after core reset. Memories keep their contents.
    function void core_reset();
      length = 8192;
      start = 0;
      running = 0;
      armed = 0;
      searching = 0;
      t = 0;
      base = 0;
      t0 = 0;
      settling_end = 0;
      settling_fired = 0;
      survivors.delete();
      quiet_low.delete();
      quiet_high.delete();
      quiet_reason.delete();
      log.delete();
      log_count = 0;
      resync_count = 0;
      trigger_position = 0;
      trigger_timestamp = 0;
    endfunction

    // reference word a holds samples 4a..4a+3
    function void write_reference_word(int address, bit [127:0] word);
      for (int j = 0; j < 4; j++) reference[4 * address + j] = word[32 * j +: 32];
    endfunction

    // group g in register format: mask, tolerance of channels 0-15, of channels 16-31
    function void write_mask_group(int group, bit [31:0] group_mask, bit [31:0] tolerance_low,
                                   bit [31:0] tolerance_high);
      bit [63:0] tolerance;
      tolerance = {tolerance_high, tolerance_low};
      mask[group] = group_mask;
      for (int c = 0; c < 32; c++) begin
        tolerance_one[group][c] = (tolerance[2 * c +: 2] != 2'd0);
        tolerance_two[group][c] = (tolerance[2 * c +: 2] >= 2'd2);
      end
    endfunction

    function int wrap(longint position);
      longint value;
      value = position % length;
      if (value < 0) value += length;
      return int'(value);
    endfunction

    // one bit per channel, set where the channel matches the golden sample at p
    function bit [31:0] channel_match(bit [31:0] data, int position);
      int        group;
      bit [31:0] result;
      group = position / 32;
      result = mask[group] | ~(reference[position] ^ data);
      if (tolerance_one[group] != '0)
        result |= tolerance_one[group] & (~(reference[wrap(position - 1)] ^ data) |
                                          ~(reference[wrap(position + 1)] ^ data));
      if (tolerance_two[group] != '0)
        result |= tolerance_two[group] & (~(reference[wrap(position - 2)] ^ data) |
                                          ~(reference[wrap(position + 2)] ^ data));
      return result;
    endfunction

    function bit sample_matches(bit [31:0] data, longint sample, int offset);
      return &channel_match(data, wrap(sample + base + offset));
    endfunction

    function void start_compare();
      running = 1;
      armed = 1;
      searching = 0;
      t = 0;
      base = start;
      settling_end = 0;
      settling_fired = 0;
      survivors.delete();
    endfunction

    // CTRL.enable cleared or alignment lost: any search is dropped without a log entry
    function void stop();
      running = 0;
      searching = 0;
      survivors.delete();
    endfunction

    function void rearm();
      if (running) armed = 1;
    endfunction

    // Samples lo..hi must see no offset-0 mismatch and no search, because an event
    // whose exact sample the bench cannot tell falls somewhere in between.
    function void require_quiet(longint low, longint high, string reason);
      quiet_low.push_back(low);
      quiet_high.push_back(high);
      quiet_reason.push_back(reason);
    endfunction

    function bit quiet(bit [31:0] data);
      return !searching && sample_matches(data, t, 0);
    endfunction

    function void fire(longint sample, int position, outcome_kind_t kind, int offset);
      outcome_t outcome;
      trigger_t trigger;
      trigger.sample = sample;
      trigger.position = position;
      triggers.push_back(trigger);
      trigger_position = position;
      trigger_timestamp = sample;
      armed = 0;
      outcome.kind = kind;
      outcome.t0 = (kind == OUTCOME_SETTLING_TRIGGER) ? sample : t0;
      outcome.sample = sample;
      outcome.offset = offset;
      outcome.base_before = base;
      outcome.base_after = base;
      outcomes.push_back(outcome);
    endfunction

    function void write_log(longint start_sample, int offset, bit is_trigger);
      log_entry_t entry;
      entry.t0 = start_sample;
      entry.offset = offset;
      entry.outcome = is_trigger;
      log.push_back(entry);
      log_count++;
    endfunction

    // log RAM word as software reads it
    static function bit [63:0] pack_entry(log_entry_t entry);
      bit [63:0] word;
      bit [4:0]  offset;
      offset = entry.offset[4:0];
      word = '0;
      word[47:0] = entry.t0[47:0];
      word[52:48] = offset;
      word[56] = entry.outcome;
      return word;
    endfunction

    // Compare one sample, the next in the merged stream
    function void step(bit [31:0] data);
      bit in_settling;
      bit mismatch;
      if (!running) return;
      in_settling = (t < settling_end);
      mismatch = !sample_matches(data, t, 0);
      foreach (quiet_low[i])
        if (t >= quiet_low[i] && t <= quiet_high[i] && (mismatch || searching))
          faults.push_back($sformatf("sample %0d inside the quiet window %0d..%0d (%s) is not quiet",
                                     t, quiet_low[i], quiet_high[i], quiet_reason[i]));

      if (searching) begin
        foreach (survivors[offset])
          if (!sample_matches(data, t, offset)) survivors.delete(offset);
        if (survivors.num() == 0) begin
          searching = 0;
          write_log(t0, 0, 1);
          fire(t, wrap(t + base), OUTCOME_SEARCH_TRIGGER, 0);
        end else if (t == t0 + 31) begin
          outcome_t outcome;
          int winner;
          winner = 0;
          for (int magnitude = 1; magnitude <= slip && winner == 0; magnitude++) begin
            if (survivors.exists(-magnitude)) winner = -magnitude;
            else if (survivors.exists(magnitude)) winner = magnitude;
          end
          searching = 0;
          survivors.delete();
          write_log(t0, winner, 0);
          resync_count++;
          outcome.kind = OUTCOME_RESYNC;
          outcome.t0 = t0;
          outcome.sample = t;
          outcome.offset = winner;
          outcome.base_before = base;
          // Settling samples are judged at the winner against the old base, which is
          // offset 0 against the moved one, so the move is applied here.
          base = wrap(base + winner);
          outcome.base_after = base;
          outcomes.push_back(outcome);
          settling_end = 4 * (t / 4 + 6);
          settling_fired = 0;
        end
      end else if (in_settling) begin
        // a settling interval fires at most one trigger, even after a rearm
        if (mismatch && armed && !settling_fired) begin
          settling_fired = 1;
          fire(t, wrap(t + base), OUTCOME_SETTLING_TRIGGER, 0);
        end
      end else if (mismatch && armed) begin
        t0 = t;
        survivors.delete();
        for (int offset = -slip; offset <= slip; offset++)
          if (offset != 0 && sample_matches(data, t, offset)) survivors[offset] = 1;
        if (survivors.num() == 0) begin
          write_log(t0, 0, 1);
          fire(t, wrap(t + base), OUTCOME_SEARCH_TRIGGER, 0);
        end else begin
          searching = 1;
        end
      end
      t++;
    endfunction

  endclass

endpackage
