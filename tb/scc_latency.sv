`timescale 1ns/1ps

module scc_latency;

  localparam int ENGINES = 8;
  localparam int RECORD_LATENCY = 2;
  localparam int OUTPUT_LATENCY = 2;
  localparam int RANDOM_PER_ENGINE = 500;
  localparam int FREE_PER_ENGINE = 150;
  localparam int RANDOM_OUTPUT = 4000;
  localparam int FREE_OUTPUT = 1200;
  localparam int FREE_MINIMUM = 800;
  localparam int PHASE_EDGES = 256;
  localparam int STUCK_EDGES = 2000;
  localparam int RESET_EDGES = 4;

  typedef struct {
    logic [42:0] data;
    int          load_edge;
    bit          stalled;
  } record_t;

  typedef struct {
    logic [64:0] data;
    int          load_edge;
    bit          stalled;
  } beat_t;

  typedef enum {RESET, RANDOM, RANDOM_DRAIN, FREE, FREE_DRAIN} phase_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  // engine record registers
  logic [ENGINES-1:0]    engine_valid = '0;
  logic [ENGINES*43-1:0] engine_data = '0;
  wire  [ENGINES-1:0]    engine_ready;

  // collector to queue
  wire        record_valid;
  wire        record_ready;
  wire [42:0] record_data;

  // queue head
  wire        queue_valid;
  logic       queue_pop = 1'b0;
  wire [42:0] queue_data;

  // output pass register
  logic        pass_valid = 1'b0;
  logic [63:0] pass_data = '0;
  logic        pass_last = 1'b0;
  wire         pass_ready;

  // output port
  wire        out_tvalid;
  wire [63:0] out_tdata;
  wire        out_tlast;
  logic       out_tready = 1'b0;
  wire [23:0] cnt_blocks;
  wire [15:0] cnt_frames;
  wire [15:0] cnt_unlabeled;

  scc_collect #(
    .ENGINES (ENGINES)
  ) u_collect (
    .clk           (clk),
    .rst           (rst),
    .eng_rec_valid (engine_valid),
    .eng_rec_ready (engine_ready),
    .eng_rec_data  (engine_data),
    .rec_valid     (record_valid),
    .rec_ready     (record_ready),
    .rec_data      (record_data)
  );

  scc_record_queue #(
    .DEPTH        (16),
    .POINTER_BITS (4),
    .WIDTH        (43)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (record_valid),
    .in_ready  (record_ready),
    .in_data   (record_data),
    .out_valid (queue_valid),
    .out_pop   (queue_pop),
    .out_data  (queue_data)
  );

  scc_output u_output (
    .clk           (clk),
    .rst           (rst),
    .rec_valid     (pass_valid),
    .rec_ready     (pass_ready),
    .rec_data      (pass_data),
    .rec_last      (pass_last),
    .out_tvalid    (out_tvalid),
    .out_tdata     (out_tdata),
    .out_tlast     (out_tlast),
    .out_tready    (out_tready),
    .cnt_blocks    (cnt_blocks),
    .cnt_frames    (cnt_frames),
    .cnt_unlabeled (cnt_unlabeled)
  );

  initial begin : clock
    forever begin
      #0.5;
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
    end
  end

  // run state
  int errors = 0;
  int edge_count = 0;
  phase_t phase = RESET;
  int phase_start = 0;
  int last_progress = 0;
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("LATENCY PASS");
      $finish;
    end else begin
      $display("%0d error(s)", errors);
      $fatal(1, "LATENCY FAIL");
    end
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("LATENCY FAIL edge %0d (%s): %s", edge_count, phase.name(), message);
    if (errors >= 10) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endfunction

  // record path
  record_t engine_held [ENGINES];
  record_t in_collector [ENGINES][$];
  record_t in_queue [$];
  int engine_sent [ENGINES];
  int engine_percent [ENGINES];
  int queue_percent = 100;
  int queue_blocked_edge = 0;
  int queue_full_edges = 0;
  int records_sent = 0;
  int records_done = 0;
  int record_free = 0;
  int record_min = 1 << 30;
  int record_max = 0;

  // output path
  beat_t pass_held;
  beat_t in_output [$];
  int pass_percent = 100;
  int tready_percent = 100;
  int tready_low_edge = 0;
  int skid_full_edges = 0;
  bit port_open = 1'b1;
  int beats_sent = 0;
  int beats_done = 0;
  int output_free = 0;
  int output_min = 1 << 30;
  int output_max = 0;

  function automatic bit collector_empty();
    for (int e = 0; e < ENGINES; e++) begin
      if (in_collector[e].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit drained();
    return engine_valid == '0 && collector_empty() && in_queue.size() == 0 && !pass_valid && in_output.size() == 0;
  endfunction

  function automatic void draw_rates();
    for (int e = 0; e < ENGINES; e++) engine_percent[e] = 5 + next_random() % 60;
    queue_percent = 10 + next_random() % 91;
    pass_percent = 10 + next_random() % 91;
    tready_percent = 10 + next_random() % 91;
  endfunction

  function automatic void check_record_latency(record_t item, int arrival);
    int latency = arrival - item.load_edge;
    if (latency < record_min) record_min = latency;
    if (latency > record_max) record_max = latency;
    if (latency < RECORD_LATENCY) begin
      fail($sformatf("record %h reached the queue %0d edge(s) after the engine register, %0d is the least", item.data, latency, RECORD_LATENCY));
    end
    if (!item.stalled && queue_blocked_edge <= item.load_edge) begin
      record_free++;
      if (latency != RECORD_LATENCY) begin
        fail($sformatf("record %h met no back-pressure and reached the queue %0d edge(s) after the engine register, %0d expected", item.data, latency, RECORD_LATENCY));
      end
    end
  endfunction

  function automatic void check_output_latency(beat_t item, int arrival);
    int latency = arrival - item.load_edge;
    if (latency < output_min) output_min = latency;
    if (latency > output_max) output_max = latency;
    if (latency < OUTPUT_LATENCY) begin
      fail($sformatf("record %h reached the port %0d edge(s) after the pass register, %0d is the least", item.data, latency, OUTPUT_LATENCY));
    end
    if (!item.stalled && tready_low_edge <= item.load_edge) begin
      output_free++;
      if (latency != OUTPUT_LATENCY) begin
        fail($sformatf("record %h met no back-pressure and reached the port %0d edge(s) after the pass register, %0d expected", item.data, latency, OUTPUT_LATENCY));
      end
    end
  endfunction

  always @(posedge clk) begin : bench
    record_t item;
    beat_t beat;
    logic [2:0] engine;
    bit loading;
    logic [31:0] spare;

    edge_count++;

    if (phase != RESET) begin
      if ($isunknown({engine_ready, record_valid, record_ready, queue_valid, pass_ready, out_tvalid})) begin
        fail($sformatf("handshake unknown: engine ready %b, queue in %b/%b, queue out %b, output ready %b, out_tvalid %b", engine_ready, record_valid, record_ready, queue_valid, pass_ready, out_tvalid));
      end

      // engine registers taken by the collector
      for (int e = 0; e < ENGINES; e++) begin
        if (engine_valid[e] && engine_ready[e]) begin
          item = engine_held[e];
          item.stalled = (edge_count != item.load_edge + 1);
          in_collector[e].push_back(item);
        end
      end

      // queue head, as left by the last edge
      if (in_queue.size() != 0) begin
        if (queue_valid !== 1'b1) begin
          fail($sformatf("queue holds %0d record(s) and out_valid is low", in_queue.size()));
        end else if (queue_data !== in_queue[0].data) begin
          fail($sformatf("queue shows %h, expected %h", queue_data, in_queue[0].data));
        end
        if (queue_valid && queue_pop) begin
          void'(in_queue.pop_front());
          records_done++;
          last_progress = edge_count;
        end
      end else if (queue_valid !== 1'b0) begin
        fail($sformatf("queue shows %h with nothing sent to it", queue_data));
      end

      // collector to queue
      if (!record_ready) begin
        queue_blocked_edge = edge_count;
        queue_full_edges++;
      end
      if (record_valid && record_ready) begin
        engine = record_data[2:0];
        if (in_collector[engine].size() == 0) begin
          fail($sformatf("record %h entered the queue with no record of engine %0d in the collector", record_data, engine));
        end else begin
          item = in_collector[engine].pop_front();
          if (record_data !== item.data) begin
            fail($sformatf("record %h entered the queue, %h is the next of engine %0d", record_data, item.data, engine));
          end
          check_record_latency(item, edge_count);
          in_queue.push_back(item);
        end
      end

      // output pass register taken by the skid buffer
      if (!pass_ready) skid_full_edges++;
      if (pass_valid && pass_ready) begin
        beat = pass_held;
        beat.stalled = (edge_count != beat.load_edge + 1);
        in_output.push_back(beat);
      end

      // output port, as left by the last edge
      if (out_tvalid === 1'b1) begin
        if (in_output.size() == 0) begin
          fail($sformatf("port shows %h with nothing sent to it", {out_tlast, out_tdata}));
        end else begin
          if ({out_tlast, out_tdata} !== in_output[0].data) begin
            fail($sformatf("port shows %h, expected %h", {out_tlast, out_tdata}, in_output[0].data));
          end
          if (port_open) check_output_latency(in_output[0], edge_count - 1);
          if (out_tready) begin
            void'(in_output.pop_front());
            beats_done++;
            last_progress = edge_count;
          end
        end
      end
      port_open = !out_tvalid || out_tready;
      if (!out_tready) tready_low_edge = edge_count;
    end

    // phase changes
    case (phase)
      RESET: begin
        if (edge_count == RESET_EDGES) begin
          rst <= 1'b0;
          phase = RANDOM;
          phase_start = edge_count;
          last_progress = edge_count;
        end
      end
      RANDOM: begin
        if (records_sent == ENGINES * RANDOM_PER_ENGINE && beats_sent == RANDOM_OUTPUT) begin
          phase = RANDOM_DRAIN;
        end else if ((edge_count - phase_start) % PHASE_EDGES == 1) begin
          draw_rates();
        end
      end
      RANDOM_DRAIN: begin
        if (drained()) begin
          phase = FREE;
          phase_start = edge_count;
        end
      end
      FREE: begin
        if (records_sent == ENGINES * (RANDOM_PER_ENGINE + FREE_PER_ENGINE) && beats_sent == RANDOM_OUTPUT + FREE_OUTPUT) begin
          phase = FREE_DRAIN;
        end
      end
      FREE_DRAIN: begin
        if (drained()) begin
          $display("record path: %0d records from %0d engines, %0d without back-pressure, latency %0d to %0d edges, queue full on %0d edges", records_done, ENGINES, record_free, record_min, record_max, queue_full_edges);
          $display("output path: %0d records, %0d without back-pressure, latency %0d to %0d edges, skid buffer full on %0d edges", beats_done, output_free, output_min, output_max, skid_full_edges);
          if (records_done != records_sent || beats_done != beats_sent) begin
            fail($sformatf("%0d of %0d records and %0d of %0d output records arrived", records_done, records_sent, beats_done, beats_sent));
          end
          if (record_free < FREE_MINIMUM || output_free < FREE_MINIMUM) begin
            fail($sformatf("%0d and %0d records without back-pressure, %0d needed on each path", record_free, output_free, FREE_MINIMUM));
          end
          if (queue_full_edges == 0 || skid_full_edges == 0) begin
            fail("the queue or the skid buffer never filled, so back-pressure was not reached");
          end
          finish_run();
        end
      end
      default: ;
    endcase

    if (phase != RESET && edge_count - last_progress > STUCK_EDGES) begin
      fail($sformatf("no record arrived for %0d edges, %0d records and %0d output records outstanding", STUCK_EDGES, records_sent - records_done, beats_sent - beats_done));
      finish_run();
    end

    // engines hold a record until it is taken. without back-pressure they load only while offered ready,
    // because the collector takes the engines in turn and any other record would wait
    for (int e = 0; e < ENGINES; e++) begin
      case (phase)
        RANDOM: loading = (!engine_valid[e] || engine_ready[e]) && engine_sent[e] < RANDOM_PER_ENGINE && chance(engine_percent[e]);
        FREE: loading = !engine_valid[e] && engine_ready[e] && engine_sent[e] < RANDOM_PER_ENGINE + FREE_PER_ENGINE && chance(70);
        default: loading = 1'b0;
      endcase
      if (loading) begin
        spare = next_random();
        item.data = {spare[23:0], engine_sent[e][15:0], 3'(e)};
        item.load_edge = edge_count;
        item.stalled = 1'b0;
        engine_held[e] = item;
        engine_valid[e] <= 1'b1;
        engine_data[43*e +: 43] <= item.data;
        engine_sent[e]++;
        records_sent++;
      end else if (engine_ready[e]) begin
        engine_valid[e] <= 1'b0;
      end
    end

    // output pass register, loaded when empty or taken
    case (phase)
      RANDOM: loading = (!pass_valid || pass_ready) && beats_sent < RANDOM_OUTPUT && chance(pass_percent);
      FREE: loading = (!pass_valid || pass_ready) && beats_sent < RANDOM_OUTPUT + FREE_OUTPUT && chance(70);
      default: loading = 1'b0;
    endcase
    if (loading) begin
      beat.data = {chance(10), next_random(), next_random()};
      beat.load_edge = edge_count;
      beat.stalled = 1'b0;
      pass_held = beat;
      pass_valid <= 1'b1;
      pass_last <= beat.data[64];
      pass_data <= beat.data[63:0];
      beats_sent++;
    end else if (pass_ready) begin
      pass_valid <= 1'b0;
    end

    // queue pops and out_tready
    queue_pop <= (phase == RANDOM) ? chance(queue_percent) : 1'b1;
    out_tready <= (phase == RANDOM) ? chance(tready_percent) : 1'b1;
  end

  initial begin : start
    int seed;
    if ($value$plusargs("seed=%d", seed) && seed != 0) random_state = seed;
  end

endmodule
