// Quartzsite-WFC waveform calibrator top level.
module wfc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk,
  input  logic         aresetn,

  // ADC and event
  input  logic [111:0] adc_data,
  input  logic         adc_valid,
  input  logic         evt_start,
  input  logic [9:0]   evt_stop_cell,

  // AXI4-Lite
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [15:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // waveform stream
  output logic [63:0]  m_axis_wave_tdata,
  output logic         m_axis_wave_tvalid,
  input  logic         m_axis_wave_tready,
  output logic         m_axis_wave_tlast,

  // hit stream
  output logic [47:0]  m_axis_hit_tdata,
  output logic         m_axis_hit_tvalid,
  input  logic         m_axis_hit_tready,

  // test
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic        core_clear_n;
  logic        core_reset_n;
  logic        axil_clear_n;
  logic        axil_reset_n;

  logic [7:0]  cfg_lane_enable;
  logic [19:0] cfg_grid_period;
  logic [19:0] cfg_grid_offset;
  logic [7:0]  cfg_cfd_fraction;
  logic [4:0]  cfg_cfd_delay;
  logic [15:0] cfg_cfd_threshold;

  logic        status_busy;
  logic        status_acquiring;
  logic        status_interval_error;
  logic        interval_error_clear;
  logic        ignored_starts_clear;
  logic        hit_drops_clear;
  logic [6:0]  status_event_number;
  logic [15:0] status_ignored_starts;
  logic [15:0] status_hit_drops;

  logic        tbl_req;
  logic        tbl_write;
  logic [15:0] tbl_addr;
  logic [31:0] tbl_wdata;
  logic [3:0]  tbl_wstrb;
  logic        tbl_ack;
  logic        tbl_error;
  logic [31:0] tbl_rdata;

  // RESETS
  wfc_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .clear_n   (core_clear_n),
    .rst_n     (core_reset_n)
  );

  wfc_reset_sync u_axil_reset (
    .clk       (aclk),
    .arst_n    (aresetn),
    .scan_mode (scan_mode),
    .clear_n   (axil_clear_n),
    .rst_n     (axil_reset_n)
  );

  // FRONT END
  wfc_axil u_axil (
    .clk                   (aclk),
    .scan_en               (scan_en),
    .clear_n               (axil_clear_n),
    .rst_n                 (axil_reset_n),
    .core_clear_n          (core_clear_n),
    .s_axil_awaddr         (s_axil_awaddr),
    .s_axil_awvalid        (s_axil_awvalid),
    .s_axil_awready        (s_axil_awready),
    .s_axil_wdata          (s_axil_wdata),
    .s_axil_wstrb          (s_axil_wstrb),
    .s_axil_wvalid         (s_axil_wvalid),
    .s_axil_wready         (s_axil_wready),
    .s_axil_bresp          (s_axil_bresp),
    .s_axil_bvalid         (s_axil_bvalid),
    .s_axil_bready         (s_axil_bready),
    .s_axil_araddr         (s_axil_araddr),
    .s_axil_arvalid        (s_axil_arvalid),
    .s_axil_arready        (s_axil_arready),
    .s_axil_rdata          (s_axil_rdata),
    .s_axil_rresp          (s_axil_rresp),
    .s_axil_rvalid         (s_axil_rvalid),
    .s_axil_rready         (s_axil_rready),
    .cfg_lane_enable       (cfg_lane_enable),
    .cfg_grid_period       (cfg_grid_period),
    .cfg_grid_offset       (cfg_grid_offset),
    .cfg_cfd_fraction      (cfg_cfd_fraction),
    .cfg_cfd_delay         (cfg_cfd_delay),
    .cfg_cfd_threshold     (cfg_cfd_threshold),
    .status_busy           (status_busy),
    .status_acquiring      (status_acquiring),
    .status_interval_error (status_interval_error),
    .interval_error_clear  (interval_error_clear),
    .ignored_starts_clear  (ignored_starts_clear),
    .hit_drops_clear       (hit_drops_clear),
    .status_event_number   (status_event_number),
    .status_ignored_starts (status_ignored_starts),
    .status_hit_drops      (status_hit_drops),
    .tbl_req               (tbl_req),
    .tbl_write             (tbl_write),
    .tbl_addr              (tbl_addr),
    .tbl_wdata             (tbl_wdata),
    .tbl_wstrb             (tbl_wstrb),
    .tbl_ack               (tbl_ack),
    .tbl_error             (tbl_error),
    .tbl_rdata             (tbl_rdata)
  );

  // CORE
  wfc_core u_core (
    .clk                   (clk),
    .clear_n               (core_clear_n),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .adc_data              (adc_data),
    .adc_valid             (adc_valid),
    .evt_start             (evt_start),
    .evt_stop_cell         (evt_stop_cell),
    .m_axis_wave_tdata     (m_axis_wave_tdata),
    .m_axis_wave_tvalid    (m_axis_wave_tvalid),
    .m_axis_wave_tlast     (m_axis_wave_tlast),
    .m_axis_wave_tready    (m_axis_wave_tready),
    .m_axis_hit_tdata      (m_axis_hit_tdata),
    .m_axis_hit_tvalid     (m_axis_hit_tvalid),
    .m_axis_hit_tready     (m_axis_hit_tready),
    .cfg_lane_enable       (cfg_lane_enable),
    .cfg_grid_period       (cfg_grid_period),
    .cfg_grid_offset       (cfg_grid_offset),
    .cfg_cfd_fraction      (cfg_cfd_fraction),
    .cfg_cfd_delay         (cfg_cfd_delay),
    .cfg_cfd_threshold     (cfg_cfd_threshold),
    .status_busy           (status_busy),
    .status_acquiring      (status_acquiring),
    .status_interval_error (status_interval_error),
    .interval_error_clear  (interval_error_clear),
    .ignored_starts_clear  (ignored_starts_clear),
    .hit_drops_clear       (hit_drops_clear),
    .status_event_number   (status_event_number),
    .status_ignored_starts (status_ignored_starts),
    .status_hit_drops      (status_hit_drops),
    .axil_in_reset         (!axil_clear_n),
    .tbl_req               (tbl_req),
    .tbl_write             (tbl_write),
    .tbl_addr              (tbl_addr),
    .tbl_wdata             (tbl_wdata),
    .tbl_wstrb             (tbl_wstrb),
    .tbl_ack               (tbl_ack),
    .tbl_error             (tbl_error),
    .tbl_rdata             (tbl_rdata)
  );

  // Scan chains are stitched after placement and drive these ports then.
  assign scan_out = 8'd0;

endmodule
