// Four-state reset driver for kerkrade_cmp: every input known, every reset
// at its minimum length from an all-X start, then every control output
// sampled for X or Z on each clock edge.
`timescale 1ps / 1ps

module four_state_reset;

  // Minimum reset lengths of the specification, in ps
  localparam time CORE_RESET_LENGTH = 16000;
  localparam time LANE_RESET_LENGTH = 8000;
  localparam time BUS_RESET_LENGTH  = 16000;

  localparam time RESET_START = 5000;
  localparam time CHECK_END   = 600000;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [3:0]  rx_clk = '0;
  logic [3:0]  rx_rst_n = '1;
  logic [63:0] lane_data [4];
  logic [3:0]  lane_marker = '0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [9:0]  scan_in = '0;

  logic        trig_pulse;
  logic [12:0] trig_position;
  logic [47:0] trig_timestamp;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [9:0]  scan_out;

  kerkrade_cmp dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk0        (rx_clk[0]),
    .rx_rst0_n      (rx_rst_n[0]),
    .lane0_data     (lane_data[0]),
    .lane0_marker   (lane_marker[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_rst1_n      (rx_rst_n[1]),
    .lane1_data     (lane_data[1]),
    .lane1_marker   (lane_marker[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_rst2_n      (rx_rst_n[2]),
    .lane2_data     (lane_data[2]),
    .lane2_marker   (lane_marker[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_rst3_n      (rx_rst_n[3]),
    .lane3_data     (lane_data[3]),
    .lane3_marker   (lane_marker[3]),
    .trig_pulse     (trig_pulse),
    .trig_position  (trig_position),
    .trig_timestamp (trig_timestamp),
    .hclk           (hclk),
    .hresetn        (hresetn),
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

  // Clocks: core 1.0 ns, lanes 2.0 ns at unrelated phases, bus 4.0 ns
  always #500 core_clk = ~core_clk;
  initial begin
    #130 forever #1000 rx_clk[0] = ~rx_clk[0];
  end
  initial begin
    #410 forever #1000 rx_clk[1] = ~rx_clk[1];
  end
  initial begin
    #770 forever #1000 rx_clk[2] = ~rx_clk[2];
  end
  initial begin
    #1190 forever #1000 rx_clk[3] = ~rx_clk[3];
  end
  initial begin
    #250 forever #2000 hclk = ~hclk;
  end

  // Lane words: a known count, and a marker every eighth word
  logic [15:0] lane_word_count [4];
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      lane_data[lane] = '0;
      lane_word_count[lane] = '0;
    end
    always @(posedge rx_clk[lane]) begin
      lane_word_count[lane] <= lane_word_count[lane] + 16'd1;
      lane_data[lane] <= {16'(lane), lane_word_count[lane], 16'(lane), lane_word_count[lane]};
      lane_marker[lane] <= lane_word_count[lane][2:0] == 3'd7;
    end
  end

  // Resets: asserted together, each released after its minimum length
  initial begin
    #RESET_START;
    core_rst_n = 1'b0;
    rx_rst_n = '0;
    hresetn = 1'b0;
    fork
      #CORE_RESET_LENGTH core_rst_n = 1'b1;
      #LANE_RESET_LENGTH rx_rst_n = '1;
      #BUS_RESET_LENGTH hresetn = 1'b1;
    join
  end

  // AHB-Lite reads of CTRL, STATUS and LOG_COUNT once out of reset. The
  // bus HREADY follows the slave, forced known so the input stays X-free.
  task automatic ahb_read(input logic [15:0] address);
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    $display("read 0x%04h: 0x%08h resp %b", address, ahb_hrdata, ahb_hresp);
  endtask

  always @(*) ahb_hready = ahb_hreadyout === 1'b1;

  initial begin
    #(RESET_START + BUS_RESET_LENGTH + 40000);
    ahb_read(16'h0000);
    ahb_read(16'h0008);
    ahb_read(16'h0014);
  end

  // Checks from the release of the last reset to the end
  localparam int OUTPUTS = 7;
  string  output_name [OUTPUTS] = '{"trig_pulse", "trig_position", "trig_timestamp",
                                    "ahb_hreadyout", "ahb_hresp", "ahb_hrdata", "scan_out"};
  int     samples [OUTPUTS];
  int     unknown [OUTPUTS];
  time    first_unknown [OUTPUTS];
  logic   checking = 1'b0;

  function automatic logic has_unknown(input int index);
    case (index)
      0: return $isunknown(trig_pulse);
      1: return $isunknown(trig_position);
      2: return $isunknown(trig_timestamp);
      3: return $isunknown(ahb_hreadyout);
      4: return $isunknown(ahb_hresp);
      5: return $isunknown(ahb_hrdata);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  task automatic sample_outputs;
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index]++;
      if (has_unknown(index)) begin
        if (unknown[index] == 0) first_unknown[index] = $time;
        unknown[index]++;
      end
    end
  endtask

  always @(posedge core_clk) if (checking) sample_outputs();
  always @(posedge hclk) if (checking) sample_outputs();
  always @(posedge rx_clk[0]) if (checking) sample_outputs();

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = 0;
    end
    #(RESET_START + (CORE_RESET_LENGTH > BUS_RESET_LENGTH ? CORE_RESET_LENGTH : BUS_RESET_LENGTH));
    checking = 1'b1;
    #(CHECK_END - $time);
    $display("%-16s %8s %8s %14s", "output", "samples", "unknown", "first_unknown");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0)
        $display("%-16s %8d %8d %14s", output_name[index], samples[index], unknown[index], "-");
      else
        $display("%-16s %8d %8d %11.3f ns", output_name[index], samples[index], unknown[index],
                 first_unknown[index] / 1000.0);
    end
    begin
      int total_samples;
      int total_unknown;
      total_samples = 0;
      total_unknown = 0;
      for (int index = 0; index < OUTPUTS; index++) begin
        total_samples += samples[index];
        total_unknown += unknown[index];
      end
      $display("four-state summary: %0d outputs, %0d samples, %0d unknown", OUTPUTS, total_samples,
               total_unknown);
    end
    $finish;
  end

endmodule
