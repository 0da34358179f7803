// Event control, set counter, shadow configuration and table address copies.
module wfc_sequencer (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            clear_n,
  input  logic            rst_n,

  // ADC and event
  input  logic            adc_valid,
  input  logic            evt_start,
  input  logic [9:0]      evt_stop_cell,

  // configuration registers
  input  logic [7:0]      cfg_lane_enable,
  input  logic [19:0]     cfg_grid_period,
  input  logic [19:0]     cfg_grid_offset,
  input  logic [7:0]      cfg_cfd_fraction,
  input  logic [4:0]      cfg_cfd_delay,
  input  logic [15:0]     cfg_cfd_threshold,

  // shadow configuration
  output logic [7:0]      lane_enable,
  output logic [19:0]     grid_period,
  output logic [19:0]     grid_offset,
  output logic [7:0]      cfd_fraction,
  output logic [4:0]      cfd_delay,
  output logic [15:0]     cfd_threshold,

  // table port
  input  logic [4:0]      access_launch,     // front-end access to macro m (T0..T3, W) launched this cycle
  input  logic [9:0]      access_cell,
  output logic            port_owned,        // the event owns the table port this cycle
  output logic [4:0]      macro_enable,
  output logic [4:0][9:0] macro_address,

  // set pipeline
  output logic            set_valid,         // a set of the event is at the ports
  output logic [7:0]      lane_active,       // lane enables that apply to the set at the ports
  output logic            s0_valid,
  output logic            s1_valid,
  output logic            s2_valid,
  output logic            s2_first,
  output logic            s9_last,
  output logic            evt_begin,

  // status
  input  logic            drain_done,
  input  logic            interval_error,
  input  logic            interval_error_clear,
  input  logic            ignored_starts_clear,
  output logic            status_busy,
  output logic            status_acquiring,
  output logic            status_interval_error,
  output logic [6:0]      status_event_number,
  output logic [15:0]     status_ignored_starts
);

  logic        busy;
  logic        acquiring;
  logic        evt_accept;
  logic        stop_load;    // evt_start at a free port, without the clear
  logic [9:0]  set_count;
  logic        set_first;
  logic        set_last;
  logic        event_seen;   // an event was accepted since reset
  logic [6:0]  event_number;
  logic [15:0] ignored_starts;
  logic        error_sticky;
  logic        interval_clear_seen;  // the interval-error clear was high at the last clk edge
  logic [4:0]  macro_used;

  logic        s0_first;
  logic        s1_first;
  logic        s0_last;
  logic        s1_last;
  logic        s2_last;
  logic [9:3]  last_pipe;    // stage n holds bit n

  logic        clk_event;
  logic        clk_shadow;

  // EVENT ACCEPTANCE
  assign stop_load  = evt_start & ~busy;
  assign evt_accept = stop_load & clear_n;
  assign port_owned = evt_accept | acquiring;
  assign set_valid  = adc_valid & port_owned;
  assign set_first  = (set_count == 10'd0);
  assign set_last   = (set_count == 10'd1023);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      acquiring <= 1'b0;
      evt_begin <= 1'b0;
    end else begin
      evt_begin <= evt_accept;

      if (evt_accept) begin
        busy <= 1'b1;
      end else if (drain_done) begin
        busy <= 1'b0;
      end

      if (evt_accept) begin
        acquiring <= 1'b1;
      end else if (adc_valid & set_last) begin
        acquiring <= 1'b0;
      end
    end
  end

  // EVENT STATE
  // The set counter returns to 0 after set 1023, so it needs no load at evt_start.
  // The counter clear opens the gate on the two clk edges that see it; it joins
  // busy, behind evt_start. While idle the other registers here keep their values
  // on those edges: no set is valid, no start is accepted and last_pipe holds zeros.
  wfc_clock_gate u_gate_event (
    .clk         (clk),
    .enable      (evt_start | (busy | ignored_starts_clear)),
    .test_enable (scan_en),
    .gated_clk   (clk_event)
  );

  always_ff @(posedge clk_event or negedge rst_n) begin
    if (!rst_n) begin
      set_count      <= 10'd0;
      event_seen     <= 1'b0;
      event_number   <= 7'd0;
      ignored_starts <= 16'd0;
      last_pipe      <= '0;
    end else begin
      if (set_valid) begin
        set_count <= set_count + 10'd1;
      end

      if (evt_accept) begin
        event_seen   <= 1'b1;
        event_number <= event_seen ? event_number + 7'd1 : 7'd0;
      end

      // The clear wins on both of its edges, whatever the old value, so a start
      // ignored on either of them is not counted.
      if (ignored_starts_clear) begin
        ignored_starts <= 16'd0;
      end else if (evt_start & busy & (ignored_starts != 16'hFFFF)) begin
        ignored_starts <= ignored_starts + 16'd1;
      end

      last_pipe <= {last_pipe[8:3], s2_last};
    end
  end

  // SHADOW CONFIGURATION
  wfc_clock_gate u_gate_shadow (
    .clk         (clk),
    .enable      (evt_accept),
    .test_enable (scan_en),
    .gated_clk   (clk_shadow)
  );

  always_ff @(posedge clk_shadow or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable   <= 8'd0;
      grid_period   <= 20'd0;
      grid_offset   <= 20'd0;
      cfd_fraction  <= 8'd0;
      cfd_delay     <= 5'd0;
      cfd_threshold <= 16'd0;
    end else begin
      lane_enable   <= cfg_lane_enable;
      grid_period   <= cfg_grid_period;
      grid_offset   <= cfg_grid_offset;
      cfd_fraction  <= cfg_cfd_fraction;
      cfd_delay     <= cfg_cfd_delay;
      cfd_threshold <= cfg_cfd_threshold;
    end
  end

  // The shadow loads at the end of the accepting cycle, so set 0 in that cycle uses the registers.
  assign lane_active = evt_accept ? cfg_lane_enable : lane_enable;

  // SET PIPELINE FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_first <= 1'b0;
      s0_last  <= 1'b0;
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_last  <= 1'b0;
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_last  <= 1'b0;
    end else begin
      s0_valid <= set_valid;
      s0_first <= set_valid & set_first;
      s0_last  <= set_valid & set_last;
      s1_valid <= s0_valid;
      s1_first <= s0_first;
      s1_last  <= s0_last;
      s2_valid <= s1_valid;
      s2_first <= s1_first;
      s2_last  <= s1_last;
    end
  end

  assign s9_last = last_pipe[9];

  // TABLE ADDRESS COPIES
  // One copy sits at each macro and holds the stop cell until set 0 is accepted.
  for (genvar lane_pair = 0; lane_pair < 4; lane_pair++) begin : g_used
    assign macro_used[lane_pair] = |lane_active[2*lane_pair+1 : 2*lane_pair];
  end
  assign macro_used[4] = 1'b1;

  for (genvar macro = 0; macro < 5; macro++) begin : g_address
    logic clk_address;
    (* keep *) logic [9:0] address;

    wfc_clock_gate u_gate_address (
      .clk         (clk),
      .enable      (evt_accept | (set_valid & macro_used[macro]) | access_launch[macro]),
      .test_enable (scan_en),
      .gated_clk   (clk_address)
    );

    // The selects are registers and evt_start alone, so the table port's ownership
    // decision stays out of this path. A front-end access can only open the gate
    // while no event holds the port, and loads made during a clear are never used.
    always_ff @(posedge clk_address) begin
      if (stop_load) begin
        address <= evt_stop_cell;
      end else if (!acquiring) begin
        address <= access_cell;
      end else if (!set_first) begin
        address <= address + 10'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!clear_n) begin
        macro_enable[macro] <= 1'b0;
      end else begin
        macro_enable[macro] <= (set_valid & macro_used[macro]) | access_launch[macro];
      end
    end

    assign macro_address[macro] = address;
  end

  // STATUS
  // The clear is held for one aclk period and so is seen on two clk edges. It acts
  // on the first only, so that an interval error set on either edge stays set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_clear_seen <= 1'b0;
    end else begin
      interval_clear_seen <= interval_error_clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_sticky <= 1'b0;
    end else if (interval_error) begin
      error_sticky <= 1'b1;
    end else if (interval_error_clear & ~interval_clear_seen) begin
      error_sticky <= 1'b0;
    end
  end

  assign status_busy           = busy;
  assign status_acquiring      = acquiring;
  assign status_interval_error = error_sticky;
  assign status_event_number   = event_number;
  assign status_ignored_starts = ignored_starts;

endmodule
