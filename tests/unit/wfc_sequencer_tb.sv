// Unit testbench of the sequencer's status counters and sticky bit around their clears.
`timescale 1ns/1ps

module wfc_sequencer_tb;

  // CLOCK AND DUT
  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic            clear_n = 1'b0;
  logic            rst_n = 1'b0;
  logic            adc_valid = 1'b0;
  logic            evt_start = 1'b0;
  logic [9:0]      evt_stop_cell = 10'd17;
  logic [7:0]      cfg_lane_enable = 8'hFF;
  logic [4:0]      access_launch = '0;
  logic            drain_done = 1'b0;
  logic            interval_error = 1'b0;
  logic            interval_error_clear = 1'b0;
  logic            ignored_starts_clear = 1'b0;
  logic [7:0]      lane_enable;
  logic [19:0]     grid_period;
  logic [19:0]     grid_offset;
  logic [7:0]      cfd_fraction;
  logic [4:0]      cfd_delay;
  logic [15:0]     cfd_threshold;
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
  logic            status_busy;
  logic            status_acquiring;
  logic            status_interval_error;
  logic [6:0]      status_event_number;
  logic [15:0]     status_ignored_starts;

  wfc_sequencer dut (
    .clk                   (clk),
    .scan_en               (1'b0),
    .clear_n               (clear_n),
    .rst_n                 (rst_n),
    .adc_valid             (adc_valid),
    .evt_start             (evt_start),
    .evt_stop_cell         (evt_stop_cell),
    .cfg_lane_enable       (cfg_lane_enable),
    .cfg_grid_period       (20'h0FA00),
    .cfg_grid_offset       (20'h00123),
    .cfg_cfd_fraction      (8'h80),
    .cfg_cfd_delay         (5'd4),
    .cfg_cfd_threshold     (16'h0200),
    .lane_enable           (lane_enable),
    .grid_period           (grid_period),
    .grid_offset           (grid_offset),
    .cfd_fraction          (cfd_fraction),
    .cfd_delay             (cfd_delay),
    .cfd_threshold         (cfd_threshold),
    .access_launch         (access_launch),
    .access_cell           (10'd0),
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

  // BOOKKEEPING
  int    errors = 0;
  int    cycle = 0;
  int    event_clock_edges = 0;
  int    events = 0;
  string edge_name [6] = '{"e1-1", "e1", "e2", "e2+1", "e2+2", "e2+3"};

  always @(posedge clk)
    cycle++;

  always @(posedge dut.clk_event)
    event_clock_edges++;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic tick(input int count = 1);
    repeat (count) begin
      @(posedge clk);
      #1;
    end
  endtask

  // Drain done two cycles after the last set, as the event buffer would give it.
  initial begin
    forever begin
      @(posedge clk);
      #1;
      drain_done = 1'b0;
      if (s9_last) begin
        tick(2);
        drain_done = 1'b1;
      end
    end
  end

  // EVENTS
  // An event with no sets keeps the block busy until finish_event.
  task automatic begin_event();
    if (status_busy)
      fail("event begun while busy");
    evt_start = 1'b1;
    tick();
    evt_start = 1'b0;
    events++;
    if (!status_busy)
      fail("event not accepted");
  endtask

  task automatic finish_event();
    adc_valid = 1'b1;
    while (status_acquiring)
      tick();
    adc_valid = 1'b0;
    while (status_busy)
      tick();
    tick(2);
  endtask

  task automatic clear_starts();
    ignored_starts_clear = 1'b1;
    tick(2);
    ignored_starts_clear = 1'b0;
  endtask

  // Count ignored starts up to the target while busy; 65535 is passed, so the
  // counter sits in saturation.
  task automatic starts_to(input int target);
    clear_starts();
    if (status_ignored_starts !== 16'd0)
      fail($sformatf("IGNORED_STARTS %0d after a clear with no starts", status_ignored_starts));
    evt_start = (target != 0);
    tick((target == 65535) ? 65540 : target);
    evt_start = 1'b0;
    if (status_ignored_starts !== 16'(target))
      fail($sformatf("IGNORED_STARTS %0d before the clear case, expected %0d", status_ignored_starts, target));
  endtask

  // Registers that a counter clear must leave alone.
  logic [9:0]  held_set_count;
  logic        held_event_seen;
  logic [6:0]  held_event_number;
  logic [9:3]  held_last_pipe;
  logic [3:0]  held_flags;
  logic [67:0] held_shadow;
  logic        held_sticky;

  task automatic take_state();
    held_set_count    = dut.set_count;
    held_event_seen   = dut.event_seen;
    held_event_number = dut.event_number;
    held_last_pipe    = dut.last_pipe;
    held_flags        = {status_busy, status_acquiring, evt_begin, s2_valid};
    held_shadow       = {lane_enable, grid_period, grid_offset, cfd_fraction, cfd_delay, cfd_threshold[6:0]};
    held_sticky       = status_interval_error;
  endtask

  task automatic check_state(input string name);
    if (dut.set_count !== held_set_count || dut.event_seen !== held_event_seen ||
        dut.last_pipe !== held_last_pipe)
      fail($sformatf("%s: event state changed", name));
    if (status_event_number !== held_event_number)
      fail($sformatf("%s: event number %0d, was %0d", name, status_event_number, held_event_number));
    if ({status_busy, status_acquiring, evt_begin, s2_valid} !== held_flags)
      fail($sformatf("%s: busy, acquiring or set flags changed", name));
    if ({lane_enable, grid_period, grid_offset, cfd_fraction, cfd_delay, cfd_threshold[6:0]} !== held_shadow)
      fail($sformatf("%s: shadow configuration changed", name));
    if (status_interval_error !== held_sticky)
      fail($sformatf("%s: interval error changed", name));
  endtask

  // IGNORED STARTS AROUND A CLEAR
  // The clear is high at e1 and e2. Ignored starts come on e1-1, e1, e2 and e2+1
  // as selected by starts[3:0]; only one on e2+1 or later may be counted.
  task automatic clear_around_starts(input int old_value, input logic [3:0] starts);
    logic [15:0] after_edge [6];
    logic [15:0] expected [6];
    logic [15:0] before_clear;
    starts_to(old_value);
    take_state();
    before_clear = (old_value + (starts[0] ? 1 : 0) > 65535) ? 16'hFFFF : 16'(old_value + (starts[0] ? 1 : 0));
    expected = '{before_clear, 16'd0, 16'd0, 16'(starts[3]), 16'(starts[3]), 16'(starts[3])};
    for (int step = 0; step < 6; step++) begin
      evt_start = (step < 4) && starts[step];
      ignored_starts_clear = (step == 1 || step == 2);
      tick();
      after_edge[step] = status_ignored_starts;
    end
    evt_start = 1'b0;
    ignored_starts_clear = 1'b0;
    for (int step = 0; step < 6; step++)
      if (after_edge[step] !== expected[step])
        fail($sformatf("clear from %0d with starts %b: IGNORED_STARTS %0d after %s, expected %0d",
                       old_value, starts, after_edge[step], edge_name[step], expected[step]));
    check_state($sformatf("clear from %0d with starts %b", old_value, starts));
  endtask

  // COUNTER CLEAR WHILE IDLE
  task automatic idle_clear(input string name);
    int edges_before;
    if (status_busy)
      fail($sformatf("%s: not idle", name));
    take_state();
    edges_before = event_clock_edges;
    tick(4);
    if (event_clock_edges != edges_before)
      fail($sformatf("%s: event clock running while idle", name));
    clear_starts();
    tick(4);
    if (event_clock_edges - edges_before != 2)
      fail($sformatf("%s: %0d event clock edges for the clear, expected 2", name, event_clock_edges - edges_before));
    if (status_ignored_starts !== 16'd0)
      fail($sformatf("%s: IGNORED_STARTS %0d after the clear", name, status_ignored_starts));
    check_state(name);
  endtask

  // INTERVAL ERROR AROUND A STATUS CLEAR
  // The clear is high at f1 and f2. Errors come on f1-1, f1, f2 and f2+1 as
  // selected by sets[3:0]; an earlier one is set long before when old is 1.
  task automatic clear_around_errors(input logic old, input logic [3:0] sets);
    logic after_edge [6];
    logic expected [6];
    string name [6] = '{"f1-1", "f1", "f2", "f2+1", "f2+2", "f2+3"};
    if (old) begin
      interval_error = 1'b1;
      tick();
      interval_error = 1'b0;
      tick(3);
    end else begin
      interval_error_clear = 1'b1;
      tick(2);
      interval_error_clear = 1'b0;
      tick(3);
    end
    if (status_interval_error !== old)
      fail($sformatf("interval error %b before the clear case, expected %b", status_interval_error, old));
    expected = '{old | sets[0], sets[1], sets[1] | sets[2], |sets[3:1], |sets[3:1], |sets[3:1]};
    for (int step = 0; step < 6; step++) begin
      interval_error = (step < 4) && sets[step];
      interval_error_clear = (step == 1 || step == 2);
      tick();
      after_edge[step] = status_interval_error;
    end
    interval_error = 1'b0;
    interval_error_clear = 1'b0;
    for (int step = 0; step < 6; step++)
      if (after_edge[step] !== expected[step])
        fail($sformatf("STATUS clear from %b with errors %b: interval error %b after %s, expected %b",
                       old, sets, after_edge[step], name[step], expected[step]));
  endtask

  // Two STATUS clears with the given number of edges between them. An error on
  // f2 of the first survives it and falls to the second; one on f1 of the second
  // survives that.
  task automatic back_to_back_errors(input int gap);
    interval_error = 1'b1;
    tick();
    interval_error = 1'b0;
    interval_error_clear = 1'b1;
    tick();
    if (status_interval_error !== 1'b0)
      fail($sformatf("gap %0d: first clear did not act on f1", gap));
    interval_error = 1'b1;
    tick();
    interval_error = 1'b0;
    interval_error_clear = 1'b0;
    if (status_interval_error !== 1'b1)
      fail($sformatf("gap %0d: error on f2 of the first clear lost", gap));
    tick(gap);
    interval_error_clear = 1'b1;
    tick();
    if (status_interval_error !== 1'b0)
      fail($sformatf("gap %0d: second clear did not act on its f1", gap));
    interval_error = 1'b1;
    tick();
    interval_error_clear = 1'b0;
    interval_error = 1'b0;
    tick();
    if (status_interval_error !== 1'b1)
      fail($sformatf("gap %0d: error on f2 of the second clear lost", gap));
    interval_error_clear = 1'b1;
    interval_error = 1'b1;
    tick();
    interval_error = 1'b0;
    tick();
    interval_error_clear = 1'b0;
    tick(gap);
    if (status_interval_error !== 1'b1)
      fail($sformatf("gap %0d: error on f1 of the third clear lost", gap));
    interval_error_clear = 1'b1;
    tick(2);
    interval_error_clear = 1'b0;
    if (status_interval_error !== 1'b0)
      fail($sformatf("gap %0d: fourth clear did not act", gap));
  endtask

  // Two counter clears with the given number of edges between them and a start
  // ignored on each edge of the gap.
  task automatic back_to_back_starts(input int gap);
    clear_starts();
    evt_start = 1'b1;
    tick(gap);
    evt_start = 1'b0;
    if (status_ignored_starts !== 16'(gap))
      fail($sformatf("gap %0d: IGNORED_STARTS %0d between two clears", gap, status_ignored_starts));
    clear_starts();
    if (status_ignored_starts !== 16'd0)
      fail($sformatf("gap %0d: IGNORED_STARTS %0d after the second clear", gap, status_ignored_starts));
  endtask

  // SEQUENCE
  int clear_from [3] = '{0, 16'h8421, 65535};

  initial begin
    tick(4);
    clear_n = 1'b1;
    rst_n   = 1'b1;
    tick();

    // two events, so that the event number is not at its reset value
    begin_event();
    finish_event();
    begin_event();
    cfg_lane_enable = 8'h5A;

    // ignored starts around a counter clear while busy
    foreach (clear_from[i])
      for (int starts = 0; starts < 16; starts++)
        clear_around_starts(clear_from[i], 4'(starts));
    back_to_back_starts(6);
    back_to_back_starts(2);

    // clears while idle: only the counter changes, the gate opens for the two edges
    evt_start = 1'b1;
    tick(5);
    evt_start = 1'b0;
    finish_event();
    if (status_ignored_starts !== 16'd5)
      fail($sformatf("IGNORED_STARTS %0d before the idle clear, expected 5", status_ignored_starts));
    idle_clear("counter clear while idle");
    idle_clear("clear of a zero counter while idle");
    if (status_event_number !== 7'(events - 1))
      fail($sformatf("event number %0d after %0d events", status_event_number, events));

    // a STATUS clear while idle leaves the event clock stopped
    begin
      int edges_before;
      edges_before = event_clock_edges;
      take_state();
      interval_error_clear = 1'b1;
      tick(2);
      interval_error_clear = 1'b0;
      tick(2);
      if (event_clock_edges != edges_before)
        fail("STATUS clear opened the event clock");
      check_state("STATUS clear while idle");
    end

    // a start on e1 of a clear while idle is accepted, and its repeat on e2 is not counted
    for (int at = 0; at < 2; at++) begin
      int number;
      number = status_event_number;
      ignored_starts_clear = 1'b1;
      evt_start = (at == 0);
      tick();
      evt_start = 1'b1;
      tick();
      ignored_starts_clear = 1'b0;
      evt_start = 1'b0;
      events++;
      if (!status_busy || status_event_number !== 7'(number + 1))
        fail($sformatf("start on %s of a clear while idle not accepted", at == 0 ? "e1" : "e2"));
      if (status_ignored_starts !== 16'd0)
        fail($sformatf("start on %s of a clear while idle counted as ignored", at == 0 ? "e1" : "e2"));
      finish_event();
    end

    // interval error around a STATUS clear, from clear and from set
    for (int old = 0; old < 2; old++)
      for (int sets = 0; sets < 16; sets++)
        clear_around_errors(old[0], 4'(sets));
    back_to_back_errors(6);
    back_to_back_errors(2);

    // a counter clear leaves the interval error alone, and the reverse
    interval_error = 1'b1;
    tick();
    interval_error = 1'b0;
    clear_starts();
    if (status_interval_error !== 1'b1)
      fail("counter clear changed the interval error");
    begin_event();
    evt_start = 1'b1;
    tick(3);
    evt_start = 1'b0;
    interval_error_clear = 1'b1;
    tick(2);
    interval_error_clear = 1'b0;
    if (status_ignored_starts !== 16'd3 || status_interval_error !== 1'b0)
      fail("STATUS clear changed IGNORED_STARTS or did not clear the error");
    finish_event();

    $display("%0d cycles, %0d events, %0d errors", cycle, events, errors);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #20_000_000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
