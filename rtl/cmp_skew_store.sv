// Skew store of one lane, twelve lane words with one clock gate per entry
module cmp_skew_store (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [11:0] write_select,
  input  logic [64:0] write_word,
  input  logic [11:0] tap_select,
  output logic [64:0] tap_word
);

  localparam int DEPTH = 12;

  logic [DEPTH-1:0][64:0] entry_word;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [64:0] entry_q;

    assign entry_enable = ~reset_n | (write_enable & write_select[e]);

    cmp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!reset_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= write_word;
      end
    end

    assign entry_word[e] = entry_q;
  end

  // One-hot tap
  always_comb begin
    tap_word = '0;
    for (int e = 0; e < DEPTH; e++) begin
      tap_word = tap_word | (entry_word[e] & {65{tap_select[e]}});
    end
  end

endmodule
