// Lane driver: recovered clock with phase wander, one 65-bit word per rising edge
`timescale 1ns/1ps
module kerkrade_cmp_tb_lane #(
  parameter int LANE = 0
) (
  output logic        rx_clk,
  output logic [63:0] data,
  output logic        marker
);

  realtime     period = 2.0;
  realtime     first_edge = 1.0;
  realtime     input_delay = 0.5;
  bit          running = 0;

  // phase wander: each low phase is stretched by wander_step for wander_cycles cycles
  realtime     wander_step = 0.0;
  int          wander_cycles = 0;
  realtime     phase_step = 0.0;

  // queued words, then random words without a marker
  logic [64:0] words [$];
  longint      sent = 0;
  realtime     sent_time [$];

  initial begin
    rx_clk = 1'b0;
    data = '0;
    marker = 1'b0;
    wait (running);
    #(first_edge);
    forever begin
      realtime low_time;
      rx_clk = 1'b1;
      #(input_delay);
      drive_next();
      #(period / 2 - input_delay);
      rx_clk = 1'b0;
      low_time = period / 2 + phase_step;
      phase_step = 0.0;
      if (wander_cycles > 0) begin
        low_time += wander_step;
        wander_cycles--;
      end
      #(low_time);
    end
  end

  task automatic drive_next();
    logic [64:0] word;
    if (words.size() > 0) begin
      word = words.pop_front();
    end else begin
      word = {1'b0, $urandom(), $urandom()};
    end
    data = word[63:0];
    marker = word[64];
    sent_time.push_back($realtime);
    sent++;
  endtask

  // spread a phase change of total ns over a number of cycles (positive is later)
  function automatic void wander(realtime total, int cycles);
    wander_step = total / cycles;
    wander_cycles = cycles;
  endfunction

  function automatic void step(realtime amount);
    phase_step = amount;
  endfunction

  // nominal period, no wander or step pending
  function automatic void steady(realtime nominal);
    period = nominal;
    wander_cycles = 0;
    phase_step = 0.0;
  endfunction

  // index that the next enqueued word will have
  function automatic longint next_index();
    return sent + words.size();
  endfunction

endmodule
