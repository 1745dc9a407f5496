// Window select and hi/lo fold, with the two data transport stages beside them
//
// Stage 1 takes the 2*SLIP+8 reference samples of the next word out of the stream
// buffer with a log shifter, and picks the two mask groups that the window's
// positions can fall in.  Stage 2 folds mask and tolerance into two bits per channel
// and position: hi when a reference sample within the tolerance span is 1 or the
// channel is masked, lo when one is 0 or the channel is masked.
module cmp_window #(
  parameter  int SLIP           = 8,
  localparam int BUFFER_PAIRS   = (SLIP + 5) / 2,
  localparam int BUFFER_BITS    = BUFFER_PAIRS * 256,
  localparam int FOLD_POSITIONS = 2 * SLIP + 4,
  localparam int OFFSET_WIDTH   = 7
) (
  input  logic                          clk,
  input  logic                          reset_n,

  // deskew output register and reference stream
  input  logic                          select_valid,
  input  logic                          select_start,
  input  logic [127:0]                  stream_word,
  input  logic [BUFFER_BITS-1:0]        buffer_samples,
  input  logic [OFFSET_WIDTH-1:0]       window_offset,
  input  logic [1:0]                    buffer_phase,

  // mask stream
  input  logic [287:0]                  mask_entries,
  input  logic [2:0]                    mask_entry_valid,

  // stage 1
  output logic                          window_valid,

  // compare input registers
  output logic                          compare_valid,
  output logic                          compare_start,
  output logic [127:0]                  compare_word,
  output logic [FOLD_POSITIONS*32-1:0]  fold_hi,
  output logic [FOLD_POSITIONS*32-1:0]  fold_lo
);

  localparam int WINDOW_SAMPLES = 2 * SLIP + 8;
  localparam int BUFFER_SAMPLES = BUFFER_PAIRS * 8;
  localparam int SHIFT_BITS     = $clog2(BUFFER_SAMPLES - WINDOW_SAMPLES + 1);

  // stage 1 registers
  logic                        window_valid_q;
  logic                        window_start_q;
  logic [127:0]                window_word_q;
  logic [31:0]                 window_q [WINDOW_SAMPLES];
  logic [95:0]                 mask_low_q;
  logic [95:0]                 mask_high_q;
  logic [FOLD_POSITIONS-1:0]   high_group_q;

  // stage 2 registers
  logic                        compare_valid_q;
  logic                        compare_start_q;
  logic [127:0]                compare_word_q;
  logic [FOLD_POSITIONS*32-1:0] fold_hi_q;
  logic [FOLD_POSITIONS*32-1:0] fold_lo_q;

  // window select
  logic [31:0]                 shift_stage [SHIFT_BITS+1][BUFFER_SAMPLES];
  logic [6:0]                  center_offset;
  logic                        low_select;
  logic [95:0]                 entry [3];
  logic [FOLD_POSITIONS-1:0]   high_group;

  always_comb begin
    for (int s = 0; s < BUFFER_SAMPLES; s++) begin
      shift_stage[0][s] = buffer_samples[s*32 +: 32];
    end
    // Largest step first, so each later stage is only as wide as the window
    // plus the steps still to come.
    for (int level = 0; level < SHIFT_BITS; level++) begin
      int step;
      step = 1 << (SHIFT_BITS - 1 - level);
      for (int s = 0; s < BUFFER_SAMPLES; s++) begin
        if (s + step < BUFFER_SAMPLES) begin
          shift_stage[level+1][s] = window_offset[SHIFT_BITS-1-level] ? shift_stage[level][s + step] : shift_stage[level][s];
        end else begin
          shift_stage[level+1][s] = window_offset[SHIFT_BITS-1-level] ? 32'h0000_0000 : shift_stage[level][s];
        end
      end
    end
  end

  // Fold position i is reference position r0 - SLIP + i.  Its offset from the start
  // of the group in entry 0 is window_offset + 2 + 8 * buffer_phase + i, which stays
  // below 64 for the first position, so two neighbouring entries always suffice.
  assign center_offset = window_offset + 7'd2 + {2'b00, buffer_phase, 3'b000};
  assign low_select    = center_offset[5];

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      entry[g] = mask_entries[g*96 +: 96];
    end
    for (int i = 0; i < FOLD_POSITIONS; i++) begin
      high_group[i] = 32'(center_offset[4:0]) + i >= 32;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_valid_q <= 1'b0;
      window_start_q <= 1'b0;
      window_word_q  <= '0;
      for (int k = 0; k < WINDOW_SAMPLES; k++) begin
        window_q[k] <= '0;
      end
      mask_low_q     <= '0;
      mask_high_q    <= '0;
      high_group_q   <= '0;
    end else begin
      window_valid_q <= select_valid;
      window_start_q <= select_start;
      window_word_q  <= stream_word;
      for (int k = 0; k < WINDOW_SAMPLES; k++) begin
        window_q[k] <= shift_stage[SHIFT_BITS][k];
      end
      mask_low_q     <= low_select ? entry[1] : entry[0];
      mask_high_q    <= low_select ? entry[2] : entry[1];
      high_group_q   <= high_group;
    end
  end

  // hi/lo fold
  logic [FOLD_POSITIONS*32-1:0] fold_hi_next;
  logic [FOLD_POSITIONS*32-1:0] fold_lo_next;

  always_comb begin
    for (int i = 0; i < FOLD_POSITIONS; i++) begin
      for (int c = 0; c < 32; c++) begin
        logic       masked;
        logic [1:0] tolerance;
        logic       span1;
        logic       span2;
        masked    = high_group_q[i] ? mask_high_q[c] : mask_low_q[c];
        tolerance = high_group_q[i] ? mask_high_q[32 + 2*c +: 2] : mask_low_q[32 + 2*c +: 2];
        // Tolerance code 3 acts as 2.
        span1     = tolerance != 2'd0;
        span2     = tolerance[1];
        fold_hi_next[i*32 + c] = masked
                              || window_q[i+2][c]
                              || (span1 && (window_q[i+1][c] || window_q[i+3][c]))
                              || (span2 && (window_q[i][c] || window_q[i+4][c]));
        fold_lo_next[i*32 + c] = masked
                              || !window_q[i+2][c]
                              || (span1 && (!window_q[i+1][c] || !window_q[i+3][c]))
                              || (span2 && (!window_q[i][c] || !window_q[i+4][c]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_valid_q <= 1'b0;
      compare_start_q <= 1'b0;
      compare_word_q  <= '0;
      fold_hi_q       <= '0;
      fold_lo_q       <= '0;
    end else begin
      compare_valid_q <= window_valid_q;
      compare_start_q <= window_start_q;
      compare_word_q  <= window_word_q;
      fold_hi_q       <= fold_hi_next;
      fold_lo_q       <= fold_lo_next;
    end
  end

  assign window_valid  = window_valid_q;
  assign compare_valid = compare_valid_q;
  assign compare_start = compare_start_q;
  assign compare_word  = compare_word_q;
  assign fold_hi       = fold_hi_q;
  assign fold_lo       = fold_lo_q;

  // invariants
  always_ff @(posedge clk) begin
    if (reset_n && select_valid) begin
      window_in_shift_range: assert (32'(window_offset) <= BUFFER_SAMPLES - WINDOW_SAMPLES)
        else $error("window offset beyond the stream buffer");
      mask_groups_present: assert (center_offset < 7'd64
                                   && mask_entry_valid[{1'b0, low_select}]
                                   && (!high_group[FOLD_POSITIONS-1] || mask_entry_valid[2'(low_select) + 2'd1]))
        else $error("mask group of a window position not in the mask stream");
    end
  end

endmodule
