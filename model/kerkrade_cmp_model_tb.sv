// Hand-worked cases for the reference model
`timescale 1ns/1ps
module kerkrade_cmp_model_tb;
  import kerkrade_cmp_model_pkg::*;

  kerkrade_cmp_model model;
  bit [31:0]         data [$];
  int                errors = 0;

  // Reference of 64 samples, every value distinct, so only one offset can match.
  // Channel 30 is set at p mod 4 = 2 and channel 29 at p mod 8 = 0.
  function automatic bit [31:0] plain(int p);
    bit [31:0] value;
    value = 32'h8500_0000 | p;
    value[30] = (p % 4 == 2);
    value[29] = (p % 8 == 0);
    return value;
  endfunction

  function automatic void setup(int start_position);
    model = new(4);
    model.length = 64;
    model.start = start_position;
    for (int p = 0; p < 64; p++) model.reference[p] = plain(p);
    data.delete();
  endfunction

  // data following the reference at offset shift from sample first to last
  function automatic void follow(int first, int last, int shift);
    for (int s = first; s <= last; s++) data.push_back(model.reference[model.wrap(s + model.start + shift)]);
  endfunction

  function automatic void run(int rearm_at = -1);
    model.start_compare();
    foreach (data[s]) begin
      if (s == rearm_at) model.rearm();
      model.step(data[s]);
    end
  endfunction

  function automatic void expect_value(string what, longint seen, longint wanted);
    if (seen != wanted) begin
      $display("MODEL FAIL %s: %0d, expected %0d", what, seen, wanted);
      errors++;
    end
  endfunction

  function automatic void expect_log(int index, longint t0, int offset, bit outcome);
    if (index >= model.log.size()) begin
      $display("MODEL FAIL log entry %0d missing", index);
      errors++;
      return;
    end
    expect_value($sformatf("log %0d t0", index), model.log[index].t0, t0);
    expect_value($sformatf("log %0d offset", index), model.log[index].offset, offset);
    expect_value($sformatf("log %0d outcome", index), model.log[index].outcome, outcome);
  endfunction

  function automatic void expect_trigger(int index, longint sample, int position);
    if (index >= model.triggers.size()) begin
      $display("MODEL FAIL trigger %0d missing", index);
      errors++;
      return;
    end
    expect_value($sformatf("trigger %0d sample", index), model.triggers[index].sample, sample);
    expect_value($sformatf("trigger %0d position", index), model.triggers[index].position, position);
  endfunction

  initial begin
    // clean stream across two wraps
    setup(0);
    follow(0, 199, 0);
    run();
    expect_value("clean: outcomes", model.outcomes.size(), 0);

    // slip +1 at 40: window 40..71, move, settling up to sample 91
    setup(0);
    follow(0, 39, 0);
    follow(40, 199, 1);
    run();
    expect_value("slip: log entries", model.log.size(), 1);
    expect_log(0, 40, 1, 0);
    expect_value("slip: base", model.base, 1);
    expect_value("slip: resyncs", model.resync_count, 1);
    expect_value("slip: triggers", model.triggers.size(), 0);

    // last settling sample 91 mismatching: trigger without a log entry
    setup(0);
    follow(0, 39, 0);
    follow(40, 199, 1);
    data[91] ^= 32'h0000_0100;
    run();
    expect_value("settling end: log entries", model.log.size(), 1);
    expect_trigger(0, 91, 28);
    expect_value("settling end: base", model.base, 1);

    // first sample after settling, 92: a new search that fails at once
    setup(0);
    follow(0, 39, 0);
    follow(40, 199, 1);
    data[92] ^= 32'h0000_0100;
    run();
    expect_value("after settling: log entries", model.log.size(), 2);
    expect_log(1, 92, 0, 1);
    expect_trigger(0, 92, 29);

    // window ending inside a word: slip at 41, window ends at 72, settling 73..95
    setup(0);
    follow(0, 40, 0);
    follow(41, 199, 1);
    data[73] ^= 32'h0000_0100;
    run();
    expect_log(0, 41, 1, 0);
    expect_trigger(0, 73, 10);

    // survivor lost on the last window sample
    setup(0);
    follow(0, 39, 0);
    follow(40, 199, 1);
    data[71] ^= 32'h0000_0100;
    run();
    expect_value("lost at t0+31: log entries", model.log.size(), 1);
    expect_log(0, 40, 0, 1);
    expect_trigger(0, 71, 7);
    expect_value("lost at t0+31: base", model.base, 0);

    // corruption with no survivor, the unit then stays disarmed until rearm
    setup(0);
    follow(0, 199, 0);
    data[50] ^= 32'h0000_0100;
    data[80] ^= 32'h0000_0100;
    data[100] ^= 32'h0000_0100;
    run(90);
    expect_value("rearm: triggers", model.triggers.size(), 2);
    expect_trigger(0, 50, 50);
    expect_trigger(1, 100, 36);
    expect_log(0, 50, 0, 1);
    expect_log(1, 100, 0, 1);

    // survivor lost inside the window
    setup(0);
    follow(0, 19, 0);
    follow(20, 199, 2);
    data[25] ^= 32'h0000_0100;
    run();
    expect_log(0, 20, 0, 1);
    expect_trigger(0, 25, 25);

    // tie: period 4 over positions 8..55, slip +2 at 16, -2 wins, settling mismatch at 54
    setup(0);
    for (int p = 8; p < 56; p++) model.reference[p] = 32'h5A00_00F0 | (p % 4);
    follow(0, 15, 0);
    follow(16, 120, 2);
    run();
    expect_log(0, 16, -2, 0);
    expect_value("tie: log entries", model.log.size(), 1);
    expect_trigger(0, 54, 52);
    expect_value("tie: base", model.base, 62);
    expect_value("tie: settling outcome", model.outcomes[1].kind, OUTCOME_SETTLING_TRIGGER);

    // a rearm after a settling trigger: no second trigger in that interval and
    // no search on a settling sample; the next mismatch after it searches
    setup(0);
    for (int p = 8; p < 56; p++) model.reference[p] = 32'h5A00_00F0 | (p % 4);
    follow(0, 15, 0);
    follow(16, 120, 2);
    for (int s = 54; s <= 120; s++) data[s] = model.reference[model.wrap(s - 2)];
    data[54] ^= 32'h0000_0100;
    data[60] ^= 32'h0000_0100;
    data[70] ^= 32'h0000_0100;
    run(55);
    expect_value("settling rearm: triggers", model.triggers.size(), 2);
    expect_trigger(0, 54, 52);
    expect_trigger(1, 70, 4);
    expect_value("settling rearm: log entries", model.log.size(), 2);
    expect_log(1, 70, 0, 1);

    // smallest magnitude wins: period 5 over 8..60 gives survivors -3 and +2
    setup(0);
    for (int p = 8; p < 61; p++) model.reference[p] = 32'h5A00_00F0 | (p % 5);
    follow(0, 15, 0);
    follow(16, 50, 2);
    run();
    expect_log(0, 16, 2, 0);

    // mask of the golden sample's group, tolerance 1 and code 3
    setup(0);
    model.write_mask_group(0, 32'h8000_0000, 32'h0, 32'h0);
    model.write_mask_group(1, 32'h0, 32'h0, {2'd0, 2'd1, 2'd3, 26'd0});
    follow(0, 199, 0);
    data[5] ^= 32'h8000_0000;
    data[41][30] = 1'b1;
    data[44][30] = 1'b1;
    data[50][29] = 1'b1;
    data[53][29] = 1'b1;
    data[69] ^= 32'h8000_0000;
    model.start_compare();
    foreach (data[s]) begin
      if (s == 46 || s == 60) model.rearm();
      model.step(data[s]);
    end
    expect_value("mask and tolerance: triggers", model.triggers.size(), 2);
    expect_trigger(0, 44, 44);
    expect_trigger(1, 53, 53);

    // move across the wrap: start 2, slip -4 at 10 takes base to 62
    setup(2);
    follow(0, 9, 0);
    follow(10, 120, -4);
    run();
    expect_log(0, 10, -4, 0);
    expect_value("wrap: base", model.base, 62);
    expect_value("wrap: triggers", model.triggers.size(), 0);

    // quiet window catches a mismatch
    setup(0);
    follow(0, 99, 0);
    data[30] ^= 1;
    model.require_quiet(20, 40, "test");
    run();
    expect_value("quiet: faults", model.faults.size(), 1);

    if (errors == 0) $display("MODEL PASS");
    else $display("MODEL FAIL %0d errors", errors);
    $finish;
  end

endmodule
