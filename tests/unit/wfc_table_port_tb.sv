// Unit testbench of the sequencer and the table port against a cycle model.
`timescale 1ns/1ps

module wfc_table_port_tb;

  localparam int PERIOD = 10;

  // DUT SIGNALS
  logic            clk = 1'b0;
  logic            clear_n;
  logic            rst_n;
  logic            adc_valid;
  logic            evt_start;
  logic [9:0]      evt_stop_cell;
  logic [7:0]      cfg_lane_enable;
  logic [19:0]     cfg_grid_period;
  logic [19:0]     cfg_grid_offset;
  logic [7:0]      cfg_cfd_fraction;
  logic [4:0]      cfg_cfd_delay;
  logic [15:0]     cfg_cfd_threshold;
  logic [7:0]      lane_enable;
  logic [19:0]     grid_period;
  logic [19:0]     grid_offset;
  logic [7:0]      cfd_fraction;
  logic [4:0]      cfd_delay;
  logic [15:0]     cfd_threshold;
  logic [4:0]      access_launch;
  logic [9:0]      access_cell;
  logic            port_owned;
  logic [4:0]      macro_enable;
  logic [4:0][9:0] macro_address;
  logic            set_valid;
  logic [7:0]      lane_active;
  logic            s0_valid;
  logic            s1_valid;
  logic            s2_valid;
  logic            s2_first;
  logic            s9_last;
  logic            evt_begin;
  logic            drain_done;
  logic            interval_error;
  logic            interval_error_clear;
  logic            ignored_starts_clear;
  logic            status_busy;
  logic            status_acquiring;
  logic            status_interval_error;
  logic [6:0]      status_event_number;
  logic [15:0]     status_ignored_starts;
  logic [3:0][63:0] s2_table;
  logic [31:0]     s2_width_word;
  logic            axil_in_reset;
  logic            tbl_req;
  logic            tbl_write;
  logic [15:0]     tbl_addr;
  logic [31:0]     tbl_wdata;
  logic [3:0]      tbl_wstrb;
  logic            tbl_ack;
  logic            tbl_error;
  logic [31:0]     tbl_rdata;

  always #(PERIOD / 2) clk = ~clk;

  wfc_sequencer u_sequencer (
    .clk                   (clk),
    .scan_en               (1'b0),
    .clear_n               (clear_n),
    .rst_n                 (rst_n),
    .adc_valid             (adc_valid),
    .evt_start             (evt_start),
    .evt_stop_cell         (evt_stop_cell),
    .cfg_lane_enable       (cfg_lane_enable),
    .cfg_grid_period       (cfg_grid_period),
    .cfg_grid_offset       (cfg_grid_offset),
    .cfg_cfd_fraction      (cfg_cfd_fraction),
    .cfg_cfd_delay         (cfg_cfd_delay),
    .cfg_cfd_threshold     (cfg_cfd_threshold),
    .lane_enable           (lane_enable),
    .grid_period           (grid_period),
    .grid_offset           (grid_offset),
    .cfd_fraction          (cfd_fraction),
    .cfd_delay             (cfd_delay),
    .cfd_threshold         (cfd_threshold),
    .access_launch         (access_launch),
    .access_cell           (access_cell),
    .port_owned            (port_owned),
    .macro_enable          (macro_enable),
    .macro_address         (macro_address),
    .set_valid             (set_valid),
    .lane_active           (lane_active),
    .s0_valid              (s0_valid),
    .s1_valid              (s1_valid),
    .s2_valid              (s2_valid),
    .s2_first              (s2_first),
    .s9_last               (s9_last),
    .evt_begin             (evt_begin),
    .drain_done            (drain_done),
    .interval_error        (interval_error),
    .interval_error_clear  (interval_error_clear),
    .ignored_starts_clear  (ignored_starts_clear),
    .status_busy           (status_busy),
    .status_acquiring      (status_acquiring),
    .status_interval_error (status_interval_error),
    .status_event_number   (status_event_number),
    .status_ignored_starts (status_ignored_starts)
  );

  wfc_table_port u_table_port (
    .clk           (clk),
    .scan_en       (1'b0),
    .clear_n       (clear_n),
    .rst_n         (rst_n),
    .port_owned    (port_owned),
    .macro_enable  (macro_enable),
    .macro_address (macro_address),
    .access_launch (access_launch),
    .access_cell   (access_cell),
    .s2_table      (s2_table),
    .s2_width_word (s2_width_word),
    .axil_in_reset (axil_in_reset),
    .tbl_req       (tbl_req),
    .tbl_write     (tbl_write),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_wstrb     (tbl_wstrb),
    .tbl_ack       (tbl_ack),
    .tbl_error     (tbl_error),
    .tbl_rdata     (tbl_rdata)
  );

  // TABLE CONTENTS
  logic [63:0] t_mem [4][1024];
  logic [31:0] w_mem [1024];

  // CYCLE MODEL
  int          cycle = 0;
  int          errors = 0;
  int          checks = 0;
  int          clear_recent = 0;   // cycles since clear_n was last low

  logic        m_busy = 1'b0;
  logic        m_acquiring = 1'b0;
  int          m_count = 0;
  logic [9:0]  m_stop = '0;
  logic [7:0]  m_lane_enable = '0;
  logic        m_event_seen = 1'b0;
  logic [6:0]  m_event_number = '0;
  logic [15:0] m_ignored = '0;
  logic        m_error_sticky = 1'b0;
  logic        m_clear_seen = 1'b0;
  logic        m_evt_begin = 1'b0;
  logic [4:0]  m_men = '0;
  logic [2:0]  m_valid_pipe = '0;
  int          m_set_pipe [3];
  logic [9:0]  m_cell_pipe [3];
  logic [9:0]  m_last_pipe = '0;
  logic        m_ack = 1'b0;
  logic        m_error = 1'b0;
  int          m_read_step = 0;
  logic        m_clear_late = 1'b0;
  int          m_launch_cycle = -1;
  logic        m_launch_write = 1'b0;
  logic [9:0]  m_access_cell = '0;
  int          sets_in_event = 0;
  int          t_reads [4];
  int          w_reads = 0;

  function automatic logic [4:0] select_macro(input logic [15:0] address);
    if (address[15]) begin
      return 5'b00001 << address[14:13];
    end
    return 5'b10000;
  endfunction

  function automatic logic [9:0] select_cell(input logic [15:0] address);
    return address[15] ? address[12:3] : address[11:2];
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 60) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin : model
    logic       accept;
    logic       owned;
    logic       set_now;
    logic [4:0] next_men;
    logic       launch;
    logic [4:0] macro;
    logic [9:0] entry;
    logic [31:0] mask;

    cycle++;
    if (!clear_n) begin
      clear_recent = 0;
    end else begin
      clear_recent++;
    end

    // reset pins act between edges
    if (!rst_n) begin
      m_busy = 1'b0;
      m_acquiring = 1'b0;
      m_count = 0;
      m_lane_enable = '0;
      m_event_seen = 1'b0;
      m_event_number = '0;
      m_ignored = '0;
      m_error_sticky = 1'b0;
      m_clear_seen = 1'b0;
      m_evt_begin = 1'b0;
      m_valid_pipe = '0;
      m_last_pipe = '0;
    end

    // compare registered outputs once two edges of the clear have acted
    if (cycle > 2) begin
      checks++;
      if (status_busy !== m_busy) fail($sformatf("busy %b, expected %b", status_busy, m_busy));
      if (status_acquiring !== m_acquiring) fail($sformatf("acquiring %b, expected %b", status_acquiring, m_acquiring));
      if (status_event_number !== m_event_number) fail($sformatf("event number %0d, expected %0d", status_event_number, m_event_number));
      if (status_ignored_starts !== m_ignored) fail($sformatf("ignored starts %0d, expected %0d", status_ignored_starts, m_ignored));
      if (status_interval_error !== m_error_sticky) fail("interval error sticky bit");
      if (evt_begin !== m_evt_begin) fail("evt_begin");
      if (lane_enable !== m_lane_enable) fail("lane enable shadow");
      if (s2_valid !== m_valid_pipe[2]) fail($sformatf("s2_valid %b, expected %b", s2_valid, m_valid_pipe[2]));
      if (s9_last !== m_last_pipe[9]) fail("s9_last");
      if (macro_enable !== m_men) fail($sformatf("macro enables %b, expected %b", macro_enable, m_men));
      if (tbl_ack !== m_ack) fail($sformatf("tbl_ack %b, expected %b", tbl_ack, m_ack));
      if (m_ack && tbl_error !== m_error) fail("tbl_error");

      // addresses at the macro pins
      for (int m = 0; m < 5; m++) begin
        if (m_men[m] && m_valid_pipe[0] && macro_address[m] !== m_cell_pipe[0]) begin
          fail($sformatf("macro %0d address %0d, expected %0d", m, macro_address[m], m_cell_pipe[0]));
        end
        if (m_men[m] && !m_valid_pipe[0] && macro_address[m] !== m_access_cell) begin
          fail($sformatf("macro %0d access address %0d, expected %0d", m, macro_address[m], m_access_cell));
        end
      end

      // table data of each set at stage 2
      if (m_valid_pipe[2] && clear_recent > 3) begin
        if (s2_first !== (m_set_pipe[2] == 0)) fail("s2_first");
        if (s2_width_word !== w_mem[m_cell_pipe[2]]) begin
          fail($sformatf("set %0d W word %h, expected %h (entry %0d)", m_set_pipe[2], s2_width_word,
                         w_mem[m_cell_pipe[2]], m_cell_pipe[2]));
        end
        for (int pair = 0; pair < 4; pair++) begin
          if (m_lane_enable[2*pair +: 2] != 2'b00 && s2_table[pair] !== t_mem[pair][m_cell_pipe[2]]) begin
            fail($sformatf("set %0d T%0d word %h, expected %h", m_set_pipe[2], pair, s2_table[pair],
                           t_mem[pair][m_cell_pipe[2]]));
          end
        end
      end
    end

    // event reads per macro
    for (int pair = 0; pair < 4; pair++) begin
      if (macro_enable[pair] && m_valid_pipe[0]) t_reads[pair]++;
    end
    if (macro_enable[4] && m_valid_pipe[0]) w_reads++;

    // next state
    accept  = evt_start & ~m_busy & clear_n;
    owned   = accept | m_acquiring;
    set_now = adc_valid & owned;

    m_valid_pipe = {m_valid_pipe[1:0], set_now};
    m_set_pipe[2] = m_set_pipe[1];
    m_set_pipe[1] = m_set_pipe[0];
    m_cell_pipe[2] = m_cell_pipe[1];
    m_cell_pipe[1] = m_cell_pipe[0];
    m_last_pipe = {m_last_pipe[8:0], set_now && m_count == 1023};

    if (accept) begin
      m_stop = evt_stop_cell;
      m_lane_enable = cfg_lane_enable;
      m_count = 0;
      sets_in_event = 0;
    end
    if (set_now) begin
      m_set_pipe[0] = m_count;
      m_cell_pipe[0] = (m_stop + m_count) % 1024;
      sets_in_event++;
    end

    next_men = '0;
    if (set_now) begin
      for (int pair = 0; pair < 4; pair++) begin
        next_men[pair] = (m_lane_enable[2*pair +: 2] != 2'b00);
      end
      next_men[4] = 1'b1;
    end

    // handshake
    launch = 1'b0;
    if (clear_n && !axil_in_reset && !m_ack && m_read_step == 0 && tbl_req) begin
      launch = ~owned;
      m_launch_cycle = cycle;
      m_launch_write = tbl_write;
    end
    if ((!clear_n && !m_clear_late) || axil_in_reset) begin
      m_ack = 1'b0;
      m_error = 1'b0;
    end else if (m_ack) begin
      if (!tbl_req) m_ack = 1'b0;
    end else if (m_read_step == 3) begin
      m_ack = clear_n;
    end else if (clear_n && m_read_step == 0 && tbl_req) begin
      m_error = owned;
      m_ack = owned | tbl_write;
    end
    if (!clear_n || axil_in_reset) begin
      m_read_step = 0;
    end else if (m_read_step != 0) begin
      m_read_step = (m_read_step + 1) % 4;
    end else if (launch && !tbl_write) begin
      m_read_step = 1;
    end
    m_clear_late = clear_n;

    if (launch) begin
      macro = select_macro(tbl_addr);
      entry = select_cell(tbl_addr);
      m_access_cell = entry;
      next_men = next_men | macro;
      if (tbl_write) begin
        mask = strobe_mask(tbl_wstrb);
        if (macro[4]) begin
          w_mem[entry] = (w_mem[entry] & ~mask) | (tbl_wdata & mask);
        end else begin
          for (int pair = 0; pair < 4; pair++) begin
            if (macro[pair] && tbl_addr[2]) begin
              t_mem[pair][entry][63:32] = (t_mem[pair][entry][63:32] & ~mask) | (tbl_wdata & mask);
            end else if (macro[pair]) begin
              t_mem[pair][entry][31:0] = (t_mem[pair][entry][31:0] & ~mask) | (tbl_wdata & mask);
            end
          end
        end
      end
    end
    m_men = clear_n ? next_men : 5'd0;

    if (set_now && m_count == 1023) m_acquiring = 1'b0;
    if (set_now) m_count = (m_count + 1) % 1024;
    if (accept) begin
      m_acquiring = 1'b1;
      m_event_number = m_event_seen ? m_event_number + 7'd1 : 7'd0;
      m_event_seen = 1'b1;
    end
    if (ignored_starts_clear) begin
      m_ignored = '0;
    end else if (evt_start && m_busy && m_ignored != 16'hFFFF) begin
      m_ignored++;
    end
    if (accept) begin
      m_busy = 1'b1;
    end else if (drain_done) begin
      m_busy = 1'b0;
    end
    m_evt_begin = accept;

    // The STATUS clear is held for two edges and acts on the first.
    if (interval_error) begin
      m_error_sticky = 1'b1;
    end else if (interval_error_clear && !m_clear_seen) begin
      m_error_sticky = 1'b0;
    end
    m_clear_seen = interval_error_clear;
  end

  // The shadow loads exactly at the accepted evt_start.
  always @(posedge clk) begin
    if (rst_n && evt_begin && grid_period !== cfg_grid_period) fail("grid period shadow");
  end

  // STIMULUS HELPERS
  task automatic tick(input int count = 1);
    repeat (count) begin
      @(posedge clk);
      #1;
    end
  endtask

  // Drain done follows the last set, as the event buffer would signal it.
  int drain_delay = 20;
  initial begin
    drain_done = 1'b0;
    forever begin
      @(posedge clk);
      #1;
      drain_done = 1'b0;
      if (s9_last) begin
        repeat (drain_delay) begin
          @(posedge clk);
          #1;
        end
        drain_done = 1'b1;
      end
    end
  end

  // Four-phase request as the front end makes it: fields held until tbl_ack, then req dropped.
  task automatic table_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic error, output logic [31:0] read_data);
    tbl_req   = 1'b1;
    tbl_write = write;
    tbl_addr  = address;
    tbl_wdata = data;
    tbl_wstrb = strobe;
    tick();
    while (!tbl_ack) tick();
    error     = tbl_error;
    read_data = tbl_rdata;
    tbl_req   = 1'b0;
    tick();
    while (tbl_ack) tick();
  endtask

  function automatic logic [15:0] t_address(input int pair, input int entry, input int half);
    return 16'h8000 + 16'h2000 * pair[1:0] + 16'(8 * entry) + 16'(4 * half);
  endfunction

  function automatic logic [15:0] w_address(input int entry);
    return 16'h4000 + 16'(4 * entry);
  endfunction

  function automatic logic [31:0] table_half(input logic [15:0] address);
    logic [9:0] entry;
    entry = select_cell(address);
    if (!address[15]) return w_mem[entry];
    return address[2] ? t_mem[address[14:13]][entry][63:32] : t_mem[address[14:13]][entry][31:0];
  endfunction

  task automatic check_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input logic expect_error);
    logic        error;
    logic [31:0] read_data;
    logic [31:0] expected;
    expected = table_half(address);
    table_access(write, address, data, strobe, error, read_data);
    if (error !== expect_error) begin
      fail($sformatf("%s %h answered error %b, expected %b", write ? "write" : "read", address, error, expect_error));
    end
    if (!write && !error && read_data !== expected) begin
      fail($sformatf("read %h returned %h, expected %h", address, read_data, expected));
    end
    if (error && read_data !== 32'd0) fail("read data not zero with SLVERR");
  endtask

  function automatic logic [15:0] random_address();
    int pick;
    pick = $urandom_range(0, 4);
    if (pick == 4) return w_address($urandom_range(0, 1023));
    return t_address(pick, $urandom_range(0, 1023), $urandom_range(0, 1));
  endfunction

  // Sets arrive with gaps of the given percentage until the event has all 1,024.
  task automatic run_sets(input int gap_percent);
    while (m_acquiring || (evt_start && !m_busy)) begin
      adc_valid = ($urandom_range(0, 99) >= gap_percent);
      tick();
      evt_start = 1'b0;
    end
    adc_valid = 1'b0;
  endtask

  task automatic wait_idle();
    while (status_busy || tbl_ack) tick();
    tick();
  endtask

  task automatic start_event(input logic [9:0] stop, input logic [7:0] lanes);
    cfg_lane_enable = lanes;
    cfg_grid_period = 20'($urandom);
    evt_stop_cell = stop;
    evt_start = 1'b1;
  endtask

  task automatic check_event_reads(input logic [7:0] lanes);
    tick(2);
    for (int pair = 0; pair < 4; pair++) begin
      if (t_reads[pair] != ((lanes[2*pair +: 2] != 2'b00) ? 1024 : 0)) begin
        fail($sformatf("T%0d read %0d times in an event with lanes %b", pair, t_reads[pair], lanes));
      end
    end
    if (w_reads != 1024) fail($sformatf("W read %0d times", w_reads));
    if (sets_in_event != 1024) fail($sformatf("event took %0d sets", sets_in_event));
  endtask

  task automatic clear_read_counts();
    for (int pair = 0; pair < 4; pair++) t_reads[pair] = 0;
    w_reads = 0;
  endtask

  // Reset as the synchronizer gives it: clear first, pins two edges later, one release edge.
  task automatic core_reset(input int length);
    clear_n = 1'b0;
    tick(2);
    rst_n = 1'b0;
    tick(length);
    clear_n = 1'b1;
    rst_n = 1'b1;
  endtask

  // TESTS
  task automatic test_table_access();
    logic [15:0] address;
    $display("table access: random reads and writes with strobes");
    for (int i = 0; i < 400; i++) begin
      address = random_address();
      check_access($urandom_range(0, 1), address, $urandom, 4'($urandom), 1'b0);
    end
  endtask

  task automatic test_events();
    logic [7:0] lanes;
    logic [9:0] stop;
    $display("events: lane enables, stop cells near 1023, gaps");
    for (int i = 0; i < 8; i++) begin
      case (i)
        0: lanes = 8'hFF;
        1: lanes = 8'h03;
        2: lanes = 8'h0C;
        3: lanes = 8'h30;
        4: lanes = 8'hC0;
        5: lanes = 8'h41;
        6: lanes = 8'h00;
        default: lanes = 8'($urandom);
      endcase
      stop = (i % 2 == 0) ? 10'(1023 - i) : 10'($urandom);
      clear_read_counts();
      start_event(stop, lanes);
      adc_valid = (i % 3 != 0);
      tick();
      evt_start = 1'b0;
      run_sets((i * 13) % 60);
      check_event_reads(lanes);
      wait_idle();
    end
  endtask

  // An access launched in each cycle from three before to three after evt_start.
  task automatic test_start_collisions();
    logic [15:0] address;
    logic [9:0]  stop;
    logic        write;
    logic        valid_at_start;
    logic        error;
    logic [31:0] read_data;
    logic [31:0] expected;
    logic [31:0] written;
    int          pair;
    $display("collisions: access launched from three cycles before to three after evt_start");
    for (int offset = -3; offset <= 3; offset++) begin
      for (int kind = 0; kind < 4; kind++) begin
        write = kind[0];
        valid_at_start = kind[1];
        stop = 10'($urandom);
        pair = $urandom_range(0, 4);
        address = (pair == 4) ? w_address(stop) : t_address(pair, stop, $urandom_range(0, 1));
        written = $urandom;
        expected = table_half(address);
        clear_read_counts();
        cfg_lane_enable = 8'hFF;
        evt_stop_cell = stop;
        adc_valid = 1'b0;

        fork
          begin
            tick(4 + offset);
            table_access(write, address, written, 4'hF, error, read_data);
          end
          begin
            tick(4);
            evt_start = 1'b1;
            adc_valid = valid_at_start;
            tick();
            evt_start = 1'b0;
            run_sets(20);
          end
        join

        if (error !== (offset >= 0)) begin
          fail($sformatf("access at offset %0d answered error %b", offset, error));
        end
        if (!write && !error && read_data !== expected) fail("collision read data");
        check_event_reads(8'hFF);
        wait_idle();
        if (write) begin
          check_access(1'b0, address, 32'd0, 4'h0, 1'b0);
        end
      end
    end
  endtask

  // Accesses around the launch of set 1023, which ends the port's ownership.
  task automatic test_end_collisions();
    logic [15:0] address;
    logic        error;
    logic [31:0] read_data;
    $display("collisions: access launched around the read of set 1023");
    for (int offset = -2; offset <= 2; offset++) begin
      address = random_address();
      start_event(10'($urandom), 8'hFF);
      adc_valid = 1'b1;
      tick();
      evt_start = 1'b0;
      tick(1020);
      fork
        begin
          tick(2 + offset);
          table_access($urandom_range(0, 1), address, $urandom, 4'($urandom), error, read_data);
        end
        begin
          tick(3);
          adc_valid = 1'b0;
        end
      join
      if (error !== (offset <= 0)) fail($sformatf("access at offset %0d from set 1023 answered error %b", offset, error));
      wait_idle();
    end
  endtask

  task automatic test_ignored_starts();
    $display("ignored starts: counted while busy, saturating, cleared");
    start_event(10'd5, 8'h01);
    adc_valid = 1'b1;
    tick();
    run_sets(0);
    tick(3);
    drain_delay = 70000;
    evt_start = 1'b1;
    tick(66000);
    if (status_ignored_starts !== 16'hFFFF) fail("ignored starts did not saturate");
    evt_start = 1'b0;
    ignored_starts_clear = 1'b1;
    tick(2);
    ignored_starts_clear = 1'b0;
    if (status_ignored_starts !== 16'd0) fail("ignored starts not cleared from saturation");
    drain_delay = 20;
    wait_idle();
  endtask

  task automatic test_interval_error();
    $display("interval error: sticky, clear, set wins");
    interval_error = 1'b1;
    tick();
    interval_error = 1'b0;
    tick(3);
    interval_error_clear = 1'b1;
    tick(2);
    interval_error_clear = 1'b0;
    interval_error = 1'b1;
    tick();
    interval_error_clear = 1'b1;
    tick();
    interval_error = 1'b0;
    tick();
    interval_error_clear = 1'b0;
    if (status_interval_error !== 1'b1) fail("interval error set on the first edge of a clear lost");
    interval_error = 1'b1;
    interval_error_clear = 1'b1;
    tick();
    interval_error = 1'b0;
    interval_error_clear = 1'b0;
    tick();
    if (status_interval_error !== 1'b1) fail("interval error set lost against a clear");
    interval_error_clear = 1'b1;
    tick(2);
    interval_error_clear = 1'b0;
  endtask

  // The front end's own reset takes tbl_req down on the edge that raises axil_in_reset.
  task automatic test_axil_reset();
    logic [15:0] address;
    $display("AXI-side reset in each cycle of a read and a write");
    for (int write = 0; write < 2; write++) begin
      for (int step = 0; step < 6; step++) begin
        address = random_address();
        tbl_req = 1'b1;
        tbl_write = write[0];
        tbl_addr = address;
        tbl_wdata = $urandom;
        tbl_wstrb = 4'hF;
        tick(step);
        tbl_req = 1'b0;
        axil_in_reset = 1'b1;
        tick();
        if (tbl_ack) fail("tbl_ack high while the AXI side is in reset");
        tick(7);
        axil_in_reset = 1'b0;
        check_access(1'b0, random_address(), 32'd0, 4'h0, 1'b0);
      end
    end
  endtask

  // A write cut by a reset may or may not have landed, so the model takes the table's value.
  task automatic resync_half(input logic [15:0] address);
    logic        error;
    logic [31:0] read_data;
    logic [9:0]  entry;
    table_access(1'b0, address, 32'd0, 4'h0, error, read_data);
    entry = select_cell(address);
    if (!address[15]) begin
      w_mem[entry] = read_data;
    end else if (address[2]) begin
      t_mem[address[14:13]][entry][63:32] = read_data;
    end else begin
      t_mem[address[14:13]][entry][31:0] = read_data;
    end
  endtask

  task automatic test_core_reset();
    logic [15:0] address;
    $display("core reset: mid-event, mid-access, access in the first cycle after release");
    for (int step = 0; step < 6; step++) begin
      start_event(10'($urandom), 8'($urandom));
      adc_valid = 1'b1;
      tick();
      evt_start = 1'b0;
      tick(100 + step * 97);
      core_reset(4);
      adc_valid = 1'b0;
      check_access(1'b0, random_address(), 32'd0, 4'h0, 1'b0);
      clear_read_counts();
      start_event(10'(1020 + step % 4), 8'hFF);
      adc_valid = 1'b1;
      tick();
      evt_start = 1'b0;
      run_sets(10);
      check_event_reads(8'hFF);
      wait_idle();
    end
    for (int step = 0; step < 6; step++) begin
      address = random_address();
      tbl_req = 1'b1;
      tbl_write = step[0];
      tbl_addr = address;
      tbl_wdata = $urandom;
      tbl_wstrb = 4'hF;
      tick(step);
      clear_n = 1'b0;
      tick();
      tbl_req = 1'b0;
      tick();
      rst_n = 1'b0;
      tick(4);
      clear_n = 1'b1;
      rst_n = 1'b1;
      resync_half(address);
    end
  endtask

  // A clear that begins in each cycle of an access, seen by a front end that samples
  // on every other edge: an OKAY write has landed, an SLVERR one has not.
  task automatic test_clear_alignment();
    logic [15:0] address;
    logic [31:0] old_half;
    logic [31:0] new_half;
    logic [31:0] read_data;
    logic [31:0] answer_data;
    logic        error;
    logic        answered;
    logic        okay;
    $display("core clear in each cycle of an access, front end on either edge phase");
    for (int write = 0; write < 2; write++) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int start = 0; start < 7; start++) begin
          address = random_address();
          old_half = table_half(address);
          new_half = ~old_half;
          okay = 1'b0;
          answered = 1'b0;
          tbl_req = 1'b1;
          tbl_write = write[0];
          tbl_addr = address;
          tbl_wdata = new_half;
          tbl_wstrb = 4'hF;
          fork
            begin
              tick(start);
              clear_n = 1'b0;
              tick(2);
              rst_n = 1'b0;
              tick(4);
              clear_n = 1'b1;
              rst_n = 1'b1;
            end
            begin
              for (int edge_count = 1; !answered; edge_count++) begin
                @(posedge clk);
                if (edge_count % 2 == phase) begin
                  if (tbl_ack) begin
                    answered = 1'b1;
                    okay = !tbl_error;
                    answer_data = tbl_rdata;
                  end else if (!clear_n) begin
                    answered = 1'b1;
                  end
                end
                #1;
              end
              tbl_req = 1'b0;
            end
          join
          tick(2);
          table_access(1'b0, address, 32'd0, 4'h0, error, read_data);
          if (write && okay && read_data !== new_half) fail("write answered OKAY did not land");
          if (write && !okay && read_data !== old_half) fail("write answered SLVERR landed");
          if (!write && okay && answer_data !== old_half) fail("read answered OKAY with wrong data");
          resync_half(address);
        end
      end
    end
  endtask

  task automatic preload_tables();
    for (int entry = 0; entry < 1024; entry++) begin
      for (int pair = 0; pair < 4; pair++) begin
        t_mem[pair][entry] = {$urandom, $urandom};
      end
      w_mem[entry] = $urandom;
      u_table_port.u_t0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry] = t_mem[0][entry];
      u_table_port.u_t1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry] = t_mem[1][entry];
      u_table_port.u_t2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry] = t_mem[2][entry];
      u_table_port.u_t3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry] = t_mem[3][entry];
      u_table_port.u_w.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry] = w_mem[entry];
    end
  endtask

  // MAIN
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    clear_n = 1'b0;
    rst_n = 1'b0;
    adc_valid = 1'b0;
    evt_start = 1'b0;
    evt_stop_cell = '0;
    cfg_lane_enable = 8'hFF;
    cfg_grid_period = 20'h0FA00;
    cfg_grid_offset = '0;
    cfg_cfd_fraction = 8'h80;
    cfg_cfd_delay = 5'd4;
    cfg_cfd_threshold = 16'h0200;
    interval_error = 1'b0;
    interval_error_clear = 1'b0;
    ignored_starts_clear = 1'b0;
    axil_in_reset = 1'b0;
    tbl_req = 1'b0;
    tbl_write = 1'b0;
    tbl_addr = '0;
    tbl_wdata = '0;
    tbl_wstrb = '0;
    preload_tables();
    tick(4);
    clear_n = 1'b1;
    rst_n = 1'b1;
    tick();

    test_table_access();
    test_events();
    test_start_collisions();
    test_end_collisions();
    test_interval_error();
    test_axil_reset();
    test_core_reset();
    test_clear_alignment();
    test_table_access();
    test_ignored_starts();

    $display("%0d cycles, %0d errors", cycle, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #(PERIOD * 400000);
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
