// Unit testbench of the AXI4-Lite front end and reset synchronizers against a model of the core side.
`timescale 1ps/1ps

module wfc_axil_tb;

  import wfc_pkg::CFD_MAX_DELAY;

  localparam int HALF_PERIOD = 4854;            // clk at 103 MHz, aclk at half of it
  localparam int TRANSFER_LIMIT = 400;          // aclk cycles before a transfer counts as hung

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // CLOCKS AND RESET PORTS
  // Both clocks change in one process, so that every register on either clock
  // samples the values from before the shared edge.
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;

  initial begin
    forever begin
      #HALF_PERIOD;
      clk = 1'b1;
      aclk = !aclk;
      #HALF_PERIOD;
      clk = 1'b0;
    end
  end

  // DESIGN
  logic        core_clear_n;
  logic        core_reset_n;
  logic        axil_clear_n;
  logic        axil_reset_n;

  logic [15:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [15:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;

  logic [7:0]  cfg_lane_enable;
  logic [19:0] cfg_grid_period;
  logic [19:0] cfg_grid_offset;
  logic [7:0]  cfg_cfd_fraction;
  logic [4:0]  cfg_cfd_delay;
  logic [15:0] cfg_cfd_threshold;

  logic        status_busy = 1'b0;
  logic        status_acquiring = 1'b0;
  logic        status_interval_error;
  logic        interval_error_clear;
  logic        ignored_starts_clear;
  logic        hit_drops_clear;
  logic [6:0]  status_event_number = '0;
  logic [15:0] status_ignored_starts = '0;
  logic [15:0] status_hit_drops = '0;

  logic        tbl_req;
  logic        tbl_write;
  logic [15:0] tbl_addr;
  logic [31:0] tbl_wdata;
  logic [3:0]  tbl_wstrb;
  logic        tbl_ack;
  logic        tbl_error;
  logic [31:0] tbl_rdata;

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

  wfc_axil dut (
    .clk                   (aclk),
    .scan_en               (scan_en),
    .clear_n               (axil_clear_n),
    .rst_n                 (axil_reset_n),
    .core_clear_n          (core_clear_n),
    .s_axil_awaddr         (awaddr),
    .s_axil_awvalid        (awvalid),
    .s_axil_awready        (awready),
    .s_axil_wdata          (wdata),
    .s_axil_wstrb          (wstrb),
    .s_axil_wvalid         (wvalid),
    .s_axil_wready         (wready),
    .s_axil_bresp          (bresp),
    .s_axil_bvalid         (bvalid),
    .s_axil_bready         (bready),
    .s_axil_araddr         (araddr),
    .s_axil_arvalid        (arvalid),
    .s_axil_arready        (arready),
    .s_axil_rdata          (rdata),
    .s_axil_rresp          (rresp),
    .s_axil_rvalid         (rvalid),
    .s_axil_rready         (rready),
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

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  // CORE SIDE MODEL
  // The core's table port: a request is decided after a random number of clk
  // cycles and an owned port answers SLVERR. The acknowledge falls on the second
  // edge of the core's clear, so that an access decided on the edge on which the
  // clear begins is still seen on an aclk edge, and at once when the AXI side
  // is in reset.
  typedef struct {
    bit        write;
    bit [13:0] word;
    bit [31:0] data;
    bit [3:0]  strobe;
    bit        error;
    bit [31:0] read_data;
    bit        at_clear_edge;                   // the core's clear falls on the deciding edge
  } decision_t;

  logic [31:0] table_memory [0:16383];
  decision_t   decisions [$];
  logic        table_owned = 1'b0;
  int          ack_delay_max = 4;
  logic        table_pending = 1'b0;
  logic        clear_late_n = 1'b0;
  int          table_countdown = 0;
  logic        interval_error_set = 1'b0;
  logic        interval_error = 1'b0;
  int          ack_count = 0;

  assign status_interval_error = interval_error;

  always @(posedge clk) begin
    clear_late_n <= core_clear_n;
    if ((!core_clear_n && !clear_late_n) || !axil_clear_n) begin
      tbl_ack       <= 1'b0;
      table_pending <= 1'b0;
    end else if (tbl_ack) begin
      if (!tbl_req) begin
        tbl_ack <= 1'b0;
      end
    end else if (!core_clear_n) begin
      table_pending <= 1'b0;
    end else if (table_pending) begin
      if (!tbl_req) begin
        fail("tbl_req fell before tbl_ack with both sides out of reset");
        table_pending <= 1'b0;
      end else if (table_countdown == 0) begin
        decision_t decision;
        decision.write         = tbl_write;
        decision.word          = tbl_addr[15:2];
        decision.data          = tbl_wdata;
        decision.strobe        = tbl_wstrb;
        decision.error         = table_owned;
        decision.read_data     = 32'd0;
        decision.at_clear_edge = !u_core_reset.sync_second;
        if (tbl_addr[1:0] != 2'b00) begin
          fail("tbl_addr is not word aligned");
        end
        if (!table_owned) begin
          if (tbl_write) begin
            for (int b = 0; b < 4; b++) begin
              if (tbl_wstrb[b]) begin
                table_memory[tbl_addr[15:2]][8*b +: 8] <= tbl_wdata[8*b +: 8];
              end
            end
          end else begin
            decision.read_data = table_memory[tbl_addr[15:2]];
          end
        end
        decisions.push_back(decision);
        tbl_error     <= table_owned;
        tbl_rdata     <= table_owned ? $urandom() : decision.read_data;
        tbl_ack       <= 1'b1;
        table_pending <= 1'b0;
        ack_count++;
      end else begin
        table_countdown <= table_countdown - 1;
      end
    end else if (tbl_req) begin
      table_pending   <= 1'b1;
      table_countdown <= $urandom_range(ack_delay_max, 0);
    end
  end

  always @(posedge clk) begin
    if (!core_reset_n) begin
      interval_error <= 1'b0;
    end else if (interval_error_set) begin
      interval_error <= 1'b1;
    end else if (interval_error_clear) begin
      interval_error <= 1'b0;
    end
  end

  // The core's counters clear on every clk edge that sees their clear. A clear
  // seen on an edge after which the core's clear is low was cut by a core reset.
  int   ignored_clear_clk_edges = 0;
  int   hit_clear_clk_edges = 0;
  int   cut_clears = 0;
  logic last_edge_clear = 1'b0;

  always @(posedge clk) begin
    if (judging && (ignored_starts_clear || hit_drops_clear) && !core_clear_n) begin
      fail("counter clear high while the core is in reset");
    end
    if (last_edge_clear && !core_clear_n) begin
      cut_clears++;
    end
    if (ignored_starts_clear) begin
      status_ignored_starts <= 16'd0;
      ignored_clear_clk_edges++;
    end
    if (hit_drops_clear) begin
      status_hit_drops <= 16'd0;
      hit_clear_clk_edges++;
    end
    last_edge_clear <= ignored_starts_clear | hit_drops_clear;
  end

  // Request fields hold while the request is up.
  logic        last_req = 1'b0;
  logic [52:0] last_fields;

  always @(posedge clk) begin
    if (judging && last_req && tbl_req && {tbl_write, tbl_addr, tbl_wdata, tbl_wstrb} != last_fields) begin
      fail("table request fields changed while tbl_req was high");
    end
    last_req    <= tbl_req;
    last_fields <= {tbl_write, tbl_addr, tbl_wdata, tbl_wstrb};
  end

  // PROTOCOL MONITOR
  // Sampled on aclk edges before the design updates.
  int   aclk_cycle = 0;
  bit   core_clear_history [int];
  bit   interval_error_history [int];
  logic prev_axil_clear_n = 1'b0;
  logic prev_core_clear_n = 1'b0;
  logic prev_awready = 1'b0;
  logic prev_tbl_req = 1'b0;
  logic prev_arready = 1'b0;
  logic prev_bvalid = 1'b0;
  logic prev_bready = 1'b0;
  logic [1:0] prev_bresp;
  logic prev_rvalid = 1'b0;
  logic prev_rready = 1'b0;
  logic [1:0] prev_rresp;
  logic [31:0] prev_rdata;
  logic prev_clear_pulse = 1'b0;
  int   clear_pulses = 0;
  logic prev_ignored_clear = 1'b0;
  logic prev_hit_clear = 1'b0;
  int   ignored_clear_pulses = 0;
  int   hit_clear_pulses = 0;
  int   ignored_clear_edge = 0;                 // aclk edge that last saw the clear high
  int   hit_clear_edge = 0;
  int   core_release_edge = 0;                  // first aclk edge that sees the core out of reset
  int   axil_release_edge = 0;                  // first aclk edge that sees the AXI side out of reset

  bit judging = 1'b0;                           // set once the first reset has acted

  always @(posedge aclk) begin
    aclk_cycle++;
    core_clear_history[aclk_cycle] = core_clear_n;
    interval_error_history[aclk_cycle] = interval_error;

    if (judging && prev_axil_clear_n && axil_clear_n) begin
      if (awready !== wready) begin
        fail("awready and wready differ");
      end
      // A manager in reset drops its valids before the clear arrives here.
      if (aresetn && awready && !(awvalid && wvalid)) begin
        fail("awready without both awvalid and wvalid");
      end
      if (aresetn && arready && !arvalid) begin
        fail("arready without arvalid");
      end
      if (awready && arready) begin
        fail("write and read accepted together");
      end
      if ((awready && prev_awready) || (arready && prev_arready)) begin
        fail("ready held for more than one cycle");
      end
      if ((awready || arready) && !prev_core_clear_n) begin
        fail("transfer taken while the core was in reset");
      end
      if (tbl_req && !prev_tbl_req && !prev_core_clear_n) begin
        fail("table request raised while the core was in reset");
      end
      if ((awready || arready) && (prev_bvalid || prev_rvalid)) begin
        fail("transfer taken while a response waited");
      end
      if (prev_bvalid && !prev_bready && (!bvalid || bresp !== prev_bresp)) begin
        fail("write response changed before its handshake");
      end
      if (prev_rvalid && !prev_rready && (!rvalid || rresp !== prev_rresp || rdata !== prev_rdata)) begin
        fail("read response changed before its handshake");
      end
      if (rvalid && rresp == SLVERR && rdata != 32'd0) begin
        fail("read data not zero with SLVERR");
      end
      if (bvalid && rvalid) begin
        fail("two responses at once");
      end
      if ((bvalid && bresp[0]) || (rvalid && rresp[0])) begin
        fail("response code other than OKAY or SLVERR");
      end
    end

    // The first edge with the clear low empties every handshake register.
    if (judging && !prev_axil_clear_n && (awready || wready || arready || bvalid || rvalid || tbl_req)) begin
      fail("AXI outputs or tbl_req high while the AXI side was in reset");
    end

    if (judging && interval_error_clear) begin
      if (prev_clear_pulse) begin
        fail("interval_error_clear high for more than one aclk cycle");
      end
      clear_pulses++;
    end
    if (judging && ignored_starts_clear) begin
      if (prev_ignored_clear) begin
        fail("ignored_starts_clear high for more than one aclk cycle");
      end
      ignored_clear_pulses++;
      ignored_clear_edge = aclk_cycle;
    end
    if (judging && hit_drops_clear) begin
      if (prev_hit_clear) begin
        fail("hit_drops_clear high for more than one aclk cycle");
      end
      hit_clear_pulses++;
      hit_clear_edge = aclk_cycle;
    end

    if (!axil_clear_n) judging <= 1'b1;
    if (core_clear_n && !prev_core_clear_n) core_release_edge = aclk_cycle;
    if (axil_clear_n && !prev_axil_clear_n) axil_release_edge = aclk_cycle;
    prev_axil_clear_n <= axil_clear_n;
    prev_core_clear_n <= core_clear_n;
    prev_awready      <= awready;
    prev_tbl_req      <= tbl_req;
    prev_arready      <= arready;
    prev_bvalid       <= bvalid;
    prev_bready       <= bready;
    prev_bresp        <= bresp;
    prev_rvalid       <= rvalid;
    prev_rready       <= rready;
    prev_rresp        <= rresp;
    prev_rdata        <= rdata;
    prev_clear_pulse  <= interval_error_clear;
    prev_ignored_clear <= ignored_starts_clear;
    prev_hit_clear    <= hit_drops_clear;
  end

  // REGISTER MODEL
  logic [7:0]  model_lane_enable;
  logic [19:0] model_grid_period;
  logic [19:0] model_grid_offset;
  logic [12:0] model_cfd;
  logic [15:0] model_cfd_threshold;
  int          expected_clear_pulses = 0;
  int          expected_ignored_clears = 0;
  int          expected_hit_clears = 0;

  task automatic model_reset();
    model_lane_enable   = 8'hFF;
    model_grid_period   = 20'h0FA00;
    model_grid_offset   = 20'h00000;
    model_cfd           = 13'h0480;
    model_cfd_threshold = 16'h0200;
  endtask

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                        input logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return result;
  endfunction

  function automatic bit is_table(input logic [15:0] address);
    return (address >= 16'h4000 && address <= 16'h4FFF) || address >= 16'h8000;
  endfunction

  function automatic logic [31:0] model_read(input logic [15:0] address, input bit error_bit);
    case (address[15:2])
      14'd0:   return 32'h5746_4301;
      14'd1:   return {24'd0, model_lane_enable};
      14'd2:   return {12'd0, model_grid_period};
      14'd3:   return {12'd0, model_grid_offset};
      14'd4:   return {19'd0, model_cfd};
      14'd5:   return {16'd0, model_cfd_threshold};
      14'd6:   return {23'd0, error_bit, 6'd0, status_acquiring, status_busy};
      14'd7:   return {status_ignored_starts, 9'd0, status_event_number};
      14'd8:   return {16'd0, status_hit_drops};
      default: return 32'd0;
    endcase
  endfunction

  // Outcome of a register access with the core out of reset, and its effect on the model.
  task automatic model_register(input bit write, input logic [15:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, input bit apply, input bit error_bit,
                                output logic [1:0] response, output logic [31:0] read_data);
    logic [31:0] merged;
    response  = OKAY;
    read_data = 32'd0;
    if (address > 16'h0023) begin
      response = SLVERR;
    end else if (!write) begin
      read_data = model_read(address, error_bit);
    end else begin
      merged = merge(model_read(address, error_bit), data, strobe);
      case (address[15:2])
        14'd1: if (apply) model_lane_enable = merged[7:0];
        14'd2: if (apply) model_grid_period = merged[19:0];
        14'd3: if (apply) model_grid_offset = merged[19:0];
        14'd4: begin
          if (merged[12:8] == 5'd0 || merged[12:8] > 5'(CFD_MAX_DELAY)) begin
            response = SLVERR;
          end else if (apply) begin
            model_cfd = merged[12:0];
          end
        end
        14'd5: if (apply) model_cfd_threshold = merged[15:0];
        14'd6: if (apply && strobe[1] && data[8]) expected_clear_pulses++;
        14'd7: if (apply && (strobe[2] || strobe[3])) expected_ignored_clears++;
        14'd8: if (apply && (strobe[0] || strobe[1])) expected_hit_clears++;
        default: response = SLVERR;
      endcase
    end
  endtask

  task automatic check_configuration();
    checks++;
    if (cfg_lane_enable !== model_lane_enable || cfg_grid_period !== model_grid_period ||
        cfg_grid_offset !== model_grid_offset || {cfg_cfd_delay, cfg_cfd_fraction} !== model_cfd ||
        cfg_cfd_threshold !== model_cfd_threshold) begin
      fail($sformatf("configuration outputs %h %h %h %h %h differ from the model %h %h %h %h %h",
                     cfg_lane_enable, cfg_grid_period, cfg_grid_offset, {cfg_cfd_delay, cfg_cfd_fraction},
                     cfg_cfd_threshold, model_lane_enable, model_grid_period, model_grid_offset,
                     model_cfd, model_cfd_threshold));
    end
  endtask

  // MASTER
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } transfer_t;

  typedef struct {
    bit          done;                          // false when an AXI reset cut it
    logic [1:0]  response;
    logic [31:0] read_data;
    int          accept_cycle;                  // aclk edge of the address handshake
  } result_t;

  int clear_edge_decisions = 0;
  bit verbose = 1'b0;
  bit stall_random = 1'b1;                      // random valid delays and ready back-pressure

  task automatic aclk_step();
    @(posedge aclk);
    #1;
  endtask

  function automatic int random_delay();
    if (!stall_random) return 0;
    return ($urandom_range(3, 0) == 0) ? int'($urandom_range(3, 1)) : 0;
  endfunction

  // Runs one write and one read channel side by side; either may be left out.
  task automatic run(input bit do_write, input transfer_t write_transfer, input bit do_read,
                     input transfer_t read_transfer, output result_t write_result, output result_t read_result);
    int address_wait = random_delay();
    int data_wait    = random_delay();
    int read_wait    = random_delay();
    bit write_accepted = 1'b0;
    bit read_accepted = 1'b0;
    bit write_done = !do_write;
    bit read_done = !do_read;
    int cycles = 0;
    bit write_handshake;
    bit read_handshake;
    bit write_response;
    bit read_response;

    write_result = '{done: 1'b0, response: 2'b00, read_data: 32'd0, accept_cycle: 0};
    read_result  = '{done: 1'b0, response: 2'b00, read_data: 32'd0, accept_cycle: 0};
    awaddr = write_transfer.address;
    wdata  = write_transfer.data;
    wstrb  = write_transfer.strobe;
    araddr = read_transfer.address;

    while (!(write_done && read_done)) begin
      if (!aresetn) begin
        awvalid = 1'b0;
        wvalid  = 1'b0;
        arvalid = 1'b0;
        bready  = 1'b0;
        rready  = 1'b0;
        return;
      end
      if (do_write && !write_accepted) begin
        if (address_wait == 0) awvalid = 1'b1; else address_wait--;
        if (data_wait == 0) wvalid = 1'b1; else data_wait--;
      end
      if (do_read && !read_accepted) begin
        if (read_wait == 0) arvalid = 1'b1; else read_wait--;
      end
      bready = stall_random ? ($urandom_range(2, 0) != 0) : 1'b1;
      rready = stall_random ? ($urandom_range(2, 0) != 0) : 1'b1;
      #1;
      write_handshake = awvalid && awready;
      read_handshake  = arvalid && arready;
      write_response  = bvalid && bready && do_write && write_accepted && !write_done;
      read_response   = rvalid && rready && do_read && read_accepted && !read_done;
      if (write_response) begin
        write_result.response = bresp;
        write_result.done     = 1'b1;
      end
      if (read_response) begin
        read_result.response  = rresp;
        read_result.read_data = rdata;
        read_result.done      = 1'b1;
      end
      aclk_step();
      if (write_handshake) begin
        awvalid = 1'b0;
        wvalid  = 1'b0;
        write_accepted = 1'b1;
        write_result.accept_cycle = aclk_cycle;
      end
      if (read_handshake) begin
        arvalid = 1'b0;
        read_accepted = 1'b1;
        read_result.accept_cycle = aclk_cycle;
      end
      if (write_response) begin
        bready = 1'b0;
        write_done = 1'b1;
      end
      if (read_response) begin
        rready = 1'b0;
        read_done = 1'b1;
      end
      cycles++;
      if (cycles > TRANSFER_LIMIT) begin
        fail("transfer hung");
        $display("BENCH FAIL");
        $finish;
      end
    end
    bready = 1'b0;
    rready = 1'b0;
  endtask

  // Checks a finished transfer against the register model or the table decisions.
  task automatic check(input transfer_t transfer, input result_t result, input int decision_count);
    logic [1:0]  expected_response;
    logic [31:0] expected_data;
    bit          core_in_reset;
    decision_t   decision;

    if (verbose) begin
      $display("%0t: %s %h data %h strobe %b accepted at %0d done %0b response %b read %h", $time,
               transfer.write ? "write" : "read", transfer.address, transfer.data, transfer.strobe,
               result.accept_cycle, result.done, result.response, result.read_data);
    end
    if (!result.done) begin
      // A transfer that a reset of the manager cut before its handshake must not reach the table.
      if (result.accept_cycle == 0 && decisions.size() > decision_count) begin
        fail($sformatf("table access at %h made for a transfer that was never accepted", transfer.address));
      end
      return;
    end
    checks++;
    core_in_reset = !core_clear_history[result.accept_cycle + 1];

    if (is_table(transfer.address)) begin
      if (decisions.size() == decision_count) begin
        if (result.response != SLVERR) begin
          fail($sformatf("table access at %h answered OKAY without a decision", transfer.address));
        end
        return;
      end
      decision = decisions[decision_count];
      if (decision.write != transfer.write || decision.word != transfer.address[15:2] ||
          (transfer.write && (decision.data != transfer.data || decision.strobe != transfer.strobe))) begin
        fail($sformatf("table request %b %h %h %h differs from the transfer %b %h %h %h",
                       decision.write, decision.word, decision.data, decision.strobe,
                       transfer.write, transfer.address[15:2], transfer.data, transfer.strobe));
      end
      if (decision.error) begin
        expected_response = SLVERR;
        expected_data     = 32'd0;
      end else begin
        expected_response = OKAY;
        expected_data     = transfer.write ? 32'd0 : decision.read_data;
      end
      if (decision.at_clear_edge) begin
        clear_edge_decisions++;
      end
    end else begin
      if (decisions.size() != decision_count) begin
        fail("register access made a table request");
      end
      model_register(transfer.write, transfer.address, transfer.data, transfer.strobe,
                     !core_in_reset, interval_error_history[result.accept_cycle + 1],
                     expected_response, expected_data);
      if (core_in_reset) begin
        expected_response = SLVERR;
        expected_data     = 32'd0;
      end
    end

    if (result.response != expected_response) begin
      fail($sformatf("%s %h: response %b, expected %b", transfer.write ? "write" : "read",
                     transfer.address, result.response, expected_response));
    end else if (!transfer.write && result.read_data != expected_data) begin
      fail($sformatf("read %h: data %h, expected %h", transfer.address, result.read_data, expected_data));
    end
  endtask

  task automatic check_decision_count(input int decision_count);
    if (decisions.size() > decision_count + 1) begin
      fail("more than one table decision for one transfer");
    end
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output result_t result);
    transfer_t transfer = '{write: 1'b1, address: address, data: data, strobe: strobe};
    transfer_t none = '{write: 1'b0, address: 16'd0, data: 32'd0, strobe: 4'd0};
    result_t   unused;
    int        decision_count = decisions.size();
    run(1'b1, transfer, 1'b0, none, result, unused);
    check(transfer, result, decision_count);
    check_decision_count(decision_count);
  endtask

  task automatic read_word(input logic [15:0] address, output result_t result);
    transfer_t transfer = '{write: 1'b0, address: address, data: 32'd0, strobe: 4'd0};
    transfer_t none = '{write: 1'b1, address: 16'd0, data: 32'd0, strobe: 4'd0};
    result_t   unused;
    int        decision_count = decisions.size();
    run(1'b0, none, 1'b1, transfer, unused, result);
    check(transfer, result, decision_count);
    check_decision_count(decision_count);
  endtask

  task automatic run_checked(input transfer_t transfer);
    result_t result;
    result_t unused;
    int      decision_count = decisions.size();
    if (transfer.write) begin
      run(1'b1, transfer, 1'b0, transfer, result, unused);
    end else begin
      run(1'b0, transfer, 1'b1, transfer, unused, result);
    end
    check(transfer, result, decision_count);
    check_decision_count(decision_count);
  endtask

  task automatic expect_response(input result_t result, input logic [1:0] response, input string what);
    checks++;
    if (!result.done || result.response != response) begin
      fail($sformatf("%s: response %b, expected %b", what, result.response, response));
    end
  endtask

  function automatic logic [15:0] random_table_address();
    if ($urandom_range(1, 0) == 0) begin
      return 16'h4000 + 16'(4 * $urandom_range(1023, 0));
    end
    return 16'h8000 + 16'(4 * $urandom_range(8191, 0));
  endfunction

  function automatic logic [15:0] random_address();
    case ($urandom_range(5, 0))
      0, 1:    return 16'(4 * $urandom_range(8, 0)) | 16'($urandom_range(3, 0));
      2:       return 16'(4 * $urandom_range(16383, 9));
      default: return random_table_address();
    endcase
  endfunction

  function automatic transfer_t random_transfer();
    transfer_t transfer;
    transfer.write   = $urandom_range(1, 0);
    transfer.address = random_address();
    transfer.data    = $urandom();
    transfer.strobe  = 4'($urandom_range(15, 0));
    // Keep the CFD delay mostly in range, so that CFD writes also land.
    if (transfer.address[15:2] == 14'd4 && $urandom_range(1, 0) == 0) begin
      transfer.data[12:8] = 5'($urandom_range(CFD_MAX_DELAY, 1));
    end
    return transfer;
  endfunction

  task automatic random_status();
    status_busy           = $urandom_range(1, 0);
    status_acquiring      = $urandom_range(1, 0);
    status_event_number   = 7'($urandom());
    status_ignored_starts = 16'($urandom());
    status_hit_drops      = 16'($urandom());
  endtask

  task automatic pulse_interval_error();
    @(posedge clk);
    #1;
    interval_error_set = 1'b1;
    @(posedge clk);
    #1;
    interval_error_set = 1'b0;
  endtask

  // RESET DRIVERS
  int axil_resets = 0;
  int axil_port_release = 0;                    // last aclk edge before aresetn rose

  task automatic core_reset_pulse(input int delay, input int length);
    repeat (delay) @(posedge clk);
    #1;
    rst_n = 1'b0;
    if (verbose) $display("%0t: core reset for %0d cycles", $time, length);
    repeat (length) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  task automatic axil_reset_pulse(input int delay, input int length);
    repeat (delay) @(posedge clk);
    #1;
    aresetn = 1'b0;
    axil_resets++;
    if (verbose) $display("%0t: AXI reset for %0d cycles", $time, length);
    repeat (length) @(posedge aclk);
    #1;
    aresetn = 1'b1;
    axil_port_release = aclk_cycle;
  endtask

  task automatic settle();
    repeat (12) aclk_step();
  endtask

  // TEST SEQUENCES
  task automatic test_reset_values();
    result_t result;
    // First cycle after the release of both resets.
    wait (!aresetn);
    @(posedge aresetn);
    aclk_step();
    read_word(16'h0000, result);
    expect_response(result, OKAY, "ID read after reset");
    for (int word = 0; word <= 8; word++) begin
      read_word(16'(4 * word), result);
    end
    check_configuration();
  endtask

  task automatic test_registers();
    result_t     result;
    logic [15:0] holes [6] = '{16'h0024, 16'h0040, 16'h0FFC, 16'h3FFC, 16'h5000, 16'h7FFC};
    // Byte strobes on every writable register.
    for (int round = 0; round < 60; round++) begin
      logic [15:0] address = 16'(4 * $urandom_range(5, 1));
      logic [31:0] data = $urandom();
      if (address == 16'h0010 && $urandom_range(2, 0) != 0) begin
        data[12:8] = 5'($urandom_range(CFD_MAX_DELAY, 1));
      end
      write_word(address, data, 4'($urandom_range(15, 0)), result);
      read_word(address, result);
      check_configuration();
    end

    // CFD delay range, checked on the merged value.
    write_word(16'h0010, 32'h0000_0180, 4'b0011, result);
    expect_response(result, OKAY, "CFD delay 1");
    write_word(16'h0010, 32'(CFD_MAX_DELAY) << 8, 4'b0010, result);
    expect_response(result, OKAY, "CFD delay at the maximum");
    write_word(16'h0010, 32'(CFD_MAX_DELAY + 1) << 8, 4'b0010, result);
    expect_response(result, SLVERR, "CFD delay above the maximum");
    write_word(16'h0010, 32'h0000_0055, 4'b0010, result);
    expect_response(result, SLVERR, "CFD delay 0");
    write_word(16'h0010, 32'h0000_1F00, 4'b0010, result);
    expect_response(result, SLVERR, "CFD delay 31");
    write_word(16'h0010, 32'hFFFF_0033, 4'b0001, result);
    expect_response(result, OKAY, "CFD fraction alone keeps the delay");
    write_word(16'h0010, 32'h0000_0000, 4'b1101, result);
    expect_response(result, OKAY, "CFD upper bytes alone");
    read_word(16'h0010, result);
    check_configuration();

    // Read-only registers and holes in the map.
    write_word(16'h0000, 32'hFFFF_FFFF, 4'b1111, result);
    expect_response(result, SLVERR, "ID write");
    write_word(16'h001C, 32'hFFFF_FFFF, 4'b1111, result);
    expect_response(result, OKAY, "EVENT_INFO write");
    write_word(16'h0020, 32'hFFFF_FFFF, 4'b0000, result);
    expect_response(result, OKAY, "HIT_DROPS write");
    foreach (holes[i]) begin
      logic [15:0] hole = holes[i];
      write_word(hole, $urandom(), 4'b1111, result);
      expect_response(result, SLVERR, $sformatf("write to %h", hole));
      read_word(hole, result);
      expect_response(result, SLVERR, $sformatf("read of %h", hole));
    end
    check_configuration();
  endtask

  task automatic test_status();
    result_t result;
    for (int round = 0; round < 8; round++) begin
      random_status();
      for (int word = 6; word <= 8; word++) begin
        read_word(16'(4 * word), result);
      end
    end

    // Interval error: W1C on bit 8 through byte lane 1 only.
    pulse_interval_error();
    read_word(16'h0018, result);
    write_word(16'h0018, 32'h0000_0100, 4'b1101, result);
    expect_response(result, OKAY, "STATUS write without lane 1");
    read_word(16'h0018, result);
    write_word(16'h0018, 32'hFFFF_FEFF, 4'b1111, result);
    read_word(16'h0018, result);
    checks++;
    if (!result.read_data[8]) fail("interval error cleared without a one in bit 8");
    write_word(16'h0018, 32'h0000_0100, 4'b0010, result);
    expect_response(result, OKAY, "STATUS clear");
    read_word(16'h0018, result);
    checks++;
    if (result.read_data[8]) fail("interval error not cleared");
    write_word(16'h0018, 32'h0000_0100, 4'b0010, result);
    read_word(16'h0018, result);
  endtask

  // Counter clears: a write that selects a byte of a counter answers OKAY and
  // raises its clear for the aclk cycle after the handshake, seen on two clk
  // edges; the other clear stays low.
  task automatic counter_write(input logic [15:0] address, input logic [3:0] strobe, input logic [1:0] response,
                               input bit clears_ignored, input bit clears_hit, input string what);
    result_t     result;
    int          ignored_pulses = ignored_clear_pulses;
    int          hit_pulses = hit_clear_pulses;
    int          ignored_edges = ignored_clear_clk_edges;
    int          hit_edges = hit_clear_clk_edges;
    logic [15:0] ignored_value;
    logic [15:0] hit_value;
    logic [6:0]  event_number;
    random_status();
    status_ignored_starts |= 16'h0001;
    status_hit_drops      |= 16'h0001;
    ignored_value = status_ignored_starts;
    hit_value     = status_hit_drops;
    event_number  = status_event_number;
    write_word(address, $urandom(), strobe, result);
    expect_response(result, response, what);
    checks++;
    if (ignored_clear_pulses - ignored_pulses != int'(clears_ignored) ||
        hit_clear_pulses - hit_pulses != int'(clears_hit)) begin
      fail($sformatf("%s: %0d IGNORED_STARTS and %0d HIT_DROPS clears, expected %0d and %0d", what,
                     ignored_clear_pulses - ignored_pulses, hit_clear_pulses - hit_pulses,
                     clears_ignored, clears_hit));
    end
    if (ignored_clear_clk_edges - ignored_edges != 2 * int'(clears_ignored) ||
        hit_clear_clk_edges - hit_edges != 2 * int'(clears_hit)) begin
      fail($sformatf("%s: clears seen on %0d and %0d clk edges", what,
                     ignored_clear_clk_edges - ignored_edges, hit_clear_clk_edges - hit_edges));
    end
    if ((clears_ignored && ignored_clear_edge != result.accept_cycle + 1) ||
        (clears_hit && hit_clear_edge != result.accept_cycle + 1)) begin
      fail($sformatf("%s: clear seen on aclk edge %0d and %0d, handshake on edge %0d", what,
                     ignored_clear_edge, hit_clear_edge, result.accept_cycle));
    end
    if (status_ignored_starts !== (clears_ignored ? 16'd0 : ignored_value) ||
        status_hit_drops !== (clears_hit ? 16'd0 : hit_value) || status_event_number !== event_number) begin
      fail($sformatf("%s: counters %h %h %h after the write", what, status_ignored_starts, status_hit_drops,
                     status_event_number));
    end
    read_word({address[15:2], 2'b00}, result);
  endtask

  task automatic test_counter_clears();
    result_t     result;
    result_t     read_result;
    logic [31:0] expected;
    for (int strobe = 0; strobe < 16; strobe++) begin
      counter_write(16'h001C | 16'($urandom_range(3, 0)), 4'(strobe), OKAY, strobe[2] | strobe[3], 1'b0,
                    $sformatf("EVENT_INFO write with strobes %b", 4'(strobe)));
      counter_write(16'h0020 | 16'($urandom_range(3, 0)), 4'(strobe), OKAY, 1'b0, strobe[0] | strobe[1],
                    $sformatf("HIT_DROPS write with strobes %b", 4'(strobe)));
    end
    counter_write(16'h0000, 4'b1111, SLVERR, 1'b0, 1'b0, "ID write");
    counter_write(16'h0000, 4'b0100, SLVERR, 1'b0, 1'b0, "ID write with byte 2");
    counter_write(16'h0018, 4'b1111, OKAY, 1'b0, 1'b0, "STATUS write");
    counter_write(16'h0004, 4'b1111, OKAY, 1'b0, 1'b0, "LANE_ENABLE write");
    counter_write(16'h0024, 4'b1111, SLVERR, 1'b0, 1'b0, "write above HIT_DROPS");
    counter_write(16'h005C, 4'b1111, SLVERR, 1'b0, 1'b0, "write to an alias of EVENT_INFO");

    // reads never clear
    begin
      int pulses;
      pulses = ignored_clear_pulses + hit_clear_pulses;
      for (int round = 0; round < 8; round++) begin
        read_word(16'h001C, result);
        read_word(16'h0020, result);
      end
      checks++;
      if (ignored_clear_pulses + hit_clear_pulses != pulses) fail("counter clear on a read");
    end

    // a read waiting with the write returns the cleared counter, not the data
    stall_random = 1'b0;
    for (int word = 7; word <= 8; word++) begin
      transfer_t write_transfer = '{write: 1'b1, address: 16'(4 * word), data: 32'hFFFF_FFFF, strobe: 4'b1111};
      transfer_t read_transfer  = '{write: 1'b0, address: 16'(4 * word), data: 32'd0, strobe: 4'd0};
      random_status();
      status_ignored_starts |= 16'h0001;
      status_hit_drops      |= 16'h0001;
      expected = (word == 7) ? {16'd0, 9'd0, status_event_number} : 32'd0;
      run(1'b1, write_transfer, 1'b1, read_transfer, result, read_result);
      check(write_transfer, result, decisions.size());
      check(read_transfer, read_result, decisions.size());
      checks++;
      if (read_result.accept_cycle <= result.accept_cycle || result.response != OKAY ||
          read_result.read_data != expected) begin
        fail($sformatf("read waiting with a clear of word %0d: %h, expected %h", word, read_result.read_data,
                       expected));
      end
    end
    stall_random = 1'b1;
  endtask

  // A counter write with a core reset starting in each clk cycle around it. An
  // OKAY write clears on two clk edges; an SLVERR one clears on none, or on its
  // first edge only when the core's clear falls on that edge, and the reset pins
  // that follow clear the counter anyway.
  task automatic test_counter_core_reset();
    int outcomes [3] = '{0, 0, 0};
    stall_random = 1'b0;
    for (int delay = 0; delay < 14; delay++) begin
      transfer_t transfer;
      result_t   result;
      result_t   unused;
      int        edges;
      int        cut;
      transfer.write   = 1'b1;
      transfer.address = delay[0] ? 16'h001C : 16'h0020;
      transfer.data    = $urandom();
      transfer.strobe  = 4'b1111;
      edges = ignored_clear_clk_edges + hit_clear_clk_edges;
      cut   = cut_clears;
      fork
        run(1'b1, transfer, 1'b0, transfer, result, unused);
        core_reset_pulse(delay, 4);
      join
      edges = ignored_clear_clk_edges + hit_clear_clk_edges - edges;
      cut   = cut_clears - cut;
      checks++;
      if (result.response == OKAY && edges == 2) begin
        outcomes[0]++;
      end else if (result.response == SLVERR && edges == 0) begin
        outcomes[1]++;
      end else if (result.response == SLVERR && edges == 1 && cut == 1) begin
        outcomes[2]++;
      end else begin
        fail($sformatf("counter write with a core reset after %0d cycles: response %b, clear on %0d clk edges",
                       delay, result.response, edges));
      end
      settle();
    end
    $display("counter writes against a core reset: %0d cleared, %0d refused, %0d cut on the first edge",
             outcomes[0], outcomes[1], outcomes[2]);
    stall_random = 1'b1;
  endtask

  task automatic test_tables();
    result_t     result;
    logic [15:0] edges [4] = '{16'h4000, 16'h4FFC, 16'h8000, 16'hFFFC};
    table_owned = 1'b0;
    for (int round = 0; round < 120; round++) begin
      logic [15:0] address = random_table_address();
      table_owned = ($urandom_range(4, 0) == 0);
      ack_delay_max = $urandom_range(6, 0);
      if ($urandom_range(1, 0) == 0) begin
        write_word(address, $urandom(), 4'($urandom_range(15, 0)), result);
      end else begin
        read_word(address, result);
      end
    end
    table_owned = 1'b0;
    // Region edges.
    foreach (edges[i]) begin
      logic [15:0] edge_address = edges[i];
      write_word(edge_address, $urandom(), 4'b1111, result);
      expect_response(result, OKAY, $sformatf("table write at %h", edge_address));
      read_word(edge_address, result);
      expect_response(result, OKAY, $sformatf("table read at %h", edge_address));
    end
  endtask

  // A write and a read waiting in the same cycle: the write goes first.
  task automatic test_same_cycle();
    result_t write_result;
    result_t read_result;
    stall_random = 1'b0;
    for (int round = 0; round < 20; round++) begin
      logic [15:0] address = (round % 2 == 0) ? random_table_address() : 16'(4 * $urandom_range(5, 1));
      transfer_t write_transfer = '{write: 1'b1, address: address, data: $urandom(), strobe: 4'b1111};
      transfer_t read_transfer  = '{write: 1'b0, address: address, data: 32'd0, strobe: 4'd0};
      int        decision_count = decisions.size();
      logic [31:0] written;
      if (address == 16'h0010) write_transfer.data[12:8] = 5'($urandom_range(CFD_MAX_DELAY, 1));
      written = write_transfer.data;
      run(1'b1, write_transfer, 1'b1, read_transfer, write_result, read_result);
      checks++;
      if (read_result.accept_cycle <= write_result.accept_cycle) begin
        fail("read taken before the write that waited with it");
      end
      check(write_transfer, write_result, decision_count);
      check(read_transfer, read_result, decisions.size() - (is_table(address) ? 1 : 0));
      if (!is_table(address)) begin
        written = model_read(address, 1'b0);
      end
      if (read_result.read_data != written) begin
        fail($sformatf("read after write at %h returned %h, expected %h", address,
                       read_result.read_data, written));
      end
    end
    stall_random = 1'b1;
  endtask

  bit first_done;

  // Core reset alone in every clk cycle of a transfer, then an access in the
  // first aclk cycle after the port is released.
  task automatic test_core_reset();
    result_t result;
    table_owned = 1'b0;
    for (int kind = 0; kind < 4; kind++) begin
      for (int delay = 0; delay < 22; delay++) begin
        transfer_t transfer;
        first_done = 1'b0;
        transfer.write   = kind[0];
        transfer.address = kind[1] ? 16'h0008 : random_table_address();
        transfer.data    = $urandom();
        transfer.strobe  = 4'b1111;
        ack_delay_max    = delay % 5;
        fork
          begin
            run_checked(transfer);
            first_done = 1'b1;
          end
          begin
            bit immediate;
            core_reset_pulse(delay, 4);
            aclk_step();
            immediate = first_done;
            wait (first_done);
            stall_random = 1'b0;
            read_word(random_table_address(), result);
            stall_random = 1'b1;
            expect_response(result, OKAY, "table read in the first cycle after the core reset");
            // A read waiting from then on is taken on the first aclk edge that sees the core out of reset.
            checks++;
            if (immediate && result.accept_cycle != core_release_edge + 1) begin
              fail($sformatf("read after the core reset accepted on edge %0d, the core was out of reset on edge %0d",
                             result.accept_cycle, core_release_edge));
            end
          end
        join
        settle();
      end
    end
  endtask

  // AXI reset alone in every cycle of a transfer. The master is reset with it.
  task automatic test_axil_reset();
    result_t result;
    table_owned = 1'b0;
    for (int kind = 0; kind < 4; kind++) begin
      for (int delay = 0; delay < 22; delay++) begin
        transfer_t transfer;
        write_word(16'h0008, 32'h0001_2345, 4'b1111, result);
        transfer.write   = kind[0];
        transfer.address = kind[1] ? 16'h000C : random_table_address();
        transfer.data    = $urandom();
        transfer.strobe  = 4'b1111;
        ack_delay_max    = delay % 5;
        fork
          run_checked(transfer);
          axil_reset_pulse(delay, 4);
        join
        model_reset();
        aclk_step();
        stall_random = 1'b0;
        read_word(16'h0008, result);
        stall_random = 1'b1;
        expect_response(result, OKAY, "register read in the first cycle after the AXI reset");
        check_configuration();
        // Released on the third edge that samples aresetn high, and the waiting
        // read is taken on the next one.
        checks++;
        if (axil_release_edge != axil_port_release + 4 || result.accept_cycle != axil_release_edge + 1) begin
          fail($sformatf("aresetn rose after edge %0d, clear seen high on edge %0d, read accepted on edge %0d",
                         axil_port_release, axil_release_edge, result.accept_cycle));
        end
        settle();
      end
    end
  endtask

  // The manager is reset in the cycle in which awready or arready is high, so
  // that its valid falls without a handshake.
  task automatic test_reset_at_ready();
    result_t result;
    table_owned   = 1'b0;
    ack_delay_max = 0;
    for (int kind = 0; kind < 2; kind++) begin
      int decision_count = decisions.size();
      awaddr  = random_table_address();
      araddr  = awaddr;
      wdata   = $urandom();
      wstrb   = 4'b1111;
      awvalid = !kind[0];
      wvalid  = !kind[0];
      arvalid = kind[0];
      do begin
        aclk_step();
      end while (!(awready || arready));
      awvalid = 1'b0;
      wvalid  = 1'b0;
      arvalid = 1'b0;
      aresetn = 1'b0;
      axil_resets++;
      repeat (4) @(posedge aclk);
      #1;
      aresetn = 1'b1;
      checks++;
      if (decisions.size() != decision_count) begin
        fail("table access made for a transfer cut before its handshake");
      end
      model_reset();
      aclk_step();
      read_word(16'h0004, result);
      expect_response(result, OKAY, "register read in the first cycle after the AXI reset");
    end
  endtask

  task automatic test_both_resets();
    result_t result;
    for (int delay = 0; delay < 12; delay++) begin
      transfer_t transfer;
      transfer.write   = delay[0];
      transfer.address = random_table_address();
      transfer.data    = $urandom();
      transfer.strobe  = 4'b1111;
      fork
        run_checked(transfer);
        begin
          repeat (delay) @(posedge clk);
          #1;
          rst_n   = 1'b0;
          aresetn = 1'b0;
          repeat (4) @(posedge aclk);
          #1;
          rst_n   = 1'b1;
          aresetn = 1'b1;
        end
      join
      model_reset();
      aclk_step();
      write_word(random_table_address(), $urandom(), 4'b1111, result);
      expect_response(result, OKAY, "table write in the first cycle after both resets");
      settle();
    end
  endtask


  bit random_done;

  task automatic random_traffic();
    int seen_axil_resets = axil_resets;
    for (int round = 0; round < 400; round++) begin
      transfer_t write_transfer = random_transfer();
      transfer_t read_transfer  = random_transfer();
      result_t   write_result;
      result_t   read_result;
      int        decision_count;
      bit        both;
      wait (aresetn);
      if (axil_resets != seen_axil_resets) begin
        seen_axil_resets = axil_resets;
        model_reset();
      end
      table_owned   = ($urandom_range(5, 0) == 0);
      ack_delay_max = $urandom_range(5, 0);
      if ($urandom_range(9, 0) == 0) random_status();
      if ($urandom_range(9, 0) == 0) pulse_interval_error();
      decision_count = decisions.size();
      both = ($urandom_range(3, 0) == 0) && !is_table(write_transfer.address) && !is_table(read_transfer.address);
      write_transfer.write = 1'b1;
      read_transfer.write  = 1'b0;
      if (both) begin
        run(1'b1, write_transfer, 1'b1, read_transfer, write_result, read_result);
        // With random valid delays either may be taken first.
        if (read_result.accept_cycle < write_result.accept_cycle) begin
          check(read_transfer, read_result, decision_count);
          check(write_transfer, write_result, decision_count);
        end else begin
          check(write_transfer, write_result, decision_count);
          check(read_transfer, read_result, decision_count);
        end
      end else if ($urandom_range(1, 0) == 0) begin
        run(1'b1, write_transfer, 1'b0, read_transfer, write_result, read_result);
        check(write_transfer, write_result, decision_count);
      end else begin
        run(1'b0, write_transfer, 1'b1, read_transfer, write_result, read_result);
        check(read_transfer, read_result, decision_count);
      end
    end
    random_done = 1'b1;
  endtask

  task automatic random_resets();
    while (!random_done) begin
      repeat ($urandom_range(400, 60)) @(posedge clk);
      case ($urandom_range(2, 0))
        0: core_reset_pulse(0, $urandom_range(12, 4));
        1: axil_reset_pulse(0, $urandom_range(6, 4));
        default: begin
          #1;
          rst_n   = 1'b0;
          aresetn = 1'b0;
          axil_resets++;
          if (verbose) $display("%0t: both resets", $time);
          repeat ($urandom_range(6, 4)) @(posedge aclk);
          #1;
          rst_n   = 1'b1;
          aresetn = 1'b1;
        end
      endcase
    end
  endtask

  // Random transfers with random resets of either side. The reset driver is a
  // process of its own, started by an event.
  event random_start;

  initial begin
    @(random_start);
    random_resets();
  end

  task automatic test_random();
    random_done = 1'b0;
    -> random_start;
    random_traffic();
    repeat (20) aclk_step();
    wait (rst_n && aresetn);
    table_owned = 1'b0;
  endtask

  // RUN
  initial begin
    int seed;
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int word = 0; word < 16384; word++) begin
      table_memory[word] = $urandom();
    end
    model_reset();

    // The resets start high, so that the reset pins fall on an edge even from a
    // random start of a two-state simulation.
    repeat (4) @(posedge aclk);
    #1;
    rst_n   = 1'b0;
    aresetn = 1'b0;
    repeat (5) @(posedge aclk);
    #1;
    rst_n   = 1'b1;
    aresetn = 1'b1;
  end

  initial begin
    test_reset_values();
    $display("reset values done, %0d errors", errors);
    test_registers();
    $display("registers done, %0d errors", errors);
    test_status();
    $display("status done, %0d errors", errors);
    test_counter_clears();
    $display("counter clears done, %0d errors", errors);
    test_tables();
    $display("tables done, %0d errors", errors);
    test_same_cycle();
    $display("same-cycle transfers done, %0d errors", errors);
    // Resets can cut a clear pulse from here on, so the pulses are counted up to this point.
    checks++;
    if (clear_pulses != expected_clear_pulses) begin
      fail($sformatf("%0d interval error clears seen, %0d expected", clear_pulses, expected_clear_pulses));
    end
    if (ignored_clear_pulses != expected_ignored_clears || hit_clear_pulses != expected_hit_clears) begin
      fail($sformatf("%0d and %0d counter clears seen, %0d and %0d expected", ignored_clear_pulses,
                     hit_clear_pulses, expected_ignored_clears, expected_hit_clears));
    end
    checks++;
    if (ignored_clear_clk_edges != 2 * ignored_clear_pulses || hit_clear_clk_edges != 2 * hit_clear_pulses) begin
      fail($sformatf("counter clears seen on %0d and %0d clk edges for %0d and %0d pulses", ignored_clear_clk_edges,
                     hit_clear_clk_edges, ignored_clear_pulses, hit_clear_pulses));
    end
    test_counter_core_reset();
    $display("counter clears against a core reset done, %0d errors", errors);
    test_core_reset();
    $display("core reset sweep done, %0d errors", errors);
    test_axil_reset();
    $display("AXI reset sweep done, %0d errors", errors);
    test_reset_at_ready();
    $display("reset at a ready done, %0d errors", errors);
    test_both_resets();
    $display("both resets done, %0d errors", errors);
    test_random();
    $display("random traffic done, %0d errors", errors);

    $display("%0d checks, %0d table decisions, %0d of them on the first edge of a core clear", checks,
             ack_count, clear_edge_decisions);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
