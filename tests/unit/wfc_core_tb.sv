// Unit testbench of wfc_core against vectors from the reference model.
`timescale 1ns/1ps

module wfc_core_tb;

  localparam int PERIOD = 10;
  localparam int EVENTS = 4;
  localparam int TABLE_WORDS = 9216;

  // DUT SIGNALS
  logic         clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         clear_n;
  logic         rst_n;
  logic [111:0] adc_data;
  logic         adc_valid;
  logic         evt_start;
  logic [9:0]   evt_stop_cell;
  logic [63:0]  m_axis_wave_tdata;
  logic         m_axis_wave_tvalid;
  logic         m_axis_wave_tlast;
  logic         m_axis_wave_tready;
  logic [47:0]  m_axis_hit_tdata;
  logic         m_axis_hit_tvalid;
  logic         m_axis_hit_tready;
  logic [7:0]   cfg_lane_enable;
  logic [19:0]  cfg_grid_period;
  logic [19:0]  cfg_grid_offset;
  logic [7:0]   cfg_cfd_fraction;
  logic [4:0]   cfg_cfd_delay;
  logic [15:0]  cfg_cfd_threshold;
  logic         status_busy;
  logic         status_acquiring;
  logic         status_interval_error;
  logic         interval_error_clear;
  logic         ignored_starts_clear;
  logic         hit_drops_clear;
  logic [6:0]   status_event_number;
  logic [15:0]  status_ignored_starts;
  logic [15:0]  status_hit_drops;
  logic         axil_in_reset;
  logic         tbl_req;
  logic         tbl_write;
  logic [15:0]  tbl_addr;
  logic [31:0]  tbl_wdata;
  logic [3:0]   tbl_wstrb;
  logic         tbl_ack;
  logic         tbl_error;
  logic [31:0]  tbl_rdata;

  always #(PERIOD / 2) clk = ~clk;

  wfc_core u_core (.*);

  // VECTORS
  string        vectors;
  logic [47:0]  table_words [TABLE_WORDS];
  logic [31:0]  settings [20];
  logic [111:0] codes [1024];
  logic [63:0]  beats [2048];
  logic [47:0]  hits [2048];

  int           cycle = 0;
  int           errors = 0;
  int           beat = 0;
  int           last_set_cycle = 0;
  int           first_beat_cycle = -1;
  int           wave_ready_percent = 100;
  int           hit_ready_percent = 100;
  int           hits_seen [8];
  int           hit_start [8];
  int           hit_count [8];

  always @(posedge clk) cycle++;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic tick(input int count = 1);
    repeat (count) begin
      @(posedge clk);
      #1;
    end
  endtask

  // STREAM CHECKS
  always @(posedge clk) begin
    if (rst_n && m_axis_wave_tvalid) begin
      if (first_beat_cycle < 0) first_beat_cycle = cycle;
      if (m_axis_wave_tready) begin
        if (m_axis_wave_tdata !== beats[beat]) begin
          fail($sformatf("beat %0d is %h, expected %h", beat, m_axis_wave_tdata, beats[beat]));
        end
        if (m_axis_wave_tlast !== (beat == 2047)) fail($sformatf("tlast %b on beat %0d", m_axis_wave_tlast, beat));
        beat++;
      end
    end
    if (rst_n && m_axis_hit_tvalid && m_axis_hit_tready) begin : hit_check
      int lane;
      lane = int'(m_axis_hit_tdata[40:38]);
      if (hits_seen[lane] >= hit_count[lane]) begin
        fail($sformatf("extra hit %h on lane %0d", m_axis_hit_tdata, lane));
      end else if (m_axis_hit_tdata !== hits[hit_start[lane] + hits_seen[lane]]) begin
        fail($sformatf("hit %0d of lane %0d is %h, expected %h", hits_seen[lane], lane, m_axis_hit_tdata,
                       hits[hit_start[lane] + hits_seen[lane]]));
      end
      hits_seen[lane]++;
    end
  end

  always @(negedge clk) begin
    m_axis_wave_tready <= ($urandom_range(0, 99) < wave_ready_percent);
    m_axis_hit_tready <= ($urandom_range(0, 99) < hit_ready_percent);
  end

  // TABLE LOAD
  task automatic table_write(input logic [15:0] address, input logic [31:0] data);
    tbl_req = 1'b1;
    tbl_write = 1'b1;
    tbl_addr = address;
    tbl_wdata = data;
    tbl_wstrb = 4'hF;
    tick();
    while (!tbl_ack) tick();
    if (tbl_error) fail($sformatf("table write %h answered SLVERR", address));
    tbl_req = 1'b0;
    tick();
    while (tbl_ack) tick();
  endtask

  task automatic table_read(input logic [15:0] address, input logic [31:0] expected);
    tbl_req = 1'b1;
    tbl_write = 1'b0;
    tbl_addr = address;
    tick();
    while (!tbl_ack) tick();
    if (tbl_error || tbl_rdata !== expected) fail($sformatf("table read %h gave %h", address, tbl_rdata));
    tbl_req = 1'b0;
    tick();
    while (tbl_ack) tick();
  endtask

  // EVENT
  task automatic run_event(input int number);
    int set;
    int start;
    int gaps;

    $readmemh($sformatf("%s/event%0d_settings.hex", vectors, number), settings);
    $readmemh($sformatf("%s/event%0d_codes.hex", vectors, number), codes);
    $readmemh($sformatf("%s/event%0d_beats.hex", vectors, number), beats);
    $readmemh($sformatf("%s/event%0d_hits.hex", vectors, number), hits);
    start = 0;
    for (int lane = 0; lane < 8; lane++) begin
      hit_start[lane] = start;
      hit_count[lane] = int'(settings[9 + lane]);
      hits_seen[lane] = 0;
      start += hit_count[lane];
    end
    gaps = int'(settings[7]);
    beat = 0;
    first_beat_cycle = -1;
    wave_ready_percent = (number % 2 == 1) ? 70 : 100;
    hit_ready_percent = (number == 3) ? 30 : 100;

    cfg_lane_enable = settings[0][7:0];
    cfg_grid_period = settings[1][19:0];
    cfg_grid_offset = settings[2][19:0];
    cfg_cfd_fraction = settings[3][7:0];
    cfg_cfd_delay = settings[4][4:0];
    cfg_cfd_threshold = settings[5][15:0];
    evt_stop_cell = settings[6][9:0];
    evt_start = 1'b1;

    set = 0;
    while (set < 1024) begin
      adc_valid = ($urandom_range(0, 99) >= gaps);
      adc_data = adc_valid ? codes[set] : 112'($urandom);
      if (adc_valid) set++;
      tick();
      evt_start = 1'b0;
      cfg_lane_enable = 8'($urandom);
    end
    last_set_cycle = cycle;
    adc_valid = 1'b0;

    // The next event starts in the first cycle in which the block is not busy.
    tick(30);
    if (status_interval_error !== settings[8][0]) fail("interval error bit");
    interval_error_clear = 1'b1;
    tick(2);
    interval_error_clear = 1'b0;
    while (status_busy) tick();

    if (beat != 2048) fail($sformatf("event %0d sent %0d beats", number, beat));
    if (wave_ready_percent == 100 && first_beat_cycle - last_set_cycle > 14) begin
      fail($sformatf("beat 0 came %0d cycles after the last set", first_beat_cycle - last_set_cycle));
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (hits_seen[lane] != hit_count[lane]) begin
        fail($sformatf("event %0d lane %0d gave %0d hits, expected %0d", number, lane, hits_seen[lane],
                       hit_count[lane]));
      end
    end
    if (status_event_number !== 7'(number)) fail("event number");
    $display("event %0d: %0d beats, latency %0d, hits %0d, drops %0d", number, beat,
             first_beat_cycle - last_set_cycle, start, status_hit_drops);
  endtask

  // COUNTER CLEARS
  // Each clear reaches its own unit: the hit path's gate opens for exactly the two
  // edges of its clear, and the ignored starts change only with theirs. The event
  // begun here is left open.
  int hit_clock_edges = 0;

  always @(posedge u_core.u_hit_path.hit_clk) hit_clock_edges++;

  task automatic test_counter_clears();
    int edges_before;
    int number;
    number = status_event_number;
    evt_start = 1'b1;
    tick(4);
    evt_start = 1'b0;
    if (status_ignored_starts !== 16'd3) fail($sformatf("IGNORED_STARTS %0d, expected 3", status_ignored_starts));
    tick(20);
    edges_before = hit_clock_edges;
    hit_drops_clear = 1'b1;
    tick(2);
    hit_drops_clear = 1'b0;
    tick(4);
    if (hit_clock_edges - edges_before != 2) fail($sformatf("%0d hit path clock edges for the HIT_DROPS clear", hit_clock_edges - edges_before));
    if (status_ignored_starts !== 16'd3) fail("HIT_DROPS clear changed IGNORED_STARTS");
    edges_before = hit_clock_edges;
    ignored_starts_clear = 1'b1;
    tick(2);
    ignored_starts_clear = 1'b0;
    tick(4);
    if (hit_clock_edges != edges_before) fail("IGNORED_STARTS clear opened the hit path clock");
    if (status_ignored_starts !== 16'd0) fail("IGNORED_STARTS not cleared");
    if (status_event_number !== 7'(number + 1)) fail("event number changed by the clear");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/rtl_core/core_unit";
    clear_n = 1'b0;
    rst_n = 1'b0;
    adc_data = '0;
    adc_valid = 1'b0;
    evt_start = 1'b0;
    evt_stop_cell = '0;
    cfg_lane_enable = 8'hFF;
    cfg_grid_period = 20'h0FA00;
    cfg_grid_offset = '0;
    cfg_cfd_fraction = 8'h80;
    cfg_cfd_delay = 5'd4;
    cfg_cfd_threshold = 16'h0200;
    interval_error_clear = 1'b0;
    ignored_starts_clear = 1'b0;
    hit_drops_clear = 1'b0;
    axil_in_reset = 1'b0;
    tbl_req = 1'b0;
    tbl_write = 1'b0;
    tbl_addr = '0;
    tbl_wdata = '0;
    tbl_wstrb = '0;
    tick(2);
    rst_n = 1'b0;
    tick(4);
    clear_n = 1'b1;
    rst_n = 1'b1;
    tick();

    $readmemh({vectors, "/tables.hex"}, table_words);
    for (int word = 0; word < TABLE_WORDS; word++) begin
      table_write(table_words[word][47:32], table_words[word][31:0]);
    end
    for (int word = 0; word < TABLE_WORDS; word += 97) begin
      table_read(table_words[word][47:32], table_words[word][31:0]);
    end

    for (int number = 0; number < EVENTS; number++) begin
      run_event(number);
    end

    if (status_hit_drops != 0) fail("hits were dropped");
    test_counter_clears();
    $display("%0d cycles, %0d errors", cycle, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #(PERIOD * 200000);
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
