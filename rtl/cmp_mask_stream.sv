// Mask and tolerance stream: the entries of the three groups that the stream buffer can span
//
// Entry 0 holds the group of the stream buffer's lowest pair.  When the buffer drops
// its last pair of a group, the entries shift down and the next group is read into
// entry 2 one cycle later, before any window can reach it.  While the compare is
// disabled the bus owns both RAMs, and a bus read lands in entry 0.
module cmp_mask_stream (
  input  logic         clk,
  input  logic         reset_n,

  // configuration
  input  logic         cfg_enable,
  input  logic [13:0]  cfg_length,

  // reference stream
  input  logic         prime_start,
  input  logic [7:0]   prime_group,
  input  logic         buffer_drop,
  input  logic [1:0]   buffer_phase,
  output logic         mask_ready,

  // window select: {tolerance[63:0], mask[31:0]} per entry
  output logic [287:0] mask_entries,
  output logic [2:0]   mask_entry_valid,

  // memory port
  input  logic         mask_request,
  input  logic         mask_write,
  input  logic [7:0]   mask_address,
  input  logic [127:0] mask_wdata,
  output logic [127:0] mask_rdata,
  output logic         mask_done
);

  logic [95:0]  entry_q [3];
  logic [2:0]   entry_valid_q;
  logic [7:0]   fetch_group_q;
  logic [7:0]   last_group_q;
  logic [1:0]   prime_left_q;
  logic         read_pending_q;
  logic [1:0]   read_slot_q;
  logic         ahb_read_q;
  logic         mask_done_q;

  logic         advance;
  logic         prime_read;
  logic         stream_read;
  logic         ahb_go;
  logic [1:0]   read_slot;
  logic [7:0]   ram_address;
  logic         ram_enable;
  logic         ram_write;
  logic [63:0]  ram0_write_data;
  logic [63:0]  ram1_write_data;
  logic [63:0]  ram0_read_data;
  logic [63:0]  ram1_read_data;
  logic [95:0]  read_entry;
  logic [7:0]   next_group;

  // The buffer leaves a group when it drops the pair at phase 3.
  assign advance     = cfg_enable && buffer_drop && buffer_phase == 2'd3;
  assign prime_read  = cfg_enable && !prime_start && prime_left_q != 2'd0;
  assign stream_read = prime_read || advance;
  assign ahb_go      = mask_request && !cfg_enable;
  assign next_group  = (fetch_group_q == last_group_q) ? 8'd0 : fetch_group_q + 8'd1;

  // Priming fills entries 0, 1, 2 in order; an advance always refills entry 2.
  assign read_slot = advance ? 2'd2 : 2'd3 - prime_left_q;

  assign ram_enable  = stream_read || ahb_go;
  assign ram_write   = ahb_go && mask_write;
  assign ram_address = ahb_go ? mask_address : fetch_group_q;

  // RAM 0 holds channels 0-15, RAM 1 channels 16-31
  assign ram0_write_data = {16'h0000, mask_wdata[63:32], mask_wdata[15:0]};
  assign ram1_write_data = {16'h0000, mask_wdata[95:64], mask_wdata[31:16]};
  assign read_entry      = {ram1_read_data[47:16], ram0_read_data[47:16], ram1_read_data[15:0], ram0_read_data[15:0]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_group_q  <= '0;
      last_group_q   <= '0;
      prime_left_q   <= '0;
      read_pending_q <= 1'b0;
      read_slot_q    <= '0;
      entry_valid_q  <= '0;
    end else if (!cfg_enable) begin
      prime_left_q   <= '0;
      read_pending_q <= 1'b0;
      entry_valid_q  <= '0;
    end else if (prime_start) begin
      fetch_group_q  <= prime_group;
      last_group_q   <= cfg_length[12:5] - 8'd1;
      prime_left_q   <= 2'd3;
      read_pending_q <= 1'b0;
      entry_valid_q  <= '0;
    end else begin
      read_pending_q <= stream_read;
      read_slot_q    <= read_slot;
      if (stream_read) begin
        fetch_group_q <= next_group;
      end
      if (prime_read) begin
        prime_left_q <= prime_left_q - 2'd1;
      end
      if (advance) begin
        entry_valid_q <= {1'b0, entry_valid_q[2:1]};
      end else if (read_pending_q) begin
        entry_valid_q[read_slot_q] <= 1'b1;
      end
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 0; i < 3; i++) begin
        entry_q[i] <= '0;
      end
    end else if (ahb_read_q) begin
      entry_q[0] <= read_entry;
    end else if (advance) begin
      entry_q[0] <= entry_q[1];
      entry_q[1] <= entry_q[2];
    end else if (read_pending_q) begin
      entry_q[read_slot_q] <= read_entry;
    end
  end

  // bus side
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ahb_read_q  <= 1'b0;
      mask_done_q <= 1'b0;
    end else begin
      ahb_read_q  <= ahb_go && !mask_write;
      mask_done_q <= ahb_read_q || (mask_request && (mask_write || cfg_enable));
    end
  end

  assign mask_rdata = {32'h0000_0000, entry_q[0]};
  assign mask_done  = mask_done_q;

  assign mask_ready       = entry_valid_q == 3'b111;
  assign mask_entries     = {entry_q[2], entry_q[1], entry_q[0]};
  assign mask_entry_valid = entry_valid_q;

  cmp_sram_256x64 u_mask_ram0 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram0_write_data),
    .read_data  (ram0_read_data)
  );

  cmp_sram_256x64 u_mask_ram1 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram1_write_data),
    .read_data  (ram1_read_data)
  );

  // invariants
  always_ff @(posedge clk) begin
    if (reset_n) begin
      if (advance) begin
        advance_after_prime: assert (prime_left_q == 2'd0 && entry_valid_q == 3'b111)
          else $error("mask group advance before the stream was primed");
        advance_not_adjacent: assert (!read_pending_q || read_slot_q != 2'd2)
          else $error("mask group advance before the previous group arrived");
      end
      bus_and_stream_exclusive: assert (!(stream_read && ahb_go))
        else $error("mask stream read and bus access in one cycle");
    end
  end

endmodule
