// Event log: one entry per search in a ring of 256, read by the bus between writes
module cmp_event_log (
  input  logic         clk,
  input  logic         reset_n,

  // decision register
  input  logic         log_write,
  input  logic [63:0]  log_entry,

  // memory port
  input  logic         log_request,
  input  logic [7:0]   log_address,
  output logic [63:0]  log_rdata,
  output logic         log_done,

  // status
  output logic [31:0]  log_count
);

  logic [31:0] log_count_q;
  logic        read_waiting_q;
  logic [7:0]  read_address_q;
  logic        log_done_q;

  logic        read_now;
  logic [7:0]  read_address;
  logic        ram_enable;
  logic [7:0]  ram_address;
  logic [63:0] ram_read_data;

  // A bus read that meets a log write waits for the next cycle without one.
  assign read_address = read_waiting_q ? read_address_q : log_address;
  assign read_now     = (log_request || read_waiting_q) && !log_write;
  assign ram_enable   = log_write || read_now;
  assign ram_address  = log_write ? log_count_q[7:0] : read_address;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      log_count_q    <= '0;
      read_waiting_q <= 1'b0;
      read_address_q <= '0;
      log_done_q     <= 1'b0;
    end else begin
      if (log_write) begin
        log_count_q <= log_count_q + 32'd1;
      end
      read_waiting_q <= (log_request || read_waiting_q) && log_write;
      if (log_request) begin
        read_address_q <= log_address;
      end
      log_done_q <= read_now;
    end
  end

  // Read data is taken straight from the macro in the done cycle.
  assign log_rdata = ram_read_data;
  assign log_done  = log_done_q;
  assign log_count = log_count_q;

  cmp_sram_256x64 u_log_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (log_write),
    .address    (ram_address),
    .write_data (log_entry),
    .read_data  (ram_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset_n) begin
      one_request_outstanding: assert (!(log_request && read_waiting_q))
        else $error("second log read while one waits");
    end
  end

endmodule
