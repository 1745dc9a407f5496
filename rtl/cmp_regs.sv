// Control and status registers and the memory windows, in core_clk.
// A transfer from the bridge is decoded and checked in its first cycle, where
// register and staging writes take effect and any memory request is sent.
// Register, staging and log high-word accesses answer in the next cycle and
// memory accesses when their port returns done. The bridge registers the
// answer, so bus_response, bus_rdata and bus_error are combinational here.
module cmp_regs #(
  parameter int SLIP = 8
) (
  input  logic         core_clk,
  input  logic         core_reset_n,

  // bridge, core half
  input  logic         bus_request,
  input  logic [15:2]  bus_address,
  input  logic         bus_write,
  input  logic [31:0]  bus_wdata,
  output logic         bus_response,
  output logic [31:0]  bus_rdata,
  output logic         bus_error,

  // compare control
  output logic         cfg_enable,
  output logic [12:0]  cfg_start,
  output logic [13:0]  cfg_length,
  output logic         cmd_rearm,

  // reference memory
  output logic         ref_request,
  output logic         ref_write,
  output logic [10:0]  ref_address,
  output logic [127:0] ref_wdata,
  input  logic [127:0] ref_rdata,
  input  logic         ref_done,

  // mask memory
  output logic         mask_request,
  output logic         mask_write,
  output logic [7:0]   mask_address,
  output logic [127:0] mask_wdata,
  input  logic [127:0] mask_rdata,
  input  logic         mask_done,

  // log memory
  output logic         log_request,
  output logic [7:0]   log_address,
  input  logic [63:0]  log_rdata,
  input  logic         log_done,

  // status
  input  logic         deskew_aligned,
  input  logic         deskew_align_error,
  input  logic         deskew_marker_error,
  input  logic [3:0]   deskew_overflow,
  input  logic         compare_running,
  input  logic         compare_armed,
  input  logic         compare_searching,
  input  logic         trigger_event,
  input  logic         resync_event,
  input  logic [31:0]  log_count,
  input  logic [12:0]  current_base,
  input  logic [12:0]  trig_position,
  input  logic [47:0]  trig_timestamp
);

  localparam logic [3:0] INDEX_CTRL = 4'd0;
  localparam logic [3:0] INDEX_COMMAND = 4'd1;
  localparam logic [3:0] INDEX_STATUS = 4'd2;
  localparam logic [3:0] INDEX_START = 4'd3;
  localparam logic [3:0] INDEX_LENGTH = 4'd4;
  localparam logic [3:0] INDEX_LOG_COUNT = 4'd5;
  localparam logic [3:0] INDEX_RESYNC_COUNT = 4'd6;
  localparam logic [3:0] INDEX_TRIG_POSITION = 4'd7;
  localparam logic [3:0] INDEX_TRIG_TIME_LOW = 4'd8;
  localparam logic [3:0] INDEX_TRIG_TIME_HIGH = 4'd9;
  localparam logic [3:0] INDEX_BASE = 4'd10;
  localparam logic [3:0] INDEX_PARAMETERS = 4'd11;

  localparam logic [7:0] SLIP_VALUE = 8'(SLIP);

  // Decode
  logic       register_space;
  logic       log_space;
  logic       mask_space;
  logic       reference_space;
  logic [3:0] index;
  logic [1:0] word;
  logic       last_word;
  logic       length_value_ok;
  logic       register_refused;
  logic       refuse;
  logic       memory_request;
  logic       register_write;
  logic       staging_write;
  logic       memory_access;
  logic       log_low_read;
  logic       ram_access;
  logic       command_clear;

  assign register_space = bus_address[15:12] == 4'h0;
  assign log_space = bus_address[15:12] == 4'h2;
  assign mask_space = bus_address[15:12] == 4'h3;
  assign reference_space = bus_address[15];
  assign index = bus_address[5:2];
  assign word = bus_address[3:2];
  assign last_word = word == 2'd3;

  // LENGTH takes multiples of 32 from 64 to 8192
  assign length_value_ok = bus_wdata[31:14] == 18'd0 && bus_wdata[4:0] == 5'd0
                           && (bus_wdata[13] ? bus_wdata[12:0] == 13'd0 : bus_wdata[12:6] != 7'd0);

  // Refusals, kept apart per space so the wide write enables stay short
  assign memory_access = mask_space || reference_space;
  assign register_refused = (cfg_enable && (index == INDEX_START || index == INDEX_LENGTH))
                            || (index == INDEX_LENGTH && !length_value_ok);
  assign refuse = memory_access ? cfg_enable : bus_write && register_space && register_refused;

  assign register_write = bus_request && register_space && bus_write && !register_refused;
  assign memory_request = bus_request && memory_access && !cfg_enable;
  assign staging_write = memory_request && bus_write && !last_word;
  assign log_low_read = log_space && !bus_address[2];
  assign ram_access = log_low_read || (memory_access && (!bus_write || last_word));
  assign command_clear = register_write && index == INDEX_COMMAND && bus_wdata[1];

  // Control registers
  logic        enable_q;
  logic [12:0] start_q;
  logic [13:0] length_q;
  logic        rearm_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      enable_q <= 1'b0;
      start_q <= '0;
      length_q <= 14'd8192;
      rearm_q <= 1'b0;
    end else begin
      rearm_q <= register_write && index == INDEX_COMMAND && bus_wdata[0];
      if (register_write && index == INDEX_CTRL) begin
        enable_q <= bus_wdata[0];
      end
      if (register_write && index == INDEX_START) begin
        start_q <= bus_wdata[12:0];
      end
      if (register_write && index == INDEX_LENGTH) begin
        length_q <= bus_wdata[13:0];
      end
    end
  end

  assign cfg_enable = enable_q;
  assign cfg_start = start_q;
  assign cfg_length = length_q;
  assign cmd_rearm = rearm_q;

  // Sticky status and resync count
  logic        triggered_q;
  logic        align_error_q;
  logic        marker_error_q;
  logic [3:0]  overflow_q;
  logic [31:0] resync_count_q;

  // An event in the cycle of a clear command stays set.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      triggered_q <= 1'b0;
      align_error_q <= 1'b0;
      marker_error_q <= 1'b0;
      overflow_q <= '0;
      resync_count_q <= '0;
    end else begin
      triggered_q <= (triggered_q && !command_clear) || trigger_event;
      align_error_q <= (align_error_q && !command_clear) || deskew_align_error;
      marker_error_q <= (marker_error_q && !command_clear) || deskew_marker_error;
      overflow_q <= (overflow_q & {4{!command_clear}}) | deskew_overflow;
      if (resync_event) begin
        resync_count_q <= resync_count_q + 32'd1;
      end
    end
  end

  // Staging register
  logic [2:0][31:0] staging_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      staging_q <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (staging_write && word == 2'(i)) begin
          staging_q[i] <= bus_wdata;
        end
      end
    end
  end

  // Transfer sequence
  logic        answer_q;
  logic        answer_error_q;
  logic [11:0] read_select_q;
  logic [3:0]  word_select_q;
  logic        read_log_high_q;
  logic        ref_request_q;
  logic        mask_request_q;
  logic        log_request_q;
  logic        ref_wait_q;
  logic        mask_wait_q;
  logic        log_wait_q;
  logic        ref_answer;
  logic        mask_answer;
  logic        log_answer;

  // Only the high word of a latched log entry is read back later, so only
  // that half of the holding register is kept.
  logic [31:0] holding_high_q;

  assign ref_answer = ref_wait_q && ref_done;
  assign mask_answer = mask_wait_q && mask_done;
  assign log_answer = log_wait_q && log_done;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      answer_q <= 1'b0;
      answer_error_q <= 1'b0;
      read_select_q <= '0;
      word_select_q <= '0;
      read_log_high_q <= 1'b0;
      ref_request_q <= 1'b0;
      mask_request_q <= 1'b0;
      log_request_q <= 1'b0;
      ref_wait_q <= 1'b0;
      mask_wait_q <= 1'b0;
      log_wait_q <= 1'b0;
      holding_high_q <= '0;
    end else begin
      answer_q <= bus_request && (refuse || !ram_access);
      answer_error_q <= bus_request && refuse;
      for (int i = 0; i < 12; i++) begin
        read_select_q[i] <= bus_request && register_space && !bus_write && index == 4'(i);
      end
      if (bus_request) begin
        for (int i = 0; i < 4; i++) begin
          word_select_q[i] <= word == 2'(i);
        end
      end
      read_log_high_q <= bus_request && log_space && bus_address[2];
      ref_request_q <= memory_request && reference_space && ram_access;
      mask_request_q <= memory_request && mask_space && ram_access;
      log_request_q <= bus_request && log_low_read;
      ref_wait_q <= (ref_wait_q && !ref_done) || (memory_request && reference_space && ram_access);
      mask_wait_q <= (mask_wait_q && !mask_done) || (memory_request && mask_space && ram_access);
      log_wait_q <= (log_wait_q && !log_done) || (bus_request && log_low_read);
      if (log_answer) begin
        holding_high_q <= log_rdata[63:32];
      end
    end
  end

  // Memory ports
  assign ref_request = ref_request_q;
  assign ref_write = bus_write;
  assign ref_address = bus_address[14:4];
  assign ref_wdata = {bus_wdata, staging_q};

  assign mask_request = mask_request_q;
  assign mask_write = bus_write;
  assign mask_address = bus_address[11:4];
  assign mask_wdata = {bus_wdata, staging_q};

  assign log_request = log_request_q;
  assign log_address = bus_address[10:3];

  // Read data
  logic [31:0] status;
  logic [31:0] register_rdata;
  logic [31:0] ref_word;
  logic [31:0] mask_word;

  assign status = {20'd0, overflow_q, 1'b0, marker_error_q, align_error_q, triggered_q,
                   compare_searching, compare_armed, compare_running, deskew_aligned};

  // One-hot read selects, decoded in the request cycle. COMMAND reads zero,
  // and the slave refuses indices 12 to 15.
  assign register_rdata = ({32{read_select_q[INDEX_CTRL]}} & {31'd0, enable_q})
                          | ({32{read_select_q[INDEX_STATUS]}} & status)
                          | ({32{read_select_q[INDEX_START]}} & {19'd0, start_q})
                          | ({32{read_select_q[INDEX_LENGTH]}} & {18'd0, length_q})
                          | ({32{read_select_q[INDEX_LOG_COUNT]}} & log_count)
                          | ({32{read_select_q[INDEX_RESYNC_COUNT]}} & resync_count_q)
                          | ({32{read_select_q[INDEX_TRIG_POSITION]}} & {19'd0, trig_position})
                          | ({32{read_select_q[INDEX_TRIG_TIME_LOW]}} & trig_timestamp[31:0])
                          | ({32{read_select_q[INDEX_TRIG_TIME_HIGH]}} & {16'd0, trig_timestamp[47:32]})
                          | ({32{read_select_q[INDEX_BASE]}} & {19'd0, current_base})
                          | ({32{read_select_q[INDEX_PARAMETERS]}} & {24'd0, SLIP_VALUE});

  always_comb begin
    ref_word = '0;
    mask_word = '0;
    for (int i = 0; i < 4; i++) begin
      ref_word = ref_word | ({32{word_select_q[i]}} & ref_rdata[32 * i +: 32]);
      mask_word = mask_word | ({32{word_select_q[i]}} & mask_rdata[32 * i +: 32]);
    end
  end

  assign bus_response = answer_q || ref_answer || mask_answer || log_answer;
  assign bus_error = answer_error_q;
  assign bus_rdata = register_rdata
                     | ({32{read_log_high_q}} & holding_high_q)
                     | ({32{ref_answer}} & ref_word)
                     | ({32{mask_answer}} & mask_word)
                     | ({32{log_answer}} & log_rdata[31:0]);

  // One transfer and one memory request at a time
  assert property (@(posedge core_clk) disable iff (!core_reset_n)
    !bus_request || !(answer_q || ref_wait_q || mask_wait_q || log_wait_q));
  assert property (@(posedge core_clk) disable iff (!core_reset_n)
    32'(ref_wait_q) + 32'(mask_wait_q) + 32'(log_wait_q) <= 32'd1);
  assert property (@(posedge core_clk) disable iff (!core_reset_n)
    !(ref_request || mask_request || log_request) || !$past(ref_wait_q || mask_wait_q || log_wait_q));

endmodule
