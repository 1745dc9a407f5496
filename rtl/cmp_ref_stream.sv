// Reference stream: bank reads, stream buffer and reference pointer
//
// The eight banks are read in aligned word pairs (2m, 2m+1), one pair a cycle at most,
// into a west register and from there into a buffer of BUFFER_PAIRS pairs.  Reads run
// in address order and wrap at the reference length, so a resync move never changes
// the read sequence: it only shifts window_offset, the position of the next word's
// window inside the buffer.  The lowest pair is dropped once the next word no longer
// needs it, and a read is issued whenever buffer, west register and the read in flight
// leave a place free, counting the pair dropped at the coming edge.
module cmp_ref_stream #(
  parameter  int SLIP           = 8,
  localparam int BUFFER_PAIRS   = (SLIP + 5) / 2,
  localparam int BUFFER_BITS    = BUFFER_PAIRS * 256,
  localparam int OFFSET_WIDTH   = 7
) (
  input  logic                     clk,
  input  logic                     reset_n,

  // configuration
  input  logic                     cfg_enable,
  input  logic [12:0]              cfg_start,
  input  logic [13:0]              cfg_length,

  // deskew output register
  input  logic                     deskew_aligned,
  input  logic                     stream_valid,
  input  logic                     stream_marker,

  // mask stream
  input  logic                     mask_ready,
  output logic                     buffer_drop,
  output logic [1:0]               buffer_phase,
  output logic                     prime_start,
  output logic [7:0]               prime_group,

  // resync move
  input  logic                     move_apply,
  input  logic signed [4:0]        move_offset,

  // window select
  output logic                     select_valid,
  output logic                     select_start,
  output logic [BUFFER_BITS-1:0]   buffer_samples,
  output logic [OFFSET_WIDTH-1:0]  window_offset,

  // memory port
  input  logic                     ref_request,
  input  logic                     ref_write,
  input  logic [10:0]              ref_address,
  input  logic [127:0]             ref_wdata,
  output logic [127:0]             ref_rdata,
  output logic                     ref_done
);

  localparam int WINDOW_SAMPLES = 2 * SLIP + 8;
  localparam int COUNT_WIDTH    = 4;
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(BUFFER_PAIRS);
  localparam logic [13:0] LOW_MARGIN = 14'(2 * SLIP + 2);

  typedef enum logic [2:0] {
    STATE_IDLE  = 3'd0,
    STATE_SETUP = 3'd1,
    STATE_FILL  = 3'd2,
    STATE_READY = 3'd3,
    STATE_RUN   = 3'd4
  } state_t;

  state_t                    state_q;
  logic [255:0]              buffer_q [BUFFER_PAIRS];
  logic [COUNT_WIDTH-1:0]    buffer_count_q;
  logic [255:0]              west_q;
  logic                      west_valid_q;
  logic                      read_pending_q;
  logic [COUNT_WIDTH-1:0]    occupancy_q;
  logic [9:0]                fetch_pair_q;
  logic [9:0]                last_pair_q;
  logic [OFFSET_WIDTH-1:0]   window_offset_q;
  logic [1:0]                buffer_phase_q;
  logic                      prime_start_q;
  logic                      ahb_read_q;
  logic                      ahb_upper_q;
  logic                      ref_done_q;

  // bank wiring
  logic [7:0]                bank_enable;
  logic                      bank_write;
  logic [7:0]                bank_address;
  logic [127:0]              bank_read_data [8];
  logic [3:0]                pair_read;
  logic [255:0]              chain_stage1;
  logic [255:0]              chain_stage2;
  logic [255:0]              chain_stage3;
  logic [255:0]              chain_west;

  // control
  logic                      streaming;
  logic                      consume;
  logic [OFFSET_WIDTH:0]     reach;
  logic                      drop;
  logic [COUNT_WIDTH-1:0]    count_after_drop;
  logic                      load;
  logic                      issue;
  logic                      ahb_go;
  logic [9:0]                next_pair;
  logic signed [OFFSET_WIDTH+1:0] offset_next;
  logic [13:0]               start_difference;
  logic [12:0]               start_wrapped;
  logic [12:0]               low_position;

  // start and consumption
  assign streaming    = cfg_enable && (state_q == STATE_FILL || state_q == STATE_READY || state_q == STATE_RUN);
  assign select_start = stream_valid && stream_marker && deskew_aligned && cfg_enable && state_q == STATE_READY;
  assign select_valid = select_start || (stream_valid && deskew_aligned && cfg_enable && state_q == STATE_RUN);
  assign consume      = select_valid;

  // pair drop and refill
  assign reach            = {1'b0, window_offset_q} + (consume ? (OFFSET_WIDTH+1)'(4) : '0);

  // Both drop conditions come from registers, so the bank enables see only
  // stream_valid through a multiplexer and the occupancy test.
  assign drop = streaming && (consume ? window_offset_q >= OFFSET_WIDTH'(4 + SLIP)
                                      : window_offset_q >= OFFSET_WIDTH'(8 + SLIP));
  assign count_after_drop = buffer_count_q - COUNT_WIDTH'(drop);
  assign load             = west_valid_q && count_after_drop < FULL_COUNT;
  assign issue            = streaming && (occupancy_q <= FULL_COUNT || (occupancy_q == FULL_COUNT + 1 && drop));
  assign next_pair        = (fetch_pair_q == last_pair_q) ? 10'd0 : fetch_pair_q + 10'd1;

  assign offset_next = (OFFSET_WIDTH+2)'(signed'({1'b0, reach}))
                     - (drop ? (OFFSET_WIDTH+2)'(8) : '0)
                     + (move_apply ? (OFFSET_WIDTH+2)'(move_offset) : '0);

  // Lowest buffered position for the start word, (START - 2*SLIP - 2) mod LENGTH
  assign start_difference = {1'b0, cfg_start} - LOW_MARGIN;
  assign start_wrapped    = cfg_start + cfg_length[12:0] - LOW_MARGIN[12:0];
  assign low_position     = start_difference[13] ? start_wrapped : start_difference[12:0];

  // Memory accesses from the bus only while the compare is disabled, so they
  // never meet a stream read.  A request while enabled completes without access.
  assign ahb_go = ref_request && !cfg_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= STATE_IDLE;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (cfg_enable) begin
            state_q <= STATE_SETUP;
          end
        end
        STATE_SETUP: begin
          if (cfg_enable) begin
            state_q <= STATE_FILL;
          end else begin
            state_q <= STATE_IDLE;
          end
        end
        STATE_FILL: begin
          if (!cfg_enable) begin
            state_q <= STATE_IDLE;
          end else if (buffer_count_q == FULL_COUNT && mask_ready) begin
            state_q <= STATE_READY;
          end
        end
        STATE_READY: begin
          if (!cfg_enable) begin
            state_q <= STATE_IDLE;
          end else if (select_start) begin
            state_q <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (!cfg_enable) begin
            state_q <= STATE_IDLE;
          end else if (!deskew_aligned) begin
            state_q <= STATE_SETUP;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // buffer bookkeeping
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_count_q  <= '0;
      west_valid_q    <= 1'b0;
      read_pending_q  <= 1'b0;
      occupancy_q     <= '0;
      fetch_pair_q    <= '0;
      last_pair_q     <= '0;
      window_offset_q <= '0;
      buffer_phase_q  <= '0;
      prime_start_q   <= 1'b0;
    end else if (state_q == STATE_SETUP) begin
      buffer_count_q  <= '0;
      west_valid_q    <= 1'b0;
      read_pending_q  <= 1'b0;
      occupancy_q     <= '0;
      fetch_pair_q    <= low_position[12:3];
      last_pair_q     <= 10'(cfg_length[13:3] - 11'd1);
      window_offset_q <= OFFSET_WIDTH'(low_position[2:0]) + OFFSET_WIDTH'(SLIP);
      buffer_phase_q  <= low_position[4:3];
      prime_start_q   <= cfg_enable;
    end else if (!streaming) begin
      buffer_count_q  <= '0;
      west_valid_q    <= 1'b0;
      read_pending_q  <= 1'b0;
      occupancy_q     <= '0;
      prime_start_q   <= 1'b0;
    end else begin
      buffer_count_q  <= count_after_drop + COUNT_WIDTH'(load);
      west_valid_q    <= read_pending_q || (west_valid_q && !load);
      read_pending_q  <= issue;
      occupancy_q     <= occupancy_q - COUNT_WIDTH'(drop) + COUNT_WIDTH'(issue);
      if (issue) begin
        fetch_pair_q <= next_pair;
      end
      window_offset_q <= offset_next[OFFSET_WIDTH-1:0];
      buffer_phase_q  <= buffer_phase_q + 2'(drop);
      prime_start_q   <= 1'b0;
    end
  end

  // buffer pairs, lowest position in pair 0
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 0; i < BUFFER_PAIRS; i++) begin
        buffer_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < BUFFER_PAIRS; i++) begin
        if (load && count_after_drop == COUNT_WIDTH'(i)) begin
          buffer_q[i] <= west_q;
        end else if (drop && i < BUFFER_PAIRS - 1) begin
          buffer_q[i] <= buffer_q[(i + 1) % BUFFER_PAIRS];
        end
      end
    end
  end

  // west end register: stream pairs, and bus reads while disabled
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_q <= '0;
    end else if (read_pending_q || ahb_read_q) begin
      west_q <= chain_west;
    end
  end

  // bus side
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ahb_read_q  <= 1'b0;
      ahb_upper_q <= 1'b0;
      ref_done_q  <= 1'b0;
    end else begin
      ahb_read_q <= ahb_go && !ref_write;
      if (ref_request) begin
        ahb_upper_q <= ref_address[0];
      end
      ref_done_q <= ahb_read_q || (ref_request && (ref_write || cfg_enable));
    end
  end

  assign ref_rdata = ahb_upper_q ? west_q[255:128] : west_q[127:0];
  assign ref_done  = ref_done_q;

  // bank pins
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_enable[b] = (issue && fetch_pair_q[9:8] == 2'(b / 2))
                    || (ahb_go && ref_address[10:9] == 2'(b / 2) && ref_address[0] == 1'(b % 2));
    end
    for (int p = 0; p < 4; p++) begin
      pair_read[p] = (issue && fetch_pair_q[9:8] == 2'(p))
                  || (ahb_go && !ref_write && ref_address[10:9] == 2'(p));
    end
  end

  assign bank_write   = ahb_go && ref_write;
  assign bank_address = ahb_go ? ref_address[8:1] : fetch_pair_q[7:0];

  // reference banks, even word in bank 2p, odd word in bank 2p+1
  cmp_sram_256x128 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (ref_wdata),
    .read_data  (bank_read_data[0])
  );

  cmp_sram_256x128 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (ref_wdata),
    .read_data  (bank_read_data[1])
  );

  cmp_sram_256x128 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (ref_wdata),
    .read_data  (bank_read_data[2])
  );

  cmp_sram_256x128 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (ref_wdata),
    .read_data  (bank_read_data[3])
  );

  cmp_sram_256x128 u_bank4 (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (ref_wdata),
    .read_data  (bank_read_data[4])
  );

  cmp_sram_256x128 u_bank5 (
    .clk        (clk),
    .enable     (bank_enable[5]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (ref_wdata),
    .read_data  (bank_read_data[5])
  );

  cmp_sram_256x128 u_bank6 (
    .clk        (clk),
    .enable     (bank_enable[6]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (ref_wdata),
    .read_data  (bank_read_data[6])
  );

  cmp_sram_256x128 u_bank7 (
    .clk        (clk),
    .enable     (bank_enable[7]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (ref_wdata),
    .read_data  (bank_read_data[7])
  );

  // read multiplexer chain, pair 3 at the east end
  cmp_read_mux_stage u_read_mux_stage3 (
    .clk       (clk),
    .reset_n   (reset_n),
    .pair_read (pair_read[3]),
    .even_data (bank_read_data[6]),
    .odd_data  (bank_read_data[7]),
    .chain_in  ('0),
    .chain_out (chain_stage3)
  );

  cmp_read_mux_stage u_read_mux_stage2 (
    .clk       (clk),
    .reset_n   (reset_n),
    .pair_read (pair_read[2]),
    .even_data (bank_read_data[4]),
    .odd_data  (bank_read_data[5]),
    .chain_in  (chain_stage3),
    .chain_out (chain_stage2)
  );

  cmp_read_mux_stage u_read_mux_stage1 (
    .clk       (clk),
    .reset_n   (reset_n),
    .pair_read (pair_read[1]),
    .even_data (bank_read_data[2]),
    .odd_data  (bank_read_data[3]),
    .chain_in  (chain_stage2),
    .chain_out (chain_stage1)
  );

  cmp_read_mux_stage u_read_mux_stage0 (
    .clk       (clk),
    .reset_n   (reset_n),
    .pair_read (pair_read[0]),
    .even_data (bank_read_data[0]),
    .odd_data  (bank_read_data[1]),
    .chain_in  (chain_stage1),
    .chain_out (chain_west)
  );

  // outputs to window select and mask stream
  always_comb begin
    for (int i = 0; i < BUFFER_PAIRS; i++) begin
      buffer_samples[i*256 +: 256] = buffer_q[i];
    end
  end

  assign window_offset = window_offset_q;
  assign buffer_phase  = buffer_phase_q;
  assign buffer_drop   = drop;
  assign prime_start   = prime_start_q;
  assign prime_group   = fetch_pair_q[9:2];

  // invariants
  always_ff @(posedge clk) begin
    if (reset_n) begin
      if (select_valid) begin
        window_inside_buffer: assert (32'(window_offset_q) + WINDOW_SAMPLES <= 8 * 32'(buffer_count_q))
          else $error("reference window not in the stream buffer");
      end
      if (streaming) begin
        occupancy_consistent: assert (occupancy_q == buffer_count_q + COUNT_WIDTH'(west_valid_q) + COUNT_WIDTH'(read_pending_q))
          else $error("stream buffer occupancy lost");
        offset_not_negative: assert (!offset_next[OFFSET_WIDTH+1])
          else $error("window offset below the stream buffer");
      end
      if (streaming && read_pending_q) begin
        west_free_on_landing: assert (!west_valid_q || load)
          else $error("read data landed on a full west register");
      end
      if (move_apply) begin
        move_range_covered: assert (32'(reach) - (drop ? 8 : 0) >= SLIP
                                    && 32'(reach) - (drop ? 8 : 0) + 3 * SLIP + 8 <= 8 * (32'(count_after_drop) + (load ? 1 : 0)))
          else $error("stream buffer does not hold the full slip range at a move");
        move_while_running: assert (state_q == STATE_RUN)
          else $error("move outside a running compare");
      end
      bank_access_exclusive: assert (!(issue && ahb_go))
        else $error("stream read and bus access in one cycle");
    end
  end

endmodule
