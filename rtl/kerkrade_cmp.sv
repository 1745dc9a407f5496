// Kerkrade-CMP compare-to-reference trigger, top level
module kerkrade_cmp #(
  parameter int SLIP = 4
) (
  // core
  input  logic        core_clk,
  input  logic        core_rst_n,

  // lanes
  input  logic        rx_clk0,
  input  logic        rx_rst0_n,
  input  logic [63:0] lane0_data,
  input  logic        lane0_marker,
  input  logic        rx_clk1,
  input  logic        rx_rst1_n,
  input  logic [63:0] lane1_data,
  input  logic        lane1_marker,
  input  logic        rx_clk2,
  input  logic        rx_rst2_n,
  input  logic [63:0] lane2_data,
  input  logic        lane2_marker,
  input  logic        rx_clk3,
  input  logic        rx_rst3_n,
  input  logic [63:0] lane3_data,
  input  logic        lane3_marker,

  // trigger
  output logic        trig_pulse,
  output logic [12:0] trig_position,
  output logic [47:0] trig_timestamp,

  // AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // Core reset
  logic core_reset_n;

  cmp_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  // Lane buffers
  logic [3:0]        rx_clk;
  logic [3:0]        rx_rst_n;
  logic [3:0][63:0]  lane_data;
  logic [3:0]        lane_marker;
  logic [3:0]        lane_pop;
  logic [3:0]        lane_ready;
  logic [3:0][4:0]   lane_count;
  logic [3:0][64:0]  lane_word;
  logic [3:0]        lane_overflow;

  assign rx_clk      = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n    = {rx_rst3_n, rx_rst2_n, rx_rst1_n, rx_rst0_n};
  assign lane_data   = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_marker = {lane3_marker, lane2_marker, lane1_marker, lane0_marker};

  cmp_lane_buffer u_lane_buffer0 (
    .rx_clk         (rx_clk[0]),
    .rx_rst_n       (rx_rst_n[0]),
    .lane_data      (lane_data[0]),
    .lane_marker    (lane_marker[0]),
    .core_rst_n     (core_rst_n),
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .read_pop       (lane_pop[0]),
    .read_ready     (lane_ready[0]),
    .read_count     (lane_count[0]),
    .read_word      (lane_word[0]),
    .overflow_event (lane_overflow[0]),
    .test_mode      (test_mode)
  );

  cmp_lane_buffer u_lane_buffer1 (
    .rx_clk         (rx_clk[1]),
    .rx_rst_n       (rx_rst_n[1]),
    .lane_data      (lane_data[1]),
    .lane_marker    (lane_marker[1]),
    .core_rst_n     (core_rst_n),
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .read_pop       (lane_pop[1]),
    .read_ready     (lane_ready[1]),
    .read_count     (lane_count[1]),
    .read_word      (lane_word[1]),
    .overflow_event (lane_overflow[1]),
    .test_mode      (test_mode)
  );

  cmp_lane_buffer u_lane_buffer2 (
    .rx_clk         (rx_clk[2]),
    .rx_rst_n       (rx_rst_n[2]),
    .lane_data      (lane_data[2]),
    .lane_marker    (lane_marker[2]),
    .core_rst_n     (core_rst_n),
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .read_pop       (lane_pop[2]),
    .read_ready     (lane_ready[2]),
    .read_count     (lane_count[2]),
    .read_word      (lane_word[2]),
    .overflow_event (lane_overflow[2]),
    .test_mode      (test_mode)
  );

  cmp_lane_buffer u_lane_buffer3 (
    .rx_clk         (rx_clk[3]),
    .rx_rst_n       (rx_rst_n[3]),
    .lane_data      (lane_data[3]),
    .lane_marker    (lane_marker[3]),
    .core_rst_n     (core_rst_n),
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .read_pop       (lane_pop[3]),
    .read_ready     (lane_ready[3]),
    .read_count     (lane_count[3]),
    .read_word      (lane_word[3]),
    .overflow_event (lane_overflow[3]),
    .test_mode      (test_mode)
  );

  // Deskew
  logic         stream_valid;
  logic [127:0] stream_word;
  logic         stream_marker;
  logic         deskew_aligned;
  logic         deskew_align_error;
  logic         deskew_marker_error;
  logic [3:0]   deskew_overflow;

  cmp_deskew u_deskew (
    .clk                 (core_clk),
    .reset_n             (core_reset_n),
    .test_mode           (test_mode),
    .lane_ready          (lane_ready),
    .lane_count          (lane_count),
    .lane_word           (lane_word),
    .lane_overflow       (lane_overflow),
    .lane_pop            (lane_pop),
    .stream_valid        (stream_valid),
    .stream_word         (stream_word),
    .stream_marker       (stream_marker),
    .deskew_aligned      (deskew_aligned),
    .deskew_align_error  (deskew_align_error),
    .deskew_marker_error (deskew_marker_error),
    .deskew_overflow     (deskew_overflow)
  );

  // Compare control from the registers
  logic         cfg_enable;
  logic [12:0]  cfg_start;
  logic [13:0]  cfg_length;
  logic         cmd_rearm;
  logic         ref_request;
  logic         ref_write;
  logic [10:0]  ref_address;
  logic [127:0] ref_wdata;
  logic [127:0] ref_rdata;
  logic         ref_done;
  logic         mask_request;
  logic         mask_write;
  logic [7:0]   mask_address;
  logic [127:0] mask_wdata;
  logic [127:0] mask_rdata;
  logic         mask_done;
  logic         log_request;
  logic [7:0]   log_address;
  logic [63:0]  log_rdata;
  logic         log_done;

  // Reference stream
  localparam int BUFFER_PAIRS   = (SLIP + 5) / 2;
  localparam int BUFFER_BITS    = BUFFER_PAIRS * 256;
  localparam int FOLD_POSITIONS = 2 * SLIP + 4;
  localparam int OFFSETS        = 2 * SLIP + 1;

  logic                    mask_ready;
  logic                    buffer_drop;
  logic [1:0]              buffer_phase;
  logic                    prime_start;
  logic [7:0]              prime_group;
  logic                    move_apply;
  logic signed [4:0]       move_offset;
  logic                    select_valid;
  logic                    select_start;
  logic [BUFFER_BITS-1:0]  buffer_samples;
  logic [6:0]              window_offset;

  cmp_ref_stream #(
    .SLIP (SLIP)
  ) u_ref_stream (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .cfg_enable     (cfg_enable),
    .cfg_start      (cfg_start),
    .cfg_length     (cfg_length),
    .deskew_aligned (deskew_aligned),
    .stream_valid   (stream_valid),
    .stream_marker  (stream_marker),
    .mask_ready     (mask_ready),
    .buffer_drop    (buffer_drop),
    .buffer_phase   (buffer_phase),
    .prime_start    (prime_start),
    .prime_group    (prime_group),
    .move_apply     (move_apply),
    .move_offset    (move_offset),
    .select_valid   (select_valid),
    .select_start   (select_start),
    .buffer_samples (buffer_samples),
    .window_offset  (window_offset),
    .ref_request    (ref_request),
    .ref_write      (ref_write),
    .ref_address    (ref_address),
    .ref_wdata      (ref_wdata),
    .ref_rdata      (ref_rdata),
    .ref_done       (ref_done)
  );

  // Mask and tolerance stream
  logic [287:0] mask_entries;
  logic [2:0]   mask_entry_valid;

  cmp_mask_stream u_mask_stream (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .cfg_enable       (cfg_enable),
    .cfg_length       (cfg_length),
    .prime_start      (prime_start),
    .prime_group      (prime_group),
    .buffer_drop      (buffer_drop),
    .buffer_phase     (buffer_phase),
    .mask_ready       (mask_ready),
    .mask_entries     (mask_entries),
    .mask_entry_valid (mask_entry_valid),
    .mask_request     (mask_request),
    .mask_write       (mask_write),
    .mask_address     (mask_address),
    .mask_wdata       (mask_wdata),
    .mask_rdata       (mask_rdata),
    .mask_done        (mask_done)
  );

  // Window select and hi/lo fold
  logic                         window_valid;
  logic                         compare_valid;
  logic                         compare_start;
  logic [127:0]                 compare_word;
  logic [FOLD_POSITIONS*32-1:0] fold_hi;
  logic [FOLD_POSITIONS*32-1:0] fold_lo;

  cmp_window #(
    .SLIP (SLIP)
  ) u_window (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .select_valid     (select_valid),
    .select_start     (select_start),
    .stream_word      (stream_word),
    .buffer_samples   (buffer_samples),
    .window_offset    (window_offset),
    .buffer_phase     (buffer_phase),
    .mask_entries     (mask_entries),
    .mask_entry_valid (mask_entry_valid),
    .window_valid     (window_valid),
    .compare_valid    (compare_valid),
    .compare_start    (compare_start),
    .compare_word     (compare_word),
    .fold_hi          (fold_hi),
    .fold_lo          (fold_lo)
  );

  // Compare array
  logic                 match_valid;
  logic                 match_start;
  logic [4*OFFSETS-1:0] match_bits;

  cmp_compare_array #(
    .SLIP (SLIP)
  ) u_compare_array (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .compare_valid (compare_valid),
    .compare_start (compare_start),
    .compare_word  (compare_word),
    .fold_hi       (fold_hi),
    .fold_lo       (fold_lo),
    .match_valid   (match_valid),
    .match_start   (match_start),
    .match_bits    (match_bits)
  );

  // Resync
  logic              trigger_request;
  logic [47:0]       trigger_sample_index;
  logic [12:0]       trigger_word_position;
  logic signed [4:0] trigger_offset;
  logic              log_write;
  logic [63:0]       log_entry;
  logic              compare_running;
  logic              compare_armed;
  logic              compare_searching;
  logic              resync_event;
  logic [12:0]       current_base;

  cmp_resync #(
    .SLIP (SLIP)
  ) u_resync (
    .clk                   (core_clk),
    .reset_n               (core_reset_n),
    .cfg_enable            (cfg_enable),
    .cfg_start             (cfg_start),
    .cfg_length            (cfg_length),
    .cmd_rearm             (cmd_rearm),
    .deskew_aligned        (deskew_aligned),
    .select_valid          (select_valid),
    .select_start          (select_start),
    .window_valid          (window_valid),
    .compare_valid         (compare_valid),
    .match_valid           (match_valid),
    .match_start           (match_start),
    .match_bits            (match_bits),
    .move_apply            (move_apply),
    .move_offset           (move_offset),
    .trigger_request       (trigger_request),
    .trigger_sample_index  (trigger_sample_index),
    .trigger_word_position (trigger_word_position),
    .trigger_offset        (trigger_offset),
    .log_write             (log_write),
    .log_entry             (log_entry),
    .compare_running       (compare_running),
    .compare_armed         (compare_armed),
    .compare_searching     (compare_searching),
    .resync_event          (resync_event),
    .current_base          (current_base)
  );

  // Trigger outputs
  logic trigger_event;

  cmp_trigger u_trigger (
    .clk                   (core_clk),
    .reset_n               (core_reset_n),
    .cfg_length            (cfg_length),
    .trigger_request       (trigger_request),
    .trigger_sample_index  (trigger_sample_index),
    .trigger_word_position (trigger_word_position),
    .trigger_offset        (trigger_offset),
    .trig_pulse            (trig_pulse),
    .trig_position         (trig_position),
    .trig_timestamp        (trig_timestamp),
    .trigger_event         (trigger_event)
  );

  // Event log
  logic [31:0] log_count;

  cmp_event_log u_event_log (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .log_write   (log_write),
    .log_entry   (log_entry),
    .log_request (log_request),
    .log_address (log_address),
    .log_rdata   (log_rdata),
    .log_done    (log_done),
    .log_count   (log_count)
  );

  // AHB-Lite slave and bridge
  logic         bus_reset_n;
  logic         core_reset_hclk_n;
  logic         transfer_start;
  logic [15:2]  transfer_address;
  logic         transfer_write;
  logic         transfer_issue;
  logic [31:0]  transfer_wdata;
  logic         transfer_acknowledged;
  logic [31:0]  transfer_rdata;
  logic         transfer_error;
  logic         bus_request;
  logic [15:2]  bus_address;
  logic         bus_write;
  logic [31:0]  bus_wdata;
  logic         bus_response;
  logic [31:0]  bus_rdata;
  logic         bus_error;

  cmp_ahb_slave u_ahb_slave (
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .test_mode             (test_mode),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hrdata            (ahb_hrdata),
    .ahb_hresp             (ahb_hresp),
    .bus_reset_n           (bus_reset_n),
    .core_reset_hclk_n     (core_reset_hclk_n),
    .transfer_start        (transfer_start),
    .transfer_address      (transfer_address),
    .transfer_write        (transfer_write),
    .transfer_issue        (transfer_issue),
    .transfer_wdata        (transfer_wdata),
    .transfer_acknowledged (transfer_acknowledged),
    .transfer_rdata        (transfer_rdata),
    .transfer_error        (transfer_error)
  );

  cmp_ahb_bridge u_ahb_bridge (
    .hclk                  (hclk),
    .bus_reset_n           (bus_reset_n),
    .core_rst_n            (core_rst_n),
    .core_reset_hclk_n     (core_reset_hclk_n),
    .transfer_start        (transfer_start),
    .transfer_address      (transfer_address),
    .transfer_write        (transfer_write),
    .transfer_issue        (transfer_issue),
    .transfer_wdata        (transfer_wdata),
    .transfer_acknowledged (transfer_acknowledged),
    .transfer_rdata        (transfer_rdata),
    .transfer_error        (transfer_error),
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .hresetn               (hresetn),
    .bus_request           (bus_request),
    .bus_address           (bus_address),
    .bus_write             (bus_write),
    .bus_wdata             (bus_wdata),
    .bus_response          (bus_response),
    .bus_rdata             (bus_rdata),
    .bus_error             (bus_error)
  );

  // Registers
  cmp_regs #(
    .SLIP (SLIP)
  ) u_regs (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .bus_request         (bus_request),
    .bus_address         (bus_address),
    .bus_write           (bus_write),
    .bus_wdata           (bus_wdata),
    .bus_response        (bus_response),
    .bus_rdata           (bus_rdata),
    .bus_error           (bus_error),
    .cfg_enable          (cfg_enable),
    .cfg_start           (cfg_start),
    .cfg_length          (cfg_length),
    .cmd_rearm           (cmd_rearm),
    .ref_request         (ref_request),
    .ref_write           (ref_write),
    .ref_address         (ref_address),
    .ref_wdata           (ref_wdata),
    .ref_rdata           (ref_rdata),
    .ref_done            (ref_done),
    .mask_request        (mask_request),
    .mask_write          (mask_write),
    .mask_address        (mask_address),
    .mask_wdata          (mask_wdata),
    .mask_rdata          (mask_rdata),
    .mask_done           (mask_done),
    .log_request         (log_request),
    .log_address         (log_address),
    .log_rdata           (log_rdata),
    .log_done            (log_done),
    .deskew_aligned      (deskew_aligned),
    .deskew_align_error  (deskew_align_error),
    .deskew_marker_error (deskew_marker_error),
    .deskew_overflow     (deskew_overflow),
    .compare_running     (compare_running),
    .compare_armed       (compare_armed),
    .compare_searching   (compare_searching),
    .trigger_event       (trigger_event),
    .resync_event        (resync_event),
    .log_count           (log_count),
    .current_base        (current_base),
    .trig_position       (trig_position),
    .trig_timestamp      (trig_timestamp)
  );

  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
