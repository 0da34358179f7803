// AXI4-Lite front end with the register file and the table request handshake.
module wfc_axil
  import wfc_pkg::CFD_MAX_DELAY;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clear_n,
  input  logic        rst_n,
  input  logic        core_clear_n,             // core's synchronous clear, timed path from clk

  // AXI4-Lite
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // configuration
  output logic [7:0]  cfg_lane_enable,
  output logic [19:0] cfg_grid_period,
  output logic [19:0] cfg_grid_offset,
  output logic [7:0]  cfg_cfd_fraction,
  output logic [4:0]  cfg_cfd_delay,
  output logic [15:0] cfg_cfd_threshold,

  // status
  input  logic        status_busy,
  input  logic        status_acquiring,
  input  logic        status_interval_error,
  output logic        interval_error_clear,
  output logic        ignored_starts_clear,
  output logic        hit_drops_clear,
  input  logic [6:0]  status_event_number,
  input  logic [15:0] status_ignored_starts,
  input  logic [15:0] status_hit_drops,

  // table requests
  output logic        tbl_req,
  output logic        tbl_write,
  output logic [15:0] tbl_addr,
  output logic [31:0] tbl_wdata,
  output logic [3:0]  tbl_wstrb,
  input  logic        tbl_ack,
  input  logic        tbl_error,
  input  logic [31:0] tbl_rdata
);

  localparam logic [31:0] BLOCK_ID  = 32'h5746_4301;
  localparam logic [4:0]  MAX_DELAY = 5'(CFD_MAX_DELAY);
  localparam logic [1:0]  OKAY      = 2'b00;
  localparam logic [1:0]  SLVERR    = 2'b10;

  // register word addresses (byte address bits 5:2)
  localparam logic [3:0] ID_WORD            = 4'd0;
  localparam logic [3:0] LANE_ENABLE_WORD   = 4'd1;
  localparam logic [3:0] GRID_PERIOD_WORD   = 4'd2;
  localparam logic [3:0] GRID_OFFSET_WORD   = 4'd3;
  localparam logic [3:0] CFD_WORD           = 4'd4;
  localparam logic [3:0] CFD_THRESHOLD_WORD = 4'd5;
  localparam logic [3:0] STATUS_WORD        = 4'd6;
  localparam logic [3:0] EVENT_INFO_WORD    = 4'd7;
  localparam logic [3:0] HIT_DROPS_WORD     = 4'd8;

  logic        write_ready;
  logic        read_ready;
  logic        execute;
  logic        idle;
  logic        both_waiting;
  logic        table_request;
  logic        table_done;
  logic        response_ready;
  logic        response_error;
  logic [31:0] response_data;
  logic        transfer_active;
  logic        transfer_clk;

  logic        request_write;
  logic [13:0] request_word;                    // byte address bits 15:2
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic [1:0]  response;

  logic        register_region;
  logic        table_region;
  logic [31:0] register_value;
  logic [7:0]  revision;                        // ID bits 7:0, from the tie pairs
  logic [19:0] write_value;
  logic        delay_in_range;
  logic        write_allowed;
  logic        register_write;
  logic        register_error;

  logic        lane_enable_write;
  logic        grid_period_write;
  logic        grid_offset_write;
  logic        cfd_write;
  logic        cfd_threshold_write;
  logic        lane_enable_clk;
  logic        grid_period_clk;
  logic        grid_offset_clk;
  logic        cfd_clk;
  logic        cfd_threshold_clk;

  // TRANSFER CONTROL
  // One transfer at a time: accept, execute, then either respond or wait for
  // the core's table acknowledge. A core in reset takes no new transfer. The
  // valids are checked again at the handshake because a manager that is reset
  // with aresetn drops them before the clear reaches this side.
  assign idle           = !(write_ready | read_ready | execute | tbl_req | s_axil_bvalid | s_axil_rvalid);
  assign both_waiting   = s_axil_awvalid & s_axil_wvalid;
  assign table_request  = execute & table_region & core_clear_n;
  assign table_done     = tbl_ack | !core_clear_n;
  assign response_ready = (execute & !table_request) | (tbl_req & table_done);

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      write_ready   <= 1'b0;
      read_ready    <= 1'b0;
      execute       <= 1'b0;
      tbl_req       <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      write_ready   <= idle & core_clear_n & both_waiting;
      read_ready    <= idle & core_clear_n & s_axil_arvalid & !both_waiting;
      execute       <= (write_ready & both_waiting) | (read_ready & s_axil_arvalid);
      tbl_req       <= table_request | (tbl_req & !table_done);
      s_axil_bvalid <= (s_axil_bvalid & !s_axil_bready) | (response_ready & request_write);
      s_axil_rvalid <= (s_axil_rvalid & !s_axil_rready) | (response_ready & !request_write);
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;
  assign s_axil_arready = read_ready;

  // TRANSFER CLOCK
  assign transfer_active = !clear_n | write_ready | read_ready | execute | tbl_req | interval_error_clear;

  wfc_clock_gate u_transfer_gate (
    .clk         (clk),
    .enable      (transfer_active),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  // REQUEST CAPTURE
  always_ff @(posedge transfer_clk) begin
    if (write_ready | read_ready) begin
      request_write <= write_ready;
      request_word  <= write_ready ? s_axil_awaddr[15:2] : s_axil_araddr[15:2];
    end
    if (write_ready) begin
      request_data   <= s_axil_wdata;
      request_strobe <= s_axil_wstrb;
    end
  end

  assign tbl_write = request_write;
  assign tbl_addr  = {request_word, 2'b00};
  assign tbl_wdata = request_data;
  assign tbl_wstrb = request_strobe;

  // ADDRESS DECODE
  assign register_region = (request_word[13:4] == 10'd0) & (request_word[3:0] <= HIT_DROPS_WORD);
  assign table_region    = (request_word[13:10] == 4'b0100) | request_word[13];

  // REVISION
  // Each bit has its own kept pair of tie cells with the bit's net on one of
  // them, so that a metal-only change can move it to the other.
  for (genvar index = 0; index < 8; index++) begin : g_revision
    logic high;
    logic low;

    (* keep *) sg13g2_tiehi rev_tie_hi (.L_HI(high));
    (* keep *) sg13g2_tielo rev_tie_lo (.L_LO(low));
    assign revision[index] = BLOCK_ID[index] ? high : low;
  end

  // REGISTER READ
  always_comb begin
    case (request_word[3:0])
      ID_WORD:            register_value = {BLOCK_ID[31:8], revision};
      LANE_ENABLE_WORD:   register_value = {24'd0, cfg_lane_enable};
      GRID_PERIOD_WORD:   register_value = {12'd0, cfg_grid_period};
      GRID_OFFSET_WORD:   register_value = {12'd0, cfg_grid_offset};
      CFD_WORD:           register_value = {19'd0, cfg_cfd_delay, cfg_cfd_fraction};
      CFD_THRESHOLD_WORD: register_value = {16'd0, cfg_cfd_threshold};
      STATUS_WORD:        register_value = {23'd0, status_interval_error, 6'd0, status_acquiring, status_busy};
      EVENT_INFO_WORD:    register_value = {status_ignored_starts, 9'd0, status_event_number};
      HIT_DROPS_WORD:     register_value = {16'd0, status_hit_drops};
      default:            register_value = 32'd0;
    endcase
  end

  // REGISTER WRITE
  // The new value merges the strobed bytes into the addressed register, so that
  // the CFD delay can be checked on the value that would result.
  assign write_value[7:0]   = request_strobe[0] ? request_data[7:0]   : register_value[7:0];
  assign write_value[15:8]  = request_strobe[1] ? request_data[15:8]  : register_value[15:8];
  assign write_value[19:16] = request_strobe[2] ? request_data[19:16] : register_value[19:16];

  assign delay_in_range = (write_value[12:8] != 5'd0) & (write_value[12:8] <= MAX_DELAY);

  always_comb begin
    case (request_word[3:0])
      LANE_ENABLE_WORD,
      GRID_PERIOD_WORD,
      GRID_OFFSET_WORD,
      CFD_THRESHOLD_WORD,
      STATUS_WORD,
      EVENT_INFO_WORD,
      HIT_DROPS_WORD:     write_allowed = 1'b1;
      CFD_WORD:           write_allowed = delay_in_range;
      default:            write_allowed = 1'b0;
    endcase
  end

  assign register_write = execute & core_clear_n & request_write & register_region & write_allowed;
  assign register_error = !core_clear_n | !register_region | (request_write & !write_allowed);

  assign lane_enable_write   = register_write & (request_word[3:0] == LANE_ENABLE_WORD);
  assign grid_period_write   = register_write & (request_word[3:0] == GRID_PERIOD_WORD);
  assign grid_offset_write   = register_write & (request_word[3:0] == GRID_OFFSET_WORD);
  assign cfd_write           = register_write & (request_word[3:0] == CFD_WORD);
  assign cfd_threshold_write = register_write & (request_word[3:0] == CFD_THRESHOLD_WORD);

  // The interval error lives in the core. The clear is held for one aclk
  // period, which the core sees on two clk edges.
  always_ff @(posedge transfer_clk) begin
    if (!clear_n) begin
      interval_error_clear <= 1'b0;
    end else begin
      interval_error_clear <= register_write & (request_word[3:0] == STATUS_WORD) & request_strobe[1] & request_data[8];
    end
  end

  // The statistics counters live in the core. A write that selects a byte of a
  // counter clears it; the data is ignored. The clear is decoded from execute and
  // the request registers, so it is high for exactly one aclk period, which the
  // core sees on two clk edges.
  assign ignored_starts_clear = register_write & (request_word[3:0] == EVENT_INFO_WORD)
                              & (request_strobe[2] | request_strobe[3]);
  assign hit_drops_clear      = register_write & (request_word[3:0] == HIT_DROPS_WORD)
                              & (request_strobe[0] | request_strobe[1]);

  // RESPONSE
  // An acknowledge that arrives with the core's reset still reports the access,
  // because the core decided it before the reset.
  always_comb begin
    if (tbl_req) begin
      response_error = !tbl_ack | tbl_error;
      response_data  = response_error ? 32'd0 : tbl_rdata;
    end else begin
      response_error = register_error;
      response_data  = register_error ? 32'd0 : register_value;
    end
  end

  always_ff @(posedge transfer_clk) begin
    if (!clear_n) begin
      response     <= OKAY;
      s_axil_rdata <= 32'd0;
    end else if (response_ready) begin
      response     <= response_error ? SLVERR : OKAY;
      s_axil_rdata <= request_write ? 32'd0 : response_data;
    end
  end

  assign s_axil_bresp = response;
  assign s_axil_rresp = response;

  // WRITE GROUPS
  wfc_clock_gate u_lane_enable_gate (
    .clk         (transfer_clk),
    .enable      (lane_enable_write),
    .test_enable (scan_en),
    .gated_clk   (lane_enable_clk)
  );

  wfc_clock_gate u_grid_period_gate (
    .clk         (transfer_clk),
    .enable      (grid_period_write),
    .test_enable (scan_en),
    .gated_clk   (grid_period_clk)
  );

  wfc_clock_gate u_grid_offset_gate (
    .clk         (transfer_clk),
    .enable      (grid_offset_write),
    .test_enable (scan_en),
    .gated_clk   (grid_offset_clk)
  );

  wfc_clock_gate u_cfd_gate (
    .clk         (transfer_clk),
    .enable      (cfd_write),
    .test_enable (scan_en),
    .gated_clk   (cfd_clk)
  );

  wfc_clock_gate u_cfd_threshold_gate (
    .clk         (transfer_clk),
    .enable      (cfd_threshold_write),
    .test_enable (scan_en),
    .gated_clk   (cfd_threshold_clk)
  );

  always_ff @(posedge lane_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_lane_enable <= 8'hFF;
    end else begin
      cfg_lane_enable <= write_value[7:0];
    end
  end

  always_ff @(posedge grid_period_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_grid_period <= 20'h0FA00;
    end else begin
      cfg_grid_period <= write_value;
    end
  end

  always_ff @(posedge grid_offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_grid_offset <= 20'h00000;
    end else begin
      cfg_grid_offset <= write_value;
    end
  end

  always_ff @(posedge cfd_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_cfd_fraction <= 8'h80;
      cfg_cfd_delay    <= 5'd4;
    end else begin
      cfg_cfd_fraction <= write_value[7:0];
      cfg_cfd_delay    <= write_value[12:8];
    end
  end

  always_ff @(posedge cfd_threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_cfd_threshold <= 16'h0200;
    end else begin
      cfg_cfd_threshold <= write_value[15:0];
    end
  end

endmodule
