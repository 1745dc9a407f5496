// Self-checking top-level testbench of Kerkrade-CMP
`timescale 1ns/1ps
module kerkrade_cmp_tb;
  import kerkrade_cmp_model_pkg::*;
  import kerkrade_cmp_tb_stimulus_pkg::*;
  import kerkrade_cmp_tb_ahb_pkg::*;

  // register map
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] COMMAND = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] START = 16'h000C;
  localparam logic [15:0] LENGTH = 16'h0010;
  localparam logic [15:0] LOG_COUNT = 16'h0014;
  localparam logic [15:0] RESYNC_COUNT = 16'h0018;
  localparam logic [15:0] TRIG_POSITION = 16'h001C;
  localparam logic [15:0] TRIG_TIME_LOW = 16'h0020;
  localparam logic [15:0] TRIG_TIME_HIGH = 16'h0024;
  localparam logic [15:0] BASE = 16'h0028;
  localparam logic [15:0] PARAMETERS = 16'h002C;
  localparam logic [15:0] LOG = 16'h2000;
  localparam logic [15:0] MASK = 16'h3000;
  localparam logic [15:0] REFERENCE = 16'h8000;

  // Bound on trig_pulse after the last lane word of the trigger sample reaches the
  // lane ports, in core cycles. The specification limits only the part from the
  // deskew output register (7). The ports to that register take at most 33: input
  // register and entry write, 2 rx cycles (4); the write seen by the core side at
  // most 2.8 ns later (3); at most 7 words ahead in a buffer filled to 8, read every
  // other cycle (14); slot phase and one skipped attempt (2); read register, skew
  // store, merge and output registers, and the hi word (6); one word of wander (4).
  localparam int LATENCY_BOUND = 40;

  // A word at the lane ports has left the compare within this many core cycles.
  // Control writes whose effect can only be placed between two times are given a
  // window this much wider, and the stream must be quiet inside it.
  localparam int COMPARE_DELAY = 64;

  // minimum reset lengths of the specification, in ns
  localparam realtime CORE_RESET_MINIMUM = 16.0;
  localparam realtime LANE_RESET_MINIMUM = 8.0;
  localparam realtime BUS_RESET_MINIMUM = 16.0;

  localparam int EVENT_RESTART = 0;
  localparam int EVENT_REARM = 1;
  localparam int EVENT_STOP = 2;
  localparam int EVENT_BASE = 3;

  typedef struct {
    int     kind;
    longint low;
    longint high;
    longint value;
  } plan_event_t;

  typedef struct {
    realtime    time_ns;
    longint     cycle;
    int         position;
    longint     timestamp;
  } observed_trigger_t;

  typedef struct {
    outcome_kind_t kind;
    int            segment;
    longint        t0;
    longint        sample;
    int            offset;
    bit            check_offset;
  } intent_t;

  // clocks and resets
  realtime     core_period = 1.0;
  realtime     hclk_phase = 0.3;
  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        rx_rst0_n = 1'b0;
  logic        rx_rst1_n = 1'b0;
  logic        rx_rst2_n = 1'b0;
  logic        rx_rst3_n = 1'b0;

  // The sequencer is a class, and Verilator does not re-evaluate combinational logic
  // after a class method writes a module variable, so the resets reach the ports
  // through this process. It must stay a process: Verilator turns an always block
  // with only a sensitivity list and assignments into combinational logic.
  logic        core_reset_port_n = 1'b0;
  logic        bus_reset_port_n = 1'b0;
  logic [3:0]  lane_reset_port_n = '0;

  initial begin
    forever begin
      @(core_rst_n or hresetn or rx_rst0_n or rx_rst1_n or rx_rst2_n or rx_rst3_n);
      core_reset_port_n = core_rst_n;
      bus_reset_port_n = hresetn;
      lane_reset_port_n = {rx_rst3_n, rx_rst2_n, rx_rst1_n, rx_rst0_n};
    end
  end

  // ports
  logic        rx_clk0;
  logic        rx_clk1;
  logic        rx_clk2;
  logic        rx_clk3;
  logic [63:0] lane0_data;
  logic [63:0] lane1_data;
  logic [63:0] lane2_data;
  logic [63:0] lane3_data;
  logic        lane0_marker;
  logic        lane1_marker;
  logic        lane2_marker;
  logic        lane3_marker;
  logic        trig_pulse;
  logic [12:0] trig_position;
  logic [47:0] trig_timestamp;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  kerkrade_cmp dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_port_n),
    .rx_clk0        (rx_clk0),
    .rx_rst0_n      (lane_reset_port_n[0]),
    .lane0_data     (lane0_data),
    .lane0_marker   (lane0_marker),
    .rx_clk1        (rx_clk1),
    .rx_rst1_n      (lane_reset_port_n[1]),
    .lane1_data     (lane1_data),
    .lane1_marker   (lane1_marker),
    .rx_clk2        (rx_clk2),
    .rx_rst2_n      (lane_reset_port_n[2]),
    .lane2_data     (lane2_data),
    .lane2_marker   (lane2_marker),
    .rx_clk3        (rx_clk3),
    .rx_rst3_n      (lane_reset_port_n[3]),
    .lane3_data     (lane3_data),
    .lane3_marker   (lane3_marker),
    .trig_pulse     (trig_pulse),
    .trig_position  (trig_position),
    .trig_timestamp (trig_timestamp),
    .hclk           (hclk),
    .hresetn        (bus_reset_port_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  kerkrade_cmp_tb_lane #(.LANE(0)) u_lane0 (.rx_clk(rx_clk0), .data(lane0_data), .marker(lane0_marker));
  kerkrade_cmp_tb_lane #(.LANE(1)) u_lane1 (.rx_clk(rx_clk1), .data(lane1_data), .marker(lane1_marker));
  kerkrade_cmp_tb_lane #(.LANE(2)) u_lane2 (.rx_clk(rx_clk2), .data(lane2_data), .marker(lane2_marker));
  kerkrade_cmp_tb_lane #(.LANE(3)) u_lane3 (.rx_clk(rx_clk3), .data(lane3_data), .marker(lane3_marker));

  kerkrade_cmp_tb_ahb u_ahb (
    .hclk      (hclk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // bench state shared with the monitors
  string             test_name = "workload";
  int unsigned       seed = 1;
  int                errors = 0;
  int                segment = -1;
  longint            marker_index [64][4];
  observed_trigger_t observed [$];
  longint            cycle = 0;
  longint            sent_log [$];
  int                sent_log_segment [$];
  longint            last_timestamp = 0;
  int                last_position = 0;
  logic              pulse_q = 1'b0;
  bit                monitor_on = 1'b1;

  // clocks
  initial begin
    real period_value;
    if ($value$plusargs("period_ns=%f", period_value)) core_period = period_value;
    core_clk = 1'b0;
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  initial begin
    hclk = 1'b0;
    #(hclk_phase);
    forever #(2 * core_period) hclk = ~hclk;
  end

  // trigger outputs: one-cycle pulse, values change only with it, zero after core reset
  always @(negedge core_clk) begin
    cycle <= cycle + 1;
    sent_log.push_back(sent_samples());
    sent_log_segment.push_back(segment);
    if (!core_rst_n) begin
      last_position <= 0;
      last_timestamp <= 0;
      pulse_q <= 1'b0;
    end else if (monitor_on) begin
      if (trig_pulse) begin
        observed_trigger_t entry;
        if (pulse_q) fail("trig_pulse high for more than one cycle");
        entry.time_ns = $realtime;
        entry.cycle = cycle;
        entry.position = int'(trig_position);
        entry.timestamp = longint'(trig_timestamp);
        observed.push_back(entry);
        last_position <= int'(trig_position);
        last_timestamp <= longint'(trig_timestamp);
      end else if (int'(trig_position) != last_position || longint'(trig_timestamp) != last_timestamp) begin
        fail($sformatf("trigger outputs changed to %0d/%0d without a pulse", trig_position, trig_timestamp));
        last_position <= int'(trig_position);
        last_timestamp <= longint'(trig_timestamp);
      end
      pulse_q <= trig_pulse;
    end
  end

  // AHB-Lite: ahb_hreadyout high while hresetn is low, sampled 0.1 ns before every
  // hclk edge, so the first cycle of a reset that falls mid-transfer is included.
  // Each reset pulse reports its first miss only.
  bit bus_reset_watch = 1'b0;
  bit bus_reset_reported = 1'b0;

  always @(posedge hclk or negedge hclk) begin
    #(2 * core_period - 0.1);
    if (hresetn) begin
      bus_reset_reported = 1'b0;
    end else if (bus_reset_watch && !ahb_hreadyout && !bus_reset_reported) begin
      fail($sformatf("ahb_hreadyout low before the %s hclk edge while hresetn is low",
                     hclk ? "falling" : "rising"));
      bus_reset_reported = 1'b1;
    end
  end

  function automatic void fail(string message);
    $display("BENCH FAIL %s (at %0.1f ns)", message, $realtime);
    errors++;
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  //--------------------------------------------------------------------------
  // lanes

  function automatic longint lane_sent(int lane);
    case (lane)
      0: return u_lane0.sent;
      1: return u_lane1.sent;
      2: return u_lane2.sent;
      default: return u_lane3.sent;
    endcase
  endfunction

  function automatic longint lane_next_index(int lane);
    case (lane)
      0: return u_lane0.next_index();
      1: return u_lane1.next_index();
      2: return u_lane2.next_index();
      default: return u_lane3.next_index();
    endcase
  endfunction

  function automatic realtime lane_time(int lane, longint index);
    case (lane)
      0: return u_lane0.sent_time[index];
      1: return u_lane1.sent_time[index];
      2: return u_lane2.sent_time[index];
      default: return u_lane3.sent_time[index];
    endcase
  endfunction

  function automatic void lane_push(int lane, bit [64:0] word);
    case (lane)
      0: u_lane0.words.push_back(word);
      1: u_lane1.words.push_back(word);
      2: u_lane2.words.push_back(word);
      default: u_lane3.words.push_back(word);
    endcase
  endfunction

  function automatic void lane_flush(int lane);
    case (lane)
      0: u_lane0.words.delete();
      1: u_lane1.words.delete();
      2: u_lane2.words.delete();
      default: u_lane3.words.delete();
    endcase
  endfunction

  function automatic void lane_wander(int lane, realtime total, int cycles);
    case (lane)
      0: u_lane0.wander(total, cycles);
      1: u_lane1.wander(total, cycles);
      2: u_lane2.wander(total, cycles);
      default: u_lane3.wander(total, cycles);
    endcase
  endfunction

  function automatic void lane_step(int lane, realtime amount);
    case (lane)
      0: u_lane0.step(amount);
      1: u_lane1.step(amount);
      2: u_lane2.step(amount);
      default: u_lane3.step(amount);
    endcase
  endfunction

  // rising edges of each lane clock: first edge and period, set before time advances
  function automatic void lane_timing(int lane, realtime first_edge);
    case (lane)
      0: begin u_lane0.first_edge = first_edge; u_lane0.period = 2 * core_period; u_lane0.running = 1; end
      1: begin u_lane1.first_edge = first_edge; u_lane1.period = 2 * core_period; u_lane1.running = 1; end
      2: begin u_lane2.first_edge = first_edge; u_lane2.period = 2 * core_period; u_lane2.running = 1; end
      default: begin u_lane3.first_edge = first_edge; u_lane3.period = 2 * core_period; u_lane3.running = 1; end
    endcase
  endfunction

  function automatic void lane_steady(int lane);
    case (lane)
      0: u_lane0.steady(2 * core_period);
      1: u_lane1.steady(2 * core_period);
      2: u_lane2.steady(2 * core_period);
      default: u_lane3.steady(2 * core_period);
    endcase
  endfunction

  function automatic void lane_period(int lane, realtime period);
    case (lane)
      0: u_lane0.period = period;
      1: u_lane1.period = period;
      2: u_lane2.period = period;
      default: u_lane3.period = period;
    endcase
  endfunction

  function automatic void set_lane_reset(int lane, logic value);
    case (lane)
      0: rx_rst0_n = value;
      1: rx_rst1_n = value;
      2: rx_rst2_n = value;
      default: rx_rst3_n = value;
    endcase
  endfunction

  // samples of the current segment whose words have reached the ports on every lane
  function automatic longint sent_samples();
    longint least;
    if (segment < 0) return 0;
    least = -1;
    for (int lane = 0; lane < 4; lane++) begin
      longint words;
      words = lane_sent(lane) - marker_index[segment][lane];
      if (words < 0) words = 0;
      if (least < 0 || words < least) least = words;
    end
    return 8 * least;
  endfunction

  // the same a number of core cycles ago, a lower bound on the samples compared by now
  function automatic longint sent_samples_before(int cycles);
    longint index;
    index = longint'(sent_log.size()) - 1 - cycles;
    if (index < 0) return 0;
    if (sent_log_segment[index] != segment) return 0;
    return sent_log[index];
  endfunction

  function automatic longint compared_low();
    return sent_samples_before(COMPARE_DELAY);
  endfunction

  task automatic wait_sent(longint samples);
    while (sent_samples() < samples) @(negedge core_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // The sequences run as methods of one object. Tasks of a module would be inlined
  // into the calling process, which makes a coroutine too large to compile quickly.
  class kerkrade_cmp_tb_sequencer;
    int                   slip = 8;
    kerkrade_cmp_model    model;
    kerkrade_cmp_stimulus golden_builder;
    kerkrade_cmp_stimulus stimulus;
    bit                   segment_compared [64];
    longint               evaluated = 0;
    plan_event_t          events [$];
    intent_t              intents [$];
    int                   model_trigger_segment [$];
    longint               model_trigger_stream [$];
    int                   model_outcome_segment [$];
    int                   latency_max = 0;
    int                   latency_min = 1 << 30;

    //--------------------------------------------------------------------------
    // AHB access

    task automatic access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                          output bit error, input logic [2:0] size = 3'd2, input bit immediate = 1'b0);
      int waits;
      u_ahb.single(write, address, wdata, rdata, error, size, 2'b10, 1'b1, immediate, waits);
    endtask

    function automatic transfer_t make_transfer(bit write, logic [15:0] address, logic [31:0] wdata,
                                                logic [1:0] trans = 2'b10);
      transfer_t entry;
      entry.write = write;
      entry.address = address;
      entry.wdata = wdata;
      entry.size = 3'd2;
      entry.trans = trans;
      entry.rdata = '0;
      entry.error = 0;
      entry.done = 0;
      entry.wait_states = 0;
      entry.select = 1;
      return entry;
    endfunction

    task automatic write_register(logic [15:0] address, logic [31:0] value);
      logic [31:0] rdata;
      bit          error;
      access(1'b1, address, value, rdata, error);
      if (error) fail($sformatf("write of %h to %h got ERROR", value, address));
    endtask

    task automatic read_register(logic [15:0] address, output logic [31:0] value);
      bit error;
      access(1'b0, address, '0, value, error);
      if (error) fail($sformatf("read of %h got ERROR", address));
    endtask

    task automatic expect_register(logic [15:0] address, logic [31:0] wanted, logic [31:0] care = '1);
      logic [31:0] value;
      read_register(address, value);
      if ((value & care) != (wanted & care))
        fail($sformatf("register %h reads %h, expected %h (bits %h)", address, value, wanted, care));
    endtask

    task automatic expect_error(bit write, logic [15:0] address, logic [31:0] wdata = '0,
                                logic [2:0] size = 3'd2);
      logic [31:0] rdata;
      bit          error;
      access(write, address, wdata, rdata, error, size);
      if (!error) fail($sformatf("%s of %h (size %0d) got OKAY, expected ERROR", write ? "write" : "read",
                                 address, size));
    endtask

    // a control write whose effect lands somewhere between the two bounds
    task automatic control_write(logic [15:0] address, logic [31:0] value, int kind, longint after = -1);
      plan_event_t entry;
      entry.kind = kind;
      entry.low = compared_low();
      write_register(address, value);
      entry.high = sent_samples();
      if (entry.low <= after) entry.low = after + 1;
      entry.value = 0;
      events.push_back(entry);
    endtask

    // rearm once the trigger for stream index trigger_index has been seen
    task automatic rearm_after(longint trigger_index);
      control_write(COMMAND, 32'h1, EVENT_REARM, trigger_index);
    endtask

    task automatic check_base();
      plan_event_t entry;
      logic [31:0] value;
      entry.kind = EVENT_BASE;
      entry.low = compared_low();
      read_register(BASE, value);
      entry.high = sent_samples();
      entry.value = value;
      events.push_back(entry);
    endtask

    task automatic wait_triggers(int count, int timeout_cycles = 4000);
      int waited;
      waited = 0;
      while (observed.size() < count && waited < timeout_cycles) begin
        @(negedge core_clk);
        waited++;
      end
      if (observed.size() < count) fail($sformatf("trigger %0d did not come", count));
    endtask

    //--------------------------------------------------------------------------
    // configuration

    task automatic reset_everything(realtime hold = 40.0);
      core_rst_n = 1'b0;
      hresetn = 1'b0;
      for (int lane = 0; lane < 4; lane++) set_lane_reset(lane, 1'b0);
      u_ahb.bus_reset = 1;
      #(hold);
      core_rst_n = 1'b1;
      hresetn = 1'b1;
      for (int lane = 0; lane < 4; lane++) set_lane_reset(lane, 1'b1);
      u_ahb.bus_reset = 0;
      wait_cycles(40);
    endtask

    task automatic read_slip();
      logic [31:0] value;
      read_register(PARAMETERS, value);
      slip = int'(value[7:0]);
      check(slip >= 4 && slip <= 12 && value[31:8] == '0, $sformatf("PARAMETERS reads %h, not a SLIP of 4..12", value));
      if (slip < 4 || slip > 12) slip = 8;
      $display("SLIP %0d", slip);
    endtask

    task automatic program_length_start(int length, int start_position);
      write_register(LENGTH, length);
      write_register(START, start_position);
      model.length = length;
      model.start = start_position;
    endtask

    task automatic load_reference(int first_word, int words);
      transfer_t list [$];
      for (int a = first_word; a < first_word + words; a++) begin
        for (int j = 0; j < 4; j++)
          list.push_back(make_transfer(1'b1, REFERENCE + 16'(16 * a + 4 * j), model.reference[4 * a + j],
                                       (j == 0) ? 2'b10 : 2'b11));
      end
      u_ahb.execute(list);
      foreach (list[i]) if (list[i].error) fail($sformatf("reference write to %h got ERROR", list[i].address));
    endtask

    task automatic load_masks(int groups);
      transfer_t list [$];
      for (int g = 0; g < groups; g++) begin
        bit [63:0] tolerance;
        for (int c = 0; c < 32; c++) begin
          tolerance[2 * c +: 2] = model.tolerance_two[g][c] ? 2'd2 : (model.tolerance_one[g][c] ? 2'd1 : 2'd0);
        end
        // code 3 where the builder chose 2 on odd channels, so both codes are loaded
        for (int c = 1; c < 32; c += 2) if (tolerance[2 * c +: 2] == 2'd2) tolerance[2 * c +: 2] = 2'd3;
        list.push_back(make_transfer(1'b1, MASK + 16'(16 * g), model.mask[g]));
        list.push_back(make_transfer(1'b1, MASK + 16'(16 * g + 4), tolerance[31:0], 2'b11));
        list.push_back(make_transfer(1'b1, MASK + 16'(16 * g + 8), tolerance[63:32], 2'b11));
        list.push_back(make_transfer(1'b1, MASK + 16'(16 * g + 12), 32'h0, 2'b11));
      end
      u_ahb.execute(list);
      foreach (list[i]) if (list[i].error) fail($sformatf("mask write to %h got ERROR", list[i].address));
    endtask

    // reset, read SLIP, program, load the golden memories; leaves the compare disabled
    task automatic bring_up(int length, int start_position, int density, bit build = 1'b1);
      reset_everything();
      read_slip();
      if (build) begin
        model = new(slip);
        golden_builder = new(model, seed);
        golden_builder.make_reference(length);
        golden_builder.make_masks(length / 32, density);
      end
      program_length_start(length, start_position);
    endtask

    task automatic load_golden(int length);
      load_reference(0, length / 4);
      load_masks(length / 32);
    endtask

    //--------------------------------------------------------------------------
    // segments and the model

    function automatic kerkrade_cmp_stimulus new_stream();
      kerkrade_cmp_stimulus stream;
      stream = new(model, seed + 32'h1000 * (segment + 2));
      stream.begin_segment();
      return stream;
    endfunction

    // Queue a segment on the lanes: filler, the marker word after pre plus the lane's
    // skew, then the stream. The compare restarts on it when compared is set.
    function automatic void launch(kerkrade_cmp_stimulus stream, int skews [4], int pre, bit compared);
      segment++;
      stimulus = stream;
      evaluated = 0;
      events.delete();
      segment_compared[segment] = compared;
      for (int lane = 0; lane < 4; lane++) begin
        marker_index[segment][lane] = lane_next_index(lane) + pre + skews[lane];
        for (int k = 0; k < pre + skews[lane]; k++) lane_push(lane, {1'b0, golden_builder.next(), golden_builder.next()});
        for (int k = 0; k < stream.lane_words(); k++) lane_push(lane, stream.lane_word(lane, k));
      end
      if (compared) begin
        plan_event_t entry;
        entry.kind = EVENT_RESTART;
        entry.low = 0;
        entry.high = 0;
        entry.value = 0;
        events.push_back(entry);
      end
    endfunction

    // an outcome that the stimulus is built to produce, in the segment launched next
    // unless launched is set
    function automatic void intend(outcome_kind_t kind, longint t0, longint sample, int offset,
                                   bit launched = 1'b0, bit check_offset = 1'b1);
      intent_t entry;
      entry.kind = kind;
      entry.segment = launched ? segment : segment + 1;
      entry.t0 = t0;
      entry.sample = sample;
      entry.offset = offset;
      entry.check_offset = check_offset;
      intents.push_back(entry);
    endfunction

    // give the model the stream up to (not including) stream index stop_index
    function automatic void evaluate_to(longint stop_index);
      if (segment < 0 || !segment_compared[segment]) return;
      if (stop_index > stimulus.samples.size()) begin
        fail($sformatf("segment %0d compared beyond its %0d planned samples", segment, stimulus.samples.size()));
        stop_index = stimulus.samples.size();
      end
      while (evaluated < stop_index) begin
        longint s;
        bit [31:0] data;
        int triggers_before;
        int outcomes_before;
        s = evaluated;
        data = stimulus.samples[s];
        foreach (events[i]) begin
          if (events[i].kind == EVENT_RESTART && events[i].low == s) model.start_compare();
          if (events[i].kind == EVENT_REARM && events[i].low == s) model.rearm();
          if (events[i].kind == EVENT_STOP && events[i].high + 1 == s) model.stop();
          if (events[i].kind == EVENT_BASE && events[i].low == s && model.running) begin
            if (model.t < model.settling_end)
              fail($sformatf("BASE read at sample %0d falls in a settling interval (stimulus)", s));
            else if (events[i].value != model.base)
              fail($sformatf("BASE reads %0d around sample %0d, model %0d", events[i].value, s, model.base));
          end
          if (events[i].kind != EVENT_RESTART && s >= events[i].low && s <= events[i].high && model.running
              && !model.quiet(data))
            fail($sformatf("segment %0d sample %0d: a control event window %0d..%0d is not quiet (stimulus)",
                           segment, s, events[i].low, events[i].high));
        end
        triggers_before = model.triggers.size();
        outcomes_before = model.outcomes.size();
        model.step(data);
        for (int i = triggers_before; i < model.triggers.size(); i++) begin
          model_trigger_segment.push_back(segment);
          model_trigger_stream.push_back(s);
        end
        for (int i = outcomes_before; i < model.outcomes.size(); i++) model_outcome_segment.push_back(segment);
        evaluated++;
      end
    endfunction

    // close the segment: the compare stops somewhere in low..high, which must be quiet
    function automatic void close_segment(longint low, longint high);
      plan_event_t entry;
      entry.kind = EVENT_STOP;
      entry.low = low;
      entry.high = high;
      entry.value = 0;
      events.push_back(entry);
      evaluate_to(high + 1);
      model.stop();
    endfunction

    // end of a run: the compare is disabled while the stream still lasts
    task automatic close_segment_now();
      longint low;
      longint high;
      low = compared_low();
      write_register(CTRL, 32'h0);
      high = sent_samples();
      for (int lane = 0; lane < 4; lane++)
        if (lane_next_index(lane) == lane_sent(lane))
          fail($sformatf("lane %0d ran out of stream before the compare was stopped", lane));
      close_segment(low, high);
    endtask

    function automatic void check_intents();
      foreach (intents[i]) begin
        bit found;
        found = 0;
        foreach (model.outcomes[j]) begin
          if (model_outcome_segment[j] == intents[i].segment && model.outcomes[j].kind == intents[i].kind
              && model.outcomes[j].t0 == intents[i].t0 && model.outcomes[j].sample == intents[i].sample
              && (!intents[i].check_offset || model.outcomes[j].offset == intents[i].offset))
            found = 1;
        end
        if (!found)
          fail($sformatf("stimulus did not produce its intended case: kind %0d segment %0d t0 %0d sample %0d offset %0d",
                         intents[i].kind, intents[i].segment, intents[i].t0, intents[i].sample, intents[i].offset));
      end
    endfunction

    // every trigger seen at the ports against the model, with its latency from the ports
    function automatic void check_triggers();
      if (observed.size() != model.triggers.size())
        fail($sformatf("%0d triggers seen, model gives %0d", observed.size(), model.triggers.size()));
      for (int i = 0; i < observed.size() && i < model.triggers.size(); i++) begin
        longint  word;
        realtime arrival;
        int      latency;
        int      seg;
        if (observed[i].timestamp != model.triggers[i].sample || observed[i].position != model.triggers[i].position)
          fail($sformatf("trigger %0d: timestamp %0d position %0d, model %0d and %0d", i, observed[i].timestamp,
                         observed[i].position, model.triggers[i].sample, model.triggers[i].position));
        seg = model_trigger_segment[i];
        word = model_trigger_stream[i] / 8;
        arrival = 0.0;
        for (int lane = 0; lane < 4; lane++) begin
          realtime at;
          at = lane_time(lane, marker_index[seg][lane] + word);
          if (at > arrival) arrival = at;
        end
        latency = int'((observed[i].time_ns - arrival) / core_period + 0.5);
        if (latency > latency_max) latency_max = latency;
        if (latency < latency_min) latency_min = latency;
        if (latency > LATENCY_BOUND)
          fail($sformatf("trigger %0d came %0d core cycles after its last lane word, bound %0d", i, latency,
                         LATENCY_BOUND));
      end
      foreach (model.faults[i]) fail(model.faults[i]);
    endfunction

    // registers that follow the model, and the newest log entries
    task automatic check_registers(int entries = 16);
      logic [31:0] value;
      logic [31:0] high;
      longint      first;
      expect_register(LOG_COUNT, 32'(model.log_count));
      expect_register(RESYNC_COUNT, 32'(model.resync_count));
      expect_register(TRIG_POSITION, 32'(model.trigger_position));
      expect_register(TRIG_TIME_LOW, model.trigger_timestamp[31:0]);
      expect_register(TRIG_TIME_HIGH, {16'h0, model.trigger_timestamp[47:32]});
      first = model.log.size() - entries;
      if (first < 0) first = 0;
      if (first < model.log.size() - 256) first = model.log.size() - 256;
      for (longint j = first; j < model.log.size(); j++) begin
        bit [63:0] wanted;
        wanted = kerkrade_cmp_model::pack_entry(model.log[j]);
        read_register(LOG + 16'(8 * (j % 256)), value);
        read_register(LOG + 16'(8 * (j % 256) + 4), high);
        if ({high, value} != wanted) fail($sformatf("log entry %0d reads %h, model %h", j, {high, value}, wanted));
      end
    endtask

    // STATUS against expectations; care selects the bits that are checked
    task automatic expect_status(logic [31:0] wanted, logic [31:0] care);
      expect_register(STATUS, wanted, care);
    endtask

    task automatic finish_checks(int entries = 16);
      check_triggers();
      check_intents();
      check_registers(entries);
      if (u_ahb.violations != 0) fail($sformatf("%0d AHB protocol violations", u_ahb.violations));
      $display("trigger latency from the lane ports: %0d to %0d core cycles over %0d triggers (bound %0d)",
               latency_min, latency_max, observed.size(), LATENCY_BOUND);
    endtask

    //--------------------------------------------------------------------------
    // runs

    // log reads around an overwrite: the +4 read after the entry has been rewritten
    // must still return the high word of the entry whose low word was read
    longint torn_index [$];
    bit [63:0] torn_first [$];
    bit [63:0] torn_second [$];

    task automatic torn_entry_reads(int attempts);
      for (int a = 0; a < attempts; a++) begin
        logic [31:0] count;
        logic [31:0] low;
        logic [31:0] high;
        logic [31:0] low_again;
        logic [31:0] high_again;
        longint      target;
        int          waited;
        read_register(LOG_COUNT, count);
        target = longint'(count) + 3;
        read_register(LOG + 16'(8 * (target % 256)), low);
        waited = 0;
        do begin
          read_register(LOG_COUNT, count);
          waited++;
        end while (longint'(count) <= target && waited < 100);
        if (longint'(count) <= target) fail("log entry was not rewritten while waiting");
        read_register(LOG + 16'(8 * (target % 256) + 4), high);
        read_register(LOG + 16'(8 * (target % 256)), low_again);
        read_register(LOG + 16'(8 * (target % 256) + 4), high_again);
        torn_index.push_back(target);
        torn_first.push_back({high, low});
        torn_second.push_back({high_again, low_again});
      end
    endtask

    function automatic void check_torn_reads();
      int covered;
      covered = 0;
      foreach (torn_index[i]) begin
        longint    target;
        bit [63:0] old_entry;
        bit [63:0] new_entry;
        target = torn_index[i];
        if (target >= model.log.size() || target < 256) begin
          fail($sformatf("torn-read target %0d outside the model's log", target));
          continue;
        end
        old_entry = kerkrade_cmp_model::pack_entry(model.log[target - 256]);
        new_entry = kerkrade_cmp_model::pack_entry(model.log[target]);
        if (torn_first[i] == old_entry) covered++;
        else if (torn_first[i] != new_entry)
          fail($sformatf("log entry %0d read as %h across its overwrite: old %h, new %h", target % 256,
                         torn_first[i], old_entry, new_entry));
        if (torn_second[i] != new_entry)
          fail($sformatf("log entry %0d reads %h after its overwrite, model %h", target % 256, torn_second[i],
                         new_entry));
      end
      if (covered == 0) fail("no log entry was overwritten between its two reads");
      else $display("log entries overwritten between their two reads: %0d of %0d", covered, torn_index.size());
    endfunction

    task automatic wait_log_count(int count);
      logic [31:0] value;
      int          polls;
      polls = 0;
      do begin
        wait_cycles(200);
        read_register(LOG_COUNT, value);
        polls++;
      end while (value < count && polls < 100);
      if (value < count) fail($sformatf("LOG_COUNT stays at %0d, below %0d", value, count));
    endtask

    // log reads while resyncs write the log: the newest entry, and once the ring has
    // wrapped the next one to be written (old or new entry)
    longint collision_index [$];
    logic [31:0] collision_value [$];

    task automatic collision_reads(int rounds);
      for (int k = 0; k < rounds; k++) begin
        logic [31:0] count;
        logic [31:0] value;
        read_register(LOG_COUNT, count);
        if (count == 0) continue;
        read_register(LOG + 16'(8 * ((count - 1) % 256)), value);
        collision_index.push_back(longint'(count) - 1);
        collision_value.push_back(value);
        read_register(LOG + 16'(8 * (count % 256)), value);
        collision_index.push_back(-longint'(count));
        collision_value.push_back(value);
      end
    endtask

    function automatic void check_collision_reads();
      foreach (collision_index[i]) begin
        longint    index;
        bit [63:0] newest;
        bit [63:0] older;
        index = collision_index[i];
        if (index >= 0) begin
          newest = kerkrade_cmp_model::pack_entry(model.log[index]);
          if (collision_value[i] != newest[31:0])
            fail($sformatf("log entry %0d reads %h during log writes, model %h", index % 256, collision_value[i],
                           newest[31:0]));
        end else if (-index >= 256 && -index < model.log.size()) begin
          newest = kerkrade_cmp_model::pack_entry(model.log[-index]);
          older = kerkrade_cmp_model::pack_entry(model.log[-index - 256]);
          if (collision_value[i] != newest[31:0] && collision_value[i] != older[31:0])
            fail($sformatf("log entry %0d reads %h while being rewritten, model %h or %h", (-index) % 256,
                           collision_value[i], older[31:0], newest[31:0]));
        end
      end
    endfunction

    // Sustained workload at the nominal clocks: a trigger, 300 resyncs that wrap
    // the log ring, torn-entry reads, and a final trigger. Throughput is measured from
    // the first trigger to the last.
    task automatic test_workload();
      int                   length;
      int                   amounts [$];
      longint               t;
      longint               last_trigger;
      kerkrade_cmp_stimulus stream;
      int                   skews [4];
      real                  rate;
      length = 512;
      bring_up(length, int'(seed % 512), 60);
      load_golden(length);
      write_register(CTRL, 32'h1);

      stream = new_stream();
      stream.follow_to(641);
      stream.corrupt(640, 0);
      intend(OUTCOME_SEARCH_TRIGGER, 640, 640, 0);
      t = 2240;
      for (int k = 0; k < 300; k++) begin
        int amount;
        // differ from the entry that this one overwrites 256 entries later
        do begin
          amount = stream.range(1, slip);
          if (stream.range(0, 1) == 1) amount = -amount;
        end while (k >= 256 && amount == amounts[k - 256]);
        amounts.push_back(amount);
        stream.follow_to(t);
        stream.slip(amount);
        intend(OUTCOME_RESYNC, t, t + 31, amount);
        // irregular spacing, so that log writes drift against the bus reads
        t += stream.range(112, 144);
      end
      last_trigger = 8 * ((t + 640) / 8);
      stream.follow_to(last_trigger + 1);
      stream.corrupt(last_trigger, 0);
      intend(OUTCOME_SEARCH_TRIGGER, last_trigger, last_trigger, 0);
      stream.follow_to(last_trigger + 2400);
      for (int lane = 0; lane < 4; lane++) skews[lane] = stream.range(0, 3);
      launch(stream, skews, 12, 1'b1);

      wait_triggers(1);
      rearm_after(640);
      wait_sent(2240);
      collision_reads(40);
      wait_log_count(262);
      collision_reads(4);
      torn_entry_reads(3);
      wait_triggers(2, 20000);
      wait_cycles(100);
      close_segment_now();
      finish_checks(8);
      check_torn_reads();
      check_collision_reads();
      if (observed.size() >= 2) begin
        rate = real'(observed[1].timestamp - observed[0].timestamp) / real'(observed[1].cycle - observed[0].cycle);
        $display("FIGURE samples_per_cycle %0.3f", rate);
        $display("steady window: samples %0d to %0d over %0d core cycles", observed[0].timestamp,
                 observed[1].timestamp, observed[1].cycle - observed[0].cycle);
      end else begin
        fail("no steady window for samples_per_cycle");
      end
    endtask

    // Exit criterion: 8 words of skew, opposite one-word wander on the first and last
    // lane, lane 0 just before and lane 3 just after a core edge, no overflow and every
    // sample from the markers on compared.
    task automatic test_skew8();
      kerkrade_cmp_stimulus stream;
      longint               t;
      int                   skews [4];
      bring_up(256, int'(seed % 256), 40);
      load_golden(256);
      write_register(CTRL, 32'h1);
      stream = new_stream();
      t = 400;
      for (int k = 0; k < 10; k++) begin
        int amount;
        amount = stream.range(1, slip) * ((k % 2 == 0) ? 1 : -1);
        stream.follow_to(t);
        stream.slip(amount);
        intend(OUTCOME_RESYNC, t, t + 31, amount);
        t += 300;
      end
      stream.follow_to(3601);
      stream.corrupt(3600, 0);
      intend(OUTCOME_SEARCH_TRIGGER, 3600, 3600, 0);
      stream.follow_to(4800);
      skews = '{0, 3, 5, 8};
      launch(stream, skews, 12, 1'b1);
      lane_wander(0, -2.0 * core_period, 64);
      lane_wander(3, 2.0 * core_period, 64);
      wait_sent(1600);
      lane_wander(0, 2.0 * core_period, 64);
      lane_wander(3, -2.0 * core_period, 64);
      wait_sent(2600);
      lane_wander(0, -2.0 * core_period, 64);
      lane_wander(3, 2.0 * core_period, 64);
      wait_triggers(1);
      wait_sent(4200);
      expect_status(32'h0000_0001, 32'h0000_0F61);
      close_segment_now();

      // Lockstep restarts by a lane 0 reset, at each phase of lane 3's words modulo
      // eight, with 8 words of skew. The slot spread follows the lane phases at the
      // restart, so lane 0 moves one word early and lane 3 one word late between the
      // launch and the restart, and both move back before their markers arrive.
      for (int r = 0; r < 8; r++) begin
        write_register(CTRL, 32'h1);
        while (lane_sent(3) % 8 != r) @(negedge core_clk);
        set_lane_reset(0, 1'b0);
        flush_lanes();
        stream = new_stream();
        stream.follow_to(301);
        stream.corrupt(300, 0);
        intend(OUTCOME_SEARCH_TRIGGER, 300, 300, 0);
        stream.follow_to(1600);
        launch(stream, skews, 48, 1'b1);
        lane_wander(0, -2.0 * core_period, 4);
        lane_wander(3, 2.0 * core_period, 4);
        #(LANE_RESET_MINIMUM);
        set_lane_reset(0, 1'b1);
        wait_cycles(40);
        lane_wander(0, 2.0 * core_period, 16);
        lane_wander(3, -2.0 * core_period, 16);
        wait_triggers(r + 2);
        expect_status(32'h0000_0001, 32'h0000_0F61);
        wait_sent(1000);
        close_segment_now();
      end
      finish_checks();
    endtask

    // 14 words of skew: alignment error (the decisions moved the threshold from the
    // plan's 9 words to 14), then recovery on the next markers, a marker error and
    // the clearing of sticky status.
    task automatic test_skew14();
      kerkrade_cmp_stimulus stream;
      int                   skews [4];
      bring_up(256, int'(seed % 256), 40);
      load_golden(256);
      write_register(CTRL, 32'h1);

      stream = new_stream();
      stream.follow_to(8 * 60);
      skews = '{0, 4, 9, 14};
      launch(stream, skews, 12, 1'b0);
      wait_cycles(2 * (12 + 14 + 40));
      expect_status(32'h0000_0020, 32'h0000_0021);
      check(observed.size() == 0, "trigger without alignment");

      stream = new_stream();
      stream.extra_marker_lane = 1;
      stream.extra_marker_word = 100;
      for (int k = 0; k < 4; k++) begin
        stream.follow_to(400 + 300 * k);
        stream.slip((k % 2 == 0) ? slip : -1);
        intend(OUTCOME_RESYNC, 400 + 300 * k, 431 + 300 * k, (k % 2 == 0) ? slip : -1);
      end
      stream.follow_to(2001);
      stream.corrupt(2000, 11);
      intend(OUTCOME_SEARCH_TRIGGER, 2000, 2000, 0);
      stream.follow_to(3200);
      skews = '{2, 0, 7, 3};
      launch(stream, skews, 16, 1'b1);
      wait_triggers(1);
      wait_sent(2400);
      expect_status(32'h0000_0073, 32'h0000_0F7F);
      write_register(COMMAND, 32'h2);
      expect_status(32'h0000_0003, 32'h0000_0F73);
      close_segment_now();
      finish_checks();
    endtask

    // golden positions that a search window touches, with its slip margin
    function automatic bit window_clear(longint t0, int shift, int first_busy [$], int last_busy [$]);
      for (longint t = t0 - slip - 2; t <= t0 + 31 + slip + 2; t++) begin
        int position;
        position = model.wrap(t + model.start + shift);
        foreach (first_busy[i]) if (position >= first_busy[i] && position <= last_busy[i]) return 0;
      end
      return 1;
    endfunction

    // Moves of +-1 and +-SLIP at each base mod 4, moves across the wrap, a tie that the
    // negative offset wins and a smallest-magnitude pick, with BASE read after each.
    task automatic test_slips();
      kerkrade_cmp_stimulus stream;
      int                   skews [4];
      int                   moves [$];
      int                   kinds [$];
      int                   targets [$];
      int                   phase_of [$];
      int                   base;
      longint               t;
      longint               read_at [$];
      int                   first_busy [$];
      int                   last_busy [$];
      bring_up(256, 2, 30);
      golden_builder.make_periodic(96, 143, 4);
      golden_builder.make_periodic(160, 207, 5);
      first_busy = '{96, 160};
      last_busy = '{143, 207};
      load_golden(256);
      write_register(CTRL, 32'h1);

      // plan: two moves across the wrap, then the sixteen (phase, amount) pairs
      moves = '{-slip, slip};
      kinds = '{0, 0};
      base = model.wrap(2 - slip + slip);
      for (int phase = 0; phase < 4; phase++) begin
        targets.push_back(1);
        phase_of.push_back(phase);
        targets.push_back(-1);
        phase_of.push_back(phase);
        targets.push_back(slip);
        phase_of.push_back(phase);
        targets.push_back(-slip);
        phase_of.push_back(phase);
      end
      while (targets.size() > 0) begin
        int pick;
        pick = -1;
        foreach (targets[i]) if (pick < 0 && phase_of[i] == base % 4) pick = i;
        if (pick < 0) begin
          int adjust;
          adjust = (phase_of[0] - base % 4 + 4) % 4;
          if (adjust == 3) adjust = -1;
          moves.push_back(adjust);
          kinds.push_back(0);
          base = model.wrap(base + adjust);
        end else begin
          moves.push_back(targets[pick]);
          kinds.push_back(0);
          base = model.wrap(base + targets[pick]);
          targets.delete(pick);
          phase_of.delete(pick);
        end
      end
      moves.push_back(2);
      kinds.push_back(1);
      moves.push_back(2);
      kinds.push_back(2);

      stream = new_stream();
      t = 300;
      foreach (moves[m]) begin
        // first sample of the window where the planned positions fit
        forever begin
          int position;
          position = model.wrap(t + model.start + stream.shift);
          if (kinds[m] == 0 && window_clear(t, stream.shift, first_busy, last_busy)) break;
          if (kinds[m] == 1 && position >= 98 && position <= 110) break;
          if (kinds[m] == 2 && position >= 163 && position <= 174) break;
          t++;
        end
        stream.follow_to(t);
        stream.slip(moves[m]);
        if (kinds[m] == 1) begin
          intend(OUTCOME_RESYNC, t, t + 31, -2);
          stream.follow_to(t + 32);
          stream.slip(-4);
        end else begin
          intend(OUTCOME_RESYNC, t, t + 31, moves[m]);
        end
        read_at.push_back(4 * ((t + 31) / 4 + 6) + 4 * COMPARE_DELAY + 16);
        t += 32 + 28 + 4 * COMPARE_DELAY + 16 + 400;
      end
      stream.follow_to(t + 1);
      stream.corrupt(t, 0);
      intend(OUTCOME_SEARCH_TRIGGER, t, t, 0);
      stream.follow_to(t + 1200);
      foreach (skews[lane]) skews[lane] = stream.range(0, 2);
      launch(stream, skews, 12, 1'b1);
      foreach (read_at[m]) begin
        wait_sent(read_at[m]);
        check_base();
      end
      wait_triggers(1, 20000);
      wait_sent(t + 800);
      close_segment_now();
      finish_checks(32);
    endtask

    // a sample of channel c in a group where c has tolerance code k, whose neighbours
    // within k agree and whose next one differs
    function automatic longint tolerance_victim(kerkrade_cmp_stimulus stream, longint from, int code,
                                                output int channel, output bit value);
      for (longint t = from; t < from + 4096; t++) begin
        int position;
        int group;
        position = model.wrap(t + model.start + stream.shift);
        group = position / 32;
        for (int c = 12; c < 32; c++) begin
          int  k;
          bit  agree;
          bit  code_match;
          if (model.mask[group][c]) continue;
          k = model.tolerance_two[group][c] ? 2 : (model.tolerance_one[group][c] ? 1 : 0);
          code_match = (code == 1 && k == 1) || (code == 2 && k == 2 && c % 2 == 0) ||
                       (code == 3 && k == 2 && c % 2 == 1);
          if (!code_match) continue;
          agree = 1;
          for (int j = -k; j <= k; j++)
            if (model.reference[model.wrap(position + j)][c] != model.reference[position][c]) agree = 0;
          if (!agree) continue;
          if (model.reference[model.wrap(position + k + 1)][c] == model.reference[position][c]) continue;
          channel = c;
          value = model.reference[model.wrap(position + k + 1)][c];
          return t;
        end
      end
      return -1;
    endfunction

    // A random reference of 256 samples holds a run of equal values around a
    // toleranced position for only some channels, so each toleranced channel gets
    // a run of eight ones and one of eight zeros in the first group where it is
    // toleranced and unmasked. A run of eight holds a span of five at each phase.
    function automatic bit [31:0] plant_edge_spans();
      bit [31:0] planted;
      planted = '0;
      for (int c = 12; c < 32; c++) begin
        for (int g = 0; g < model.length / 32 && !planted[c]; g++) begin
          if (model.mask[g][c] || !model.tolerance_one[g][c]) continue;
          for (int j = 0; j < 8; j++) begin
            model.reference[32 * g + 4 + j][c] = 1'b1;
            model.reference[32 * g + 16 + j][c] = 1'b0;
          end
          planted[c] = 1'b1;
        end
      end
      return planted;
    endfunction

    // the first sample of a word from sample from on whose position at -SLIP has an
    // unmasked, toleranced channel c that holds the opposite of value over its span
    function automatic longint window_edge_victim(kerkrade_cmp_stimulus stream, longint from, int c, bit value);
      for (longint t = 4 * ((from + 3) / 4); t < from + 4096; t += 4) begin
        int  position;
        int  group;
        int  k;
        bit  held;
        position = model.wrap(t + model.start + stream.shift - slip);
        group = position / 32;
        if (model.mask[group][c]) continue;
        k = model.tolerance_two[group][c] ? 2 : (model.tolerance_one[group][c] ? 1 : 0);
        if (k == 0) continue;
        held = 1;
        for (int j = -k; j <= k; j++)
          if (model.reference[model.wrap(position + j)][c] == value) held = 0;
        if (held) return t;
      end
      return -1;
    endfunction

    // Mismatches at the first and last sample of the lo and hi words, triggers inside
    // a search and inside the settling interval, tolerance exceeded by one sample, on
    // every toleranced channel at the edge of the slip window, STATUS around a
    // trigger, and a restart after CTRL.enable is cleared and set.
    task automatic test_trigger();
      kerkrade_cmp_stimulus stream;
      int                   skews [4];
      longint               trigger_at [$];
      longint               t;
      longint               restart;
      longint               restart_trigger;
      int                   edge_cases;
      bit [31:0]            edge_channels;
      bring_up(256, int'(seed % 256), 50);
      edge_channels = plant_edge_spans();
      load_golden(256);
      write_register(CTRL, 32'h1);
      stream = new_stream();
      stream.marker_period = 128;

      // first and last sample of each word
      t = 512;
      for (int i = 0; i < 4; i++) begin
        int phase;
        int channel;
        phase = (i == 0) ? 0 : (i == 1) ? 3 : (i == 2) ? 4 : 7;
        channel = (i == 0) ? 0 : (i == 1) ? 11 : (i == 2) ? 7 : 3;
        stream.follow_to(t + phase + 1);
        stream.corrupt(t + phase, channel);
        intend(OUTCOME_SEARCH_TRIGGER, t + phase, t + phase, 0);
        trigger_at.push_back(t + phase);
        t += 1024;
      end

      // inside the window, and on its last sample
      stream.follow_to(t);
      stream.slip(3);
      stream.follow_to(t + 11);
      stream.corrupt(t + 10, 0);
      intend(OUTCOME_SEARCH_TRIGGER, t, t + 10, 0);
      trigger_at.push_back(t + 10);
      stream.slip(-3);
      t += 1024;
      stream.follow_to(t);
      stream.slip(-slip);
      stream.follow_to(t + 32);
      stream.corrupt(t + 31, 1);
      intend(OUTCOME_SEARCH_TRIGGER, t, t + 31, 0);
      trigger_at.push_back(t + 31);
      stream.slip(slip);
      t += 1024;

      // settling: first sample after the window in the next word and in the same word,
      // last settling sample, and the first sample after settling
      for (int i = 0; i < 4; i++) begin
        int     amount;
        longint victim;
        longint settling_end;
        amount = (i == 0) ? 2 : (i == 1) ? -2 : (i == 2) ? -1 : 1;
        t += (i == 0) ? (3 - (t + 31) % 4 + 4) % 4 : (i == 1) ? (1 - (t + 31) % 4 + 4) % 4 : 0;
        stream.follow_to(t);
        stream.slip(amount);
        settling_end = 4 * ((t + 31) / 4 + 6);
        victim = (i < 2) ? t + 32 : (i == 2) ? settling_end - 1 : settling_end;
        stream.follow_to(victim + 1);
        stream.corrupt(victim, 2);
        if (i < 3) intend(OUTCOME_SETTLING_TRIGGER, victim, victim, 0);
        else intend(OUTCOME_SEARCH_TRIGGER, victim, victim, 0);
        trigger_at.push_back(victim);
        t += 1024;
      end

      // settling triggers near the wrap: the victim's old position is 1 with a winner
      // of -SLIP and L-1 with +SLIP, which cross it, and L-17 with +SLIP, which stays
      // below it
      for (int i = 0; i < 3; i++) begin
        int     amount;
        int     wanted;
        longint victim;
        amount = (i == 0) ? -slip : slip;
        wanted = (i == 0) ? 1 : (i == 1) ? model.length - 1 : model.length - 17;
        t += model.wrap(wanted - (t + 32 + model.start + stream.shift));
        stream.follow_to(t);
        stream.slip(amount);
        victim = t + 32;
        stream.follow_to(victim + 1);
        stream.corrupt(victim, 2);
        intend(OUTCOME_SETTLING_TRIGGER, victim, victim, 0);
        trigger_at.push_back(victim);
        t += 1024;
      end

      // tolerance codes 1, 2 and 3 exceeded by one sample
      for (int code = 1; code <= 3; code++) begin
        int     channel;
        bit     value;
        longint victim;
        victim = tolerance_victim(stream, t, code, channel, value);
        if (victim < 0) begin
          fail($sformatf("no golden sample for a tolerance code %0d test (stimulus)", code));
          continue;
        end
        stream.follow_to(victim + 1);
        stream.samples[victim][channel] = value;
        intend(OUTCOME_SEARCH_TRIGGER, victim, victim, 0);
        trigger_at.push_back(victim);
        t = victim + 1024;
      end

      // the lowest position of the slip window: the first sample of a word matches at
      // -SLIP on every channel but one toleranced channel, whose whole span holds the
      // other value, so no offset survives
      edge_cases = 0;
      for (int c = 12; c < 32; c++) begin
        for (int value = 0; value < 2; value++) begin
          longint    victim;
          int        position;
          bit [31:0] data;
          victim = window_edge_victim(stream, t, c, value[0]);
          if (victim < 0) begin
            if (edge_channels[c]) fail($sformatf("no slip window edge case on channel %0d (stimulus)", c));
            continue;
          end
          position = model.wrap(victim + model.start + stream.shift - slip);
          stream.follow_to(victim);
          data = model.reference[position];
          data[c] = value[0];
          stream.samples.push_back(data);
          intend(OUTCOME_SEARCH_TRIGGER, victim, victim, 0);
          trigger_at.push_back(victim);
          edge_cases++;
          t = victim + 640;
        end
      end
      check(edge_cases >= 32, $sformatf("only %0d of 40 slip window edge cases found a golden span (stimulus)",
                                        edge_cases));

      // restart on the marker after CTRL.enable is cleared and set again
      restart = ((t + 2048) / 1024 + 1) * 1024;
      stream.follow_to(restart);
      stream.slip(-restart - stream.shift);
      restart_trigger = restart + 600;
      stream.follow_to(restart_trigger + 1);
      stream.corrupt(restart_trigger, 0);
      stream.follow_to(restart_trigger + 1600);
      skews = '{1, 0, 2, 1};
      launch(stream, skews, 12, 1'b1);

      foreach (trigger_at[i]) begin
        wait_triggers(i + 1);
        if (i == 0) expect_status(32'h0000_0013, 32'h0000_001F);
        rearm_after(trigger_at[i]);
        if (i == 0) expect_status(32'h0000_0017, 32'h0000_001F);
        if (i == 6 || i == 8) begin
          wait_sent(trigger_at[i] + 4 * COMPARE_DELAY + 64);
          check_base();
        end
      end
      wait_sent(restart - 1024 + 4 * COMPARE_DELAY + 64);
      control_write(CTRL, 32'h0, EVENT_STOP);
      expect_status(32'h0000_0001, 32'h0000_0003);
      begin
        plan_event_t entry;
        entry.kind = EVENT_RESTART;
        entry.low = compared_low();
        write_register(CTRL, 32'h1);
        entry.high = sent_samples();
        if (entry.high + 64 >= restart || entry.low <= restart - 1024)
          fail($sformatf("enable landed in %0d..%0d, not between the markers before %0d (stimulus)",
                         entry.low, entry.high, restart));
        entry.low = restart;
        entry.high = restart;
        events.push_back(entry);
      end
      wait_sent(restart + 4 * COMPARE_DELAY + 64);
      check_base();
      wait_triggers(trigger_at.size() + 1);
      intend(OUTCOME_SEARCH_TRIGGER, restart_trigger - restart, restart_trigger - restart, 0, 1'b1);
      wait_sent(restart_trigger + 1200);
      close_segment_now();
      finish_checks(24);
    endtask

    // Skipped read slots after a search window. With the buffers drained to their
    // lowest fill, one lane clock is delayed by half a lane word, so the next read
    // attempt finds that lane empty, then the other three follow. Over 24 searches
    // the delay sweeps from 1 to 12 ns after the arrival of the lane word that ends
    // the window, once with the window ending in a lo word and once in a hi word,
    // which puts a bubble in each of the five cycles after the window ends. Another
    // 16 searches delay the lane by one and a half words, so three attempts in a row
    // are skipped, with the run of bubbles swept from 1 to 8 ns. A search ends with
    // a mismatch on the last settling sample (trigger, no log entry) or on the first
    // sample after settling (a search that triggers).
    task automatic test_settle();
      localparam int SINGLE = 24;
      localparam int SEARCHES = SINGLE + 16;
      kerkrade_cmp_stimulus stream;
      int                   skews [4];
      longint               starts [$];
      longint               victims [$];
      bring_up(256, int'(seed % 256), 0);
      load_golden(256);
      write_register(CTRL, 32'h1);
      stream = new_stream();
      for (int e = 0; e < SEARCHES; e++) begin
        longint t0;
        longint victim;
        int     amount;
        // window ending in a hi word for even e, in a lo word for odd e
        t0 = 1024 * (e + 1) + ((e % 2 == 0) ? 0 : 2);
        amount = (e % 4 < 2) ? ((e % 8 < 4) ? 1 : -1) : ((e % 8 < 4) ? slip : -slip);
        stream.follow_to(t0);
        stream.slip(amount);
        victim = 4 * ((t0 + 31) / 4 + 6) - (((e / 2) % 2 == 0) ? 1 : 0);
        stream.follow_to(victim + 1);
        stream.corrupt(victim, 0);
        intend(OUTCOME_RESYNC, t0, t0 + 31, amount);
        if ((e / 2) % 2 == 0) intend(OUTCOME_SETTLING_TRIGGER, victim, victim, 0);
        else intend(OUTCOME_SEARCH_TRIGGER, victim, victim, 0);
        starts.push_back(t0);
        victims.push_back(victim);
      end
      stream.follow_to(1024 * (SEARCHES + 1) + 1200);
      skews = '{0, 0, 0, 0};
      launch(stream, skews, 120, 1'b1);
      for (int lane = 0; lane < 4; lane++) lane_wander(lane, 14.0 * core_period, 100);
      foreach (starts[e]) begin
        longint  word;
        realtime predicted;
        realtime at;
        realtime delay;
        int      skipped;
        skipped = (e < SINGLE) ? 1 : 3;
        delay = (e < SINGLE) ? 1.0 + e / 2 : 1.0 + (e - SINGLE) / 2;
        word = marker_index[segment][0] + ((starts[e] + 31) / 4) / 2;
        while (lane_sent(0) <= word - 8) @(negedge core_clk);
        predicted = lane_time(0, word - 8) + 16.0 * core_period;
        at = predicted + delay * core_period;
        if (at > $realtime) #(at - $realtime);
        lane_step(e % 4, skipped * core_period);
        #(20.0 * core_period);
        for (int lane = 0; lane < 4; lane++) if (lane != e % 4) lane_step(lane, skipped * core_period);
        wait_triggers(e + 1);
        rearm_after(victims[e]);
      end
      wait_sent(1024 * (SEARCHES + 1) + 600);
      close_segment_now();
      finish_checks(40);
    endtask

    // Registers, memories and ERROR cases over AHB, then log contents and the log
    // holding register after a short compare.
    task automatic test_ahb();
      logic [31:0]          value;
      logic [31:0]          words [$];
      bit                   error;
      int                   waits;
      int                   word_addresses [$];
      int                   groups [$];
      logic [15:0]          read_only [$];
      logic [15:0]          unmapped [$];
      transfer_t      list [$];
      kerkrade_cmp_stimulus stream;
      int                   skews [4];
      reset_everything();

      // values after reset
      expect_register(CTRL, 32'h0);
      expect_register(COMMAND, 32'h0);
      expect_register(STATUS, 32'h0);
      expect_register(START, 32'h0);
      expect_register(LENGTH, 32'd8192);
      expect_register(LOG_COUNT, 32'h0);
      expect_register(RESYNC_COUNT, 32'h0);
      expect_register(TRIG_POSITION, 32'h0);
      expect_register(TRIG_TIME_LOW, 32'h0);
      expect_register(TRIG_TIME_HIGH, 32'h0);
      expect_register(BASE, 32'h0);
      expect_register(LOG + 4, 32'h0);
      expect_register(LOG + 8 * 37 + 4, 32'h0);
      read_slip();
      model = new(slip);
      golden_builder = new(model, seed);
      golden_builder.make_reference(256);
      golden_builder.make_masks(8, 50);

      // IDLE and BUSY get a zero-wait OKAY, an unselected transfer is ignored
      u_ahb.single(1'b1, START, 32'h55, value, error, 3'd2, 2'b00, 1'b1, 1'b0, waits);
      check(!error && waits == 0, "IDLE transfer not answered with a zero-wait OKAY");
      u_ahb.single(1'b1, START, 32'h55, value, error, 3'd2, 2'b01, 1'b1, 1'b0, waits);
      check(!error && waits == 0, "BUSY transfer not answered with a zero-wait OKAY");
      u_ahb.single(1'b1, START, 32'h55, value, error, 3'd2, 2'b10, 1'b0, 1'b0, waits);
      check(!error && waits == 0, "unselected transfer was not ignored");
      expect_register(START, 32'h0);

      // read-only registers refuse writes and keep their values
      read_only = '{STATUS, LOG_COUNT, RESYNC_COUNT, TRIG_POSITION, TRIG_TIME_LOW, TRIG_TIME_HIGH, BASE, PARAMETERS};
      foreach (read_only[i]) begin
        read_register(read_only[i], value);
        expect_error(1'b1, read_only[i], ~value);
        expect_register(read_only[i], value);
      end
      expect_error(1'b1, LOG, 32'h1);
      expect_error(1'b1, LOG + 4, 32'h1);

      // unmapped offsets, sizes other than a word, misaligned addresses
      unmapped = '{16'h0030, 16'h003C, 16'h0100, 16'h1FFC, 16'h2800, 16'h2FFC, 16'h4000, 16'h7FFC};
      foreach (unmapped[i]) begin
        expect_error(1'b0, unmapped[i]);
        expect_error(1'b1, unmapped[i], 32'h1);
      end
      expect_error(1'b1, CTRL, 32'h1, 3'd0);
      expect_error(1'b1, CTRL, 32'h1, 3'd1);
      expect_error(1'b0, CTRL, 32'h0, 3'd0);
      expect_error(1'b0, START, 32'h0, 3'd1);
      expect_error(1'b0, START, 32'h0, 3'd3);
      expect_error(1'b1, START + 1, 32'h5);
      expect_error(1'b0, START + 2);
      expect_error(1'b1, REFERENCE + 2, 32'h0);
      expect_error(1'b1, MASK + 16'h11, 32'h0);
      expect_register(CTRL, 32'h0);
      expect_register(START, 32'h0);

      // START and LENGTH
      write_register(START, 32'hFFFF_E123);
      expect_register(START, 32'h0000_0123);
      write_register(START, 32'h1FFF);
      expect_register(START, 32'h1FFF, 32'h1FFF);
      write_register(LENGTH, 32'd64);
      expect_register(LENGTH, 32'd64, 32'h3FFF);
      write_register(LENGTH, 32'd8192);
      expect_register(LENGTH, 32'd8192, 32'h3FFF);
      write_register(LENGTH, 32'd4096);
      expect_register(LENGTH, 32'd4096, 32'h3FFF);
      expect_error(1'b1, LENGTH, 32'd100);
      expect_error(1'b1, LENGTH, 32'd32);
      expect_error(1'b1, LENGTH, 32'd0);
      expect_error(1'b1, LENGTH, 32'd8224);
      expect_error(1'b1, LENGTH, 32'd65);
      expect_error(1'b1, LENGTH, 32'd8191);
      expect_register(LENGTH, 32'd4096, 32'h3FFF);

      // reference words in every bank pair, even and odd
      word_addresses = '{0, 1, 2, 3, 510, 511, 512, 513, 1023, 1024, 1535, 1536, 2046, 2047};
      list.delete();
      foreach (word_addresses[i])
        for (int j = 0; j < 4; j++) begin
          words.push_back(golden_builder.next());
          list.push_back(make_transfer(1'b1, REFERENCE + 16'(16 * word_addresses[i] + 4 * j), words[$],
                                       (j == 0) ? 2'b10 : 2'b11));
        end
      u_ahb.execute(list);
      foreach (list[i]) if (list[i].error) fail($sformatf("reference write to %h got ERROR", list[i].address));
      foreach (word_addresses[i])
        for (int j = 0; j < 4; j++)
          expect_register(REFERENCE + 16'(16 * word_addresses[i] + 4 * j), words[4 * i + j]);

      // staging survives a commit, and both memories share it
      write_register(REFERENCE + 16'(16 * 6 + 12), 32'hC0DE_0006);
      expect_register(REFERENCE + 16'(16 * 6), words[4 * 13]);
      expect_register(REFERENCE + 16'(16 * 6 + 4), words[4 * 13 + 1]);
      expect_register(REFERENCE + 16'(16 * 6 + 8), words[4 * 13 + 2]);
      expect_register(REFERENCE + 16'(16 * 6 + 12), 32'hC0DE_0006);
      write_register(REFERENCE + 16'(16 * 7), 32'hA000_0007);
      write_register(REFERENCE + 16'(16 * 7 + 4), 32'hA100_0007);
      write_register(REFERENCE + 16'(16 * 7 + 8), 32'hA200_0007);
      write_register(MASK + 16'(16 * 9 + 12), 32'h0);
      expect_register(MASK + 16'(16 * 9), 32'hA000_0007);
      expect_register(MASK + 16'(16 * 9 + 4), 32'hA100_0007);
      expect_register(MASK + 16'(16 * 9 + 8), 32'hA200_0007);
      expect_register(MASK + 16'(16 * 9 + 12), 32'h0);

      // mask groups in both RAMs' halves
      groups = '{0, 1, 127, 128, 255};
      words.delete();
      list.delete();
      foreach (groups[i])
        for (int j = 0; j < 4; j++) begin
          words.push_back((j == 3) ? 32'h0 : golden_builder.next());
          list.push_back(make_transfer(1'b1, MASK + 16'(16 * groups[i] + 4 * j), words[$], (j == 0) ? 2'b10 : 2'b11));
        end
      u_ahb.execute(list);
      foreach (list[i]) if (list[i].error) fail($sformatf("mask write to %h got ERROR", list[i].address));
      foreach (groups[i])
        for (int j = 0; j < 4; j++) expect_register(MASK + 16'(16 * groups[i] + 4 * j), words[4 * i + j]);

      // while enabled: memories and START/LENGTH writes refused
      write_register(CTRL, 32'h1);
      expect_register(CTRL, 32'h1, 32'h1);
      expect_error(1'b0, REFERENCE + 16'(16 * 6));
      expect_error(1'b1, REFERENCE + 16'(16 * 6 + 12), 32'h0);
      expect_error(1'b0, MASK + 16'(16 * 1));
      expect_error(1'b1, MASK + 16'(16 * 1 + 12), 32'h0);
      expect_error(1'b1, START, 32'h3);
      expect_error(1'b1, LENGTH, 32'd512);
      expect_register(START, 32'h1FFF, 32'h1FFF);
      expect_register(LENGTH, 32'd4096, 32'h3FFF);
      write_register(CTRL, 32'h0);
      expect_register(REFERENCE + 16'(16 * 6 + 12), 32'hC0DE_0006);

      // back-to-back transfers
      list.delete();
      list.push_back(make_transfer(1'b1, START, 32'h0010));
      list.push_back(make_transfer(1'b0, START, 32'h0));
      list.push_back(make_transfer(1'b1, LENGTH, 32'd256, 2'b11));
      list.push_back(make_transfer(1'b0, LENGTH, 32'h0, 2'b11));
      list.push_back(make_transfer(1'b0, PARAMETERS, 32'h0));
      list.push_back(make_transfer(1'b1, 16'h0040, 32'h0));
      list.push_back(make_transfer(1'b0, CTRL, 32'h0));
      u_ahb.execute(list);
      check(!list[0].error && !list[1].error && list[1].rdata[12:0] == 13'h10, "back-to-back START write and read");
      check(!list[2].error && !list[3].error && list[3].rdata[13:0] == 14'd256, "back-to-back LENGTH write and read");
      check(!list[4].error && list[4].rdata[7:0] == 8'(slip), "back-to-back PARAMETERS read");
      check(list[5].error, "back-to-back unmapped write not refused");
      check(!list[6].error && list[6].rdata[0] == 1'b0, "read after a refused transfer");

      // a short compare to fill the log
      program_length_start(256, int'(seed % 256));
      load_golden(256);
      write_register(CTRL, 32'h1);
      stream = new_stream();
      stream.follow_to(400);
      stream.slip(2);
      intend(OUTCOME_RESYNC, 400, 431, 2);
      stream.follow_to(800);
      stream.slip(-slip);
      intend(OUTCOME_RESYNC, 800, 831, -slip);
      stream.follow_to(1401);
      stream.corrupt(1400, 4);
      intend(OUTCOME_SEARCH_TRIGGER, 1400, 1400, 0);
      stream.follow_to(2600);
      stream.slip(1);
      intend(OUTCOME_RESYNC, 2600, 2631, 1);
      stream.follow_to(3401);
      stream.corrupt(3400, 9);
      intend(OUTCOME_SEARCH_TRIGGER, 3400, 3400, 0);
      stream.follow_to(4800);
      skews = '{0, 1, 2, 3};
      launch(stream, skews, 12, 1'b1);
      wait_triggers(1);
      rearm_after(1400);
      wait_triggers(2);
      wait_sent(4000);
      close_segment_now();
      finish_checks(16);

      // a +4 read returns the holding register, whichever entry it names
      if (model.log.size() >= 2) begin
        bit [63:0] second;
        second = kerkrade_cmp_model::pack_entry(model.log[1]);
        expect_register(LOG + 8, second[31:0]);
        expect_register(LOG + 4, second[63:32]);
      end
      expect_status(32'h0000_0010, 32'h0000_0010);
      write_register(COMMAND, 32'h2);
      expect_status(32'h0000_0000, 32'h0000_0F70);
    endtask

    //--------------------------------------------------------------------------
    // resets

    task automatic core_reset_pulse(realtime length = CORE_RESET_MINIMUM);
      core_rst_n = 1'b0;
      #(length);
      core_rst_n = 1'b1;
    endtask

    task automatic bus_reset_pulse(realtime length = BUS_RESET_MINIMUM);
      hresetn = 1'b0;
      u_ahb.bus_reset = 1;
      #(length);
      hresetn = 1'b1;
      u_ahb.bus_reset = 0;
    endtask

    task automatic wait_lane_edge(int lane);
      case (lane)
        0: @(posedge rx_clk0);
        1: @(posedge rx_clk1);
        2: @(posedge rx_clk2);
        default: @(posedge rx_clk3);
      endcase
    endtask

    task automatic flush_lanes();
      for (int lane = 0; lane < 4; lane++) lane_flush(lane);
    endtask

    task automatic wait_hclk(int count);
      repeat (count) @(posedge hclk);
    endtask

    // registers after core reset; start is what the first access after it left
    task automatic expect_core_reset_state(logic [31:0] start_value);
      expect_register(CTRL, 32'h0);
      expect_register(STATUS, 32'h0);
      expect_register(START, start_value);
      expect_register(LENGTH, 32'd8192);
      expect_register(LOG_COUNT, 32'h0);
      expect_register(RESYNC_COUNT, 32'h0);
      expect_register(TRIG_POSITION, 32'h0);
      expect_register(TRIG_TIME_LOW, 32'h0);
      expect_register(TRIG_TIME_HIGH, 32'h0);
      expect_register(BASE, 32'h0);
      expect_register(LOG + 4, 32'h0);
      check(trig_position == '0 && trig_timestamp == '0 && !trig_pulse, "trigger outputs not zero after core reset");
    endtask

    task automatic expect_reference_word(int address, logic [127:0] word);
      for (int j = 0; j < 4; j++) expect_register(REFERENCE + 16'(16 * address + 4 * j), word[32 * j +: 32]);
    endtask

    task automatic read_reference_word(int address, output logic [127:0] word);
      for (int j = 0; j < 4; j++) begin
        logic [31:0] value;
        read_register(REFERENCE + 16'(16 * address + 4 * j), value);
        word[32 * j +: 32] = value;
      end
    endtask

    task automatic write_reference_word(int address, logic [127:0] word);
      for (int j = 0; j < 4; j++) write_register(REFERENCE + 16'(16 * address + 4 * j), word[32 * j +: 32]);
    endtask

    // a compare segment with two resyncs and a trigger at 1200
    function automatic kerkrade_cmp_stimulus short_stream(longint length_samples);
      kerkrade_cmp_stimulus stream;
      stream = new_stream();
      stream.follow_to(300);
      stream.slip(slip);
      stream.follow_to(700);
      stream.slip(-1);
      stream.follow_to(1201);
      stream.corrupt(1200, 0);
      stream.follow_to(length_samples);
      return stream;
    endfunction

    function automatic void short_intents();
      intend(OUTCOME_RESYNC, 300, 331, slip);
      intend(OUTCOME_RESYNC, 700, 731, -1);
      intend(OUTCOME_SEARCH_TRIGGER, 1200, 1200, 0);
    endfunction

    // core_rst_n alone: in mid-traffic with an access in its first cycle after, after
    // an even and an odd number of transfers (no replay), and in each cycle of a
    // transfer between hclk and core_clk; then the compare restarts.
    task automatic test_reset_core();
      kerkrade_cmp_stimulus stream;
      int                   skews [4];
      logic [31:0]          value;
      logic [127:0]         entry_old;
      logic [127:0]         entry_new;
      bit                   error;
      longint               low;
      longint               high;
      bring_up(256, int'(seed % 256), 40);
      load_golden(256);
      write_register(CTRL, 32'h1);
      stream = short_stream(6000);
      short_intents();
      skews = '{1, 0, 3, 2};
      launch(stream, skews, 12, 1'b1);
      wait_triggers(1);
      rearm_after(1200);
      wait_sent(2400);
      evaluate_to(compared_low());
      check_registers();

      // mid-traffic, with an access in the first hclk cycle after the reset ends
      low = compared_low();
      high = sent_samples();
      core_rst_n = 1'b0;
      flush_lanes();
      close_segment(low, high);
      check_triggers();
      model.core_reset();
      #(CORE_RESET_MINIMUM);
      core_rst_n = 1'b1;
      access(1'b1, START, 32'h00AB, value, error, 3'd2, 1'b1);
      $display("write in the first hclk cycle after core_rst_n: %s", error ? "ERROR" : "OKAY");
      wait_hclk(8);
      expect_core_reset_state(error ? 32'h0 : 32'h00AB);
      for (int a = 0; a < 4; a++) expect_reference_word(a, {model.reference[4 * a + 3], model.reference[4 * a + 2],
                                                              model.reference[4 * a + 1], model.reference[4 * a]});
      expect_register(MASK + 16'(16 * 1), model.mask[1]);

      // even number of transfers since the bridge was cleared, ending on a commit
      core_reset_pulse();
      wait_hclk(8);
      entry_new = {golden_builder.next(), golden_builder.next(), golden_builder.next(), golden_builder.next()};
      write_reference_word(100, entry_new);
      core_reset_pulse();
      wait_hclk(8);
      expect_reference_word(100, entry_new);
      // odd number, ending on a commit
      core_reset_pulse();
      wait_hclk(8);
      read_register(PARAMETERS, value);
      entry_new = {golden_builder.next(), golden_builder.next(), golden_builder.next(), golden_builder.next()};
      write_reference_word(101, entry_new);
      core_reset_pulse();
      wait_hclk(8);
      expect_reference_word(101, entry_new);
      // odd, ending on CTRL.enable
      core_reset_pulse();
      wait_hclk(8);
      write_register(CTRL, 32'h1);
      core_reset_pulse();
      wait_hclk(8);
      expect_register(CTRL, 32'h0);
      // even, ending on START
      core_reset_pulse();
      wait_hclk(8);
      write_register(START, 32'h5);
      write_register(START, 32'h7);
      core_reset_pulse();
      wait_hclk(8);
      expect_register(START, 32'h0);

      // in each cycle of a commit crossing from hclk to core_clk and back
      read_reference_word(102, entry_old);
      for (int i = 0; i < 16; i++) begin
        logic [31:0] last_word;
        bit          probe_error;
        logic [127:0] seen;
        entry_new = {golden_builder.next(), golden_builder.next(), golden_builder.next(), golden_builder.next()};
        for (int j = 0; j < 3; j++) write_register(REFERENCE + 16'(16 * 102 + 4 * j), entry_new[32 * j +: 32]);
        last_word = entry_new[127:96];
        fork
          access(1'b1, REFERENCE + 16'(16 * 102 + 12), last_word, value, probe_error);
          begin
            @(posedge hclk);
            #((0.5 + 2.0 * i) * core_period);
            core_reset_pulse();
          end
        join
        wait_hclk(8);
        read_reference_word(102, seen);
        if (seen != entry_old && seen != entry_new)
          fail($sformatf("reset %0d ns into a commit left word 102 as %h, neither old %h nor new %h",
                         2 * i, seen, entry_old, entry_new));
        if (!probe_error && seen != entry_new)
          fail($sformatf("commit answered OKAY but lost by a reset %0d ns into it", 2 * i));
        entry_old = seen;
      end

      // the compare restarts
      program_length_start(256, int'((seed + 77) % 256));
      load_golden(256);
      write_register(CTRL, 32'h1);
      stream = short_stream(3000);
      short_intents();
      launch(stream, skews, 40, 1'b1);
      wait_triggers(2);
      wait_sent(2400);
      close_segment_now();
      finish_checks();
    endtask

    // hresetn alone: in mid-traffic while the compare runs (registers and compare carry
    // on), with an access in its first cycle after, and in each cycle of a transfer and
    // of an ERROR response. ahb_hreadyout is watched through every bus reset.
    task automatic test_reset_ahb();
      kerkrade_cmp_stimulus stream;
      int                   skews [4];
      logic [31:0]          value;
      logic [31:0]          old_start;
      logic [31:0]          start_value;
      bit                   error;
      bus_reset_watch = 1'b1;
      start_value = (seed + 31) % 256;
      bring_up(256, int'(start_value), 40);
      load_golden(256);
      write_register(CTRL, 32'h1);
      stream = new_stream();
      for (int k = 0; k < 10; k++) begin
        stream.follow_to(400 + 500 * k);
        stream.slip((k % 3 == 0) ? slip : (k % 3 == 1) ? -2 : 1);
        intend(OUTCOME_RESYNC, 400 + 500 * k, 431 + 500 * k, (k % 3 == 0) ? slip : (k % 3 == 1) ? -2 : 1);
      end
      stream.follow_to(5801);
      stream.corrupt(5800, 0);
      intend(OUTCOME_SEARCH_TRIGGER, 5800, 5800, 0);
      stream.follow_to(7200);
      skews = '{3, 1, 0, 2};
      launch(stream, skews, 12, 1'b1);

      for (int r = 0; r < 4; r++) begin
        wait_sent(600 + 1200 * r);
        fork
          access(1'b0, RESYNC_COUNT, 32'h0, value, error);
          begin
            @(posedge hclk);
            #((4.5 + 3.0 * r) * core_period);
            bus_reset_pulse();
          end
        join
        access(1'b0, START, 32'h0, value, error, 3'd2, 1'b1);
        if (error || value != start_value)
          fail($sformatf("START read in the first cycle after hresetn: %s, %h", error ? "ERROR" : "OKAY", value));
        wait_hclk(4);
        expect_register(CTRL, 32'h1);
        expect_register(START, start_value);
        expect_register(LENGTH, 32'd256);
      end
      wait_triggers(1, 20000);
      wait_sent(6600);
      write_register(CTRL, 32'h0);
      close_segment_now();

      // in each cycle of a START write
      old_start = start_value;
      for (int i = 0; i < 16; i++) begin
        logic [31:0] written;
        written = 32'((old_start + 1 + i) % 8192);
        fork
          access(1'b1, START, written, value, error);
          begin
            @(posedge hclk);
            #((0.5 + 2.0 * i) * core_period);
            bus_reset_pulse();
          end
        join
        access(1'b0, START, 32'h0, value, error, 3'd2, 1'b1);
        if (error || (value != old_start && value != written))
          fail($sformatf("START read in the first cycle after a reset %0d ns into its write: %s, %h", 2 * i,
                         error ? "ERROR" : "OKAY", value));
        wait_hclk(8);
        read_register(START, value);
        if (value != old_start && value != written)
          fail($sformatf("START is %h after a reset %0d ns into its write of %h over %h", value, 2 * i, written,
                         old_start));
        wait_hclk(8);
        expect_register(START, value);
        old_start = value;
      end

      // in each cycle of an ERROR response
      for (int i = 0; i < 4; i++) begin
        fork
          access(1'b1, STATUS, 32'h0, value, error);
          begin
            @(posedge hclk);
            #((0.5 + 2.0 * i) * core_period);
            bus_reset_pulse();
          end
        join
      end

      // An access in the first hclk cycle after hresetn, released at each quarter of
      // the hclk period: a START write, a reference read, and the first staging write
      // of a reference word. Each is read back.
      for (int i = 0; i < 12; i++) begin
        logic [127:0] word;
        logic [127:0] seen;
        logic [31:0]  written;
        int           address;
        @(posedge hclk);
        #((0.5 + 1.0 * (i % 4)) * core_period);
        bus_reset_pulse();
        case (i / 4)
          0: begin
            written = 32'(golden_builder.range(0, 255));
            access(1'b1, START, written, value, error, 3'd2, 1'b1);
            check(!error, "START write in the first hclk cycle after hresetn got ERROR");
            expect_register(START, written);
          end
          1: begin
            address = golden_builder.range(0, 63);
            access(1'b0, REFERENCE + 16'(16 * address + 4 * (i % 4)), 32'h0, value, error, 3'd2, 1'b1);
            if (error || value != model.reference[4 * address + i % 4])
              fail($sformatf("reference read of word %0d in the first hclk cycle after hresetn: %s, %h, expected %h",
                             address, error ? "ERROR" : "OKAY", value, model.reference[4 * address + i % 4]));
          end
          default: begin
            address = 200 + i;
            word = {golden_builder.next(), golden_builder.next(), golden_builder.next(), golden_builder.next()};
            access(1'b1, REFERENCE + 16'(16 * address), word[31:0], value, error, 3'd2, 1'b1);
            check(!error, "staging write in the first hclk cycle after hresetn got ERROR");
            for (int j = 1; j < 4; j++) write_register(REFERENCE + 16'(16 * address + 4 * j), word[32 * j +: 32]);
            read_reference_word(address, seen);
            if (seen != word)
              fail($sformatf("reference word %0d reads %h after its first word was written in the first hclk cycle after hresetn, expected %h",
                             address, seen, word));
          end
        endcase
      end
      finish_checks();
    endtask

    // each lane reset alone in mid-stream at its minimum length, at eight phases of the
    // lane clock; lockstep and alignment restart and the compare restarts on new markers;
    // then the edge after each lane reset from which words are taken
    task automatic test_reset_lane();
      kerkrade_cmp_stimulus stream;
      int                   skews [4];
      logic [31:0]          value;
      bring_up(256, int'(seed % 256), 40);
      load_golden(256);
      write_register(CTRL, 32'h1);
      for (int r = 0; r < 8; r++) begin
        int      lane;
        realtime offset;
        longint  low;
        longint  high;
        lane = r % 4;
        offset = (0.25 * lane + 1.0 * (r / 4)) * core_period;
        stream = short_stream(2600);
        foreach (skews[l]) skews[l] = stream.range(0, 4);
        short_intents();
        launch(stream, skews, 40, 1'b1);
        wait_triggers(r + 1);
        rearm_after(1200);
        wait_sent(1800);
        wait_lane_edge(lane);
        #(offset);
        low = compared_low();
        high = sent_samples();
        set_lane_reset(lane, 1'b0);
        flush_lanes();
        #(LANE_RESET_MINIMUM);
        set_lane_reset(lane, 1'b1);
        close_segment(low, high);
        wait_cycles(40);
        expect_status(32'h0000_0000, 32'h0000_0F03);
      end

      // Words are dropped through the fourth rx_clk edge after the lane reset rises.
      // A marker on the reset lane alone, at the third, fourth or fifth edge, must
      // give an alignment error only at the fifth. The reset lane is the last to
      // show four words, so its first written word is its first word in lockstep.
      write_register(COMMAND, 32'h2);
      for (int r = 0; r < 12; r++) begin
        int lane;
        int probe;
        lane = r % 4;
        probe = 3 + r / 4;
        set_lane_reset(lane, 1'b0);
        flush_lanes();
        #(LANE_RESET_MINIMUM);
        wait_lane_edge(lane);
        #((0.7 + 0.3 * lane) * core_period);
        set_lane_reset(lane, 1'b1);
        // The driver takes the next word 0.5 ns after each edge, so queued word k
        // is captured at edge k + 2 after the release.
        for (int k = 0; k < 40; k++) lane_push(lane, {k == probe - 2, golden_builder.next(), golden_builder.next()});
        wait_cycles(150);
        read_register(STATUS, value);
        if (value[5] != (probe >= 5) || value[0])
          fail($sformatf("lane %0d marker at edge %0d after its reset %s (STATUS %h)", lane, probe,
                         value[5] ? "was taken" : "was dropped", value));
        write_register(COMMAND, 32'h2);
      end

      stream = short_stream(2600);
      skews = '{4, 0, 2, 1};
      short_intents();
      launch(stream, skews, 40, 1'b1);
      wait_triggers(9);
      wait_sent(2000);
      expect_status(32'h0000_0003, 32'h0000_0F63);
      close_segment_now();
      finish_checks(24);
    endtask

    // Sustained phase wander of up to one lane word on every lane with no sample
    // lost, then one lane clock running fast until its buffer overflows: overflow
    // status, lockstep and compare restart on new markers, and the sticky clear.
    task automatic test_wander();
      kerkrade_cmp_stimulus stream;
      int                   skews [4];
      realtime              phase [4];
      logic [31:0]          value;
      longint               low;
      longint               high;
      int                   fast;
      int                   polls;
      bring_up(256, int'(seed % 256), 40);
      load_golden(256);
      write_register(CTRL, 32'h1);
      stream = new_stream();
      for (int k = 0; k < 8; k++) begin
        stream.follow_to(400 + 500 * k);
        stream.slip((k % 2 == 0) ? slip : -2);
        intend(OUTCOME_RESYNC, 400 + 500 * k, 431 + 500 * k, (k % 2 == 0) ? slip : -2);
      end
      stream.follow_to(4401);
      stream.corrupt(4400, 0);
      intend(OUTCOME_SEARCH_TRIGGER, 4400, 4400, 0);
      stream.follow_to(6400);
      skews = '{1, 3, 0, 2};
      launch(stream, skews, 12, 1'b1);
      foreach (phase[lane]) phase[lane] = 0.0;
      while (sent_samples() < 4800) begin
        for (int lane = 0; lane < 4; lane++) begin
          realtime target;
          target = 0.5 * golden_builder.range(-4, 4) * core_period;
          lane_wander(lane, target - phase[lane], golden_builder.range(30, 80));
          phase[lane] = target;
        end
        wait_cycles(200);
      end
      wait_triggers(1);
      expect_status(32'h0000_0001, 32'h0000_0F61);
      close_segment_now();

      // one lane fast until it overflows
      fast = int'(seed % 4);
      write_register(CTRL, 32'h1);
      stream = new_stream();
      stream.follow_to(12000);
      launch(stream, skews, 12, 1'b1);
      wait_sent(1000);
      low = compared_low();
      lane_period(fast, 1.6 * core_period);
      polls = 0;
      do begin
        read_register(STATUS, value);
        polls++;
      end while (value[8 + fast] == 1'b0 && polls < 100);
      high = sent_samples();
      lane_period(fast, 2.0 * core_period);
      flush_lanes();
      close_segment(low, high);
      check(value[8 + fast] == 1'b1, $sformatf("lane %0d ran fast but no overflow was reported", fast));
      wait_cycles(100);
      expect_status(32'h0000_0000 | (32'h100 << fast), 32'h0000_0F03);
      write_register(COMMAND, 32'h2);
      expect_status(32'h0000_0000, 32'h0000_0F70);
      stream = short_stream(3000);
      short_intents();
      launch(stream, skews, 40, 1'b1);
      wait_triggers(2);
      wait_sent(2400);
      expect_status(32'h0000_0013, 32'h0000_0F73);
      close_segment_now();
      finish_checks();
    endtask

    // All resets together at their minimum lengths from three random states reached by
    // random lane words and markers, wander and bus traffic; then normal operation.
    task automatic test_reset_all();
      kerkrade_cmp_stimulus stream;
      int                   skews [4];
      logic [31:0]          value;
      bit                   error;
      reset_everything();
      read_slip();
      model = new(slip);
      golden_builder = new(model, seed);
      golden_builder.make_reference(256);
      golden_builder.make_masks(8, 40);
      for (int iteration = 0; iteration < 3; iteration++) begin
        monitor_on = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
          for (int k = 0; k < 400; k++)
            lane_push(lane, {golden_builder.range(0, 7) == 0, golden_builder.next(), golden_builder.next()});
          lane_wander(lane, golden_builder.range(-2, 2) * core_period, 50);
        end
        write_register(LENGTH, 32'(64 * golden_builder.range(1, 8)));
        write_register(START, 32'(golden_builder.range(0, 63)));
        write_register(CTRL, 32'h1);
        for (int k = 0; k < 12; k++) begin
          logic [15:0] address;
          int          pick;
          pick = golden_builder.range(0, 4);
          address = (pick == 0) ? 16'(4 * golden_builder.range(0, 15)) :
                    (pick == 1) ? LOG + 16'(4 * golden_builder.range(0, 511)) :
                    (pick == 2) ? MASK + 16'(4 * golden_builder.range(0, 1023)) :
                    (pick == 3) ? REFERENCE + 16'(4 * golden_builder.range(0, 8191)) : 16'h4000;
          if (address == COMMAND) address = STATUS;
          access(golden_builder.range(0, 1) == 1, address, golden_builder.next(), value, error);
        end
        if (iteration == 1) write_register(CTRL, 32'h0);
        wait_cycles(golden_builder.range(0, 300));
        #(0.1 * golden_builder.range(0, 39) * core_period);

        core_rst_n = 1'b0;
        hresetn = 1'b0;
        for (int lane = 0; lane < 4; lane++) set_lane_reset(lane, 1'b0);
        u_ahb.bus_reset = 1;
        flush_lanes();
        #(LANE_RESET_MINIMUM);
        for (int lane = 0; lane < 4; lane++) set_lane_reset(lane, 1'b1);
        #(CORE_RESET_MINIMUM - LANE_RESET_MINIMUM);
        core_rst_n = 1'b1;
        hresetn = 1'b1;
        u_ahb.bus_reset = 0;
        monitor_on = 1'b1;
        access(1'b0, CTRL, 32'h0, value, error, 3'd2, 1'b1);
        if (!error && value != 32'h0) fail($sformatf("CTRL reads %h in the first cycle after all resets", value));
        wait_hclk(8);
        expect_core_reset_state(32'h0);
        model.core_reset();
      end

      program_length_start(256, int'(seed % 256));
      load_golden(256);
      write_register(CTRL, 32'h1);
      stream = short_stream(3000);
      short_intents();
      skews = '{0, 2, 1, 3};
      launch(stream, skews, 40, 1'b1);
      wait_triggers(1);
      wait_sent(2400);
      close_segment_now();
      finish_checks();
    endtask

    //--------------------------------------------------------------------------
    // control writes placed against the stream

    // first rising hclk edge at or after a time
    function automatic realtime hclk_edge_from(realtime target);
      realtime first;
      realtime period;
      longint  count;
      period = 4.0 * core_period;
      first = hclk_phase + 2.0 * core_period;
      if (target <= first) return first;
      count = longint'((target - first) / period - 0.5);
      while (first + count * period < target - 0.001) count++;
      return first + count * period;
    endfunction

    // A write whose address phase is sampled at the first hclk edge at or after the
    // target time. The core takes it after that edge and before the edge that ends the
    // data phase, and both edges are returned.
    task automatic write_at(logic [15:0] address, logic [31:0] value, realtime target,
                            output realtime address_edge, output realtime end_edge);
      logic [31:0] rdata;
      bit          error;
      address_edge = hclk_edge_from(target);
      if ($realtime > address_edge - 6.0 * core_period) begin
        fail($sformatf("write to %h meant for %0.1f ns issued at %0.1f ns (stimulus)", address, address_edge,
                       $realtime));
        address_edge = hclk_edge_from($realtime + 6.0 * core_period);
      end
      // one hclk period and a half ahead: the master drives the address after the next
      // edge, and the slave samples it at the one after
      #(address_edge - 6.0 * core_period - $realtime);
      access(1'b1, address, value, rdata, error);
      end_edge = $realtime - u_ahb.drive_delay;
      if (error) fail($sformatf("write of %h to %h got ERROR", value, address));
    endtask

    // core_clk edge at which trig_pulse rose for observed trigger i
    function automatic realtime pulse_edge(int i);
      return observed[i].time_ns - 0.5 * core_period;
    endfunction

    function automatic bit same_time(realtime a, realtime b);
      return (a - b < 0.01) && (b - a < 0.01);
    endfunction

    // Sort the events of a sweep by their place against the stream, in core cycles,
    // and check that the outcome never steps back, that neighbouring places are one
    // cycle apart, and that the sweep starts and ends with the given outcomes.
    function automatic void order_sweep(string name, real place [$], int outcome [$], int first_outcome,
                                        int last_outcome, output int order [$]);
      order.delete();
      foreach (place[i]) order.push_back(i);
      for (int i = 1; i < order.size(); i++)
        for (int j = i; j > 0 && place[order[j]] < place[order[j - 1]]; j--) begin
          int swap;
          swap = order[j];
          order[j] = order[j - 1];
          order[j - 1] = swap;
        end
      for (int i = 1; i < order.size(); i++) begin
        if (place[order[i]] - place[order[i - 1]] > 1.01)
          fail($sformatf("%s: no event between %0.1f and %0.1f cycles (stimulus)", name, place[order[i - 1]],
                         place[order[i]]));
        if (outcome[order[i]] < outcome[order[i - 1]])
          fail($sformatf("%s: outcome %0d at %0.1f cycles after outcome %0d at %0.1f", name, outcome[order[i]],
                         place[order[i]], outcome[order[i - 1]], place[order[i - 1]]));
      end
      if (order.size() == 0 || outcome[order[0]] != first_outcome || outcome[order[$]] != last_outcome)
        fail($sformatf("%s: the sweep does not reach from outcome %0d to outcome %0d (stimulus)", name,
                       first_outcome, last_outcome));
    endfunction

    // places where each outcome was seen, for the log
    function automatic string sweep_summary(real place [$], int outcome [$], int order [$], string names [$]);
      string text;
      text = "";
      foreach (names[k]) begin
        real low;
        real high;
        int  count;
        count = 0;
        foreach (order[i]) begin
          if (outcome[order[i]] != k) continue;
          if (count == 0) low = place[order[i]];
          high = place[order[i]];
          count++;
        end
        if (count > 0) text = {text, $sformatf(" %s at %0.1f to %0.1f (%0d);", names[k], low, high, count)};
      end
      return text;
    endfunction

    // A rearm and a sticky clear in one COMMAND write, placed once in each core cycle
    // from well before a trigger to after it. Before the trigger's cycle the write
    // leaves STATUS triggered and not armed, after it armed and not triggered, and in
    // it both, since the rearm takes effect after the trigger and the trigger's sticky
    // bit wins over the clear. The trigger's cycle is not visible at the ports, so the
    // writes are ordered by their address phase against trig_pulse: the outcome must
    // never step back, and some write must show both bits. A write that ends seven
    // cycles or more before trig_pulse lands before the trigger, and one whose address
    // phase comes after trig_pulse lands after it.
    task automatic test_rearm();
      localparam int SWEEP = 32;
      localparam int FIRST = -28;
      kerkrade_cmp_stimulus stream;
      int                   skews [4];
      longint               victims [$];
      realtime              calibration;
      real                  place [$];
      int                   outcome [$];
      int                   order [$];
      int                   both;
      bring_up(256, int'(seed % 256), 40);
      load_golden(256);
      write_register(CTRL, 32'h1);

      // a calibration trigger, then one trigger per write, in each phase of hclk
      stream = new_stream();
      for (int e = 0; e <= SWEEP; e++) begin
        longint victim;
        victim = 1024 * (e + 1) + 4 * (e % 4);
        stream.follow_to(victim + 1);
        stream.corrupt(victim, 0);
        intend(OUTCOME_SEARCH_TRIGGER, victim, victim, 0);
        victims.push_back(victim);
      end
      stream.follow_to(victims[$] + 1200);
      skews = '{1, 0, 2, 1};
      launch(stream, skews, 12, 1'b1);
      wait_triggers(1);
      calibration = pulse_edge(0);
      rearm_after(victims[0]);

      for (int e = 1; e <= SWEEP; e++) begin
        realtime     predicted;
        realtime     address_edge;
        realtime     end_edge;
        realtime     pulse;
        logic [31:0] value;
        int          result;
        predicted = calibration + (victims[e] / 4 - victims[0] / 4) * core_period;
        write_at(COMMAND, 32'h3, predicted + (FIRST + 4 * ((e - 1) / 4)) * core_period, address_edge, end_edge);
        wait_triggers(e + 1);
        pulse = pulse_edge(e);
        if (!same_time(pulse, predicted))
          fail($sformatf("trigger %0d at %0.1f ns, predicted %0.1f ns (stimulus)", e, pulse, predicted));
        read_register(STATUS, value);
        if (!value[4] && !value[2]) begin
          fail($sformatf("COMMAND 3 at %0.1f cycles from trig_pulse left STATUS neither triggered nor armed (%h)",
                         (address_edge - pulse) / core_period, value));
          result = 0;
        end else begin
          result = value[4] ? (value[2] ? 1 : 0) : 2;
        end
        if (end_edge <= pulse - 7.0 * core_period && result != 0)
          fail($sformatf("COMMAND 3 ending %0.1f cycles before trig_pulse armed the unit or cleared the trigger (%h)",
                         (pulse - end_edge) / core_period, value));
        if (address_edge >= pulse && result != 2)
          fail($sformatf("COMMAND 3 sampled %0.1f cycles after trig_pulse did not rearm and clear (%h)",
                         (address_edge - pulse) / core_period, value));
        place.push_back((address_edge - pulse) / core_period);
        outcome.push_back(result);
        if (value[2]) begin
          plan_event_t entry;
          entry.kind = EVENT_REARM;
          entry.low = victims[e] + 1;
          entry.high = victims[e] + 1;
          entry.value = 0;
          events.push_back(entry);
          write_register(COMMAND, 32'h2);
        end else begin
          control_write(COMMAND, 32'h3, EVENT_REARM, victims[e]);
        end
      end
      wait_sent(victims[$] + 800);
      close_segment_now();
      finish_checks(8);

      order_sweep("rearm and clear", place, outcome, 0, 2, order);
      both = 0;
      foreach (outcome[i]) if (outcome[i] == 1) both++;
      if (both == 0) fail("no rearm and clear landed in the cycle of a trigger: STATUS never showed armed and triggered");
      $display("rearm and clear, address phase against trig_pulse in core cycles:%s",
               sweep_summary(place, outcome, order, '{"triggered", "armed and triggered", "armed"}));
    endtask

    // merged word that holds a sample
    function automatic longint word_of(longint sample);
      return sample / 4;
    endfunction

    // when the lane words that hold a sample of this segment had reached every lane port
    function automatic realtime sample_arrival(longint sample);
      realtime arrival;
      arrival = 0.0;
      for (int lane = 0; lane < 4; lane++) begin
        realtime at;
        at = lane_time(lane, marker_index[segment][lane] + sample / 8);
        if (at > arrival) arrival = at;
      end
      return arrival;
    endfunction

    // CTRL.enable against the stream, in two sweeps.
    //
    // A disable is placed once in each core cycle around a resync and a search that
    // opens as early as the settling interval allows and triggers on its last sample,
    // so it lands before the resync's decision, in its settling interval, in the search
    // window, or after the trigger. Whatever it meets, the compare stops at once and
    // writes no log entry: the outcomes (nothing, the resync, both) never step back,
    // the resync alone is seen over exactly the words between the two decisions, no
    // trig_pulse and no log entry comes after the write ends, STATUS shows the compare
    // waiting, and the next start sets BASE to START.
    //
    // An enable is then placed before a marker word, every second core cycle over 32
    // cycles. The marker counts as the compare start only when it leaves the deskew
    // stage at least (SLIP+5)/2 + 5 cycles after the enable lands, and an earlier
    // marker is compared with nothing: the compare then starts at the next marker, 128
    // words later. Where the write lands is taken from the first sweep, in which the
    // last trig_pulse let through marks the landing cycle of a CTRL write.
    task automatic test_enable();
      localparam int BLOCK = 2048;
      localparam int DISABLE_SWEEP = 32;
      localparam int DISABLE_FIRST = -20;
      localparam int START_SWEEP = 32;
      localparam int START_FIRST = -40;
      localparam int START_EVENT = 1536;
      kerkrade_cmp_stimulus stream;
      int                   skews [4];
      int                   spacing;
      int                   start_position;
      longint               calibration_word;
      realtime              calibration;
      longint               searches [$];
      longint               second_searches [$];
      int                   amounts [$];
      longint               first_markers [$];
      real                  place [$];
      int                   outcome [$];
      int                   order [$];
      int                   moved [$];
      int                   resync_only;
      real                  last_let_through;
      real                  start_place [$];
      int                   start_outcome [$];
      realtime              marker_exit;
      int                   start_order [$];
      longint               part_two;
      bring_up(256, int'(seed % 256), 40);
      start_position = model.start;
      load_golden(256);
      write_register(CTRL, 32'h1);
      spacing = (slip + 5) / 2 + 5;

      // block 0 holds a calibration trigger; block b holds resync b-1 and its search
      stream = new_stream();
      stream.follow_to(513);
      stream.corrupt(512, 0);
      intend(OUTCOME_SEARCH_TRIGGER, 512, 512, 0);
      for (int e = 0; e < DISABLE_SWEEP; e++) begin
        longint restart;
        longint search;
        longint second;
        int     amount;
        restart = BLOCK * (e + 1);
        stream.follow_to(restart);
        stream.slip(-stream.shift);
        stream.marker_words[int'(restart / 8)] = 1'b1;
        search = restart + 512 + 4 * (e % 4);
        amount = (e % 4 == 0) ? 1 : (e % 4 == 1) ? -slip : (e % 4 == 2) ? slip : -1;
        stream.follow_to(search);
        stream.slip(amount);
        second = 4 * (word_of(search + 31) + 6);
        stream.follow_to(second);
        stream.slip(-slip);
        stream.follow_to(second + 32);
        stream.corrupt(second + 31, 1);
        stream.slip(slip);
        searches.push_back(search);
        second_searches.push_back(second);
        amounts.push_back(amount);
      end

      // then the start events: markers 512 samples apart, a mismatch 64 samples after
      // the first and 96 after the second; event 0 calibrates
      part_two = BLOCK * (DISABLE_SWEEP + 1);
      for (int e = 0; e <= START_SWEEP; e++) begin
        longint first;
        first = part_two + START_EVENT * e + 512;
        stream.follow_to(first);
        stream.slip(-first - stream.shift);
        stream.marker_words[int'(first / 8)] = 1'b1;
        stream.marker_words[int'((first + 512) / 8)] = 1'b1;
        stream.follow_to(first + 65);
        stream.corrupt(first + 64, 0);
        stream.follow_to(first + 512 + 97);
        stream.corrupt(first + 512 + 96, 0);
        first_markers.push_back(first);
      end
      stream.follow_to(part_two + START_EVENT * (START_SWEEP + 1) + 1200);
      skews = '{2, 0, 1, 3};
      launch(stream, skews, 12, 1'b1);

      wait_triggers(1, 8000);
      calibration = pulse_edge(0);
      calibration_word = word_of(512);
      control_write(CTRL, 32'h0, EVENT_STOP, 512);
      enable_for_marker(BLOCK, calibration - 6.0 * core_period + (word_of(BLOCK) - calibration_word) * core_period,
                        spacing);

      // disable sweep
      for (int e = 0; e < DISABLE_SWEEP; e++) begin
        longint      restart;
        realtime     first_pulse;
        realtime     second_pulse;
        realtime     address_edge;
        realtime     end_edge;
        logic [31:0] count_before;
        logic [31:0] count_after;
        logic [31:0] count_later;
        logic [31:0] value;
        logic [31:0] base_value;
        int          pulses_before;
        int          entries;
        int          moved_base;
        plan_event_t entry;
        restart = BLOCK * (e + 1);
        first_pulse = calibration + (word_of(searches[e] + 31) - calibration_word) * core_period;
        second_pulse = calibration + (word_of(second_searches[e] + 31) - calibration_word) * core_period;
        wait_sent(restart + 4 * COMPARE_DELAY + 16);
        check_base();
        read_register(LOG_COUNT, count_before);
        pulses_before = observed.size();
        write_at(CTRL, 32'h0, first_pulse + (DISABLE_FIRST + 4 * (e / 4)) * core_period, address_edge, end_edge);
        read_register(STATUS, value);
        if (value[3:0] != 4'b0001)
          fail($sformatf("STATUS %h after CTRL.enable was cleared, expected aligned and waiting", value));
        read_register(LOG_COUNT, count_after);
        read_register(BASE, base_value);
        while ($realtime < second_pulse + 24.0 * core_period) @(negedge core_clk);
        read_register(LOG_COUNT, count_later);
        if (count_later != count_after)
          fail($sformatf("LOG_COUNT moved from %0d to %0d after CTRL.enable was cleared", count_after, count_later));
        entries = int'(count_after - count_before);
        if (entries < 0 || entries > 2) begin
          fail($sformatf("%0d log entries in one block", entries));
          entries = 0;
        end
        if (observed.size() - pulses_before != ((entries == 2) ? 1 : 0))
          fail($sformatf("%0d trigger pulses with %0d log entries", observed.size() - pulses_before, entries));
        for (int i = pulses_before; i < observed.size(); i++) begin
          if (pulse_edge(i) >= end_edge)
            fail($sformatf("trig_pulse %0.1f ns after the write that cleared CTRL.enable ended",
                           pulse_edge(i) - end_edge));
          if (!same_time(pulse_edge(i), second_pulse))
            fail($sformatf("trigger at %0.1f ns, predicted %0.1f ns (stimulus)", pulse_edge(i), second_pulse));
        end

        // decisions before the address phase stand, decisions after the write's end do not
        if (address_edge >= first_pulse && entries < 1)
          fail($sformatf("the resync decided %0.1f cycles before the write was lost",
                         (address_edge - first_pulse) / core_period + 1));
        if (end_edge <= first_pulse - core_period && entries > 0)
          fail($sformatf("the resync decided %0.1f cycles after the write ended was logged",
                         (first_pulse - core_period - end_edge) / core_period));
        if (address_edge >= second_pulse && entries < 2)
          fail($sformatf("the trigger decided %0.1f cycles before the write was lost",
                         (address_edge - second_pulse) / core_period + 1));
        if (end_edge <= second_pulse - core_period && entries > 1)
          fail("the trigger decided after the write that cleared CTRL.enable ended was let through");

        // BASE holds START or the moved base, the move only once the resync is decided
        moved_base = (base_value == 32'(model.wrap(start_position + amounts[e]))) ? 1 : 0;
        if (base_value != 32'(start_position) && moved_base == 0)
          fail($sformatf("BASE reads %0d after CTRL.enable was cleared, expected %0d or %0d", base_value,
                         start_position, model.wrap(start_position + amounts[e])));
        if (entries == 0 && moved_base == 1) fail("BASE moved by a resync that was not logged");
        if (entries == 2 && moved_base == 0) fail("BASE not moved after the resync and the search that followed it");
        place.push_back((address_edge - first_pulse) / core_period);
        outcome.push_back(entries);
        moved.push_back(moved_base);

        // the model stops where the outcome says, which is quiet in every case
        entry.kind = EVENT_STOP;
        entry.high = (entries == 0) ? searches[e] - 1 : (entries == 1) ? second_searches[e] - 1 : second_searches[e] + 64;
        entry.low = entry.high;
        entry.value = 0;
        events.push_back(entry);
        if (entries >= 1) intend(OUTCOME_RESYNC, searches[e] - restart, searches[e] + 31 - restart, amounts[e], 1'b1);
        if (entries == 2)
          intend(OUTCOME_SEARCH_TRIGGER, second_searches[e] - restart, second_searches[e] + 31 - restart, 0, 1'b1);
        if (e + 1 < DISABLE_SWEEP)
          enable_for_marker(restart + BLOCK, calibration - 6.0 * core_period +
                            (word_of(restart + BLOCK) - calibration_word) * core_period, spacing);
      end

      order_sweep("disable", place, outcome, 0, 2, order);
      resync_only = 0;
      last_let_through = 1.0e9;
      foreach (order[i]) begin
        if (outcome[order[i]] == 1) resync_only++;
        if (outcome[order[i]] == 2 && place[order[i]] < last_let_through) last_let_through = place[order[i]];
        if (i > 0 && moved[order[i]] < moved[order[i - 1]])
          fail($sformatf("BASE reads the old base after a later disable (%0.1f cycles) than one that read the moved base",
                         place[order[i]]));
      end
      if (resync_only != word_of(second_searches[0] + 31) - word_of(searches[0] + 31))
        fail($sformatf("the resync alone was logged for disables over %0d cycles, the decisions are %0d words apart",
                       resync_only, word_of(second_searches[0] + 31) - word_of(searches[0] + 31)));
      $display("disable, address phase against the resync's decision word in core cycles:%s",
               sweep_summary(place, outcome, order, '{"nothing logged", "resync only", "resync and trigger"}));

      // Start sweep. Read slots come every other cycle and a marker is always in the
      // first word of a slot, so the lanes are first drained to their lowest fill and
      // then delayed by one core cycle before each event, which skips one read attempt
      // and moves the marker's exit by one cycle against hclk. Event 0, enabled early,
      // calibrates. The places are taken against the marker word's deskew exit, found
      // from the event's own trigger.
      for (int lane = 0; lane < 4; lane++) lane_wander(lane, 14.0 * core_period, 100);
      for (int e = 0; e <= START_SWEEP; e++) begin
        longint      first;
        longint      second;
        realtime     exit_edge;
        realtime     predicted_exit;
        realtime     address_edge;
        realtime     end_edge;
        int          pulses_before;
        bit          from_first;
        plan_event_t entry;
        first = first_markers[e];
        second = first + 512;
        pulses_before = observed.size();
        if (e == 0) begin
          predicted_exit = 0.0;
          while (sent_samples() < first - 8 * 64) @(negedge core_clk);
          write_register(CTRL, 32'h1);
          address_edge = 0.0;
          end_edge = 0.0;
        end else begin
          predicted_exit = marker_exit + (word_of(first) - word_of(first_markers[e - 1]) + 1) * core_period;
          for (int lane = 0; lane < 4; lane++) lane_step(lane, core_period);
          write_at(CTRL, 32'h1, predicted_exit + (START_FIRST + 4 * ((e - 1) / 4)) * core_period, address_edge,
                   end_edge);
        end
        while (sent_samples() < second + 96 + 8 * 24) @(negedge core_clk);
        wait_cycles(60);
        from_first = 0;
        exit_edge = 0.0;
        if (observed.size() - pulses_before != 1) begin
          fail($sformatf("%0d triggers after an enable before a marker, expected one", observed.size() - pulses_before));
        end else begin
          longint victim;
          from_first = (pulse_edge(pulses_before) < sample_arrival(second) - 0.001) ? 1 : 0;
          victim = from_first ? first + 64 : second + 96;
          exit_edge = pulse_edge(pulses_before) - (6 + word_of(victim) - word_of(first)) * core_period;
          if (e > 0 && !same_time(exit_edge, predicted_exit))
            fail($sformatf("marker %0d left the deskew stage at %0.1f ns, predicted %0.1f ns (stimulus)", e, exit_edge,
                           predicted_exit));
        end
        marker_exit = exit_edge;
        if (e == 0) begin
          if (!from_first) fail("an enable long before a marker did not start the compare there");
        end else begin
          if (exit_edge - 7.0 * core_period - end_edge >= spacing * core_period && !from_first)
            fail($sformatf("a marker leaving the deskew stage %0.1f cycles or more after the enable was written did not start the compare",
                           (exit_edge - 7.0 * core_period - end_edge) / core_period));
          if (exit_edge - 6.0 * core_period - address_edge <= spacing * core_period && from_first)
            fail($sformatf("a marker leaving the deskew stage at most %0.1f cycles after the enable's address phase started the compare",
                           (exit_edge - 6.0 * core_period - address_edge) / core_period));
          start_place.push_back((address_edge - exit_edge) / core_period);
          start_outcome.push_back(from_first ? 0 : 1);
        end
        entry.kind = EVENT_RESTART;
        entry.low = from_first ? first : second;
        entry.high = entry.low;
        entry.value = 0;
        events.push_back(entry);
        intend(OUTCOME_SEARCH_TRIGGER, from_first ? 64 : 96, from_first ? 64 : 96, 0, 1'b1);
        control_write(CTRL, 32'h0, EVENT_STOP, second + 96);
      end
      close_segment_now();
      finish_checks(24);

      // The last trig_pulse let through by a disable is taken as coming at the edge at
      // which the write lands, which gives the landing against the address phase. A
      // marker counts when it leaves the deskew stage at least the spacing after that
      // edge. Either edge may be one cycle off under another reading of "at once" or
      // "set", so the compare must start at the first marker for every place up to
      // one cycle below the limit and at the next for every place two above it.
      begin
        real landing;
        real predicted_limit;
        real last_counted;
        real first_missed;
        landing = real'(word_of(second_searches[0] + 31) - word_of(searches[0] + 31)) - last_let_through;
        predicted_limit = -landing - real'(spacing);
        last_counted = -1.0e9;
        first_missed = 1.0e9;
        order_sweep("enable before a marker", start_place, start_outcome, 0, 1, start_order);
        foreach (start_place[i]) begin
          if (start_outcome[i] == 0 && start_place[i] > last_counted) last_counted = start_place[i];
          if (start_outcome[i] == 1 && start_place[i] < first_missed) first_missed = start_place[i];
          if (start_outcome[i] == 1 && start_place[i] <= predicted_limit - 0.5)
            fail($sformatf("an enable %0.1f cycles before a marker's exit did not start the compare there (limit %0.1f)",
                           -start_place[i], -predicted_limit));
          if (start_outcome[i] == 0 && start_place[i] >= predicted_limit + 1.5)
            fail($sformatf("an enable %0.1f cycles before a marker's exit started the compare there (limit %0.1f)",
                           -start_place[i], -predicted_limit));
        end
        $display("enable before a marker, address phase against the marker's exit in core cycles:%s",
                 sweep_summary(start_place, start_outcome, start_order, '{"started there", "started at the next"}));
        $display("a CTRL write lands %0.1f cycles after its address phase; a marker %0.1f cycles after the landing started the compare, one %0.1f cycles after did not (specification: from %0d)",
                 landing, -last_counted - landing, -first_missed - landing, spacing);
      end
    endtask

    // enable well before a marker, which must then start the compare
    task automatic enable_for_marker(longint marker, realtime exit_edge, int spacing);
      plan_event_t entry;
      realtime     issued;
      issued = $realtime;
      write_register(CTRL, 32'h1);
      if ($realtime > exit_edge - (spacing + 8) * core_period)
        fail($sformatf("enable for the marker at %0d written %0.1f ns before its exit (stimulus)", marker,
                       exit_edge - $realtime));
      if (issued < exit_edge - 400.0 * core_period)
        fail($sformatf("enable for the marker at %0d written before the previous one (stimulus)", marker));
      entry.kind = EVENT_RESTART;
      entry.low = marker;
      entry.high = marker;
      entry.value = 0;
      events.push_back(entry);
    endtask

    // A lane whose marker never comes. With no marker on any lane STATUS stays 0. With
    // markers on the other three, each window of the deskew stage closes with an
    // alignment error (STATUS bit 5, set again after a clear at the next marker),
    // STATUS shows the compare waiting and not aligned, and nothing triggers or is
    // logged although the stream mismatches. Each lane in turn, then all four markers
    // start the compare.
    task automatic test_lost_marker();
      kerkrade_cmp_stimulus stream;
      int                   skews [4];
      bring_up(256, int'(seed % 256), 40);
      load_golden(256);
      write_register(CTRL, 32'h1);
      wait_cycles(200);
      expect_status(32'h0000_0000, 32'h0000_0F7F);
      skews = '{0, 1, 2, 3};
      for (int lane = 0; lane < 4; lane++) begin
        stream = new_stream();
        stream.marker_period = 128;
        stream.missing_marker_lane = lane;
        stream.follow_to(8 * 300);
        for (longint t = 40; t < 8 * 300; t += 97) stream.corrupt(t, 0);
        launch(stream, skews, 12, 1'b0);
        wait_sent(8 * 40);
        expect_status(32'h0000_0020, 32'h0000_0F7F);
        write_register(COMMAND, 32'h2);
        expect_status(32'h0000_0000, 32'h0000_0F7F);
        wait_sent(8 * (128 + 40));
        expect_status(32'h0000_0020, 32'h0000_0F7F);
        write_register(COMMAND, 32'h2);
      end
      wait_sent(8 * 290);
      check(observed.size() == 0, $sformatf("%0d triggers without alignment", observed.size()));
      expect_register(LOG_COUNT, 32'h0);
      expect_register(RESYNC_COUNT, 32'h0);
      expect_register(TRIG_TIME_LOW, 32'h0);

      stream = short_stream(3000);
      short_intents();
      launch(stream, skews, 40, 1'b1);
      wait_triggers(1);
      wait_sent(2400);
      expect_status(32'h0000_0013, 32'h0000_0F13);
      close_segment_now();
      finish_checks();
    endtask

    // Timestamps past 2^17 samples (32,768 core cycles): triggers at 0xFFFF, 0x18002,
    // 0x1FFFF and 0x21004 and resyncs from 0x10200 and 0x20200, so bit 16 sets, bit 17
    // takes its carry, and the log and TRIG_TIME registers carry both. The bits above
    // are covered by the counter proof.
    task automatic test_timestamp();
      kerkrade_cmp_stimulus stream;
      int                   skews [4];
      longint               victims [$];
      string                seen;
      victims = '{64'h0_FFFF, 64'h1_8002, 64'h1_FFFF, 64'h2_1004};
      bring_up(256, int'(seed % 256), 40);
      load_golden(256);
      write_register(CTRL, 32'h1);
      stream = new_stream();
      stream.follow_to(victims[0] + 1);
      stream.corrupt(victims[0], 0);
      stream.follow_to(64'h1_0200);
      stream.slip(2);
      intend(OUTCOME_RESYNC, 64'h1_0200, 64'h1_0200 + 31, 2);
      stream.follow_to(victims[1] + 1);
      stream.corrupt(victims[1], 3);
      stream.follow_to(victims[2] + 1);
      stream.corrupt(victims[2], 5);
      stream.follow_to(64'h2_0200);
      stream.slip(-slip);
      intend(OUTCOME_RESYNC, 64'h2_0200, 64'h2_0200 + 31, -slip);
      stream.follow_to(victims[3] + 1);
      stream.corrupt(victims[3], 0);
      foreach (victims[i]) intend(OUTCOME_SEARCH_TRIGGER, victims[i], victims[i], 0);
      stream.follow_to(victims[3] + 1600);
      foreach (skews[lane]) skews[lane] = stream.range(0, 3);
      launch(stream, skews, 12, 1'b1);
      foreach (victims[i]) begin
        wait_triggers(i + 1, 40000);
        if (i + 1 < victims.size()) rearm_after(victims[i]);
      end
      wait_sent(victims[3] + 800);
      close_segment_now();
      finish_checks(8);
      seen = "";
      foreach (observed[i]) seen = {seen, $sformatf(" 0x%0h", observed[i].timestamp)};
      $display("trigger timestamps:%s", seen);
    endtask

  endclass

  //--------------------------------------------------------------------------
  // Tests, selected by +test=NAME. One run may name several, separated by commas,
  // because sign-off takes twelve runs at most; they run one after the other, each
  // from a full reset with its own checks.
  //   workload     sustained traffic at the nominal clocks, FIGURE samples_per_cycle,
  //                log ring wrap and an entry overwritten between its two reads
  //   skew8        exit criterion: 8 words of skew, opposite wander, slow synchronizers,
  //                also after lockstep restarts at each lane 3 pointer phase
  //   skew14       alignment error at 14 words of skew (the decisions moved the
  //                threshold from 9 words), recovery, marker error, sticky clear
  //   slips        +-1 and +-SLIP at each base mod 4, moves across the wrap, tie rules
  //   trigger      word-edge mismatches, triggers in a search and in settling,
  //                tolerance limits, the slip window edge, STATUS, restart after
  //                CTRL.enable
  //   settle       a skipped read slot, and a run of three, in the five settling words
  //   ahb          registers, memories, ERROR cases, LENGTH refusal, log reads
  //   reset_core   core_rst_n alone, replay cases and each cycle of a transfer
  //   reset_ahb    hresetn alone, mid-traffic and in each cycle of a transfer,
  //                hreadyout high through the reset, an access in its first cycle after
  //   reset_lane   each rx reset alone, lockstep and alignment restart, the first
  //                lane word taken after each lane reset
  //   reset_all    all resets together from random states
  //   wander       sustained phase wander, then an overflow and its restart
  //   enable       CTRL.enable cleared in each cycle around a resync and a search,
  //                and set in each cycle before a marker
  //   rearm        a rearm and a clear in each cycle around a trigger
  //   lost_marker  a lane whose marker never comes
  //   timestamp    timestamps past 2^17 samples

  kerkrade_cmp_tb_sequencer sequencer;

  function automatic void split_names(string list, ref string names [$]);
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  // what one test leaves behind for the next in the same run
  function automatic void next_test();
    observed.delete();
    monitor_on = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      lane_flush(lane);
      lane_steady(lane);
    end
  endfunction

  initial begin
    real   period_value;
    int    limit_us;
    string tests [$];
    if ($value$plusargs("period_ns=%f", period_value)) core_period = period_value;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    split_names(test_name, tests);
    case (tests[0])
      "skew8": begin
        lane_timing(0, 2.45 * core_period);
        lane_timing(1, 1.2 * core_period);
        lane_timing(2, 1.8 * core_period);
        lane_timing(3, 0.55 * core_period);
      end
      "settle":
        for (int lane = 0; lane < 4; lane++) lane_timing(lane, (0.8 + 0.05 * lane) * core_period);
      default:
        for (int lane = 0; lane < 4; lane++) lane_timing(lane, (0.85 + 0.45 * lane) * core_period);
    endcase
    limit_us = 0;
    foreach (tests[i]) limit_us += (tests[i] == "workload" || tests[i] == "enable" || tests[i] == "timestamp") ? 120 : 60;
    fork
      begin
        #(limit_us * 1000.0 * core_period);
        $display("BENCH FAIL watchdog after %0d us", limit_us);
        $finish;
      end
    join_none
    foreach (tests[i]) begin
      // the lane timing of skew8 and settle is set for the first test of a run only
      if (i > 0 && (tests[i] == "skew8" || tests[i] == "settle"))
        fail($sformatf("test %s must come first in its run", tests[i]));
      if (i > 0) next_test();
      $display("test %s seed %0d", tests[i], seed);
      sequencer = new();
      case (tests[i])
        "workload": sequencer.test_workload();
        "skew8": sequencer.test_skew8();
        "skew14": sequencer.test_skew14();
        "slips": sequencer.test_slips();
        "trigger": sequencer.test_trigger();
        "settle": sequencer.test_settle();
        "ahb": sequencer.test_ahb();
        "reset_core": sequencer.test_reset_core();
        "reset_ahb": sequencer.test_reset_ahb();
        "reset_lane": sequencer.test_reset_lane();
        "reset_all": sequencer.test_reset_all();
        "wander": sequencer.test_wander();
        "enable": sequencer.test_enable();
        "rearm": sequencer.test_rearm();
        "lost_marker": sequencer.test_lost_marker();
        "timestamp": sequencer.test_timestamp();
        default: fail($sformatf("unknown test %s", tests[i]));
      endcase
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", errors);
    $finish;
  end

endmodule
