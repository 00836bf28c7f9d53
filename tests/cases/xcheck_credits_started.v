module scc_input #(
  parameter ENGINES = 8
) (
  input  wire                   clk,
  input  wire                   rst,
  input  wire                   scan_en,
  input  wire                   init_done,
  input  wire                   in_valid,
  input  wire [191:0]           in_data,
  input  wire [31:0]            in_pos,
  output reg                    in_credit,
  output wire [ENGINES-1:0]     beat_valid,
  output wire [ENGINES*3-1:0]   beat_engine,
  output wire [ENGINES*6-1:0]   beat_address,
  output wire [ENGINES*192-1:0] beat_data,
  output wire [ENGINES*32-1:0]  beat_pos,
  input  wire [ENGINES*2-1:0]   slot_busy
);

  localparam COLUMN_SIZE = (ENGINES + 1) / 2;
  localparam [2:0] SECOND_COLUMN = COLUMN_SIZE[2:0];
  localparam [2:0] LAST_ENGINE = ENGINES[2:0] - 3'd1;
  localparam [2:0] FIRST_TARGET = (ENGINES > 1) ? 3'd1 : 3'd0;
  localparam FIRST_TARGET_SLOT = (ENGINES > 1) ? 1'b0 : 1'b1;

  // The first edge with rst low is edge 5 after rst_n rises, so the count reaches
  // CREDIT_START before edge 2063 and in_credit is sampled high at edges 2064 to 2075.
  localparam [11:0] CREDIT_START = 12'd2058;

  // port registers
  reg         port_valid;
  reg [191:0] port_data;
  reg [31:0]  port_pos;

  always @(posedge clk) begin
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= in_valid;
  end

  always @(posedge clk) begin
    port_data <= in_data;
    port_pos <= in_pos;
  end

  // initial credits
  reg [11:0] startup_count;
  reg        credits_started;
  reg [3:0]  initial_left;
  reg        accepting;

  wire initial_first = !credits_started && startup_count == CREDIT_START && init_done;

  // A beat's credit goes out ahead of an initial credit, which waits for a free cycle.
  // Otherwise a sender at full rate would see every beat credit queued behind the twelve.
  wire credit_release;
  wire initial_release = credits_started && initial_left != 4'd0 && !credit_release;

  always @(posedge clk) begin
    if (rst) begin
      startup_count <= 12'd0;
      initial_left <= 4'd0;
      accepting <= 1'b0;
    end else begin
      if (startup_count != CREDIT_START)
        startup_count <= startup_count + 12'd1;
      if (initial_first) begin
        credits_started <= 1'b1;
        initial_left <= 4'd11;
      end else if (initial_release) begin
        initial_left <= initial_left - 4'd1;
      end
      // the first beat a sender can offer is captured at the edge after the first credit
      if (initial_left == 4'd10)
        accepting <= 1'b1;
    end
  end

  wire beat_accept = port_valid && accepting;

  // beat and block counters
  reg [4:0] receive_beat;
  reg [2:0] receive_engine;
  reg       receive_slot;
  reg       started_parity;

  always @(posedge clk) begin
    if (rst) begin
      receive_beat <= 5'd0;
      receive_engine <= 3'd0;
      receive_slot <= 1'b0;
      started_parity <= 1'b0;
    end else if (beat_accept) begin
      receive_beat <= receive_beat + 5'd1;
      if (receive_beat == 5'd0)
        started_parity <= ~started_parity;
      if (receive_beat == 5'd31) begin
        if (receive_engine == LAST_ENGINE) begin
          receive_engine <= 3'd0;
          receive_slot <= ~receive_slot;
        end else begin
          receive_engine <= receive_engine + 3'd1;
        end
      end
    end
  end

  // trunk station
  reg         trunk_valid;
  reg [2:0]   trunk_engine;
  reg [5:0]   trunk_address;
  reg [191:0] trunk_data;
  reg [31:0]  trunk_pos;
  wire        trunk_clk;

  scc_clock_gate u_trunk_gate (
    .clk         (clk),
    .enable      (beat_accept | rst),
    .test_enable (scan_en),
    .gated_clk   (trunk_clk)
  );

  always @(posedge clk) begin
    if (rst)
      trunk_valid <= 1'b0;
    else
      trunk_valid <= beat_accept;
  end

  always @(posedge trunk_clk) begin
    trunk_engine <= receive_engine;
    trunk_address <= {receive_slot, receive_beat};
    trunk_data <= port_data;
    trunk_pos <= port_pos;
  end

  // column stations
  wire [1:0] trunk_column;

  assign trunk_column[0] = trunk_valid && trunk_engine < SECOND_COLUMN;
  assign trunk_column[1] = trunk_valid && trunk_engine >= SECOND_COLUMN;

  reg [1:0]   column_valid;
  wire [5:0]  column_engine;
  wire [11:0] column_address;
  wire [383:0] column_data;
  wire [63:0] column_pos;

  always @(posedge clk) begin
    if (rst)
      column_valid <= 2'b00;
    else
      column_valid <= trunk_column;
  end

  genvar c;
  generate
    for (c = 0; c < 2; c = c + 1) begin : column
      wire        column_clk;
      reg [2:0]   station_engine;
      reg [5:0]   station_address;
      reg [191:0] station_data;
      reg [31:0]  station_pos;

      scc_clock_gate u_column_gate (
        .clk         (clk),
        .enable      (trunk_column[c] | rst),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
      );

      always @(posedge column_clk) begin
        station_engine <= trunk_engine;
        station_address <= trunk_address;
        station_data <= trunk_data;
        station_pos <= trunk_pos;
      end

      assign column_engine[3*c +: 3] = station_engine;
      assign column_address[6*c +: 6] = station_address;
      assign column_data[192*c +: 192] = station_data;
      assign column_pos[32*c +: 32] = station_pos;
    end
  endgenerate

  genvar e;
  generate
    for (e = 0; e < ENGINES; e = e + 1) begin : engine
      localparam COLUMN = (e < COLUMN_SIZE) ? 0 : 1;

      assign beat_valid[e] = column_valid[COLUMN];
      assign beat_engine[3*e +: 3] = column_engine[3*COLUMN +: 3];
      assign beat_address[6*e +: 6] = column_address[6*COLUMN +: 6];
      assign beat_data[192*e +: 192] = column_data[192*COLUMN +: 192];
      assign beat_pos[32*e +: 32] = column_pos[32*COLUMN +: 32];
    end
  endgenerate

  // slot state stations
  reg [ENGINES*2-1:0] busy_station;
  reg [ENGINES*2-1:0] busy_seen;

  always @(posedge clk) begin
    if (rst) begin
      busy_station <= {ENGINES*2{1'b0}};
      busy_seen <= {ENGINES*2{1'b0}};
    end else begin
      busy_station <= slot_busy;
      busy_seen <= busy_station;
    end
  end

  // A slot is claimed from the capture of its first beat until the engine's busy flag
  // has come back, so a stale free flag is never taken for the new block.
  reg [ENGINES*2-1:0] claimed;

  genvar s;
  generate
    for (s = 0; s < ENGINES*2; s = s + 1) begin : slot
      localparam [4:0] SLOT_INDEX = s;

      always @(posedge clk) begin
        if (rst)
          claimed[s] <= 1'b0;
        else if (beat_accept && receive_beat == 5'd0 && {receive_engine, receive_slot} == SLOT_INDEX[3:0])
          claimed[s] <= 1'b1;
        else if (busy_seen[s])
          claimed[s] <= 1'b0;
      end
    end
  endgenerate

  wire [ENGINES*2-1:0] slot_free = ~claimed & ~busy_seen;

  // credit return
  reg [4:0] pending;
  reg [4:0] credit_beat;
  reg       credit_parity;
  reg [2:0] target_engine;
  reg       target_slot;

  wire beat_written = |column_valid;
  wire target_free = slot_free[{target_engine, target_slot}];
  wire target_started = started_parity == credit_parity;
  wire target_ready = credit_beat < 5'd20 || target_started || target_free;
  assign credit_release = credits_started && pending != 5'd0 && target_ready;

  always @(posedge clk) begin
    if (rst) begin
      pending <= 5'd0;
      credit_beat <= 5'd0;
      credit_parity <= 1'b0;
      target_engine <= FIRST_TARGET;
      target_slot <= FIRST_TARGET_SLOT;
    end else begin
      pending <= pending + {4'd0, beat_written} - {4'd0, credit_release};
      if (credit_release) begin
        credit_beat <= credit_beat + 5'd1;
        if (credit_beat == 5'd31) begin
          credit_parity <= ~credit_parity;
          if (target_engine == LAST_ENGINE) begin
            target_engine <= 3'd0;
            target_slot <= ~target_slot;
          end else begin
            target_engine <= target_engine + 3'd1;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst)
      in_credit <= 1'b0;
    else
      in_credit <= initial_first || initial_release || credit_release;
  end

endmodule
