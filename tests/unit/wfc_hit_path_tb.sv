// Unit testbench of the hit path: divider corners, arbitration, FIFO credits, drops, drop counter clears and resets.
`timescale 1ns/1ps

module wfc_hit_path_tb;

  localparam int QUEUE = 4096;

  // CLOCK AND DUT
  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic         scan_en = 1'b0;
  logic         clear_n = 1'b0;
  logic         rst_n = 1'b0;
  logic [6:0]   event_number = '0;
  logic [7:0]   crossing_valid = '0;
  logic [79:0]  crossing_index = '0;
  logic [127:0] crossing_amplitude = '0;
  logic [135:0] crossing_a = '0;
  logic [135:0] crossing_b = '0;
  logic [47:0]  m_axis_hit_tdata;
  logic         m_axis_hit_tvalid;
  logic         m_axis_hit_tready = 1'b1;
  logic         hit_drops_clear = 1'b0;
  logic [15:0]  hit_drops;

  wfc_hit_path dut (
    .clk                (clk),
    .scan_en            (scan_en),
    .clear_n            (clear_n),
    .rst_n              (rst_n),
    .event_number       (event_number),
    .crossing_valid     (crossing_valid),
    .crossing_index     (crossing_index),
    .crossing_amplitude (crossing_amplitude),
    .crossing_a         (crossing_a),
    .crossing_b         (crossing_b),
    .m_axis_hit_tdata   (m_axis_hit_tdata),
    .m_axis_hit_tvalid  (m_axis_hit_tvalid),
    .m_axis_hit_tready  (m_axis_hit_tready),
    .hit_drops_clear    (hit_drops_clear),
    .hit_drops          (hit_drops)
  );

  // BOOKKEEPING
  int          seed = 1;
  int          errors = 0;
  int          edges = 0;
  logic [47:0] expected [0:7][0:QUEUE-1];
  int          head [0:7];
  int          tail [0:7];
  int          sent;
  int          received;
  int          dropped;
  int          max_latency;
  int          sent_edge [0:7][0:QUEUE-1];
  int          ready_mode;
  logic        checking = 1'b0;

  always @(posedge clk)
    edges <= edges + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at edge %0d: %s", edges, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic logic [11:0] fine_reference(input logic [16:0] a, input logic [16:0] b);
    longint numerator;
    longint denominator;
    numerator   = 4096 * longint'(a);
    denominator = longint'(a) + longint'(b);
    return 12'(numerator / denominator);
  endfunction

  task automatic clear_scoreboard();
    for (int lane = 0; lane < 8; lane++) begin
      head[lane] = 0;
      tail[lane] = 0;
    end
    sent     = 0;
    received = 0;
    dropped  = 0;
  endtask

  // CROSSING DRIVER
  logic [7:0]  fire;
  logic [16:0] fire_a [0:7];
  logic [16:0] fire_b [0:7];

  task automatic set_crossing(input int lane, input logic [16:0] a, input logic [16:0] b);
    fire[lane]   = 1'b1;
    fire_a[lane] = a;
    fire_b[lane] = b;
  endtask

  task automatic random_operands(input int lane);
    logic [16:0] a;
    logic [16:0] b;
    a = 17'($random(seed));
    b = 17'($random(seed));
    if (b == 0)
      b = 1;
    case ($unsigned($random(seed)) % 4)
      0:       set_crossing(lane, a % 64, (b % 64) == 0 ? 1 : b % 64);
      1:       set_crossing(lane, a, b);
      2:       set_crossing(lane, a & 17'h0FFFF, b & 17'h0FFFF | 17'd1);
      default: set_crossing(lane, a, 1);
    endcase
  endtask

  // Drive the crossings chosen in fire[] for one cycle, then wait for the next negedge.
  task automatic pulse();
    int random_value;
    for (int lane = 0; lane < 8; lane++) begin
      random_value = $random(seed);
      crossing_valid[lane]              = fire[lane];
      crossing_index[10*lane +: 10]     = random_value[9:0];
      crossing_amplitude[16*lane +: 16] = random_value[31:16];
      crossing_a[17*lane +: 17]         = fire[lane] ? fire_a[lane] : 17'($random(seed));
      crossing_b[17*lane +: 17]         = fire[lane] ? fire_b[lane] : 17'($random(seed));
    end
    @(negedge clk);
    crossing_valid = '0;
    fire           = '0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      pulse();
  endtask

  // Sample each crossing as the DUT does; a crossing that finds its pending register
  // full and not granted is dropped.
  always @(posedge clk) begin
    if (checking) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (crossing_valid[lane]) begin
          sent++;
          if (dut.pending_valid[lane] && !dut.grant[lane]) begin
            dropped++;
          end else begin
            expected[lane][tail[lane] % QUEUE] = {event_number, 3'(lane), crossing_index[10*lane +: 10],
                                                  fine_reference(crossing_a[17*lane +: 17], crossing_b[17*lane +: 17]),
                                                  crossing_amplitude[16*lane +: 16]};
            sent_edge[lane][tail[lane] % QUEUE] = edges;
            tail[lane]++;
          end
        end
      end
    end
  end

  // STREAM MONITOR
  logic        stalled = 1'b0;
  logic [47:0] stalled_data;
  int          lane_out;

  always @(posedge clk) begin
    if (!checking) begin
      stalled <= 1'b0;
    end else begin
      if (m_axis_hit_tvalid === 1'bx)
        fail("tvalid unknown");
      if (stalled && (!m_axis_hit_tvalid || m_axis_hit_tdata !== stalled_data))
        fail("record changed or withdrawn while stalled");
      if (m_axis_hit_tvalid && m_axis_hit_tready) begin
        lane_out = int'(m_axis_hit_tdata[40:38]);
        received++;
        if (head[lane_out] == tail[lane_out]) begin
          fail($sformatf("unexpected record %h", m_axis_hit_tdata));
        end else begin
          if (m_axis_hit_tdata !== expected[lane_out][head[lane_out] % QUEUE])
            fail($sformatf("lane %0d record %h, expected %h", lane_out, m_axis_hit_tdata,
                           expected[lane_out][head[lane_out] % QUEUE]));
          if (edges - sent_edge[lane_out][head[lane_out] % QUEUE] > max_latency)
            max_latency = edges - sent_edge[lane_out][head[lane_out] % QUEUE];
          head[lane_out]++;
        end
      end
      stalled      <= m_axis_hit_tvalid && !m_axis_hit_tready;
      stalled_data <= m_axis_hit_tdata;
    end
  end

  // READY DRIVER
  // Modes: 0 high, 1 random, 2 low, 3 rare.
  always @(negedge clk) begin
    case (ready_mode)
      0:       m_axis_hit_tready <= 1'b1;
      1:       m_axis_hit_tready <= $unsigned($random(seed)) % 2;
      2:       m_axis_hit_tready <= 1'b0;
      default: m_axis_hit_tready <= ($unsigned($random(seed)) % 16) == 0;
    endcase
  end

  // Let everything leave, then compare the books.
  task automatic drain_and_check(input string name, input int drops_allowed);
    int timeout;
    logic pending;
    ready_mode = 0;
    timeout    = 0;
    pending    = 1'b1;
    while (pending && timeout < 2000) begin
      idle(1);
      timeout++;
      pending = m_axis_hit_tvalid;
      for (int lane = 0; lane < 8; lane++)
        if (head[lane] != tail[lane])
          pending = 1'b1;
    end
    idle(4);
    if (timeout >= 2000)
      fail($sformatf("%s: records missing", name));
    if (received + dropped != sent)
      fail($sformatf("%s: sent %0d, received %0d, dropped %0d", name, sent, received, dropped));
    if (!drops_allowed && dropped != 0)
      fail($sformatf("%s: %0d drops where none may occur", name, dropped));
    if (dut.active !== 1'b0)
      fail($sformatf("%s: unit clock still enabled when empty", name));
    $display("%s: sent %0d, received %0d, dropped %0d, HIT_DROPS %0d", name, sent, received, dropped, hit_drops);
  endtask

  int drops_total;

  task automatic check_drop_counter();
    drops_total += dropped;
    if (hit_drops !== 16'((drops_total > 65535) ? 65535 : drops_total))
      fail($sformatf("HIT_DROPS %0d, expected %0d", hit_drops, drops_total));
  endtask

  // DROP COUNTER MODEL
  // A drop is registered at the edge of its crossing and counted on the next edge.
  // The clear wins on every edge that sees it, whatever the old count.
  logic counter_checking = 1'b0;
  int   counter_model;
  int   drops_registered;
  int   hit_clock_edges = 0;

  always @(posedge dut.hit_clk)
    hit_clock_edges++;

  always @(posedge clk) begin
    int drops_now;
    if (counter_checking) begin
      if (hit_drops !== 16'(counter_model))
        fail($sformatf("HIT_DROPS %0d, model %0d", hit_drops, counter_model));
      drops_now = 0;
      for (int lane = 0; lane < 8; lane++)
        if (crossing_valid[lane] && dut.pending_valid[lane] && !dut.grant[lane])
          drops_now++;
      if (hit_drops_clear)
        counter_model = 0;
      else if (counter_model + drops_registered > 65535)
        counter_model = 65535;
      else
        counter_model = counter_model + drops_registered;
      drops_registered = drops_now;
    end
  end

  task automatic start_counter_model();
    counter_model    = int'(hit_drops);
    drops_registered = $countones(dut.drop_flags);
    counter_checking = 1'b1;
  endtask

  function automatic logic [7:0] lane_mask(input int count);
    return 8'((1 << count) - 1);
  endfunction

  task automatic fire_lanes(input logic [7:0] lanes);
    for (int lane = 0; lane < 8; lane++)
      if (lanes[lane])
        random_operands(lane);
  endtask

  task automatic clear_counter();
    hit_drops_clear = 1'b1;
    idle(2);
    hit_drops_clear = 1'b0;
  endtask

  // With the stream stalled until the FIFO and every pending register are full,
  // each crossing is a drop.
  task automatic fill_for_drops();
    ready_mode = 2;
    for (int cycle = 0; cycle < 40; cycle++) begin
      fire_lanes(8'hFF);
      pulse();
    end
    idle(2);
    if (dut.fifo_full !== 1'b1 || dut.pending_valid !== 8'hFF)
      fail("FIFO and pending registers not full for the drop cases");
  endtask

  // 65535 is reached with drops left over, so that the counter sits in saturation.
  task automatic drops_to(input int target);
    int count;
    clear_counter();
    idle(2);
    count = 0;
    while (count < target) begin
      fire_lanes(lane_mask((target - count > 8) ? 8 : target - count));
      count += (target - count > 8) ? 8 : target - count;
      pulse();
    end
    if (target == 65535) begin
      fire_lanes(8'hFF);
      pulse();
    end
    idle(2);
    if (hit_drops !== 16'(target))
      fail($sformatf("HIT_DROPS %0d before the clear case, expected %0d", hit_drops, target));
  endtask

  // The clear is high at edges e1 and e2. Drops are counted on the edge before e1
  // (one lane), on e1 (two), on e2 (three) and on the edge after e2 (four), as
  // selected by counted[3:0]; each crossing comes one edge before its count.
  task automatic clear_around_drops(input int old_value, input logic [3:0] counted);
    logic [15:0] after_edge [6];
    logic [15:0] expected [6];
    logic [15:0] before_clear;
    string       edge_name [6] = '{"e1-2", "e1-1", "e1", "e2", "e2+1", "e2+2"};
    drops_to(old_value);
    before_clear = (old_value + (counted[0] ? 1 : 0) > 65535) ? 16'hFFFF : 16'(old_value + (counted[0] ? 1 : 0));
    expected = '{16'(old_value), before_clear, 16'd0, 16'd0, 16'(counted[3] ? 4 : 0), 16'(counted[3] ? 4 : 0)};
    for (int step = 0; step < 6; step++) begin
      if (step < 4 && counted[step])
        fire_lanes(lane_mask(step + 1));
      hit_drops_clear = (step == 2 || step == 3);
      pulse();
      after_edge[step] = hit_drops;
    end
    hit_drops_clear = 1'b0;
    for (int step = 0; step < 6; step++)
      if (after_edge[step] !== expected[step])
        fail($sformatf("clear from %0d with drops counted %b: HIT_DROPS %0d after %s, expected %0d",
                       old_value, counted, after_edge[step], edge_name[step], expected[step]));
  endtask

  // State that a clear with the unit idle must leave alone.
  logic [4:0]             idle_write_pointer;
  logic [4:0]             idle_fine_pointer;
  logic [4:0]             idle_read_pointer;
  logic [7:0]             idle_pending_valid;
  logic [2:0]             idle_last_lane;
  logic [15:0][35:0]      idle_entry_meta;
  logic [15:0][11:0]      idle_entry_fine;
  logic [7:0][66:0]       idle_pending_record;
  logic [47:0]            idle_tdata;
  logic                   idle_tvalid;
  logic [11:0]            idle_divider_valid;

  task automatic take_idle_state();
    idle_write_pointer  = dut.write_pointer;
    idle_fine_pointer   = dut.fine_pointer;
    idle_read_pointer   = dut.read_pointer;
    idle_pending_valid  = dut.pending_valid;
    idle_last_lane      = dut.last_lane;
    idle_entry_meta     = dut.entry_meta;
    idle_entry_fine     = dut.entry_fine;
    idle_pending_record = dut.pending_record;
    idle_tdata          = m_axis_hit_tdata;
    idle_tvalid         = m_axis_hit_tvalid;
    idle_divider_valid  = dut.u_divider.valid;
  endtask

  task automatic check_idle_state(input string name);
    if (dut.write_pointer !== idle_write_pointer || dut.fine_pointer !== idle_fine_pointer ||
        dut.read_pointer !== idle_read_pointer || dut.fifo_full !== 1'b0)
      fail($sformatf("%s: FIFO pointers changed", name));
    if (dut.pending_valid !== idle_pending_valid || dut.last_lane !== idle_last_lane || dut.drop_flags !== 8'd0)
      fail($sformatf("%s: pending, arbiter or drop state changed", name));
    if (dut.entry_meta !== idle_entry_meta || dut.entry_fine !== idle_entry_fine ||
        dut.pending_record !== idle_pending_record)
      fail($sformatf("%s: stored records changed", name));
    if (m_axis_hit_tdata !== idle_tdata || m_axis_hit_tvalid !== idle_tvalid || m_axis_hit_tvalid !== 1'b0)
      fail($sformatf("%s: stream register changed", name));
    if (dut.u_divider.valid !== idle_divider_valid || dut.active !== 1'b0)
      fail($sformatf("%s: divider or unit activity changed", name));
  endtask

  task automatic idle_clear(input string name);
    int edges_before;
    take_idle_state();
    edges_before = hit_clock_edges;
    idle(4);
    if (hit_clock_edges != edges_before)
      fail($sformatf("%s: unit clock running while idle", name));
    clear_counter();
    idle(4);
    if (hit_clock_edges - edges_before != 2)
      fail($sformatf("%s: %0d unit clock edges for the clear, expected 2", name, hit_clock_edges - edges_before));
    if (hit_drops !== 16'd0)
      fail($sformatf("%s: HIT_DROPS %0d after the clear", name, hit_drops));
    check_idle_state(name);
  endtask

  // SEQUENCE
  logic [16:0] corner_a [0:11];
  logic [16:0] corner_b [0:11];
  int          clear_from [3] = '{0, 16'h8421, 65535};

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    fire        = '0;
    ready_mode  = 0;
    drops_total = 0;
    max_latency = 0;
    clear_scoreboard();
    repeat (5)
      @(negedge clk);
    clear_n = 1'b1;
    rst_n   = 1'b1;
    @(negedge clk);
    if ((^{m_axis_hit_tvalid, hit_drops}) === 1'bx)
      fail($sformatf("control output unknown after reset: %b %h", m_axis_hit_tvalid, hit_drops));
    checking = 1'b1;

    // divider corners, one lane at a time
    corner_a = '{17'd0, 17'd0, 17'd1, 17'h1FFFF, 17'h1FFFF, 17'd1, 17'd65407, 17'd1, 17'd2, 17'd4095, 17'd4096, 17'd0};
    corner_b = '{17'd1, 17'h1FFFF, 17'd1, 17'd1, 17'h1FFFF, 17'h1FFFF, 17'd65407, 17'd2, 17'd1, 17'd1, 17'd1, 17'd65407};
    for (int i = 0; i < 12; i++) begin
      set_crossing(i % 8, corner_a[i], corner_b[i]);
      pulse();
    end
    drain_and_check("divider corners", 0);
    check_drop_counter();

    // small operands exhaustively, rotating over the lanes
    clear_scoreboard();
    for (int a = 0; a < 64; a++) begin
      for (int b = 1; b <= 64; b++) begin
        set_crossing((a * 64 + b) % 8, 17'(a), 17'(b));
        pulse();
      end
    end
    drain_and_check("small operands", 0);
    check_drop_counter();

    // eight lanes together every eight cycles: the arbiter keeps up exactly
    clear_scoreboard();
    for (int round = 0; round < 100; round++) begin
      event_number = 7'(round);
      for (int lane = 0; lane < 8; lane++)
        random_operands(lane);
      pulse();
      idle(7);
    end
    drain_and_check("eight lanes every eight cycles", 0);
    check_drop_counter();

    // eight lanes together every three cycles, with random ready
    clear_scoreboard();
    ready_mode = 1;
    for (int round = 0; round < 200; round++) begin
      for (int lane = 0; lane < 8; lane++)
        random_operands(lane);
      pulse();
      idle(2);
    end
    drain_and_check("eight lanes every three cycles", 1);
    check_drop_counter();

    // eight lanes every cycle: round robin shares the divider evenly
    clear_scoreboard();
    for (int cycle = 0; cycle < 160; cycle++) begin
      for (int lane = 0; lane < 8; lane++)
        random_operands(lane);
      pulse();
    end
    drain_and_check("eight lanes every cycle", 1);
    check_drop_counter();
    for (int lane = 0; lane < 8; lane++)
      if (tail[lane] < 19 || tail[lane] > 21)
        fail($sformatf("lane %0d got %0d of the divider's issues", lane, tail[lane]));

    // FIFO full: a long stall with crossings arriving, then release
    clear_scoreboard();
    ready_mode = 2;
    for (int cycle = 0; cycle < 300; cycle++) begin
      for (int lane = 0; lane < 8; lane++)
        if (($unsigned($random(seed)) % 20) == 0)
          random_operands(lane);
      pulse();
    end
    if (dut.write_pointer - dut.read_pointer != 5'd16)
      fail("hit FIFO not full after the stall");
    if (dut.pending_valid != 8'hFF)
      fail("pending registers not full after the stall");
    if (!m_axis_hit_tvalid)
      fail("no record waiting during the stall");
    idle(600);
    drain_and_check("FIFO full", 1);
    check_drop_counter();

    // random traffic, random and rare ready
    clear_scoreboard();
    for (int cycle = 0; cycle < 4000; cycle++) begin
      if (cycle % 500 == 0)
        ready_mode = (cycle / 500) % 4 == 2 ? 3 : 1;
      event_number = 7'(cycle / 300);
      for (int lane = 0; lane < 8; lane++)
        if (($unsigned($random(seed)) % 12) == 0)
          random_operands(lane);
      pulse();
    end
    drain_and_check("random traffic", 1);
    check_drop_counter();

    // drop counter saturates
    clear_scoreboard();
    ready_mode = 2;
    for (int cycle = 0; cycle < 8300; cycle++) begin
      fire = 8'hFF;
      for (int lane = 0; lane < 8; lane++) begin
        fire_a[lane] = 17'(cycle);
        fire_b[lane] = 17'(lane + 1);
      end
      pulse();
    end
    drain_and_check("saturation", 1);
    check_drop_counter();
    if (hit_drops !== 16'hFFFF)
      fail("HIT_DROPS not saturated");

    // core reset with records everywhere: clear_n first, reset pins two edges later
    clear_scoreboard();
    ready_mode = 3;
    for (int cycle = 0; cycle < 40; cycle++) begin
      for (int lane = 0; lane < 8; lane++)
        if (($unsigned($random(seed)) % 4) == 0)
          random_operands(lane);
      pulse();
    end
    checking = 1'b0;
    clear_n  = 1'b0;
    @(negedge clk);
    if (m_axis_hit_tvalid !== 1'b0)
      fail("tvalid high after the clear edge");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4)
      @(negedge clk);
    if (hit_drops !== 16'd0)
      fail("HIT_DROPS not cleared by reset");

    // traffic from the first cycle after reset; a record left from before is unexpected
    clear_n     = 1'b1;
    rst_n       = 1'b1;
    drops_total = 0;
    ready_mode  = 0;
    clear_scoreboard();
    checking = 1'b1;
    for (int round = 0; round < 20; round++) begin
      for (int lane = 0; lane < 8; lane++)
        random_operands(lane);
      pulse();
      idle(8);
    end
    drain_and_check("after reset", 0);
    check_drop_counter();

    // drop counter clear around drops on each edge, from 0, a middle value and saturation
    clear_scoreboard();
    fill_for_drops();
    start_counter_model();
    foreach (clear_from[i])
      for (int counted = 0; counted < 16; counted++)
        clear_around_drops(clear_from[i], 4'(counted));
    drain_and_check("drop counter clears", 1);

    // clear with the unit idle, with and without a count
    idle_clear("clear while idle");
    idle_clear("clear of a zero count while idle");

    // crossings on the clear edges of an idle unit
    clear_scoreboard();
    hit_drops_clear = 1'b1;
    set_crossing(3, 17'd100, 17'd300);
    pulse();
    set_crossing(5, 17'd7, 17'd1);
    pulse();
    hit_drops_clear = 1'b0;
    drain_and_check("crossings on the clear edges", 0);

    // clears at random times in random traffic: every record leaves exactly once
    clear_scoreboard();
    begin
      int clear_left;
      clear_left = 0;
      for (int cycle = 0; cycle < 6000; cycle++) begin
        if (cycle % 500 == 0)
          ready_mode = (cycle / 500) % 3 == 1 ? 2 : 1;
        for (int lane = 0; lane < 8; lane++)
          if (($unsigned($random(seed)) % 5) == 0)
            random_operands(lane);
        if (clear_left == 0 && ($unsigned($random(seed)) % 40) == 0)
          clear_left = 2;
        hit_drops_clear = (clear_left != 0);
        if (clear_left != 0)
          clear_left--;
        pulse();
      end
      hit_drops_clear = 1'b0;
    end
    drain_and_check("clears in random traffic", 1);
    counter_checking = 1'b0;

    $display("longest crossing to handshake %0d cycles", max_latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #5_000_000;
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
