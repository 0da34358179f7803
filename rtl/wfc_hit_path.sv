// Pending crossings, shared fine-time divider and hit FIFO in front of the hit stream.
module wfc_hit_path (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         clear_n,
  input  logic         rst_n,
  input  logic [6:0]   event_number,
  input  logic [7:0]   crossing_valid,
  input  logic [79:0]  crossing_index,
  input  logic [127:0] crossing_amplitude,
  input  logic [135:0] crossing_a,
  input  logic [135:0] crossing_b,
  output logic [47:0]  m_axis_hit_tdata,
  output logic         m_axis_hit_tvalid,
  input  logic         m_axis_hit_tready,
  input  logic         hit_drops_clear,     // held for one aclk period: two clk edges
  output logic [15:0]  hit_drops
);

  import wfc_pkg::LANES;

  localparam int DEPTH = 16;

  logic [LANES-1:0] pending_valid;
  logic [LANES-1:0] grant;
  logic [LANES-1:0] drop_flags;
  logic [LANES-1:0] drop_flags_next;
  logic [4:0]       write_pointer;
  logic [4:0]       fine_pointer;
  logic [4:0]       read_pointer;

  // UNIT CLOCK GATE
  // A record that is pending, in the divider or in the FIFO keeps the clock running,
  // whatever the event or the lane enables do, so that it leaves exactly once.
  logic hit_clk;
  logic active;

  assign active = (|crossing_valid) | (|pending_valid) | (write_pointer != read_pointer)
                | m_axis_hit_tvalid | (|drop_flags);

  // The drop counter's clear opens the gate on the two clk edges that see it. With
  // the unit idle, every other register here keeps its value on those edges.
  wfc_clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (active | hit_drops_clear),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  // PENDING REGISTERS
  // Record of a crossing: event 66:60, index 59:50, amplitude 49:34, a 33:17, b 16:0
  logic [LANES-1:0]       pending_load;
  logic [LANES-1:0][66:0] pending_record;

  assign pending_load    = crossing_valid & (~pending_valid | grant);
  assign drop_flags_next = crossing_valid & pending_valid & ~grant;

  for (genvar i = 0; i < LANES; i++) begin : lane
    logic        pending_clk;
    logic [66:0] record;

    wfc_clock_gate u_pending_gate (
      .clk         (hit_clk),
      .enable      (pending_load[i]),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk)
      record <= {event_number, crossing_index[10*i +: 10], crossing_amplitude[16*i +: 16],
                 crossing_a[17*i +: 17], crossing_b[17*i +: 17]};

    assign pending_record[i] = record;
  end

  always_ff @(posedge hit_clk or negedge rst_n) begin
    if (!rst_n)
      pending_valid <= '0;
    else
      pending_valid <= pending_load | (pending_valid & ~grant);
  end

  // ROUND-ROBIN ARBITER
  // A grant allocates its FIFO entry at once, so the divider can never overrun the FIFO.
  // The full flag is a register, so the pointer compare stays out of the path from the
  // arbiter to the entries. A cycle that reads an entry can never end full, because
  // no grant is made while full, so tready only gates the flag.
  logic             fifo_full;
  logic [2:0]       last_lane;
  logic [LANES-1:0] request;
  logic [LANES-1:0] request_above;
  logic [LANES-1:0] candidates;
  logic             issue;
  logic [2:0]       grant_lane;

  assign request       = pending_valid & {LANES{~fifo_full}};
  assign request_above = request & (8'hFE << last_lane);
  assign candidates    = (|request_above) ? request_above : request;
  assign grant         = candidates & (~candidates + 8'd1);
  assign issue         = |request;

  always_comb begin
    grant_lane = '0;
    for (int i = 0; i < LANES; i++)
      if (grant[i])
        grant_lane = 3'(i);
  end

  always_ff @(posedge hit_clk or negedge rst_n) begin
    if (!rst_n)
      last_lane <= '0;
    else if (issue)
      last_lane <= grant_lane;
  end

  // GRANTED CROSSING
  logic [66:0] issue_record;

  always_comb begin
    issue_record = '0;
    for (int i = 0; i < LANES; i++)
      issue_record |= pending_record[i] & {67{grant[i]}};
  end

  // DIVIDER
  logic        fine_done;
  logic [11:0] fine;

  wfc_divider u_divider (
    .clk      (hit_clk),
    .scan_en  (scan_en),
    .rst_n    (rst_n),
    .start    (issue),
    .a        (issue_record[33:17]),
    .b        (issue_record[16:0]),
    .done     (fine_done),
    .quotient (fine)
  );

  // HIT FIFO
  // Event, lane, index and amplitude are written at the grant, the fine time twelve
  // cycles later into the same entry.
  logic [DEPTH-1:0][35:0] entry_meta;
  logic [DEPTH-1:0][11:0] entry_fine;

  for (genvar e = 0; e < DEPTH; e++) begin : entry
    logic        meta_clk;
    logic        fine_clk;
    logic [35:0] meta;
    logic [11:0] fine_time;

    wfc_clock_gate u_meta_gate (
      .clk         (hit_clk),
      .enable      (issue && write_pointer[3:0] == 4'(e)),
      .test_enable (scan_en),
      .gated_clk   (meta_clk)
    );

    wfc_clock_gate u_fine_gate (
      .clk         (hit_clk),
      .enable      (fine_done && fine_pointer[3:0] == 4'(e)),
      .test_enable (scan_en),
      .gated_clk   (fine_clk)
    );

    always_ff @(posedge meta_clk)
      meta <= {issue_record[66:60], grant_lane, issue_record[59:34]};

    always_ff @(posedge fine_clk)
      fine_time <= fine;

    assign entry_meta[e] = meta;
    assign entry_fine[e] = fine_time;
  end

  // FIFO POINTERS
  logic head_ready;
  logic stream_load;

  assign head_ready  = read_pointer != fine_pointer;
  assign stream_load = head_ready && (!m_axis_hit_tvalid || m_axis_hit_tready);

  logic [4:0] write_pointer_next;
  logic [4:0] read_pointer_next;

  assign write_pointer_next = write_pointer + 5'(issue);
  assign read_pointer_next  = read_pointer + 5'(stream_load);

  always_ff @(posedge hit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      fine_pointer  <= '0;
      read_pointer  <= '0;
      fifo_full     <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer  <= read_pointer_next;
      fifo_full     <= ~stream_load & ((write_pointer_next ^ read_pointer) == 5'b10000);
      if (fine_done)
        fine_pointer <= fine_pointer + 5'd1;
    end
  end

  // STREAM REGISTER
  logic        stream_clk;
  logic [35:0] head_meta;
  logic [11:0] head_fine;

  assign head_meta = entry_meta[read_pointer[3:0]];
  assign head_fine = entry_fine[read_pointer[3:0]];

  wfc_clock_gate u_stream_gate (
    .clk         (hit_clk),
    .enable      (stream_load),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk)
    m_axis_hit_tdata <= {head_meta[35:16], head_fine, head_meta[15:0]};

  always_ff @(posedge hit_clk) begin
    if (!clear_n)
      m_axis_hit_tvalid <= 1'b0;
    else if (!m_axis_hit_tvalid || m_axis_hit_tready)
      m_axis_hit_tvalid <= head_ready;
  end

  // DROP COUNTER
  logic [3:0]  drop_count;
  logic [16:0] drop_sum;

  always_comb begin
    drop_count = '0;
    for (int i = 0; i < LANES; i++)
      drop_count += 4'(drop_flags[i]);
  end

  assign drop_sum = {1'b0, hit_drops} + {13'd0, drop_count};

  always_ff @(posedge hit_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_flags <= '0;
      hit_drops  <= '0;
    end else begin
      drop_flags <= drop_flags_next;
      // The clear wins on both of its edges: drops counted on either are lost.
      if (hit_drops_clear)
        hit_drops <= '0;
      else
        hit_drops <= drop_sum[15:0] | {16{drop_sum[16]}};
    end
  end

endmodule
