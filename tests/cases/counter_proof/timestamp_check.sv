// cmp_resync and cmp_trigger from any state: every trigger carries the index of its word
module timestamp_check (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        cfg_enable,
  input  logic [12:0] cfg_start,
  input  logic [13:0] cfg_length,
  input  logic        cmd_rearm,
  input  logic        deskew_aligned,
  input  logic        select_valid,
  input  logic        select_start,
  input  logic        window_valid,
  input  logic        compare_valid,
  input  logic        match_valid,
  input  logic        match_start,
  input  logic [35:0] match_bits
);

  logic               move_apply;
  logic signed [4:0]  move_offset;
  logic               trigger_request;
  logic [47:0]        trigger_sample_index;
  logic [12:0]        trigger_word_position;
  logic signed [4:0]  trigger_offset;
  logic               log_write;
  logic [63:0]        log_entry;
  logic               compare_running;
  logic               compare_armed;
  logic               compare_searching;
  logic               resync_event;
  logic [12:0]        current_base;
  logic               trig_pulse;
  logic [12:0]        trig_position;
  logic [47:0]        trig_timestamp;
  logic               trigger_event;

  cmp_resync #(.SLIP(4)) u_resync (
    .clk(clk), .reset_n(reset_n), .cfg_enable(cfg_enable), .cfg_start(cfg_start), .cfg_length(cfg_length),
    .cmd_rearm(cmd_rearm), .deskew_aligned(deskew_aligned), .select_valid(select_valid),
    .select_start(select_start), .window_valid(window_valid), .compare_valid(compare_valid),
    .match_valid(match_valid), .match_start(match_start), .match_bits(match_bits), .move_apply(move_apply),
    .move_offset(move_offset), .trigger_request(trigger_request), .trigger_sample_index(trigger_sample_index),
    .trigger_word_position(trigger_word_position), .trigger_offset(trigger_offset), .log_write(log_write),
    .log_entry(log_entry), .compare_running(compare_running), .compare_armed(compare_armed),
    .compare_searching(compare_searching), .resync_event(resync_event), .current_base(current_base));

  cmp_trigger u_trigger (
    .clk(clk), .reset_n(reset_n), .cfg_length(cfg_length), .trigger_request(trigger_request),
    .trigger_sample_index(trigger_sample_index), .trigger_word_position(trigger_word_position),
    .trigger_offset(trigger_offset), .trig_pulse(trig_pulse), .trig_position(trig_position),
    .trig_timestamp(trig_timestamp), .trigger_event(trigger_event));

  // Index of the word in the match register, from the specification: 0 for the word
  // that starts the compare, one more for each valid word while it runs.
  logic        stream_on;
  logic        start;
  logic        counted;
  logic [45:0] index;
  logic [45:0] next_index_q;
  logic [45:0] index_1_q;
  logic [45:0] index_2_q;
  logic [45:0] index_3_q;
  logic [1:0]  age_q = 2'd0;

  assign stream_on = cfg_enable && deskew_aligned;
  assign start     = match_valid && match_start && stream_on;
  assign counted   = match_valid && stream_on && (compare_running || match_start);
  assign index     = start ? 46'd0 : next_index_q;

  always_ff @(posedge clk) begin
    if (counted) begin
      next_index_q <= index + 46'd1;
    end
    index_1_q <= index;
    index_2_q <= index_1_q;
    index_3_q <= index_2_q;
    if (age_q != 2'd3) begin
      age_q <= age_q + 2'd1;
    end
  end

  // Every register starts free. The reference index starts at the unit's own count,
  // so every count, up to the wrap, is a start state. Reset is left to the bench.
  always_comb begin
    assume (reset_n);
    if (age_q == 2'd0) begin
      assume (next_index_q == u_resync.word_count_q);
    end
  end

  // the trigger port, three cycles after the word's match bits
  always_comb begin
    if (age_q == 2'd3 && trig_pulse) begin
      timestamp_index: assert (trig_timestamp[47:2] == index_3_q);
    end
  end

`ifdef INDUCTION_HELPERS
  // the count and its copies along the pipeline, which make the proof inductive
  always_comb begin
    if (age_q != 2'd0) begin
      word_count: assert (u_resync.word_count_q == next_index_q);
      candidate_index: assert (u_resync.cand_word_index_q == index_1_q);
    end
    if (age_q >= 2'd2 && u_resync.decision_trigger_q) begin
      decision_index: assert (u_resync.decision_index_q[47:2] == index_2_q);
    end
  end
`endif

endmodule
