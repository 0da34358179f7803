// Core clock domain: event control, table path, lanes, hit path and event buffer.
module wfc_core
  import wfc_pkg::LANES;
(
  input  logic         clk,
  input  logic         clear_n,
  input  logic         rst_n,
  input  logic         scan_en,

  // ADC and event
  input  logic [111:0] adc_data,
  input  logic         adc_valid,
  input  logic         evt_start,
  input  logic [9:0]   evt_stop_cell,

  // waveform stream
  output logic [63:0]  m_axis_wave_tdata,
  output logic         m_axis_wave_tvalid,
  output logic         m_axis_wave_tlast,
  input  logic         m_axis_wave_tready,

  // hit stream
  output logic [47:0]  m_axis_hit_tdata,
  output logic         m_axis_hit_tvalid,
  input  logic         m_axis_hit_tready,

  // configuration registers
  input  logic [7:0]   cfg_lane_enable,
  input  logic [19:0]  cfg_grid_period,
  input  logic [19:0]  cfg_grid_offset,
  input  logic [7:0]   cfg_cfd_fraction,
  input  logic [4:0]   cfg_cfd_delay,
  input  logic [15:0]  cfg_cfd_threshold,

  // status
  output logic         status_busy,
  output logic         status_acquiring,
  output logic         status_interval_error,
  input  logic         interval_error_clear,
  input  logic         ignored_starts_clear,
  input  logic         hit_drops_clear,
  output logic [6:0]   status_event_number,
  output logic [15:0]  status_ignored_starts,
  output logic [15:0]  status_hit_drops,

  // table requests
  input  logic         axil_in_reset,
  input  logic         tbl_req,
  input  logic         tbl_write,
  input  logic [15:0]  tbl_addr,
  input  logic [31:0]  tbl_wdata,
  input  logic [3:0]   tbl_wstrb,
  output logic         tbl_ack,
  output logic         tbl_error,
  output logic [31:0]  tbl_rdata
);

  // shadow configuration
  logic [7:0]       lane_enable;
  logic [19:0]      grid_period;
  logic [19:0]      grid_offset;
  logic [7:0]       cfd_fraction;
  logic [4:0]       cfd_delay;
  logic [15:0]      cfd_threshold;

  // event control
  logic             port_owned;
  logic [4:0]       macro_enable;
  logic [4:0][9:0]  macro_address;
  logic [4:0]       access_launch;
  logic [9:0]       access_cell;
  logic             set_valid;
  logic [7:0]       lane_active;
  logic             s0_valid;
  logic             s1_valid;
  logic             s2_valid;
  logic             s2_first;
  logic             s9_last;
  logic             evt_begin;
  logic             drain_done;
  logic             interval_error;

  // table data
  logic [3:0][63:0] s2_table;
  logic [31:0]      s2_width_word;

  // time base broadcast
  logic [3:0]       s6_valid;
  logic [3:0]       s6_hit;
  logic [3:0][9:0]  s6_frac;
  logic [3:0][9:0]  s6_index;

  // lane results
  // Every lane presents its grid points in the same cycles, so only lane 0's flags are read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]       s9_point_valid;
  logic [LANES-1:0][9:0]  s9_index;
  logic [LANES-1:0][1:0]  point_ahead;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0][15:0] s9_value;
  logic [LANES-1:0]       crossing_valid;
  logic [LANES-1:0][9:0]  crossing_index;
  logic [LANES-1:0][15:0] crossing_amplitude;
  logic [LANES-1:0][16:0] crossing_a;
  logic [LANES-1:0][16:0] crossing_b;

  // SEQUENCER
  wfc_sequencer u_sequencer (
    .clk                   (clk),
    .scan_en               (scan_en),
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

  // TABLE PORT
  wfc_table_port u_table_port (
    .clk           (clk),
    .scan_en       (scan_en),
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

  // TIME BASE
  wfc_timebase u_timebase (
    .clk            (clk),
    .scan_en        (scan_en),
    .clear_n        (clear_n),
    .rst_n          (rst_n),
    .s2_valid       (s2_valid),
    .s2_first       (s2_first),
    .s2_width       (s2_width_word[15:0]),
    .s2_recip       (s2_width_word[31:16]),
    .grid_period    (grid_period),
    .grid_offset    (grid_offset),
    .interval_error (interval_error),
    .s6_valid       (s6_valid),
    .s6_hit         (s6_hit),
    .s6_frac        (s6_frac),
    .s6_index       (s6_index)
  );

  // LANES
  // Stage 0 is the input register at the west edge, stages 1 and 2 carry the code east.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [13:0] s0_code;
    logic [13:0] s1_code;
    logic [13:0] s2_code;
    logic        clk_s0;
    logic        clk_s1;
    logic        clk_s2;

    wfc_clock_gate u_gate_s0 (
      .clk         (clk),
      .enable      (set_valid & lane_active[lane]),
      .test_enable (scan_en),
      .gated_clk   (clk_s0)
    );

    wfc_clock_gate u_gate_s1 (
      .clk         (clk),
      .enable      (s0_valid & lane_enable[lane]),
      .test_enable (scan_en),
      .gated_clk   (clk_s1)
    );

    wfc_clock_gate u_gate_s2 (
      .clk         (clk),
      .enable      (s1_valid & lane_enable[lane]),
      .test_enable (scan_en),
      .gated_clk   (clk_s2)
    );

    always_ff @(posedge clk_s0) begin
      s0_code <= adc_data[14*lane +: 14];
    end

    always_ff @(posedge clk_s1) begin
      s1_code <= s0_code;
    end

    always_ff @(posedge clk_s2) begin
      s2_code <= s1_code;
    end

    wfc_lane u_lane (
      .clk                (clk),
      .scan_en            (scan_en),
      .clear_n            (clear_n),
      .rst_n              (rst_n),
      .lane_enable        (lane_enable[lane]),
      .evt_begin          (evt_begin),
      .cfd_fraction       (cfd_fraction),
      .cfd_delay          (cfd_delay),
      .cfd_threshold      (cfd_threshold),
      .s2_valid           (s2_valid),
      .s2_code            (s2_code),
      .s2_offset          (s2_table[lane/2][32*(lane%2) +: 16]),
      .s2_gain            (s2_table[lane/2][32*(lane%2)+16 +: 16]),
      .s6_valid           (s6_valid[lane/2]),
      .s6_hit             (s6_hit[lane/2]),
      .s6_frac            (s6_frac[lane/2]),
      .s6_index           (s6_index[lane/2]),
      .s9_point_valid     (s9_point_valid[lane]),
      .s9_value           (s9_value[lane]),
      .s9_index           (s9_index[lane]),
      .point_ahead        (point_ahead[lane]),
      .crossing_valid     (crossing_valid[lane]),
      .crossing_index     (crossing_index[lane]),
      .crossing_amplitude (crossing_amplitude[lane]),
      .crossing_a         (crossing_a[lane]),
      .crossing_b         (crossing_b[lane])
    );
  end

  // HIT PATH
  wfc_hit_path u_hit_path (
    .clk                (clk),
    .scan_en            (scan_en),
    .clear_n            (clear_n),
    .rst_n              (rst_n),
    .event_number       (status_event_number),
    .crossing_valid     (crossing_valid),
    .crossing_index     (crossing_index),
    .crossing_amplitude (crossing_amplitude),
    .crossing_a         (crossing_a),
    .crossing_b         (crossing_b),
    .m_axis_hit_tdata   (m_axis_hit_tdata),
    .m_axis_hit_tvalid  (m_axis_hit_tvalid),
    .m_axis_hit_tready  (m_axis_hit_tready),
    .hit_drops_clear    (hit_drops_clear),
    .hit_drops          (status_hit_drops)
  );

  // EVENT BUFFER
  wfc_event_buffer u_event_buffer (
    .clk                (clk),
    .scan_en            (scan_en),
    .clear_n            (clear_n),
    .rst_n              (rst_n),
    .evt_begin          (evt_begin),
    .lane_enable        (lane_enable),
    .s9_point_valid     (s9_point_valid[0]),
    .s9_index           (s9_index[0]),
    .s9_value           (s9_value),
    .point_ahead        (point_ahead[0]),
    .s9_last            (s9_last),
    .m_axis_wave_tdata  (m_axis_wave_tdata),
    .m_axis_wave_tvalid (m_axis_wave_tvalid),
    .m_axis_wave_tlast  (m_axis_wave_tlast),
    .m_axis_wave_tready (m_axis_wave_tready),
    .drain_done         (drain_done)
  );

endmodule
