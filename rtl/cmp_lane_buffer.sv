// Lane elastic buffer between one rx_clk and core_clk
//
// The port register captures the lane word on every rx_clk edge, and the next
// edge writes it into one of sixteen entries unless the write side sees the
// buffer full, in which case the word is dropped and an overflow toggle tells
// core_clk. Both pointers cross as 5-bit Gray codes through two-flop
// synchronizers. The core side shows how many words it can see, and each pop
// request moves the oldest entry into read_word_q one cycle later.
module cmp_lane_buffer (
  // rx_clk side
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [63:0] lane_data,
  input  logic        lane_marker,
  input  logic        core_rst_n,

  // core_clk side
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        read_pop,
  output logic        read_ready,
  output logic [4:0]  read_count,
  output logic [64:0] read_word,
  output logic        overflow_event,

  // test
  input  logic        test_mode
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] binary_to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  // rx_clk resets
  logic rx_reset_n;
  logic core_reset_seen_n;
  logic write_up_q;

  cmp_reset_sync u_rx_reset_sync (
    .clk         (rx_clk),
    .reset_in_n  (rx_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (rx_reset_n)
  );

  cmp_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk      (rx_clk),
    .reset_n  (rx_reset_n),
    .data_in  (core_rst_n),
    .data_out (core_reset_seen_n)
  );

  // write_up_q resets the write side and is what core_clk sees of the lane
  // reset. The write pointer and the overflow toggle clear one edge after it
  // falls, so the read side reaches reset before their jump back to zero can
  // pass its synchronizers.
  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      write_up_q <= 1'b0;
    end else begin
      write_up_q <= core_reset_seen_n;
    end
  end

  // Port register
  logic [64:0] input_word_q;
  logic        input_valid_q;

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      input_word_q  <= '0;
      input_valid_q <= 1'b0;
    end else begin
      input_word_q  <= {lane_marker, lane_data};
      input_valid_q <= core_reset_seen_n;
    end
  end

  // Write pointer and full
  logic [4:0] write_pointer_q;
  logic [4:0] write_gray_q;
  logic [4:0] read_gray_seen;
  logic       full;
  logic       write_accept;
  logic       write_drop;
  logic [4:0] write_pointer_next;
  logic       overflow_toggle_q;
  logic [4:0] read_gray_q;

  cmp_sync #(
    .WIDTH       (5),
    .RESET_VALUE (5'd0)
  ) u_read_gray_sync (
    .clk      (rx_clk),
    .reset_n  (write_up_q),
    .data_in  (read_gray_q),
    .data_out (read_gray_seen)
  );

  // Full when the write pointer is sixteen ahead of the read pointer seen
  assign full               = write_gray_q == {~read_gray_seen[4:3], read_gray_seen[2:0]};
  assign write_accept       = input_valid_q & ~full;
  assign write_drop         = input_valid_q & full;
  assign write_pointer_next = write_pointer_q + 5'd1;

  always_ff @(posedge rx_clk) begin
    if (!write_up_q) begin
      write_pointer_q   <= '0;
      write_gray_q      <= '0;
      overflow_toggle_q <= 1'b0;
    end else begin
      if (write_accept) begin
        write_pointer_q <= write_pointer_next;
        write_gray_q    <= binary_to_gray(write_pointer_next);
      end
      if (write_drop) begin
        overflow_toggle_q <= ~overflow_toggle_q;
      end
    end
  end


  // Storage, one clock gate per entry
  logic [DEPTH-1:0][64:0] entry_word;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [64:0] entry_q;

    assign entry_enable = ~write_up_q | (write_accept & (write_pointer_q[3:0] == 4'(e)));

    cmp_clock_gate u_entry_gate (
      .clk         (rx_clk),
      .enable      (entry_enable),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!write_up_q) begin
        entry_q <= '0;
      end else begin
        entry_q <= input_word_q;
      end
    end

    assign entry_word[e] = entry_q;
  end

  // core_clk resets
  logic lane_up_seen;
  logic read_reset_n;

  cmp_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_lane_reset_sync (
    .clk      (core_clk),
    .reset_n  (core_reset_n),
    .data_in  (write_up_q),
    .data_out (lane_up_seen)
  );

  assign read_reset_n = core_reset_n & lane_up_seen;
  assign read_ready   = lane_up_seen;

  // Words visible to the read side
  logic [4:0] write_gray_seen;
  logic [4:0] write_seen_q;
  logic [4:0] read_pointer_q;
  logic [4:0] read_pointer_next;
  logic [4:0] read_available;
  logic [4:0] read_count_q;
  logic       pop_q;
  logic [DEPTH-1:0] read_select_q;

  cmp_sync #(
    .WIDTH       (5),
    .RESET_VALUE (5'd0)
  ) u_write_gray_sync (
    .clk      (core_clk),
    .reset_n  (read_reset_n),
    .data_in  (write_gray_q),
    .data_out (write_gray_seen)
  );

  assign read_pointer_next = read_pointer_q + 5'd1;
  assign read_available    = write_seen_q - read_pointer_q - {4'd0, pop_q};

  // A pop request is registered in pop_q and carried out in the next cycle,
  // so the wide read register is enabled from a local flop. read_count_q
  // already excludes a registered pop, and it lags the synchronized write
  // pointer by one more register, so it never shows a word that is not there.
  always_ff @(posedge core_clk) begin
    if (!read_reset_n) begin
      write_seen_q   <= '0;
      read_count_q   <= '0;
      pop_q          <= 1'b0;
      read_pointer_q <= '0;
      read_gray_q    <= '0;
      read_select_q  <= DEPTH'(1);
    end else begin
      write_seen_q <= gray_to_binary(write_gray_seen);
      read_count_q <= read_pop ? read_available - 5'd1 : read_available;
      pop_q        <= read_pop;
      if (pop_q) begin
        read_pointer_q <= read_pointer_next;
        read_gray_q    <= binary_to_gray(read_pointer_next);
        read_select_q  <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      end
    end
  end

  assign read_count = read_count_q;

  // Read multiplexer and register. The entry read here was written at least
  // two synchronizer stages earlier; the path from entry_q is bounded by a
  // maximum delay constraint rather than timed as a core_clk path.
  logic [64:0] read_entry;
  logic [64:0] read_word_q;

  always_comb begin
    read_entry = '0;
    for (int e = 0; e < DEPTH; e++) begin
      read_entry = read_entry | (entry_word[e] & {65{read_select_q[e]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (!read_reset_n) begin
      read_word_q <= '0;
    end else if (pop_q) begin
      read_word_q <= read_entry;
    end
  end

  assign read_word = read_word_q;

  // Overflow events. The extra stage keeps the toggle path one register longer
  // than the lane reset path, so a toggle cleared by a lane reset is never
  // reported as an overflow.
  logic       overflow_toggle_seen;
  logic [1:0] overflow_history_q;
  logic       overflow_event_q;

  cmp_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_overflow_sync (
    .clk      (core_clk),
    .reset_n  (read_reset_n),
    .data_in  (overflow_toggle_q),
    .data_out (overflow_toggle_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!read_reset_n) begin
      overflow_history_q <= '0;
      overflow_event_q   <= 1'b0;
    end else begin
      overflow_history_q <= {overflow_history_q[0], overflow_toggle_seen};
      overflow_event_q   <= overflow_history_q[1] ^ overflow_history_q[0];
    end
  end

  assign overflow_event = overflow_event_q;

  // Invariants
  assert property (@(posedge rx_clk) disable iff (!write_up_q)
    $countones(write_gray_q ^ $past(write_gray_q)) <= 1)
    else $error("write Gray pointer changed in more than one bit");

  assert property (@(posedge core_clk) disable iff (!read_reset_n)
    $countones(read_gray_q ^ $past(read_gray_q)) <= 1)
    else $error("read Gray pointer changed in more than one bit");

  assert property (@(posedge core_clk) disable iff (!read_reset_n)
    !read_pop || read_count_q != 5'd0)
    else $error("pop of an empty lane buffer");

  assert property (@(posedge core_clk) disable iff (!read_reset_n)
    read_count_q <= 5'(DEPTH))
    else $error("lane buffer shows more than sixteen words");

endmodule
