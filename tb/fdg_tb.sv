`timescale 1ns/1ps

module fdg_tb;
  import fdg_pkg::*;

  localparam int CORE_ENTRIES = 8192;
  localparam int FABRIC_ENTRIES = 16384;
  localparam int WORD_ENTRIES = 32768;
  localparam int MASK_ENTRIES = 4096;
  localparam int WORD_WIDTH = 18;
  localparam int MAX_LINES = 9;
  localparam real FABRIC_PERIOD = 1.25;

  // core script codes
  localparam logic [7:0] CORE_HEADER = 8'h00;
  localparam logic [7:0] CORE_WAIT = 8'h01;
  localparam logic [7:0] CORE_STROBE = 8'h02;
  localparam logic [7:0] CORE_WAIT_READY = 8'h03;
  localparam logic [7:0] CORE_CHECK = 8'h04;
  localparam logic [7:0] CORE_SIGNAL = 8'h05;
  localparam logic [7:0] CORE_WAIT_MARKER = 8'h06;
  localparam logic [7:0] CORE_READY_LOW_ON = 8'h07;
  localparam logic [7:0] CORE_READY_LOW_OFF = 8'h08;
  localparam logic [7:0] CORE_NOTE = 8'h09;
  localparam logic [7:0] CORE_MEASURE_ON = 8'h0A;
  localparam logic [7:0] CORE_MEASURE_OFF = 8'h0B;
  localparam logic [7:0] CORE_OUTPUTS_OFF = 8'h0C;
  localparam logic [7:0] CORE_OUTPUTS_ON = 8'h0D;
  localparam logic [7:0] CORE_RESET = 8'h0E;
  localparam logic [7:0] CORE_CHECK_FILL = 8'h0F;
  localparam logic [7:0] CORE_TILE_RECORD = 8'h10;
  localparam logic [7:0] CORE_TILE_TURN = 8'h11;
  localparam logic [7:0] CORE_END = 8'hFF;

  // host script codes
  localparam logic [7:0] HOST_SEND = 8'h01;
  localparam logic [7:0] HOST_WAIT = 8'h02;
  localparam logic [7:0] HOST_SIGNAL = 8'h03;
  localparam logic [7:0] HOST_WAIT_MARKER = 8'h04;
  localparam logic [7:0] HOST_RESET = 8'h05;
  localparam logic [7:0] HOST_FILL = 8'h06;
  localparam logic [7:0] HOST_FILL_REPLAY = 8'h07;
  localparam logic [7:0] HOST_END = 8'hFF;

  logic                         core_clk;
  logic                         fabric_clk;
  logic                         core_rst_n;
  logic                         fabric_rst_n;
  logic                         pkt_valid;
  logic [63:0]                  pkt_data;
  logic                         pkt_ready;
  logic                         strobe;
  logic                         status_ready;
  logic                         status_underrun;
  logic                         status_error;
  logic [CHANNELS*WORD_BITS-1:0] ch_delay;
  logic [CHANNELS-1:0]          ch_valid;
  logic                         scan_en;
  logic [SCAN_CHAINS-1:0]       scan_in;
  logic [SCAN_CHAINS-1:0]       scan_out;

  fdg_top dut (
    .core_clk        (core_clk),
    .fabric_clk      (fabric_clk),
    .core_rst_n      (core_rst_n),
    .fabric_rst_n    (fabric_rst_n),
    .pkt_valid       (pkt_valid),
    .pkt_data        (pkt_data),
    .pkt_ready       (pkt_ready),
    .strobe          (strobe),
    .status_ready    (status_ready),
    .status_underrun (status_underrun),
    .status_error    (status_error),
    .ch_delay        (ch_delay),
    .ch_valid        (ch_valid),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // lone tile, for commands that the sequencer never issues
  logic                         tile_rst_n;
  logic                         tile_start;
  logic [1:0]                   tile_kind;
  logic                         tile_record_valid;
  logic [63:0]                  tile_record;
  logic [8*WORD_BITS-1:0]       tile_delay;
  logic [7:0]                   tile_valid;

  fdg_tile tile (
    .core_clk            (core_clk),
    .core_rst_n          (tile_rst_n),
    .tile_index          (4'd0),
    .seq_start           (tile_start),
    .seq_kind            (tile_kind),
    .chain_in_valid      (tile_record_valid),
    .chain_in_record     (tile_record),
    .chain_out_valid     (),
    .chain_out_record    (),
    .credit_in_pop       (32'd0),
    .credit_in_underrun  (1'b0),
    .credit_in_running   (1'b0),
    .credit_out_pop      (),
    .credit_out_underrun (),
    .credit_out_running  (),
    .ch_delay            (tile_delay),
    .ch_valid            (tile_valid),
    .scan_en             (1'b0),
    .scan_in             ('0),
    .scan_out            ()
  );

  logic [63:0]                  core_script [CORE_ENTRIES];
  logic [95:0]                  host_script [FABRIC_ENTRIES];
  logic [WORD_WIDTH*MAX_LINES-1:0] expected_words [WORD_ENTRIES];
  logic [159:0]                 expected_masks [MASK_ENTRIES];

  string                        test_name;
  real                          core_period;
  int                           case_lines;
  int                           word_strobes;
  longint                       watchdog_cycles;

  longint                       core_cycle;
  longint                       fabric_cycle;
  int                           failures;
  int                           core_marker;
  int                           host_marker;
  bit                           core_done;
  bit                           host_done;
  bit                           outputs_checked;
  bit                           outputs_settled;
  bit                           ready_low_required;
  bit                           ready_violation;
  bit                           measuring;

  longint                       strobe_edge [2];
  int                           strobe_ordinal [2];
  int                           accepted_strobes;

  longint                       tile_turn_edge [2];
  int                           tile_turn_ordinal [2];
  int                           tile_turns;

  // figures
  localparam int MEASURE_ENTRIES = 1024;
  longint                       measured_edges [MEASURE_ENTRIES];
  int                           strobe_latency_min [MEASURE_ENTRIES];
  int                           strobe_latency_max [MEASURE_ENTRIES];
  int                           channel_words [CHANNELS];
  int                           measured_strobes;
  longint                       total_words;
  real                          measure_start_ns;
  real                          measure_end_ns;

  // buffer fill
  int                           fill_start;
  int                           fill_length;
  int                           fill_last;

  // beats and reset monitors
  longint                       beats_accepted;
  bit                           ready_seen;
  bit                           ready_known;
  int                           fabric_pin_low_cycles;
  int                           core_pin_low_cycles;
  int                           core_pin_low_fabric_cycles;

  // the simulator stops at the first $error, so the verdict line goes out first
  task automatic fail(input string text);
    failures++;
    $display("BENCH FAIL: %s: %s", test_name, text);
    $error("%s", text);
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.8888;
      $display("note: no +period_ns, core_clk at %0.4f ns", core_period);
    end
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge fabric_clk) fabric_cycle <= fabric_cycle + 1;

  // case files
  initial begin
    string prefix;
    failures = 0;
    core_cycle = 0;
    fabric_cycle = 0;
    core_marker = 0;
    host_marker = 0;
    core_done = 1'b0;
    host_done = 1'b0;
    outputs_checked = 1'b1;
    outputs_settled = 1'b0;
    ready_low_required = 1'b0;
    ready_violation = 1'b0;
    measuring = 1'b0;
    accepted_strobes = 0;
    strobe_edge[0] = -1000;
    strobe_edge[1] = -1000;
    strobe_ordinal[0] = 0;
    strobe_ordinal[1] = 0;
    tile_turns = 0;
    tile_turn_edge[0] = -1000;
    tile_turn_edge[1] = -1000;
    tile_turn_ordinal[0] = 0;
    tile_turn_ordinal[1] = 0;
    measured_strobes = 0;
    total_words = 0;
    for (int i = 0; i < MEASURE_ENTRIES; i++) begin
      measured_edges[i] = 0;
      strobe_latency_min[i] = 1 << 30;
      strobe_latency_max[i] = 0;
    end
    for (int i = 0; i < CHANNELS; i++) channel_words[i] = 0;
    beats_accepted = 0;
    fill_start = 0;
    fill_length = 0;
    fill_last = -1;
    ready_seen = 1'b0;
    ready_known = 1'b0;
    fabric_pin_low_cycles = 0;
    core_pin_low_cycles = 0;
    core_pin_low_fabric_cycles = 0;
    measure_start_ns = 0.0;
    measure_end_ns = 0.0;

    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    pkt_valid = 1'b0;
    pkt_data = '0;
    strobe = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tile_rst_n = 1'b0;
    tile_start = 1'b0;
    tile_kind = TURN_SAMPLE;
    tile_record_valid = 1'b0;
    tile_record = '0;

    for (int i = 0; i < CORE_ENTRIES; i++) core_script[i] = {8'hEE, 56'd0};
    for (int i = 0; i < FABRIC_ENTRIES; i++) host_script[i] = {8'hEE, 88'd0};
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    prefix = {"tests/cases/", test_name};
    $readmemh({prefix, "_core.hex"}, core_script);
    $readmemh({prefix, "_fabric.hex"}, host_script);
    $readmemh({prefix, "_words.hex"}, expected_words);
    $readmemh({prefix, "_mask.hex"}, expected_masks);

    if (core_script[0][63:56] != CORE_HEADER) begin
      $display("BENCH FAIL: no case %s", test_name);
      $error("case files for %s not read", test_name);
      $finish(0);
    end
    case_lines = int'(core_script[0][7:0]);
    word_strobes = int'(core_script[0][31:8]);
    watchdog_cycles = longint'(core_script[0][55:32]) * 1024;
    if (case_lines != LINES) begin
      $display("BENCH FAIL: cases made for LINES=%0d, design has LINES=%0d", case_lines, LINES);
      $error("case LINES mismatch");
      $finish(0);
    end
    $display("test %s: LINES=%0d, %0d strobes with words, watchdog %0d cycles",
             test_name, case_lines, word_strobes, watchdog_cycles);

    // power-on reset of the minimum length
    #(32 * FABRIC_PERIOD + 0.2);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    tile_rst_n = 1'b1;
  end

  task automatic pulse_reset(input logic [1:0] which, input int length, input int delay_ps);
    #(delay_ps * 1ps);
    if (which[0]) core_rst_n = 1'b0;
    if (which[1]) fabric_rst_n = 1'b0;
    #(length * FABRIC_PERIOD);
    if (which[0]) core_rst_n = 1'b1;
    if (which[1]) fabric_rst_n = 1'b1;
  endtask

  // strobe side
  int                           core_pc;
  int                           host_pc;

  initial begin : core_side
    int pc;
    logic [63:0] op;
    logic [55:0] arg;
    longint waited;
    pc = 1;
    @(negedge core_clk);
    forever begin
      core_pc = pc;
      op = core_script[pc];
      arg = op[55:0];
      case (op[63:56])
        CORE_WAIT: begin
          pc++;
          repeat (int'(arg[31:0])) @(negedge core_clk);
        end
        CORE_STROBE: begin
          strobe = 1'b1;
          if (arg[0] && measuring && measured_strobes < MEASURE_ENTRIES) begin
            measured_edges[measured_strobes] = core_cycle + 1;
            measured_strobes++;
          end
          if (arg[0]) begin
            strobe_edge[accepted_strobes % 2] = core_cycle + 1;
            strobe_ordinal[accepted_strobes % 2] = accepted_strobes;
            accepted_strobes++;
          end
          pc++;
          @(negedge core_clk);
          strobe = 1'b0;
        end
        CORE_WAIT_READY: begin
          waited = 0;
          while (status_ready !== 1'b1) begin
            @(negedge core_clk);
            waited++;
            if (waited > longint'(arg[31:0])) begin
              fail($sformatf("status_ready not high after %0d cycles (core op %0d)", waited, pc));
              break;
            end
          end
          pc++;
        end
        CORE_CHECK: begin
          logic [2:0] seen;
          seen = {status_error, status_underrun, status_ready};
          if ((seen & arg[6:4]) !== (arg[2:0] & arg[6:4])) begin
            fail($sformatf("core op %0d at cycle %0d: error/underrun/ready %b, expected %b (mask %b)",
                           pc, core_cycle, seen, arg[2:0], arg[6:4]));
          end
          pc++;
        end
        CORE_SIGNAL: begin
          core_marker = int'(arg[31:0]);
          pc++;
        end
        CORE_WAIT_MARKER: begin
          while (host_marker < int'(arg[31:0])) @(negedge core_clk);
          pc++;
        end
        CORE_READY_LOW_ON: begin
          ready_low_required = 1'b1;
          pc++;
        end
        CORE_READY_LOW_OFF: begin
          ready_low_required = 1'b0;
    ready_violation = 1'b0;
          pc++;
        end
        CORE_NOTE: begin
          $display("step %0d at core cycle %0d", int'(arg[31:0]), core_cycle);
          pc++;
        end
        CORE_MEASURE_ON: begin
          measuring = 1'b1;
          measure_start_ns = $realtime;
          pc++;
        end
        CORE_MEASURE_OFF: begin
          measure_end_ns = $realtime;
          pc++;
          repeat (2 * LINES + 10) @(negedge core_clk);
          measuring = 1'b0;
        end
        CORE_OUTPUTS_OFF: begin
          outputs_checked = 1'b0;
          pc++;
        end
        CORE_OUTPUTS_ON: begin
          outputs_checked = 1'b1;
          pc++;
        end
        CORE_RESET: begin
          pc++;
          pulse_reset(arg[23:22], int'(arg[21:12]), int'(arg[11:0]));
          @(posedge core_clk);
          @(negedge core_clk);
        end
        CORE_CHECK_FILL: begin
          logic expected_error;
          if (fill_last < int'(arg[15:0])) begin
            fail("no buffer fill to judge");
          end else begin
            expected_error = host_script[fill_start + fill_last - int'(arg[15:0])][63:62] == 2'd3;
            if (status_error !== expected_error) begin
              fail($sformatf("core op %0d: status_error %b, expected %b from fill beat %0d of %0d",
                             pc, status_error, expected_error, fill_last - int'(arg[15:0]), fill_last));
            end
          end
          pc++;
        end
        CORE_TILE_RECORD: begin
          tile_record_valid = 1'b1;
          tile_record = core_script[pc + 1];
          pc += 2;
          @(negedge core_clk);
          tile_record_valid = 1'b0;
        end
        CORE_TILE_TURN: begin
          tile_start = 1'b1;
          tile_kind = arg[1:0];
          if (arg[1:0] == TURN_SAMPLE) begin
            tile_turn_edge[tile_turns % 2] = core_cycle + 1;
            tile_turn_ordinal[tile_turns % 2] = tile_turns;
            tile_turns++;
          end
          pc++;
          @(negedge core_clk);
          tile_start = 1'b0;
        end
        CORE_END: begin
          core_done = 1'b1;
          break;
        end
        default: begin
          fail($sformatf("bad core script entry %0d: %h", pc, op));
          core_done = 1'b1;
          break;
        end
      endcase
    end
  end

  // packet side
  initial begin : host_side
    int pc;
    logic [95:0] op;
    logic [23:0] arg;
    pc = 0;
    @(negedge fabric_clk);
    forever begin
      host_pc = pc;
      op = host_script[pc];
      arg = op[87:64];
      case (op[95:88])
        HOST_SEND: begin
          pkt_valid = 1'b1;
          pkt_data = op[63:0];
          while (pkt_ready !== 1'b1 || !ready_known) @(negedge fabric_clk);
          @(negedge fabric_clk);
          pkt_valid = 1'b0;
          pc++;
        end
        HOST_WAIT: begin
          pc++;
          repeat (int'(arg)) @(negedge fabric_clk);
        end
        HOST_SIGNAL: begin
          host_marker = int'(arg);
          pc++;
        end
        HOST_WAIT_MARKER: begin
          while (core_marker < int'(arg)) @(negedge fabric_clk);
          pc++;
        end
        HOST_RESET: begin
          pc++;
          pulse_reset(arg[23:22], int'(arg[21:12]), int'(arg[11:0]));
          @(posedge fabric_clk);
          @(negedge fabric_clk);
        end
        HOST_FILL: begin
          int index;
          int low;
          fill_start = pc + 1;
          fill_length = int'(arg);
          fill_last = -1;
          index = 0;
          low = 0;
          while (index < fill_length && low < 200) begin
            pkt_valid = 1'b1;
            pkt_data = host_script[fill_start + index][63:0];
            if (pkt_ready === 1'b1 && ready_known) begin
              fill_last = index;
              index++;
              low = 0;
            end else begin
              low++;
            end
            @(negedge fabric_clk);
          end
          pkt_valid = 1'b0;
          if (index >= fill_length) fail("pkt_ready never fell while filling the buffer");
          $display("buffer fill: %0d beats accepted", fill_last + 1);
          pc = fill_start + fill_length;
        end
        HOST_FILL_REPLAY: begin
          for (int index = 0; index <= fill_last - int'(arg); index++) begin
            pkt_valid = 1'b1;
            pkt_data = host_script[fill_start + index][63:0];
            while (pkt_ready !== 1'b1 || !ready_known) @(negedge fabric_clk);
            @(negedge fabric_clk);
          end
          pkt_valid = 1'b0;
          pc++;
        end
        HOST_END: begin
          host_done = 1'b1;
          break;
        end
        default: begin
          fail($sformatf("bad host script entry %0d: %h", pc, op));
          host_done = 1'b1;
          break;
        end
      endcase
    end
  end

  // beats and pkt_ready during resets
  // pkt_ready means nothing until a reset has acted on the flop that drives it
  always @(negedge fabric_clk) begin
    ready_seen <= pkt_ready && ready_known;
    if (fabric_pin_low_cycles >= 8) ready_known <= 1'b1;
    if (!fabric_rst_n) fabric_pin_low_cycles <= fabric_pin_low_cycles + 1;
    else fabric_pin_low_cycles <= 0;
    if (!core_rst_n) core_pin_low_fabric_cycles <= core_pin_low_fabric_cycles + 1;
    else core_pin_low_fabric_cycles <= 0;
    if (fabric_pin_low_cycles >= 8 && pkt_ready !== 1'b0) begin
      fail($sformatf("pkt_ready %b with fabric_rst_n low for %0d cycles", pkt_ready, fabric_pin_low_cycles));
    end
    if (core_pin_low_fabric_cycles >= 12 && pkt_ready !== 1'b0) begin
      fail($sformatf("pkt_ready %b with core_rst_n low for %0d fabric cycles", pkt_ready,
                     core_pin_low_fabric_cycles));
    end
  end

  always @(posedge fabric_clk) begin
    if (pkt_valid && ready_seen) beats_accepted <= beats_accepted + 1;
  end

  // outputs against the model
  always @(negedge core_clk) begin
    if (core_rst_n && core_cycle > 64) outputs_settled <= 1'b1;
  end

  always @(negedge core_clk) begin
    if (ready_low_required && status_ready !== 1'b0 && !ready_violation) begin
      fail($sformatf("status_ready high at core cycle %0d where it must stay low", core_cycle));
    end
    ready_violation <= ready_low_required && status_ready !== 1'b0;
  end

  always @(negedge core_clk) begin
    longint receive_edge;
    int slot;
    int line;
    int ordinal;
    bit in_window;
    logic [WORD_WIDTH*MAX_LINES-1:0] packed_words;
    logic [WORD_WIDTH-1:0] expected;
    logic [WORD_BITS-1:0] word;
    int word_index;
    receive_edge = core_cycle + 1;
    if (outputs_checked && outputs_settled) begin
      in_window = 1'b0;
      line = 0;
      ordinal = 0;
      for (int i = 0; i < 2; i++) begin
        longint offset;
        offset = receive_edge - strobe_edge[i] - 8;
        if (offset >= 0 && offset < 2 * LINES && offset % 2 == 0) begin
          in_window = 1'b1;
          line = int'(offset / 2);
          ordinal = strobe_ordinal[i];
        end
      end
      word_index = 0;
      if (in_window && ordinal < word_strobes) word_index = int'(expected_masks[ordinal][159:128]);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        word = ch_delay[channel*WORD_BITS +: WORD_BITS];
        expected = '0;
        if (in_window && ordinal < word_strobes && expected_masks[ordinal][channel]) begin
          packed_words = expected_words[word_index];
          expected = packed_words[line*WORD_WIDTH +: WORD_WIDTH];
          word_index++;
        end
        if (in_window && ordinal >= word_strobes) begin
          // words past the model's horizon are not judged
        end else if (ch_valid[channel] !== expected[WORD_WIDTH-1]) begin
          fail($sformatf("cycle %0d channel %0d: ch_valid %b, expected %b (strobe %0d line %0d)",
                         receive_edge, channel, ch_valid[channel], expected[WORD_WIDTH-1],
                         ordinal, line));
        end else if (expected[WORD_WIDTH-1] && word !== expected[WORD_BITS-1:0]) begin
          fail($sformatf("cycle %0d channel %0d strobe %0d line %0d: ch_delay %h, expected %h",
                         receive_edge, channel, ordinal, line, word, expected[WORD_BITS-1:0]));
        end else if (!ch_valid[channel] && word !== '0) begin
          fail($sformatf("cycle %0d channel %0d: ch_delay %h without ch_valid", receive_edge, channel, word));
        end
      end
    end
    if (failures > 20) begin
      $display("BENCH FAIL: %s, too many errors", test_name);
      $finish(0);
    end
  end

  // lone tile outputs against the model
  // the tile input register takes a turn at edge E, three edges after the strobe input
  // register, so line l of the turn is judged at edge E + 5 + 2l.
  always @(negedge core_clk) begin
    longint receive_edge;
    int line;
    int ordinal;
    bit in_window;
    logic [WORD_WIDTH*MAX_LINES-1:0] packed_words;
    logic [WORD_WIDTH-1:0] expected;
    logic [WORD_BITS-1:0] word;
    int word_index;
    receive_edge = core_cycle + 1;
    if (tile_rst_n && outputs_settled) begin
      in_window = 1'b0;
      line = 0;
      ordinal = 0;
      for (int i = 0; i < 2; i++) begin
        longint offset;
        offset = receive_edge - tile_turn_edge[i] - 5;
        if (offset >= 0 && offset < 2 * LINES && offset % 2 == 0) begin
          in_window = 1'b1;
          line = int'(offset / 2);
          ordinal = tile_turn_ordinal[i];
        end
      end
      word_index = 0;
      if (in_window && ordinal < word_strobes) word_index = int'(expected_masks[ordinal][159:128]);
      for (int channel = 0; channel < 8; channel++) begin
        word = tile_delay[channel*WORD_BITS +: WORD_BITS];
        expected = '0;
        if (in_window && ordinal < word_strobes && expected_masks[ordinal][channel]) begin
          packed_words = expected_words[word_index];
          expected = packed_words[line*WORD_WIDTH +: WORD_WIDTH];
          word_index++;
        end
        if (tile_valid[channel] !== expected[WORD_WIDTH-1]) begin
          fail($sformatf("cycle %0d lone tile channel %0d: ch_valid %b, expected %b (turn %0d line %0d)",
                         receive_edge, channel, tile_valid[channel], expected[WORD_WIDTH-1], ordinal, line));
        end else if (expected[WORD_WIDTH-1] && word !== expected[WORD_BITS-1:0]) begin
          fail($sformatf("cycle %0d lone tile channel %0d turn %0d line %0d: ch_delay %h, expected %h",
                         receive_edge, channel, ordinal, line, word, expected[WORD_BITS-1:0]));
        end else if (!tile_valid[channel] && word !== '0) begin
          fail($sformatf("cycle %0d lone tile channel %0d: ch_delay %h without ch_valid", receive_edge,
                         channel, word));
        end
      end
    end
  end

  // throughput and latency figures
  always @(negedge core_clk) begin
    longint receive_edge;
    int k;
    int latency;
    receive_edge = core_cycle + 1;
    if (measuring) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (ch_valid[channel] === 1'b1) begin
          if (channel_words[channel] % LINES == 0) begin
            k = channel_words[channel] / LINES;
            if (k < measured_strobes) begin
              latency = int'(receive_edge - measured_edges[k]);
              if (latency < strobe_latency_min[k]) strobe_latency_min[k] = latency;
              if (latency > strobe_latency_max[k]) strobe_latency_max[k] = latency;
            end
          end
          channel_words[channel]++;
          total_words++;
        end
      end
    end
  end

  // end of run
  initial begin
    wait (core_done && host_done);
    repeat (4 * LINES + 20) @(negedge core_clk);
    if (measured_strobes > 0) begin
      int worst;
      int spread;
      int line_words;
      worst = 0;
      spread = 0;
      for (int k = 0; k < measured_strobes; k++) begin
        if (strobe_latency_max[k] > worst) worst = strobe_latency_max[k];
        if (strobe_latency_max[k] - strobe_latency_min[k] > spread) begin
          spread = strobe_latency_max[k] - strobe_latency_min[k];
        end
      end
      line_words = int'(total_words / (longint'(measured_strobes) * LINES));
      $display("FIGURE line_words_per_strobe %0d", line_words);
      $display("FIGURE strobe_latency_cycles %0d", worst);
      $display("FIGURE strobe_latency_spread_cycles %0d", spread);
      $display("FIGURE workload_start_ns %0d", int'(measure_start_ns));
      $display("FIGURE workload_end_ns %0d", int'(measure_end_ns));
      $display("FIGURE cycles %0d", core_cycle);
      if (total_words != longint'(measured_strobes) * LINES * CHANNELS) begin
        fail($sformatf("%0d words for %0d strobes", total_words, measured_strobes));
      end
      if (worst != 8 || spread != 0) fail($sformatf("strobe latency %0d, spread %0d", worst, spread));
    end
    $display("%s: %0d beats, %0d strobes with words, %0d core cycles", test_name, beats_accepted,
             accepted_strobes, core_cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s, %0d errors", test_name, failures);
    end
    $finish(0);
  end

  initial begin
    #1;
    wait (watchdog_cycles > 0);
    wait (core_cycle > watchdog_cycles);
    $display("BENCH FAIL: %s, watchdog at core cycle %0d (core op %0d, host op %0d, done %b%b)",
             test_name, core_cycle, core_pc, host_pc, core_done, host_done);
    $error("watchdog");
    $finish(0);
  end

endmodule
