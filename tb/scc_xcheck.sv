`timescale 1ns/1ps

module scc_xcheck;

  localparam int RESET_SLACK = 3;
  localparam int INITIAL_FIRST = 2064;
  localparam int INITIAL_CREDITS = 12;
  localparam int SETTLE_EDGES = 2500;
  localparam int RECORD_WAIT = 4000;
  localparam int TAIL_EDGES = 300;
  localparam int STATUS_POLLS = 20;
  localparam int BEATS = 32;

  localparam logic [7:0] NODE = 8'h53;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_TEXT_SHARP = 7'h0B;

  // a solid block, voted text once TEXT_SHARP is 0, alone in its frame
  localparam logic [23:0] BLOCK_COLOUR = 24'h2050C0;
  localparam logic [31:0] BLOCK_POS = {3'b000, 1'b1, 4'd7, 8'h5A, 8'd2, 8'd3};
  localparam logic [64:0] BLOCK_RECORD = {1'b1, 20'd0, 1'b0, 11'd0, 2'd0, 2'd0, 4'd7, 8'h5A, 8'd2, 8'd3};

  // ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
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

  // clocks
  initial begin : clock_core
    forever begin
      #0.355;
      clk = 1'b1;
      #0.354;
      clk = 1'b0;
    end
  end

  initial begin : clock_ring
    #1.3;
    forever begin
      ring_clk = 1'b1;
      #2.5;
      ring_clk = 1'b0;
      #2.5;
    end
  end

  initial begin : clock_scan
    #3.7;
    forever begin
      scan_clk = 1'b1;
      #5.0;
      scan_clk = 1'b0;
      #5.0;
    end
  end

  // run state
  int errors = 0;
  string phase = "start";

  function automatic void finish_run();
    if (errors == 0) begin
      $display("XCHECK PASS");
      $finish;
    end else begin
      $display("%0d error(s)", errors);
      $fatal(1, "XCHECK FAIL");
    end
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t (%s): %s", $realtime, phase, message);
    if (errors >= 10) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endfunction

  // core side
  int fall_edges = 0;
  int release_edges = 0;
  int credits = 0;
  int first_credit_edge = 0;
  int beats_left = 0;
  int records = 0;
  logic [64:0] record_seen = '0;
  int core_checked = 0;

  function automatic string core_edge();
    if (rst_n !== 1'b1) return $sformatf("edge %0d of the core reset", fall_edges);
    return $sformatf("edge %0d after the core reset", release_edges);
  endfunction

  always @(posedge clk) begin : core_side
    if (rst_n !== 1'b1) begin
      fall_edges++;
      release_edges = 0;
    end else begin
      release_edges++;
    end

    // outputs are judged from the fourth edge after the reset falls
    if (fall_edges > RESET_SLACK) begin
      core_checked++;
      if ($isunknown(in_credit)) fail($sformatf("in_credit is %b at %s", in_credit, core_edge()));
      if ($isunknown(out_tvalid)) fail($sformatf("out_tvalid is %b at %s", out_tvalid, core_edge()));
      if ($isunknown(out_tlast)) fail($sformatf("out_tlast is %b at %s", out_tlast, core_edge()));
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %h at %s", scan_out, core_edge()));
      if (out_tvalid === 1'b1 && $isunknown(out_tdata)) begin
        fail($sformatf("record %h unknown with out_tvalid high at %s", out_tdata, core_edge()));
      end
    end

    // credits and records
    if (rst_n === 1'b1 && in_credit === 1'b1) begin
      if (first_credit_edge == 0) first_credit_edge = release_edges;
      credits++;
    end
    if (out_tvalid === 1'b1 && out_tready === 1'b1) begin
      records++;
      record_seen = {out_tlast, out_tdata};
    end

    // sender
    if (beats_left > 0 && credits > 0) begin
      in_valid <= 1'b1;
      in_data <= {8{BLOCK_COLOUR}};
      in_pos <= BLOCK_POS;
      credits--;
      beats_left--;
    end else begin
      in_valid <= 1'b0;
      in_data <= '0;
      in_pos <= '0;
    end
  end

  // ring side
  int ring_fall_edges = 0;
  int ring_checked = 0;
  logic [7:0] ring_reply[$];

  always @(posedge ring_clk) begin : ring_side
    if (ring_rst_n !== 1'b1) ring_fall_edges++;

    if (ring_fall_edges > RESET_SLACK) begin
      ring_checked++;
      if ($isunknown(ring_out_valid)) fail($sformatf("ring_out_valid is %b", ring_out_valid));
      if ($isunknown(ring_out_data)) fail($sformatf("ring_out_data is %h with ring_out_valid %b", ring_out_data, ring_out_valid));
      if (ring_out_valid === 1'b1) ring_reply.push_back(ring_out_data);
    end
  end

  // four bytes, byte 0 in the high byte, and the four that come back
  task automatic ring_packet(input logic [31:0] sent, output logic [31:0] reply);
    ring_reply.delete();
    for (int i = 3; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = sent[8*i +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    repeat (6) @(negedge ring_clk);
    if (ring_reply.size() != 4) begin
      fail($sformatf("packet %h: %0d bytes came back", sent, ring_reply.size()));
      reply = 'x;
    end else begin
      reply = {ring_reply[0], ring_reply[1], ring_reply[2], ring_reply[3]};
    end
  endtask

  task automatic ring_expect(input logic [31:0] sent, input logic [31:0] wanted);
    logic [31:0] reply;
    ring_packet(sent, reply);
    if (reply !== wanted) fail($sformatf("packet %h came back as %h, expected %h", sent, reply, wanted));
  endtask

  // watchdog
  initial begin : watchdog
    #12000.0;
    fail("watchdog: run still going after 12 us");
    finish_run();
  end

  initial begin : main
    logic [31:0] reply;
    int polls;

    $timeformat(-9, 3, " ns", 0);

    // start state, before any reset
    #1.0;
    if (!$isunknown(dut.u_input.startup_count) || !$isunknown(dut.engine[0].u_engine.u_reader.u_buffer.u_macro.memory[0])) begin
      fail("registers and memories did not start at X");
    end

    // both resets for 30 ns with every clock running
    phase = "reset";
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #30.0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // idle past the initial credits
    phase = "idle";
    while (release_edges < SETTLE_EDGES) @(negedge clk);
    if (first_credit_edge != INITIAL_FIRST || credits != INITIAL_CREDITS) begin
      fail($sformatf("%0d credits by edge %0d with the first at edge %0d, %0d expected from edge %0d", credits, SETTLE_EDGES, first_credit_edge, INITIAL_CREDITS, INITIAL_FIRST));
    end

    // ring write, read-back and the transfer to the core
    phase = "ring";
    ring_expect({NODE, 1'b0, REG_TEXT_SHARP, 8'h00, 8'h00}, {NODE, 1'b0, REG_TEXT_SHARP, 8'h00, 8'h01});
    ring_expect({NODE, 1'b1, REG_TEXT_SHARP, 8'hA5, 8'h00}, {NODE, 1'b1, REG_TEXT_SHARP, 8'h00, 8'h01});
    polls = 0;
    do begin
      ring_packet({NODE, 1'b1, REG_STATUS, 8'h00, 8'h00}, reply);
      if ($isunknown(reply) || reply[31:16] != {NODE, 1'b1, REG_STATUS} || reply[7:0] != 8'h01) begin
        fail($sformatf("STATUS read came back as %h", reply));
      end
      polls++;
    end while (reply[8] !== 1'b0 && polls < STATUS_POLLS);
    if (reply[8] !== 1'b0) fail($sformatf("STATUS bit 0 still set after %0d reads", polls));

    // one block on the input link
    phase = "block";
    @(negedge clk);
    beats_left = BEATS;
    polls = 0;
    while (records == 0 && polls < RECORD_WAIT) begin
      @(negedge clk);
      polls++;
    end
    repeat (TAIL_EDGES) @(negedge clk);
    if (records != 1) begin
      fail($sformatf("%0d records within %0d cycles of the block, one expected", records, RECORD_WAIT + TAIL_EDGES));
    end else if (record_seen !== BLOCK_RECORD) begin
      fail($sformatf("record %h, expected %h", record_seen, BLOCK_RECORD));
    end
    if (beats_left != 0 || credits != INITIAL_CREDITS) begin
      fail($sformatf("%0d beats unsent and %0d credits held after the block, %0d expected", beats_left, credits, INITIAL_CREDITS));
    end

    $display("%0d clk and %0d ring_clk edges checked", core_checked, ring_checked);
    finish_run();
  end

endmodule
