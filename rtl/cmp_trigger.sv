// Trigger output registers at the west edge
module cmp_trigger (
  input  logic               clk,
  input  logic               reset_n,
  input  logic [13:0]        cfg_length,

  // decision register
  input  logic               trigger_request,
  input  logic [47:0]        trigger_sample_index,
  input  logic [12:0]        trigger_word_position,
  input  logic signed [4:0]  trigger_offset,

  // ports
  output logic               trig_pulse,
  output logic [12:0]        trig_position,
  output logic [47:0]        trig_timestamp,
  output logic               trigger_event
);

  logic               trig_pulse_q;
  logic [12:0]        trig_position_q;
  logic [47:0]        trig_timestamp_q;

  // Word position plus sample plus offset lies within LENGTH + 15 and -12, so one
  // correction by LENGTH brings it back.  The three sums are formed side by side.
  logic signed [15:0] length;
  logic signed [15:0] word_position;
  logic signed [15:0] sample;
  logic signed [15:0] offset;
  logic signed [15:0] position_sum;
  logic [12:0]        position_low;
  logic signed [15:0] position_high;
  logic [12:0]        position;

  assign length        = 16'(signed'({2'b00, cfg_length}));
  assign word_position = 16'(signed'({3'b000, trigger_word_position}));
  assign sample        = 16'(signed'({14'd0, trigger_sample_index[1:0]}));
  assign offset        = 16'(trigger_offset);
  assign position_sum  = word_position + sample + offset;
  assign position_low  = 13'(word_position + sample + offset + length);
  assign position_high = word_position + sample + offset - length;

  always_comb begin
    if (position_sum < 0) begin
      position = position_low;
    end else if (position_high >= 0) begin
      position = position_high[12:0];
    end else begin
      position = position_sum[12:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      trig_pulse_q     <= 1'b0;
      trig_position_q  <= '0;
      trig_timestamp_q <= '0;
    end else begin
      trig_pulse_q <= trigger_request;
      if (trigger_request) begin
        trig_position_q  <= position;
        trig_timestamp_q <= trigger_sample_index;
      end
    end
  end

  assign trig_pulse     = trig_pulse_q;
  assign trig_position  = trig_position_q;
  assign trig_timestamp = trig_timestamp_q;
  assign trigger_event  = trig_pulse_q;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      single_cycle_pulse: assert (!(trig_pulse_q && trigger_request))
        else $error("trigger requests in adjacent cycles");
      position_in_reference: assert (!trig_pulse_q || 14'(trig_position_q) < cfg_length)
        else $error("trigger position outside the reference");
    end
  end

endmodule
