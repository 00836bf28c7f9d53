`timescale 1ns/1ps

module scc_tb;

  localparam int INITIAL_FIRST = 2064;
  localparam int INITIAL_LAST = 2075;
  localparam int INITIAL_CREDITS = 12;
  localparam int CREDIT_LATENCY = 9;
  localparam int CREDIT_DUE = 5;
  localparam int PASS_ROW_CYCLES = 344;
  localparam int PASS_BLOCK_CYCLES = 2;
  localparam int PASS_EMPTY_ROW_CYCLES = 1;
  localparam int FRAME_ROWS = 144;
  localparam int BEATS = 32;
  localparam int CAPACITY = 8192;
  localparam real RESET_NS = 20.0;
  localparam longint RING_PERIOD_PS = 5000;
  localparam longint RING_ORIGIN_PS = 1300;
  localparam longint SCAN_ORIGIN_PS = 3700;

  // a reset is asserted asynchronously but reaches the port registers through the
  // synchronizer and two plain flops, so outputs are judged from the fourth edge on
  localparam int RESET_SLACK = 3;

  localparam logic [7:0] NODE = 8'h53;
  localparam logic [6:0] REG_ENGINES = 7'h00;
  localparam logic [6:0] REG_VERSION = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_SNAPSHOT = 7'h03;
  localparam logic [6:0] REG_VIDEO_COLORS = 7'h08;
  localparam logic [6:0] REG_BLOCKS_0 = 7'h18;
  localparam int STATUS_TRANSFER = 0;
  localparam int STATUS_PENDING = 1;
  localparam int STATUS_VALID = 2;
  localparam int STATUS_ABANDONED = 3;

  // threshold banks, registers 0x08 to 0x10
  localparam logic [7:0] BANK_A [0:8] = '{8'd64, 8'd40, 8'd8, 8'd16, 8'd128, 8'd12, 8'd48, 8'd2, 8'd2};
  localparam logic [7:0] BANK_B [0:8] = '{8'd24, 8'd100, 8'd4, 8'd8, 8'd200, 8'd6, 8'd30, 8'd1, 8'd3};

  typedef logic [7:0] byte_queue_t[$];

  typedef struct {
    logic valid;
    logic [7:0] data;
    longint after_ps;
    int id;
    int index;
  } ring_byte_t;

  typedef struct {
    longint due;
    logic [7:0] data;
    int id;
  } ring_expect_t;

  typedef struct {
    int id;
    logic [7:0] data;
  } ring_reply_t;

  // ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [191:0] in_data = '0;
  logic [31:0] in_pos = '0;
  logic out_tready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  wire in_credit;
  wire out_tvalid;
  wire [63:0] out_tdata;
  wire out_tlast;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [15:0] scan_out;

  scc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_pos         (in_pos),
    .in_credit      (in_credit),
    .out_tvalid     (out_tvalid),
    .out_tdata      (out_tdata),
    .out_tlast      (out_tlast),
    .out_tready     (out_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  `include "scc_pixels.svh"

  // run state
  string test_name = "";
  string case_dir = "tests/cases";
  int errors = 0;
  real watchdog_ns = 1000.0;
  logic [31:0] core_seed = 32'h1;
  logic [31:0] main_seed = 32'h2;
  logic [31:0] ring_seed = 32'h3;

  // clocks
  real period_ns = 0.709;
  longint clk_period_ps = 709;
  longint clk_low_ps = 355;

  initial begin : clock_core
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_period_ps = longint'(period_ns * 1000.0);
    end
    clk_low_ps = clk_period_ps - clk_period_ps / 2;
    forever begin
      #(clk_low_ps / 1000.0);
      clk = 1'b1;
      #((clk_period_ps - clk_low_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin : clock_ring
    #(RING_ORIGIN_PS / 1000.0);
    forever begin
      ring_clk = 1'b1;
      #2.5;
      ring_clk = 1'b0;
      #2.5;
    end
  end

  initial begin : clock_scan
    #(SCAN_ORIGIN_PS / 1000.0);
    forever begin
      scan_clk = 1'b1;
      #5.0;
      scan_clk = 1'b0;
      #5.0;
    end
  end

  // utility functions
  function automatic logic [31:0] next_random(inout logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    if (value == 32'h0) value = 32'h1;
    state = value;
    return value;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d error(s)", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
    if (errors >= 10) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endfunction

  // move a time off every rising and falling edge of clk and ring_clk
  function automatic longint off_edges(longint time_ps);
    longint result;
    longint phase;
    result = time_ps;
    repeat (8) begin
      phase = result % clk_period_ps;
      if (phase <= 4 || (phase >= clk_low_ps - 4 && phase <= clk_low_ps + 4) || phase >= clk_period_ps - 4) begin
        result += 9;
        continue;
      end
      phase = (result + RING_PERIOD_PS - RING_ORIGIN_PS) % (RING_PERIOD_PS / 2);
      if (phase <= 4 || phase >= RING_PERIOD_PS / 2 - 4) begin
        result += 9;
        continue;
      end
      break;
    end
    return result;
  endfunction

  // case data
  logic [119:0] block_list [0:CAPACITY-1];
  logic [67:0] expect_list [0:CAPACITY-1];
  int block_total = 0;
  int expect_total = 0;
  string expect_name = "";
  bit powered = 1'b0;

  // core domain state
  longint clk_edges = 0;
  int release_edges = 0;
  int fall_edges = 0;
  longint release_ps = 0;
  int credits = 0;
  longint outstanding[$];
  int initial_owed = 0;
  bit sender_on = 1'b0;
  bit junk_beats = 1'b0;
  int pause_percent = 0;
  int send_block = 0;
  int send_beat = 0;
  bit window_open = 1'b0;
  bit sender_started = 1'b0;
  longint first_beat_edge = 0;
  longint last_block_edge = 0;
  int window_stalls = 0;
  int waits_after_start = 0;
  bit check_latency = 1'b0;
  int latency_min = 1000;
  int latency_max = 0;
  bit scoreboard_on = 1'b0;
  int record_index = 0;
  longint last_transfer_edge = 0;
  longint last_progress_edge = 0;
  int count_blocks = 0;
  int count_frames = 0;
  int count_unlabeled = 0;
  bit held_valid = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;
  int ready_mode = 0;
  int ready_phase = 0;
  int ready_percent = 100;

  // output pass cost, from the record transfers
  bit pass_measure = 1'b0;
  bit frame_hold = 1'b0;
  longint beats_sent = 0;
  int frames_sent = 0;
  longint frame_end_beats[$];
  bit pass_frame_open = 1'b0;
  longint pass_frame_first = 0;
  int pass_frame_rows = 0;
  int pass_frame_blocks = 0;
  int pass_last_row = -1;
  int pass_row = -1;
  int pass_row_blocks = 0;
  longint pass_row_first = 0;
  int pass_rows_measured = 0;
  int pass_row_worst = 0;
  int pass_row_margin = -1000000;
  int pass_frames_seen = 0;
  int pass_frames_measured = 0;
  int pass_frame_margin = -1000000;
  real pass_span_worst = 0.0;

  // ring domain state
  longint ring_edges = 0;
  int ring_release_edges = 0;
  int ring_fall_edges = 0;
  longint ring_release_ps = 0;
  ring_byte_t ring_tx[$];
  ring_expect_t ring_expect[$];
  ring_reply_t ring_rx[$];
  int ring_next_id = 1;
  int ring_first_edge [int];
  longint ring_first_ps [int];
  logic [7:0] status_in_cycle = 8'h00;

  // core side: reset checks, credits, sender, scoreboard, ready
  always @(posedge clk) begin : core_side
    logic credit_now;
    logic ready_now;
    logic want;
    logic [191:0] noise;
    logic [119:0] desc;
    int latency;
    bit beat_due;

    clk_edges = clk_edges + 1;
    credit_now = in_credit;
    ready_now = out_tready;
    for (int lane = 0; lane < 6; lane++) begin
      noise[32*lane +: 32] = next_random(core_seed);
    end

    if (rst_n !== 1'b1) begin
      release_edges = 0;
      fall_edges = fall_edges + 1;
      if (powered && fall_edges > RESET_SLACK) begin
        if (credit_now !== 1'b0) fail($sformatf("in_credit is %b at edge %0d of the core reset", credit_now, fall_edges));
        if (out_tvalid !== 1'b0) fail($sformatf("out_tvalid is %b at edge %0d of the core reset", out_tvalid, fall_edges));
      end
      credits = 0;
      initial_owed = 0;
      outstanding.delete();
      sender_on = 1'b0;
      window_open = 1'b0;
      held_valid = 1'b0;
      pass_frame_open = 1'b0;
      pass_row = -1;
      frame_end_beats.delete();
      frames_sent = 0;
      count_blocks = 0;
      count_frames = 0;
      count_unlabeled = 0;
      in_valid <= junk_beats ? noise[0] : 1'b0;
      in_data <= noise;
      in_pos <= noise[191:160];
    end else begin
      release_edges = release_edges + 1;
      fall_edges = 0;

      // initial credits and the credit ledger
      if (credit_now !== 1'b0 && credit_now !== 1'b1) begin
        fail($sformatf("in_credit is %b at edge %0d after the core reset", credit_now, release_edges));
      end else if (release_edges < INITIAL_FIRST) begin
        if (credit_now) fail($sformatf("in_credit high at edge %0d after the core reset, initial credits are due at edges %0d to %0d", release_edges, INITIAL_FIRST, INITIAL_LAST));
      end else begin
        // a beat credit is due 5 edges after its capture and goes ahead of the initial credits,
        // which take every cycle that no beat credit needs
        if (release_edges == INITIAL_FIRST) initial_owed = INITIAL_CREDITS;
        beat_due = outstanding.size() != 0 && clk_edges - outstanding[0] >= CREDIT_DUE;
        if (credit_now) begin
          if (beat_due || (initial_owed == 0 && outstanding.size() != 0)) begin
            latency = int'(clk_edges - outstanding.pop_front());
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            if (check_latency && latency != CREDIT_DUE) begin
              fail($sformatf("credit seen %0d edges after its beat was captured, exactly %0d expected with the slot free (at most %0d allowed)", latency, CREDIT_DUE, CREDIT_LATENCY));
            end
          end else if (initial_owed > 0) begin
            initial_owed--;
          end else begin
            fail($sformatf("credit at edge %0d after the core reset with nothing owed", release_edges));
          end
          credits++;
        end else if (initial_owed > 0 && !beat_due) begin
          // with a beat credit held back by a late slot the block may already have spent an initial
          // credit in its place, so the count of initial credits owed is judged only without one
          fail($sformatf("in_credit low at edge %0d after the core reset with %0d initial credits owed", release_edges, initial_owed));
        end
      end

      // sender
      want = sender_on && send_block < block_total && !(frame_hold && frames_sent != count_frames);
      if (junk_beats && release_edges < INITIAL_FIRST - 1) begin
        in_valid <= noise[0];
        in_data <= noise;
        in_pos <= noise[191:160];
      end else if (want && pause_percent > 0 && int'(next_random(core_seed) % 100) < pause_percent) begin
        in_valid <= 1'b0;
        in_data <= noise;
        in_pos <= noise[191:160];
      end else if (want && credits > 0) begin
        desc = block_list[send_block];
        in_valid <= 1'b1;
        in_data <= scc_beat(desc, send_beat);
        in_pos <= desc[119:88];
        credits--;
        outstanding.push_back(clk_edges + 1);
        beats_sent++;
        if (send_beat == BEATS - 1 && desc[116]) begin
          frames_sent++;
          if (pass_measure) frame_end_beats.push_back(beats_sent);
        end
        last_progress_edge = clk_edges;
        if (send_beat == 0 && send_block == 0) begin
          first_beat_edge = clk_edges + 1;
          window_open = 1'b1;
          sender_started = 1'b1;
        end
        if (send_beat == 0 && send_block == block_total - 1) begin
          last_block_edge = clk_edges + 1;
          window_open = 1'b0;
        end
        send_beat++;
        if (send_beat == BEATS) begin
          send_beat = 0;
          send_block++;
        end
      end else begin
        if (want) begin
          if (window_open) window_stalls++;
          if (sender_started) waits_after_start++;
        end
        in_valid <= 1'b0;
        in_data <= noise;
        in_pos <= noise[191:160];
      end

      // output stream
      if (out_tvalid !== 1'b0 && out_tvalid !== 1'b1) begin
        fail($sformatf("out_tvalid is %b at edge %0d after the core reset", out_tvalid, release_edges));
      end else if (release_edges <= INITIAL_LAST && out_tvalid) begin
        fail($sformatf("out_tvalid high at edge %0d after the core reset, before the initial credits", release_edges));
      end
      if (held_valid) begin
        if (out_tvalid !== 1'b1 || out_tdata !== held_data || out_tlast !== held_last) begin
          fail($sformatf("record %h last %b withdrawn or changed before its transfer (now valid %b, %h, last %b)", held_data, held_last, out_tvalid, out_tdata, out_tlast));
        end
      end
      held_valid = 1'b0;
      if (out_tvalid === 1'b1 && ready_now === 1'b1) begin
        count_blocks++;
        if (out_tlast === 1'b1) count_frames++;
        if (out_tdata[43] === 1'b1) count_unlabeled++;
        last_transfer_edge = clk_edges;
        last_progress_edge = clk_edges;
        if (pass_measure) measure_pass();
        if (scoreboard_on) check_record();
      end else if (out_tvalid === 1'b1) begin
        held_valid = 1'b1;
        held_data = out_tdata;
        held_last = out_tlast;
      end
    end

    // out_tready
    case (ready_mode)
      1: begin
        if (ready_phase == 0) begin
          ready_phase = 1 + int'(next_random(core_seed) % 300);
          case (next_random(core_seed) % 6)
            0: ready_percent = 0;
            1: ready_percent = 25;
            2: ready_percent = 60;
            3: ready_percent = 90;
            4: begin
              ready_percent = 0;
              ready_phase = 800 + int'(next_random(core_seed) % 1500);
            end
            default: ready_percent = 100;
          endcase
        end
        ready_phase--;
        out_tready <= int'(next_random(core_seed) % 100) < ready_percent;
      end
      2: out_tready <= 1'b0;
      default: out_tready <= 1'b1;
    endcase
  end

  function automatic string describe(logic [64:0] word);
    return $sformatf("col %0d row %0d frame %0d desktop %0d own %0d region %0d label %0d unlabeled %0d last %0d",
                     word[7:0], word[15:8], word[23:16], word[27:24], word[29:28], word[31:30], word[42:32], word[43], word[64]);
  endfunction

  // with out_tready held high every record spends the same cycles between the pass and the port,
  // so the spacing of transfers is the spacing at which the pass sends them
  function automatic void measure_pass();
    int column;
    int row;
    int cost;
    int bound;
    longint span;
    longint frame_end;
    column = int'(out_tdata[7:0]);
    row = int'(out_tdata[15:8]);
    if (!pass_frame_open) begin
      pass_frame_open = 1'b1;
      pass_frame_first = clk_edges;
      pass_frame_rows = 0;
      pass_frame_blocks = 0;
      pass_last_row = -1;
      pass_row = -1;
    end
    pass_frame_blocks++;
    if (row != pass_last_row) begin
      pass_frame_rows++;
      pass_last_row = row;
    end

    // a row held at both ends
    if (column == 0) begin
      pass_row = row;
      pass_row_first = clk_edges;
      pass_row_blocks = 1;
    end else if (row == pass_row) begin
      pass_row_blocks++;
    end
    if (column == 255 && row == pass_row) begin
      cost = int'(clk_edges - pass_row_first);
      bound = PASS_ROW_CYCLES + PASS_BLOCK_CYCLES * pass_row_blocks;
      pass_rows_measured++;
      $display("output pass: row %0d of frame %0d, %0d blocks, %0d cycles, bound %0d", row, out_tdata[23:16], pass_row_blocks, cost, bound);
      if (cost > pass_row_worst) pass_row_worst = cost;
      if (cost - bound > pass_row_margin) pass_row_margin = cost - bound;
      if (cost > bound) begin
        fail($sformatf("output pass took %0d cycles from column 0 to column 255 of row %0d, at most %0d stated for its %0d blocks", cost, row, bound, pass_row_blocks));
      end
    end

    // whole frame, first record to last, when no later beat was sent before its last record
    if (out_tlast === 1'b1) begin
      pass_frame_open = 1'b0;
      pass_frames_seen++;
      frame_end = frame_end_beats.size() != 0 ? frame_end_beats.pop_front() : -1;
      if (frame_end == beats_sent) begin
        span = clk_edges - pass_frame_first;
        bound = PASS_ROW_CYCLES * pass_frame_rows + PASS_BLOCK_CYCLES * pass_frame_blocks + PASS_EMPTY_ROW_CYCLES * (FRAME_ROWS - pass_frame_rows);
        pass_frames_measured++;
        $display("output pass: frame %0d, %0d blocks in %0d rows, %0d cycles, bound %0d", out_tdata[23:16], pass_frame_blocks, pass_frame_rows, span, bound);
        if (int'(span) - bound > pass_frame_margin) pass_frame_margin = int'(span) - bound;
        if (real'(span) / real'(pass_frame_rows) > pass_span_worst) pass_span_worst = real'(span) / real'(pass_frame_rows);
        if (span > longint'(bound)) begin
          fail($sformatf("output pass took %0d cycles from the first record to the last of frame %0d, at most %0d stated for %0d blocks in %0d rows", span, out_tdata[23:16], bound, pass_frame_blocks, pass_frame_rows));
        end
      end
    end
  endfunction

  function automatic void check_record();
    logic [64:0] seen;
    logic [64:0] wanted;
    seen = {out_tlast, out_tdata};
    if (record_index >= expect_total) begin
      fail($sformatf("extra record %0d of %s: %h (%s)", record_index, expect_name, seen, describe(seen)));
    end else begin
      wanted = expect_list[record_index][64:0];
      if (seen !== wanted) begin
        fail($sformatf("record %0d of %s: got %h, expected %h", record_index, expect_name, seen, wanted));
        $display("  got      %s", describe(seen));
        $display("  expected %s", describe(wanted));
      end
    end
    record_index++;
  endfunction

  // ring side: node output checks and byte driver
  always @(posedge ring_clk) begin : ring_side
    ring_byte_t entry;
    ring_expect_t due;
    longint edge_ps;

    ring_edges = ring_edges + 1;
    edge_ps = now_ps();

    if (ring_rst_n !== 1'b1) begin
      ring_release_edges = 0;
      ring_fall_edges = ring_fall_edges + 1;
      ring_expect.delete();
      if (powered && ring_fall_edges > RESET_SLACK && ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid is %b at edge %0d of the ring reset", ring_out_valid, ring_fall_edges));
      end
    end else begin
      ring_release_edges = ring_release_edges + 1;
      ring_fall_edges = 0;
      if (ring_expect.size() > 0 && ring_expect[0].due == ring_edges) begin
        due = ring_expect.pop_front();
        if (ring_out_valid !== 1'b1) begin
          fail($sformatf("ring byte %h not forwarded three edges after it was sampled (ring_out_valid %b)", due.data, ring_out_valid));
        end
        ring_rx.push_back('{id: due.id, data: ring_out_data});
      end else if (ring_out_valid !== 1'b0) begin
        fail($sformatf("unexpected ring output: valid %b, byte %h, at ring edge %0d after the ring reset", ring_out_valid, ring_out_data, ring_release_edges));
      end
    end

    if (ring_tx.size() > 0 && ring_tx[0].after_ps < edge_ps + RING_PERIOD_PS) begin
      entry = ring_tx.pop_front();
      ring_in_valid <= entry.valid;
      ring_in_data <= entry.valid ? entry.data : 8'(next_random(ring_seed));
      if (entry.valid && entry.index == 0) begin
        ring_first_edge[entry.id] = ring_rst_n === 1'b1 ? ring_release_edges + 1 : 0;
        ring_first_ps[entry.id] = edge_ps + RING_PERIOD_PS;
      end
      if (entry.valid && ring_rst_n === 1'b1 && ring_release_edges + 1 >= 5) begin
        ring_expect.push_back('{due: ring_edges + 4, data: entry.data, id: entry.id});
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'(next_random(ring_seed));
    end
  end

  // watchdog
  initial begin : watchdog
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

  // reset placements, from the start of the threshold write
  localparam longint SWEEP_FIRST_PS = 15000;
  localparam longint SWEEP_LAST_PS = 90000;

  class steps;

    // case files
    static task automatic load_case(input string blocks_name, input string records_name);
      string path;
      for (int i = 0; i < CAPACITY; i++) begin
        block_list[i] = '0;
        expect_list[i] = '0;
      end
      path = {case_dir, "/", blocks_name, ".blocks.hex"};
      $readmemh(path, block_list);
      block_total = -1;
      for (int i = 0; i < CAPACITY; i++) begin
        if (block_list[i] === {120{1'b1}}) begin
          block_total = i;
          break;
        end
      end
      path = {case_dir, "/", records_name, ".expect.hex"};
      $readmemh(path, expect_list);
      expect_total = -1;
      for (int i = 0; i < CAPACITY; i++) begin
        if (expect_list[i] === {68{1'b1}}) begin
          expect_total = i;
          break;
        end
      end
      if (block_total <= 0 || expect_total <= 0) begin
        fail($sformatf("case %s / %s missing, empty or without its end word in %s", blocks_name, records_name, case_dir));
        finish_run();
        return;
      end
      if (block_total != expect_total) begin
        fail($sformatf("case %s has %0d blocks but %s has %0d records", blocks_name, block_total, records_name, expect_total));
      end
      expect_name = records_name;
      send_block = 0;
      send_beat = 0;
      record_index = 0;
      window_stalls = 0;
      waits_after_start = 0;
      sender_started = 1'b0;
      window_open = 1'b0;
    endtask

    // waits
    static task automatic clk_wait(input int cycles);
      repeat (cycles) @(negedge clk);
    endtask

    static task automatic wait_initial_credits();
      while (!(rst_n === 1'b1 && release_edges > INITIAL_LAST)) @(negedge clk);
    endtask

    static task automatic wait_ring_ready();
      while (!(ring_rst_n === 1'b1 && ring_release_edges >= 5)) @(negedge ring_clk);
    endtask

    // resets
    static task automatic hold_core_reset(input real low_ns);
      longint release_at;
      settle_off_edges();
      rst_n = 1'b0;
      release_at = off_edges(now_ps() + longint'(low_ns * 1000.0));
      #((release_at - now_ps()) / 1000.0);
      rst_n = 1'b1;
      release_ps = now_ps();
    endtask

    static task automatic hold_ring_reset(input real low_ns);
      longint release_at;
      settle_off_edges();
      ring_rst_n = 1'b0;
      release_at = off_edges(now_ps() + longint'(low_ns * 1000.0));
      #((release_at - now_ps()) / 1000.0);
      ring_rst_n = 1'b1;
      ring_release_ps = now_ps();
    endtask

    static task automatic hold_both_resets(input real low_ns);
      longint release_at;
      settle_off_edges();
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      release_at = off_edges(now_ps() + longint'(low_ns * 1000.0));
      #((release_at - now_ps()) / 1000.0);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      release_ps = now_ps();
      ring_release_ps = release_ps;
    endtask

    // a reset edge must not share a time step with a clock edge
    static task automatic settle_off_edges();
      longint target;
      target = off_edges(now_ps());
      if (target != now_ps()) #((target - now_ps()) / 1000.0);
    endtask

    static task automatic power_up(input bit wait_credits);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #30.1;
      ring_rst_n = 1'b1;
      ring_release_ps = now_ps();
      #0.87;
      rst_n = 1'b1;
      release_ps = now_ps();
      powered = 1'b1;
      if (wait_credits) wait_initial_credits();
      wait_ring_ready();
    endtask

    // traffic
    static task automatic start_sender(input int pause);
      pause_percent = pause;
      @(negedge clk);
      sender_on = 1'b1;
    endtask

    static task automatic finish_case(input int tail_cycles);
      longint quiet;
      scoreboard_on = 1'b1;
      last_progress_edge = clk_edges;
      while (record_index < expect_total) begin
        @(negedge clk);
        quiet = clk_edges - last_progress_edge;
        if (quiet > 40000) begin
          fail($sformatf("no beat sent and no record for %0d cycles, %0d of %0d records of %s seen, %0d of %0d blocks sent", quiet, record_index, expect_total, expect_name, send_block, block_total));
          finish_run();
        end
      end
      ready_mode = 0;
      clk_wait(tail_cycles);
      if (record_index != expect_total) fail($sformatf("%0d records of %s seen, %0d expected", record_index, expect_name, expect_total));
      if (outstanding.size() != 0 || credits != INITIAL_CREDITS) begin
        fail($sformatf("after %s the sender holds %0d credits with %0d beats unanswered, %0d credits expected", expect_name, credits, outstanding.size(), INITIAL_CREDITS));
      end
      sender_on = 1'b0;
    endtask

    static task automatic run_case(input string blocks_name, input string records_name, input int pause);
      load_case(blocks_name, records_name);
      scoreboard_on = 1'b1;
      start_sender(pause);
      finish_case(300);
    endtask

    // ring transactions
    static function automatic byte_queue_t four_bytes(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2, input logic [7:0] b3);
      byte_queue_t bytes;
      bytes.push_back(b0);
      bytes.push_back(b1);
      bytes.push_back(b2);
      bytes.push_back(b3);
      return bytes;
    endfunction

    static function automatic bit ring_busy(input int id);
      foreach (ring_tx[i]) if (ring_tx[i].id == id) return 1'b1;
      foreach (ring_expect[i]) if (ring_expect[i].id == id) return 1'b1;
      return 1'b0;
    endfunction

    // the first byte is sampled at the first ring_clk edge after after_ps
    static task automatic ring_packet(input byte_queue_t bytes, input longint after_ps, output byte_queue_t reply, output int id);
      ring_byte_t entry;
      ring_reply_t kept[$];
      id = ring_next_id;
      ring_next_id++;
      @(negedge ring_clk);
      foreach (bytes[i]) begin
        entry.valid = 1'b1;
        entry.data = bytes[i];
        entry.after_ps = (i == 0) ? after_ps : 0;
        entry.id = id;
        entry.index = i;
        ring_tx.push_back(entry);
      end
      entry.valid = 1'b0;
      entry.data = 8'h00;
      entry.after_ps = 0;
      entry.index = bytes.size();
      ring_tx.push_back(entry);
      while (ring_busy(id)) @(negedge ring_clk);
      reply.delete();
      foreach (ring_rx[i]) begin
        if (ring_rx[i].id == id) reply.push_back(ring_rx[i].data);
        else kept.push_back(ring_rx[i]);
      end
      ring_rx = kept;
    endtask

    static function automatic logic [7:0] next_status_in();
      status_in_cycle = status_in_cycle + 8'h01;
      case (status_in_cycle[1:0])
        2'd1: return 8'h80;
        2'd2: return 8'h44;
        default: return 8'h00;
      endcase
    endfunction

    static task automatic check_reply(input byte_queue_t sent, input byte_queue_t reply, input int code, input string what);
      logic [7:0] status;
      if (reply.size() != sent.size()) begin
        fail($sformatf("%s: %0d bytes came back for %0d sent", what, reply.size(), sent.size()));
        return;
      end
      for (int i = 0; i < sent.size(); i++) begin
        if (i == 2 && sent[1][7] && code != 0) continue;
        if (i == 3 && code != 0) continue;
        if (reply[i] !== sent[i]) fail($sformatf("%s: byte %0d came back as %h, sent %h", what, i, reply[i], sent[i]));
      end
      if (code != 0) begin
        status = sent[3] | ((code == 1) ? 8'h01 : 8'h02);
        if (reply[3] !== status) fail($sformatf("%s: status %h, expected %h", what, reply[3], status));
      end
    endtask

    static task automatic ring_read(input logic [6:0] address, output logic [7:0] value);
      byte_queue_t sent;
      byte_queue_t reply;
      int id;
      sent.push_back(NODE);
      sent.push_back({1'b1, address});
      sent.push_back(8'(next_random(main_seed)));
      sent.push_back(next_status_in());
      ring_packet(sent, 0, reply, id);
      check_reply(sent, reply, 1, $sformatf("read of 0x%02h", address));
      value = (reply.size() > 2) ? reply[2] : 8'hxx;
    endtask

    static task automatic ring_expect_read(input logic [6:0] address, input logic [7:0] wanted);
      logic [7:0] value;
      ring_read(address, value);
      if (value !== wanted) fail($sformatf("register 0x%02h reads %h, expected %h", address, value, wanted));
    endtask

    static task automatic ring_write(input logic [6:0] address, input logic [7:0] value, input int code);
      byte_queue_t sent;
      byte_queue_t reply;
      int id;
      sent.push_back(NODE);
      sent.push_back({1'b0, address});
      sent.push_back(value);
      sent.push_back(next_status_in());
      ring_packet(sent, 0, reply, id);
      check_reply(sent, reply, code, $sformatf("write of %h to 0x%02h", value, address));
    endtask

    // a write packet whose reply is not judged, for resets placed inside it
    static task automatic ring_write_raw(input logic [6:0] address, input logic [7:0] value);
      byte_queue_t sent;
      byte_queue_t reply;
      int id;
      sent.push_back(NODE);
      sent.push_back({1'b0, address});
      sent.push_back(value);
      sent.push_back(8'h00);
      ring_packet(sent, 0, reply, id);
    endtask

    static task automatic ring_passthrough(input logic [7:0] address, input int length);
      byte_queue_t sent;
      byte_queue_t reply;
      int id;
      sent.push_back(address);
      for (int i = 1; i < length; i++) sent.push_back(8'(next_random(main_seed)));
      ring_packet(sent, 0, reply, id);
      check_reply(sent, reply, 0, $sformatf("packet for node 0x%02h", address));
    endtask

    static task automatic read_status(output logic [7:0] status);
      ring_read(REG_STATUS, status);
    endtask

    // poll STATUS until the masked bits clear
    static task automatic wait_status_clear(input logic [7:0] mask, input string what, output logic [7:0] status);
      int polls;
      polls = 0;
      read_status(status);
      while ((status & mask) != 0) begin
        polls++;
        if (polls > 60) begin
          fail($sformatf("STATUS still %h after %0d polls, waiting for %s", status, polls, what));
          finish_run();
        end
        read_status(status);
      end
    endtask

    static task automatic write_bank(input logic [7:0] bank [0:8]);
      for (int i = 0; i < 9; i++) ring_write(REG_VIDEO_COLORS + i[6:0], bank[i], 1);
    endtask

    static task automatic check_bank(input logic [7:0] bank [0:8]);
      for (int i = 0; i < 9; i++) ring_expect_read(REG_VIDEO_COLORS + i[6:0], bank[i]);
    endtask

    static task automatic settle_bank();
      logic [7:0] status;
      wait_status_clear(8'h01, "the threshold transfer", status);
    endtask

    static task automatic check_counters(input int blocks, input int frames, input int unlabeled);
      ring_expect_read(REG_BLOCKS_0, blocks[7:0]);
      ring_expect_read(REG_BLOCKS_0 + 7'd1, blocks[15:8]);
      ring_expect_read(REG_BLOCKS_0 + 7'd2, blocks[23:16]);
      ring_expect_read(REG_BLOCKS_0 + 7'd3, frames[7:0]);
      ring_expect_read(REG_BLOCKS_0 + 7'd4, frames[15:8]);
      ring_expect_read(REG_BLOCKS_0 + 7'd5, unlabeled[7:0]);
      ring_expect_read(REG_BLOCKS_0 + 7'd6, unlabeled[15:8]);
    endtask

    // request a snapshot with the output idle and compare it with the records seen
    static task automatic snapshot();
      logic [7:0] status;
      ring_write(REG_SNAPSHOT, 8'h01, 1);
      wait_status_clear(8'h02, "the snapshot", status);
      if (status[STATUS_VALID] !== 1'b1 || status[STATUS_ABANDONED] !== 1'b0) begin
        fail($sformatf("STATUS %h after a snapshot, expected valid and not abandoned", status));
      end
      check_counters(count_blocks, count_frames, count_unlabeled);
    endtask

    // runs
    static task automatic test_workload();
      logic [7:0] engines;
      longint span;
      int blocks;
      watchdog_ns = 30000.0;
      power_up(1'b0);
      load_case("workload", "workload");
      check_latency = 1'b1;
      scoreboard_on = 1'b1;
      start_sender(0);
      finish_case(300);
      check_latency = 1'b0;
      ring_read(REG_ENGINES, engines);

      blocks = block_total;
      span = last_block_edge - first_beat_edge;
      $display("credit latency %0d to %0d edges", latency_min, latency_max);
      $display("FIGURE cycles_per_block %0.2f", real'(span) / real'(blocks - 1));
      $display("FIGURE credit_stall_cycles %0d", window_stalls);
      $display("FIGURE engines %0d", engines);
      if (engines == 0 || longint'(engines) * span > 256 * longint'(blocks - 1)) begin
        fail($sformatf("%0d cycles a block at %0d engines is more than 256 engine cycles a block", span / (blocks - 1), engines));
      end
      if (window_stalls != 0) fail($sformatf("the sender waited %0d cycles for a credit", window_stalls));
    endtask

    static task automatic test_backpressure();
      watchdog_ns = 60000.0;
      power_up(1'b1);
      load_case("workload", "workload");
      scoreboard_on = 1'b1;
      ready_mode = 1;
      start_sender(20);

      // one long stall in mid-case, whatever the seed, so the engines fill and credits are withheld
      while (count_blocks < 40) @(negedge clk);
      ready_mode = 2;
      clk_wait(1500);
      ready_mode = 1;

      finish_case(300);
      $display("credit latency %0d to %0d edges", latency_min, latency_max);
      if (latency_max <= CREDIT_LATENCY) fail("back-pressure never reached the credits");
    endtask

    // sender starts with the first credit and must never wait afterwards
    static task automatic sustained_case(input string name);
      load_case(name, name);
      scoreboard_on = 1'b1;
      check_latency = 1'b1;
      start_sender(0);
      finish_case(300);
      check_latency = 1'b0;
      $display("credit latency %0d to %0d edges", latency_min, latency_max);
      if (waits_after_start != 0) fail($sformatf("case %s: the sender waited %0d cycles for a credit", name, waits_after_start));
    endtask

    static task automatic test_sustained(input string name, input real limit_ns);
      watchdog_ns = limit_ns;
      power_up(1'b0);
      sustained_case(name);
    endtask

    // after a core reset block n goes to engine n again, so every engine sees one of the blue-bit blocks
    static task automatic test_regions();
      watchdog_ns = 300000.0;
      power_up(1'b0);
      sustained_case("regions");
      hold_core_reset(RESET_NS);
      sustained_case("paths");
    endtask

    // sparse frames, then rows held at both ends and frames sent one at a time, with out_tready high
    static task automatic test_sparse();
      int frames;
      int measured;
      watchdog_ns = 240000.0;
      power_up(1'b0);
      pass_measure = 1'b1;
      run_case("sparse", "sparse", 0);
      measured = pass_frames_measured;
      frame_hold = 1'b1;
      run_case("pass_rows", "pass_rows", 0);
      frame_hold = 1'b0;
      pass_measure = 1'b0;

      frames = 0;
      for (int i = 0; i < expect_total; i++) begin
        if (expect_list[i][64]) frames++;
      end
      $display("output pass: %0d rows measured, %0d of %0d frames measured with the link idle", pass_rows_measured, pass_frames_measured, pass_frames_seen);
      $display("FIGURE pass_row_cycles %0d", pass_row_worst);
      $display("FIGURE pass_row_margin %0d", pass_row_margin);
      $display("FIGURE pass_frame_margin %0d", pass_frame_margin);
      $display("FIGURE pass_cycles_per_row %0.1f", pass_span_worst);
      if (pass_rows_measured == 0) fail("no touched row of the output pass was measured");
      if (pass_frames_measured - measured != frames) begin
        fail($sformatf("%0d of the %0d frames of pass_rows were measured with the link idle", pass_frames_measured - measured, frames));
      end
    endtask

    static task automatic test_plain(input string name, input real limit_ns);
      watchdog_ns = limit_ns;
      power_up(1'b0);
      run_case(name, name, 0);
    endtask

    static task automatic test_checkerboard();
      int lasts;
      watchdog_ns = 130000.0;
      power_up(1'b0);
      run_case("checkerboard", "checkerboard", 0);
      lasts = 0;
      for (int i = 0; i < expect_total; i++) begin
        if (expect_list[i][64]) lasts++;
      end
      if (count_blocks != block_total) fail($sformatf("%0d records for %0d blocks", count_blocks, block_total));
      if (count_frames != 1 || lasts != 1) fail($sformatf("%0d records with out_tlast, expected exactly one", count_frames));
    endtask

    // core reset in mid-frame, then one block from the first credit on
    static task automatic reset_into_one_block(input bit back_pressure);
      int start;
      load_case("workload", "workload");
      scoreboard_on = 1'b0;
      ready_mode = 0;
      start_sender(0);
      start = count_blocks;
      while (count_blocks < start + 40 || send_beat < 7) @(negedge clk);
      if (back_pressure) begin
        ready_mode = 2;
        while (!(out_tvalid === 1'b1 && outstanding.size() >= INITIAL_CREDITS)) @(negedge clk);
        clk_wait(200);
        if (outstanding.size() < INITIAL_CREDITS) fail("credits not withheld under back-pressure");
      end
      clk_wait(3);
      junk_beats = !back_pressure;
      #(0.123);
      hold_core_reset(RESET_NS);
      load_case("one_block", "one_block");
      scoreboard_on = 1'b1;
      sender_on = 1'b1;
      ready_mode = back_pressure ? 1 : 0;
      while (release_edges < INITIAL_FIRST - 1) @(negedge clk);
      junk_beats = 1'b0;
      finish_case(2000);
      if (first_beat_edge - (clk_edges - release_edges) != INITIAL_FIRST + 1) begin
        fail($sformatf("first beat of one_block captured at edge %0d after the reset", first_beat_edge - (clk_edges - release_edges)));
      end
    endtask

    static task automatic test_core_reset();
      watchdog_ns = 40000.0;
      power_up(1'b0);
      reset_into_one_block(1'b0);
      reset_into_one_block(1'b1);
      snapshot();
      if (count_blocks != 1 || count_frames != 1) fail($sformatf("counters not cleared by the core reset: %0d records seen", count_blocks));
    endtask

    static task automatic test_ring();
      logic [7:0] value;
      logic [7:0] patterns [0:2];
      watchdog_ns = 40000.0;
      power_up(1'b1);

      // reset values
      ring_expect_read(REG_ENGINES, 8'd8);
      ring_expect_read(REG_VERSION, 8'h01);
      ring_expect_read(REG_STATUS, 8'h00);
      ring_expect_read(REG_SNAPSHOT, 8'h00);
      check_bank(BANK_A);
      for (int i = 0; i < 7; i++) ring_expect_read(REG_BLOCKS_0 + i[6:0], 8'h00);
      missing_reads();

      // other nodes and long runs
      ring_passthrough(8'h00, 4);
      ring_passthrough(8'h52, 4);
      ring_passthrough(8'hD3, 4);
      ring_passthrough(8'hFF, 6);
      long_run();

      // reset bank in force
      run_case("thresholds", "thresholds_a", 0);
      snapshot();

      // read-write registers
      patterns = '{8'hFF, 8'h00, 8'hA5};
      for (int p = 0; p < 3; p++) begin
        for (int i = 0; i < 9; i++) ring_write(REG_VIDEO_COLORS + i[6:0], patterns[p] ^ i[7:0], 1);
        for (int i = 0; i < 9; i++) ring_expect_read(REG_VIDEO_COLORS + i[6:0], patterns[p] ^ i[7:0]);
      end

      // read-only and missing registers refuse writes
      ring_write(REG_ENGINES, 8'h05, 2);
      ring_write(REG_VERSION, 8'h07, 2);
      ring_write(REG_STATUS, 8'h0F, 2);
      ring_write(REG_BLOCKS_0, 8'h11, 2);
      ring_write(REG_BLOCKS_0 + 7'd6, 8'h22, 2);
      ring_write(7'h05, 8'h33, 2);
      ring_write(7'h11, 8'h44, 2);
      ring_write(7'h7F, 8'h55, 2);
      ring_expect_read(REG_ENGINES, 8'd8);
      ring_expect_read(REG_VERSION, 8'h01);
      ring_expect_read(REG_BLOCKS_0, count_blocks[7:0]);
      ring_expect_read(REG_BLOCKS_0 + 7'd6, count_unlabeled[15:8]);

      // bank B, taken without a core reset
      write_bank(BANK_B);
      settle_bank();
      check_bank(BANK_B);
      ring_read(REG_STATUS, value);
      if (value !== 8'h04) fail($sformatf("STATUS %h with the bank settled after a valid snapshot, expected 04", value));
      run_case("thresholds", "thresholds_b", 0);
      snapshot();

      // the core cannot take the bank while it is held in reset
      fork
        begin
          settle_off_edges();
          hold_core_reset(300.0);
        end
        begin
          #60.0;
          read_status(value);
          if (value[STATUS_TRANSFER] !== 1'b1) fail($sformatf("STATUS %h during a core reset, expected the transfer pending", value));
        end
      join
      wait_initial_credits();
      settle_bank();
      snapshot();
    endtask

    static task automatic missing_reads();
      logic [6:0] addresses [0:6];
      byte_queue_t sent;
      byte_queue_t reply;
      int id;
      addresses = '{7'h04, 7'h07, 7'h11, 7'h17, 7'h1F, 7'h40, 7'h7F};
      for (int i = 0; i < 7; i++) begin
        sent = four_bytes(NODE, {1'b1, addresses[i]}, 8'h00, next_status_in());
        ring_packet(sent, 0, reply, id);
        check_reply(sent, reply, 2, $sformatf("read of missing 0x%02h", addresses[i]));
      end
    endtask

    // bytes past the fourth pass unchanged and are not taken as a packet
    static task automatic long_run();
      byte_queue_t sent;
      byte_queue_t reply;
      int id;
      sent = four_bytes(NODE, {1'b1, REG_VERSION}, 8'h00, 8'h00);
      sent.push_back(NODE);
      sent.push_back({1'b0, REG_VIDEO_COLORS});
      sent.push_back(8'h11);
      sent.push_back(8'h00);
      ring_packet(sent, 0, reply, id);
      if (reply.size() != 8) begin
        fail($sformatf("eight-byte run: %0d bytes came back", reply.size()));
      end else begin
        if (reply[2] !== 8'h01 || reply[3] !== 8'h01) fail($sformatf("eight-byte run: read of VERSION gave %h status %h", reply[2], reply[3]));
        for (int i = 4; i < 8; i++) begin
          if (reply[i] !== sent[i]) fail($sformatf("eight-byte run: byte %0d came back as %h, sent %h", i, reply[i], sent[i]));
        end
      end
      ring_expect_read(REG_VIDEO_COLORS, BANK_A[0]);
    endtask

    // byte 0 is sampled at the given ring_clk edge after the ring reset
    static task automatic packet_after_ring_reset(input int edge_number, input byte_queue_t sent, output byte_queue_t reply);
      int id;
      ring_packet(sent, ring_release_ps + longint'(edge_number - 1) * RING_PERIOD_PS, reply, id);
      if (ring_first_edge[id] != edge_number) begin
        fail($sformatf("bench: packet placed at ring edge %0d instead of %0d", ring_first_edge[id], edge_number));
      end
    endtask

    static task automatic test_ring_reset();
      byte_queue_t sent;
      byte_queue_t reply;
      logic [7:0] status;
      watchdog_ns = 40000.0;
      power_up(1'b1);

      // one write, then a ring reset inside its transfer; a packet at edge 4 is dropped
      write_bank(BANK_B);
      settle_bank();
      ring_write(REG_VIDEO_COLORS + 7'd5, 8'd7, 1);
      hold_ring_reset(RESET_NS);
      sent = four_bytes(NODE, {1'b0, REG_VIDEO_COLORS}, 8'h24, 8'h00);
      packet_after_ring_reset(4, sent, reply);
      if (reply.size() != 3) begin
        fail($sformatf("packet at ring edge 4: %0d bytes forwarded, expected its last three", reply.size()));
      end else begin
        for (int i = 0; i < 3; i++) begin
          if (reply[i] !== sent[i + 1]) fail($sformatf("packet at ring edge 4: byte %0d came back as %h, sent %h", i + 1, reply[i], sent[i + 1]));
        end
      end
      settle_bank();
      ring_expect_read(REG_STATUS, 8'h00);
      check_bank(BANK_A);
      run_case("thresholds", "thresholds_a", 0);

      // two writes, then a ring reset; a packet at edge 5 is taken
      write_bank(BANK_B);
      settle_bank();
      ring_write(REG_VIDEO_COLORS + 7'd8, 8'd4, 1);
      ring_write(REG_VIDEO_COLORS + 7'd6, 8'd20, 1);
      hold_ring_reset(RESET_NS);
      sent = four_bytes(NODE, {1'b1, REG_VIDEO_COLORS}, 8'h00, 8'h00);
      packet_after_ring_reset(5, sent, reply);
      check_reply(sent, reply, 1, "read at ring edge 5");
      if (reply.size() == 4 && reply[2] !== BANK_A[0]) fail($sformatf("read at ring edge 5 gave %h", reply[2]));
      settle_bank();
      check_bank(BANK_A);
      ring_expect_read(REG_STATUS, 8'h00);
      run_case("thresholds", "thresholds_a", 0);

      // a ring reset drops a pending snapshot without reporting it
      fork
        ring_write_raw(REG_SNAPSHOT, 8'h01);
        begin
          @(negedge ring_clk);
          #33.5;
          hold_ring_reset(RESET_NS);
        end
      join
      wait_ring_ready();
      settle_bank();
      ring_expect_read(REG_STATUS, 8'h00);
      check_counters(0, 0, 0);
      snapshot();

      // a core reset meets a pending snapshot, then a read in the first ring cycle after it
      fork
        ring_write(REG_SNAPSHOT, 8'h01, 1);
        begin
          byte_queue_t read_sent;
          byte_queue_t read_reply;
          int id;
          @(negedge ring_clk);
          #16.5;
          read_sent = four_bytes(NODE, {1'b1, REG_VIDEO_COLORS}, 8'h00, 8'h00);
          fork
            hold_core_reset(RESET_NS);
            ring_packet(read_sent, off_edges(now_ps() + longint'(RESET_NS * 1000.0)), read_reply, id);
          join
          check_reply(read_sent, read_reply, 1, "read in the first ring cycle after a core reset");
          if (read_reply.size() == 4 && read_reply[2] !== BANK_A[0]) fail($sformatf("read after the core reset gave %h", read_reply[2]));
          if (!(ring_first_ps[id] > release_ps && ring_first_ps[id] <= release_ps + RING_PERIOD_PS)) begin
            fail("bench: read not placed in the first ring cycle after the core reset");
          end
        end
      join
      wait_status_clear(8'h03, "the core reset", status);
      if (status[STATUS_ABANDONED] !== 1'b1 || status[STATUS_VALID] !== 1'b0) begin
        fail($sformatf("STATUS %h after a core reset met a pending snapshot, expected abandoned", status));
      end
      wait_initial_credits();
      snapshot();
      run_case("thresholds", "thresholds_a", 0);
      snapshot();
    endtask

    // checks after a reset: credits, ring, STATUS, bank in force
    static task automatic recover(input bit core, input string bank_name);
      logic [7:0] status;
      if (core) wait_initial_credits();
      wait_ring_ready();
      ring_expect_read(REG_ENGINES, 8'd8);
      wait_status_clear(8'h03, "the reset to settle", status);
      run_case("thresholds", bank_name, 0);
    endtask

    static task automatic test_resets();
      logic [7:0] status;
      logic [7:0] value;
      longint offset;
      int blocks;
      int frames;
      int unlabeled;
      watchdog_ns = 1400000.0;
      power_up(1'b0);

      // random traffic, then a core reset alone
      load_case("workload", "workload");
      scoreboard_on = 1'b1;
      ready_mode = 1;
      start_sender(10);
      clk_wait(2500 + int'(next_random(main_seed) % 3000));
      #(real'(next_random(main_seed) % 700) / 1000.0);
      hold_core_reset(RESET_NS);
      recover(1'b1, "thresholds_a");

      // ring reset alone while traffic runs
      hold_core_reset(RESET_NS);
      wait_initial_credits();
      load_case("workload", "workload");
      scoreboard_on = 1'b1;
      start_sender(0);
      clk_wait(3000);
      hold_ring_reset(RESET_NS);
      finish_case(300);
      wait_ring_ready();
      ring_expect_read(REG_ENGINES, 8'd8);
      settle_bank();
      snapshot();

      // both resets together in mid-traffic
      load_case("workload", "workload");
      scoreboard_on = 1'b1;
      start_sender(0);
      clk_wait(1500);
      settle_off_edges();
      hold_both_resets(RESET_NS);
      recover(1'b1, "thresholds_a");

      // core reset across a threshold transfer and the snapshot queued behind it
      write_bank(BANK_B);
      ring_write(REG_VIDEO_COLORS, BANK_A[0], 1);
      settle_bank();
      for (offset = SWEEP_FIRST_PS; offset <= SWEEP_LAST_PS; offset += clk_period_ps) begin
        blocks = count_blocks;
        frames = count_frames;
        unlabeled = count_unlabeled;
        fork
          ring_write(REG_VIDEO_COLORS, BANK_B[0], 1);
          begin
            @(negedge ring_clk);
            #1.0;
            ring_write(REG_SNAPSHOT, 8'h01, 1);
          end
          begin
            @(negedge ring_clk);
            #(offset / 1000.0);
            hold_core_reset(RESET_NS);
          end
        join
        wait_status_clear(8'h02, "the snapshot", status);
        if (status[STATUS_VALID] === 1'b1 && status[STATUS_ABANDONED] === 1'b0) begin
          // taken before the reset, or requested after it had ended
          ring_read(REG_BLOCKS_0, value);
          if (value === 8'h00) check_counters(0, 0, 0);
          else check_counters(blocks, frames, unlabeled);
        end else if (!(status[STATUS_VALID] === 1'b0 && status[STATUS_ABANDONED] === 1'b1)) begin
          fail($sformatf("STATUS %h after a core reset across a snapshot, expected valid or abandoned", status));
        end
        recover(1'b1, "thresholds_b");
        snapshot();
        ring_write(REG_VIDEO_COLORS, BANK_A[0], 1);
        settle_bank();
      end

      // ring reset across the same two transfers
      for (offset = SWEEP_FIRST_PS; offset <= SWEEP_LAST_PS; offset += RING_PERIOD_PS) begin
        write_bank(BANK_B);
        settle_bank();
        fork
          ring_write_raw(REG_VIDEO_COLORS, 8'd30);
          begin
            @(negedge ring_clk);
            #1.0;
            ring_write_raw(REG_SNAPSHOT, 8'h01);
          end
          begin
            @(negedge ring_clk);
            #(offset / 1000.0);
            hold_ring_reset(RESET_NS);
          end
        join
        wait_ring_ready();
        settle_bank();
        ring_expect_read(REG_STATUS, 8'h00);
        check_counters(0, 0, 0);
        check_bank(BANK_A);
        recover(1'b0, "thresholds_a");
        snapshot();
      end
    endtask

  endclass

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    if ($value$plusargs("seed=%d", core_seed)) begin
      main_seed = core_seed ^ 32'h5EED0001;
      ring_seed = core_seed ^ 32'h5EED0002;
      if (core_seed == 0) core_seed = 32'h1;
    end
    $display("run %s, clk period %0d ps", test_name, clk_period_ps);
    case (test_name)
      "workload": steps::test_workload();
      "backpressure": steps::test_backpressure();
      "regions": steps::test_regions();
      "sparse": steps::test_sparse();
      "checkerboard": steps::test_checkerboard();
      "staircase": steps::test_sustained("staircase", 450000.0);
      "directed": steps::test_plain("directed", 70000.0);
      "core_reset": steps::test_core_reset();
      "ring": steps::test_ring();
      "ring_reset": steps::test_ring_reset();
      "resets": steps::test_resets();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
