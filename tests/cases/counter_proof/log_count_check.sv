// cmp_event_log from any state: LOG_COUNT counts log writes modulo 2^32, and each
// entry goes to index LOG_COUNT mod 256
module log_count_check (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        log_write,
  input  logic [63:0] log_entry,
  input  logic        log_request,
  input  logic [7:0]  log_address
);

  logic [63:0] log_rdata;
  logic        log_done;
  logic [31:0] log_count;

  cmp_event_log u_log (
    .clk(clk), .reset_n(reset_n), .log_write(log_write), .log_entry(log_entry), .log_request(log_request),
    .log_address(log_address), .log_rdata(log_rdata), .log_done(log_done), .log_count(log_count));

  logic [31:0] count_q;
  logic        write_q;
  logic        reset_q;
  logic        started_q = 1'b0;

  always_ff @(posedge clk) begin
    count_q   <= log_count;
    write_q   <= log_write;
    reset_q   <= !reset_n;
    started_q <= 1'b1;
  end

  always_comb begin
    if (started_q && reset_q) begin
      count_reset: assert (log_count == 32'd0);
    end
    if (started_q && !reset_q) begin
      count_step: assert (log_count == count_q + 32'(write_q));
    end
    if (reset_n && log_write) begin
      write_index: assert (u_log.u_log_ram.enable && u_log.u_log_ram.write
                           && u_log.u_log_ram.address == log_count[7:0]);
    end
  end

endmodule
