// Compare array: every sample of the word against every offset of the slip window
module cmp_compare_array #(
  parameter  int SLIP           = 8,
  localparam int OFFSETS        = 2 * SLIP + 1,
  localparam int FOLD_POSITIONS = 2 * SLIP + 4
) (
  input  logic                          clk,
  input  logic                          reset_n,

  // compare input registers
  input  logic                          compare_valid,
  input  logic                          compare_start,
  input  logic [127:0]                  compare_word,
  input  logic [FOLD_POSITIONS*32-1:0]  fold_hi,
  input  logic [FOLD_POSITIONS*32-1:0]  fold_lo,

  // match register, bit j*OFFSETS + o for sample j at offset o - SLIP
  output logic                          match_valid,
  output logic                          match_start,
  output logic [4*OFFSETS-1:0]          match_bits
);

  logic                 match_valid_q;
  logic                 match_start_q;
  logic [4*OFFSETS-1:0] match_q;
  logic [4*OFFSETS-1:0] match_next;

  // Sample j at offset o - SLIP meets fold position j + o.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int o = 0; o < OFFSETS; o++) begin
        logic [31:0] channel_match;
        for (int c = 0; c < 32; c++) begin
          channel_match[c] = compare_word[32*j + c] ? fold_hi[(j + o)*32 + c] : fold_lo[(j + o)*32 + c];
        end
        match_next[j*OFFSETS + o] = &channel_match;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      match_valid_q <= 1'b0;
      match_start_q <= 1'b0;
      match_q       <= '0;
    end else begin
      match_valid_q <= compare_valid;
      match_start_q <= compare_start;
      match_q       <= match_next;
    end
  end

  assign match_valid = match_valid_q;
  assign match_start = match_start_q;
  assign match_bits  = match_q;

endmodule
