// Stimulus for the testbench: golden memories and merged sample streams built from seeds
package kerkrade_cmp_tb_stimulus_pkg;
  import kerkrade_cmp_model_pkg::*;

  class kerkrade_cmp_stimulus;

    // The stream depends only on this generator, so a reseeded $urandom changes nothing.
    int unsigned state;

    kerkrade_cmp_model golden;
    bit [31:0]         samples [$];
    int                shift;
    int                marker_period;
    int                extra_marker_lane;
    int                extra_marker_word;
    bit                marker_words [int];
    int                missing_marker_lane;

    function new(kerkrade_cmp_model golden_model, int unsigned seed);
      golden = golden_model;
      state = seed ^ 32'h9e37_79b9;
      if (state == 0) state = 1;
      shift = 0;
      marker_period = 0;
      extra_marker_lane = -1;
      extra_marker_word = -1;
      missing_marker_lane = -1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    // Random golden samples. Channels 0-11 keep no mask and no tolerance in every
    // group, so a search never finds a stray offset on them.
    function void make_reference(int length);
      for (int p = 0; p < length; p++) golden.reference[p] = next();
    endfunction

    function void make_masks(int groups, int density);
      for (int g = 0; g < groups; g++) begin
        bit [31:0] group_mask;
        bit [31:0] tolerance_low;
        bit [31:0] tolerance_high;
        group_mask = '0;
        tolerance_low = '0;
        tolerance_high = '0;
        if (range(0, 99) < density) begin
          for (int c = 12; c < 32; c++) begin
            if (range(0, 7) == 0) group_mask[c] = 1'b1;
            if (c < 16) tolerance_low[2 * c +: 2] = 2'(next());
            else tolerance_high[2 * (c - 16) +: 2] = 2'(next());
          end
        end
        golden.write_mask_group(g, group_mask, tolerance_low, tolerance_high);
      end
    endfunction

    // positions first..last repeat with the given period, with distinct values in a period
    function void make_periodic(int first, int last, int period);
      bit [31:0] pattern [16];
      for (int i = 0; i < period; i++) pattern[i] = {next()} | (32'(i) << 28);
      for (int p = first; p <= last; p++) golden.reference[p] = pattern[(p - first) % period];
    endfunction

    function void begin_segment();
      samples.delete();
      shift = 0;
    endfunction

    // Data for sample t: the golden sample at the current shift, each toleranced
    // channel taken from a neighbour within its tolerance, masked channels random.
    function bit [31:0] data_for(longint t);
      int        position;
      int        group;
      bit [31:0] value;
      bit [31:0] one;
      bit [31:0] two;
      position = golden.wrap(t + golden.start + shift);
      group = position / 32;
      value = golden.reference[position];
      one = golden.tolerance_one[group] & ~golden.tolerance_two[group];
      two = golden.tolerance_two[group];
      if (one != '0) value = (value & ~one) | (golden.reference[golden.wrap(position + range(-1, 1))] & one);
      if (two != '0) value = (value & ~two) | (golden.reference[golden.wrap(position + range(-2, 2))] & two);
      value = (value & ~golden.mask[group]) | (next() & golden.mask[group]);
      return value;
    endfunction

    function void follow(int count);
      repeat (count) samples.push_back(data_for(samples.size()));
    endfunction

    // follow until the stream has reached sample t
    function void follow_to(longint t);
      while (samples.size() < t) samples.push_back(data_for(samples.size()));
    endfunction

    function void slip(int amount);
      shift += amount;
    endfunction

    function void corrupt(longint t, int channel = 0);
      samples[t][channel] = ~samples[t][channel];
    endfunction

    // lane word k of lane l: bits [31:0] sample 8k+l, bits [63:32] sample 8k+4+l
    function bit [64:0] lane_word(int lane, int k);
      bit marker;
      marker = (k == 0) || (marker_period > 0 && k % marker_period == 0) || marker_words.exists(k) ||
               (lane == extra_marker_lane && k == extra_marker_word);
      if (lane == missing_marker_lane) marker = 1'b0;
      return {marker, samples[8 * k + 4 + lane], samples[8 * k + lane]};
    endfunction

    function int lane_words();
      return samples.size() / 8;
    endfunction

  endclass

endpackage
