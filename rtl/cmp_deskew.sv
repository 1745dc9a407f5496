// Lane deskew and merge
//
// After a restart each lane buffer is trimmed to four visible words, and then
// all four are read together, one read slot every other cycle, retried in the
// next cycle while any lane is empty. Every slot's words enter a twelve-word
// skew store per lane. When all four lanes have shown a marker within twelve
// slots, each lane's tap is set on its own marker word, so the taps move in
// step from then on and every slot gives two merged words, low halves first.
module cmp_deskew (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                test_mode,

  // lane buffers
  input  logic [3:0]          lane_ready,
  input  logic [3:0][4:0]     lane_count,
  input  logic [3:0][64:0]    lane_word,
  input  logic [3:0]          lane_overflow,
  output logic [3:0]          lane_pop,

  // merged stream
  output logic                stream_valid,
  output logic [127:0]        stream_word,
  output logic                stream_marker,

  // status
  output logic                deskew_aligned,
  output logic                deskew_align_error,
  output logic                deskew_marker_error,
  output logic [3:0]          deskew_overflow
);

  localparam int LANES       = 4;
  localparam int SKEW_DEPTH  = 12;
  localparam int LAST_OFFSET = SKEW_DEPTH - 1;
  localparam int START_LEVEL = 4;

  function automatic logic [SKEW_DEPTH-1:0] rotate(input logic [SKEW_DEPTH-1:0] select);
    return {select[SKEW_DEPTH-2:0], select[SKEW_DEPTH-1]};
  endfunction

  // Lane levels
  logic [LANES-1:0] lane_nonempty;
  logic [LANES-1:0] lane_at_start;
  logic [LANES-1:0] lane_over_start;

  for (genvar l = 0; l < LANES; l++) begin : g_level
    assign lane_nonempty[l]   = lane_count[l] != 5'd0;
    assign lane_at_start[l]   = lane_count[l] >= 5'(START_LEVEL);
    assign lane_over_start[l] = lane_count[l] > 5'(START_LEVEL);
  end

  // Start and lockstep reads
  logic             restart;
  logic             start;
  logic             slot_pop;
  logic [LANES-1:0] drop_pop;
  logic             locked_q;
  logic             attempt_q;
  logic             slot_pending_q;
  logic             slot_valid_q;

  // Trimming continues in each lane that is out of reset while another lane
  // is held, so that no lane fills up during another lane's reset.
  assign restart  = ~&lane_ready | |lane_overflow;
  // The start cycle still trims a lane that shows five words, so every lane
  // enters lockstep with four and the start adds no slot to the skew.
  assign start    = ~locked_q & ~restart & &lane_at_start;
  assign slot_pop = locked_q & ~restart & attempt_q & &lane_nonempty;
  assign drop_pop = {LANES{~locked_q | restart}} & lane_ready & lane_over_start;
  assign lane_pop = {LANES{slot_pop}} | drop_pop;

  // The first slot is attempted in the cycle after the start. The cycle
  // after a read slot is idle, and from the next one a slot is attempted in
  // every cycle until all lanes have a word. The lane words
  // reach the lane read registers two cycles after the pop request.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      locked_q       <= 1'b0;
      attempt_q      <= 1'b0;
      slot_pending_q <= 1'b0;
      slot_valid_q   <= 1'b0;
    end else begin
      locked_q       <= ~restart & (locked_q | start);
      attempt_q      <= ~restart & (locked_q | start) & ~slot_pop;
      slot_pending_q <= slot_pop;
      slot_valid_q   <= slot_pending_q & ~restart;
    end
  end

  // Skew stores
  logic [SKEW_DEPTH-1:0]            write_select_q;
  logic [LANES-1:0][SKEW_DEPTH-1:0] tap_select_q;
  logic [LANES-1:0][64:0]           tap_word;

  for (genvar l = 0; l < LANES; l++) begin : g_store
    cmp_skew_store u_skew_store (
      .clk          (clk),
      .reset_n      (reset_n),
      .test_mode    (test_mode),
      .write_enable (slot_valid_q),
      .write_select (write_select_q),
      .write_word   (lane_word[l]),
      .tap_select   (tap_select_q[l]),
      .tap_word     (tap_word[l])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select_q <= SKEW_DEPTH'(1);
    end else if (slot_valid_q) begin
      write_select_q <= rotate(write_select_q);
    end
  end

  // Marker search
  logic                             slot_take;
  logic [LANES-1:0]                 marker;
  logic [LANES-1:0]                 seen_before;
  logic [LANES-1:0]                 seen_next;
  logic [LANES-1:0]                 marker_first;
  logic                             window_last;
  logic                             align_now;
  logic                             align_fail;
  logic                             aligned_q;
  logic                             window_open_q;
  logic [3:0]                       window_offset_q;
  logic [LANES-1:0]                 seen_q;
  logic [LANES-1:0][SKEW_DEPTH-1:0] marker_select_q;

  for (genvar l = 0; l < LANES; l++) begin : g_marker
    assign marker[l] = lane_word[l][64];
  end

  assign slot_take    = slot_valid_q & ~restart;
  assign seen_before  = window_open_q ? seen_q : '0;
  assign seen_next    = seen_before | marker;
  assign marker_first = marker & ~seen_before;
  assign window_last  = window_open_q & (window_offset_q == 4'(LAST_OFFSET));
  assign align_now    = slot_take & ~aligned_q & &seen_next;
  assign align_fail   = slot_take & ~aligned_q & window_last & ~&seen_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aligned_q       <= 1'b0;
      window_open_q   <= 1'b0;
      window_offset_q <= '0;
      seen_q          <= '0;
      marker_select_q <= '0;
      tap_select_q    <= '0;
    end else if (restart) begin
      aligned_q     <= 1'b0;
      window_open_q <= 1'b0;
      seen_q        <= '0;
    end else if (slot_take) begin
      if (aligned_q) begin
        for (int l = 0; l < LANES; l++) begin
          tap_select_q[l] <= rotate(tap_select_q[l]);
        end
      end else if (align_now) begin
        aligned_q     <= 1'b1;
        window_open_q <= 1'b0;
        seen_q        <= '0;
        for (int l = 0; l < LANES; l++) begin
          tap_select_q[l] <= marker_first[l] ? write_select_q : marker_select_q[l];
        end
      end else if (align_fail) begin
        window_open_q <= 1'b0;
        seen_q        <= '0;
      end else if (|marker_first) begin
        window_open_q   <= 1'b1;
        window_offset_q <= window_open_q ? window_offset_q + 4'd1 : 4'd1;
        seen_q          <= seen_next;
        for (int l = 0; l < LANES; l++) begin
          if (marker_first[l]) begin
            marker_select_q[l] <= write_select_q;
          end
        end
      end else if (window_open_q) begin
        window_offset_q <= window_offset_q + 4'd1;
      end
    end
  end

  // Output register, low halves then high halves of each slot
  logic         read_low_q;
  logic         read_high_q;
  logic         output_load;
  logic [127:0] low_word;
  logic [127:0] high_word;
  logic [3:0]   tap_marker;
  logic         stream_valid_q;
  logic [127:0] stream_word_q;
  logic         stream_marker_q;
  logic         align_error_q;
  logic         marker_error_q;

  for (genvar l = 0; l < LANES; l++) begin : g_merge
    assign low_word[32*l +: 32]  = tap_word[l][31:0];
    assign high_word[32*l +: 32] = tap_word[l][63:32];
    assign tap_marker[l]         = tap_word[l][64];
  end

  assign output_load = (read_low_q | read_high_q) & ~restart;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_low_q      <= 1'b0;
      read_high_q     <= 1'b0;
      stream_valid_q  <= 1'b0;
      stream_word_q   <= '0;
      stream_marker_q <= 1'b0;
      align_error_q   <= 1'b0;
      marker_error_q  <= 1'b0;
    end else begin
      read_low_q      <= slot_take & (aligned_q | align_now);
      read_high_q     <= read_low_q & ~restart;
      stream_valid_q  <= output_load;
      if (output_load) begin
        stream_word_q <= read_high_q ? high_word : low_word;
      end
      stream_marker_q <= read_low_q & ~restart & &tap_marker;
      align_error_q   <= align_fail;
      marker_error_q  <= read_low_q & ~restart & |tap_marker & ~&tap_marker;
    end
  end

  assign stream_valid        = stream_valid_q;
  assign stream_word         = stream_word_q;
  assign stream_marker       = stream_marker_q;
  assign deskew_aligned      = aligned_q;
  assign deskew_align_error  = align_error_q;
  assign deskew_marker_error = marker_error_q;
  assign deskew_overflow     = lane_overflow;

  // Invariants
  assert property (@(posedge clk) disable iff (!reset_n)
    !slot_pop || &lane_nonempty)
    else $error("lockstep read of an empty lane");

  // A slot is stored only after the previous slot's low half has been read,
  // so a tap eleven slots behind never reads an overwritten entry.
  assert property (@(posedge clk) disable iff (!reset_n)
    !(slot_valid_q && read_low_q))
    else $error("skew store written before the previous slot was read");

  assert property (@(posedge clk) disable iff (!reset_n)
    !aligned_q || ($countones(tap_select_q[0]) == 1 && $countones(tap_select_q[1]) == 1
                   && $countones(tap_select_q[2]) == 1 && $countones(tap_select_q[3]) == 1))
    else $error("skew store tap is not one-hot");

  assert property (@(posedge clk) disable iff (!reset_n)
    $countones(write_select_q) == 1)
    else $error("skew store write select is not one-hot");

  assert property (@(posedge clk) disable iff (!reset_n)
    window_offset_q <= 4'(LAST_OFFSET))
    else $error("marker window longer than the skew store");

endmodule
