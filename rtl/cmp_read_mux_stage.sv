// One stage of the bank read multiplexer chain, placed in the channel of its bank pair
module cmp_read_mux_stage (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         pair_read,
  input  logic [127:0] even_data,
  input  logic [127:0] odd_data,
  input  logic [255:0] chain_in,
  output logic [255:0] chain_out
);

  // pair_read is the enable that the banks take at the same edge, so this
  // flop marks the cycle in which the pair's read data is valid.
  logic selected_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      selected_q <= 1'b0;
    end else begin
      selected_q <= pair_read;
    end
  end

  assign chain_out = selected_q ? {odd_data, even_data} : chain_in;

endmodule
