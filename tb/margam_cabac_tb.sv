// Self-checking top-level testbench of margam_cabac
`timescale 1ns/1ps

`define AXI_MASTER_PORTS(n) \
    .axi``n``_arid(arid[n]), .axi``n``_araddr(araddr[n]), .axi``n``_arlen(arlen[n]), .axi``n``_arsize(arsize[n]), \
    .axi``n``_arburst(arburst[n]), .axi``n``_arlock(arlock[n]), .axi``n``_arcache(arcache[n]), \
    .axi``n``_arprot(arprot[n]), .axi``n``_arqos(arqos[n]), .axi``n``_arvalid(arvalid[n]), \
    .axi``n``_arready(arready[n]), .axi``n``_rid(rid[n]), .axi``n``_rdata(rdata[n]), .axi``n``_rresp(rresp[n]), \
    .axi``n``_rlast(rlast[n]), .axi``n``_rvalid(rvalid[n]), .axi``n``_rready(rready[n]), .axi``n``_awid(awid[n]), \
    .axi``n``_awaddr(awaddr[n]), .axi``n``_awlen(awlen[n]), .axi``n``_awsize(awsize[n]), \
    .axi``n``_awburst(awburst[n]), .axi``n``_awlock(awlock[n]), .axi``n``_awcache(awcache[n]), \
    .axi``n``_awprot(awprot[n]), .axi``n``_awqos(awqos[n]), .axi``n``_awvalid(awvalid[n]), \
    .axi``n``_awready(awready[n]), .axi``n``_wdata(wdata[n]), .axi``n``_wstrb(wstrb[n]), .axi``n``_wlast(wlast[n]), \
    .axi``n``_wvalid(wvalid[n]), .axi``n``_wready(wready[n]), .axi``n``_bid(bid[n]), .axi``n``_bresp(bresp[n]), \
    .axi``n``_bvalid(bvalid[n]), .axi``n``_bready(bready[n])

module margam_cabac_tb;

  // register map
  localparam logic [31:0] BASE = 32'h4002_0000;
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] OUT_BASE = 12'h010;
  localparam logic [11:0] SLICE_SIZE = 12'h014;
  localparam logic [11:0] PIC_PARAMS = 12'h018;
  localparam logic [11:0] SE_BASE = 12'h020;
  localparam logic [11:0] SE_WORDS = 12'h024;
  localparam logic [11:0] SLICE_PARAMS = 12'h028;
  localparam logic [11:0] PUSH = 12'h02C;
  localparam logic [11:0] COMP_INFO = 12'h030;
  localparam logic [11:0] COMP_BYTES = 12'h034;
  localparam logic [11:0] COMP_POP = 12'h038;
  localparam logic [11:0] MN_TABLE = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h4D43_4142;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int CUT = 2;

  // clocks, resets and settings
  real         core_period_ns = 8.47;
  real         fab_period_ns = 13.33;
  string       test_name = "smoke";
  string       case_name = "";
  int          seed = 1;
  int          stall_percent = 0;
  int          gap_percent = 0;
  int          read_latency = 4;
  int          write_latency = 4;
  int          timeout_us = 3000;

  logic        clk_core = 0;
  logic        clk_fab = 0;
  logic        rst_core_n = 1;
  logic        rst_fab_n = 1;
  logic        master_reset_n = 0;
  bit          trace = 0;
  logic        hold_b = 0;

  int          error_count = 0;
  bit          finished = 0;
  int          slot_count = 0;
  int          last_push_waits = 0;
  bit          irq_enabled = 0;
  int          irq_settle = 0;
  longint      fab_cycle = 0;
  longint      irq_rise_cycle = -1;

  // DUT ports
  logic [19:0] scan_out;
  logic [3:0]  arid [4];
  logic [31:0] araddr [4];
  logic [7:0]  arlen [4];
  logic [2:0]  arsize [4];
  logic [1:0]  arburst [4];
  logic        arlock [4];
  logic [3:0]  arcache [4];
  logic [2:0]  arprot [4];
  logic [3:0]  arqos [4];
  logic        arvalid [4];
  logic        arready [4];
  logic [3:0]  rid [4];
  logic [63:0] rdata [4];
  logic [1:0]  rresp [4];
  logic        rlast [4];
  logic        rvalid [4];
  logic        rready [4];
  logic [3:0]  awid [4];
  logic [31:0] awaddr [4];
  logic [7:0]  awlen [4];
  logic [2:0]  awsize [4];
  logic [1:0]  awburst [4];
  logic        awlock [4];
  logic [3:0]  awcache [4];
  logic [2:0]  awprot [4];
  logic [3:0]  awqos [4];
  logic        awvalid [4];
  logic        awready [4];
  logic [63:0] wdata [4];
  logic [7:0]  wstrb [4];
  logic        wlast [4];
  logic        wvalid [4];
  logic        wready [4];
  logic [3:0]  bid [4];
  logic [1:0]  bresp [4];
  logic        bvalid [4];
  logic        bready [4];

  logic        ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic        rc_valid;
  logic [1:0]  rc_engine;
  logic [7:0]  rc_slice_index;

  // memory ports between slaves and scoreboard
  logic [31:0] read_address [4];
  logic [63:0] read_data [4];
  logic        read_error [4];
  logic        write_error [4];
  logic        write_enable [4];
  logic [31:0] write_address [4];
  logic [63:0] write_data [4];
  logic [7:0]  write_strobe [4];
  logic        hold_last_b [4];
  logic        hold_read [4];
  logic [31:0] hold_read_address [4];
  logic        hold_write [4];

  margam_cabac dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_fab        (clk_fab),
    .rst_fab_n      (rst_fab_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out),
    `AXI_MASTER_PORTS(0),
    `AXI_MASTER_PORTS(1),
    `AXI_MASTER_PORTS(2),
    `AXI_MASTER_PORTS(3),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .rc_valid       (rc_valid),
    .rc_engine      (rc_engine),
    .rc_slice_index (rc_slice_index)
  );

  for (genvar m = 0; m < 4; m++) begin : g_axi
    cabac_tb_axi_slave u_slave (
      .clk           (clk_core),
      .rst_n         (rst_core_n),
      .port_index    (2'(m)),
      .seed          (32'(seed)),
      .stall_percent (8'(stall_percent)),
      .gap_percent   (8'(gap_percent)),
      .read_latency  (8'(read_latency)),
      .write_latency (8'(write_latency)),
      .hold_b        (hold_last_b[m]),
      .hold_r        (hold_read[m]),
      .hold_r_address(hold_read_address[m]),
      .hold_w        (hold_write[m]),
      .arid          (arid[m]),
      .araddr        (araddr[m]),
      .arlen         (arlen[m]),
      .arsize        (arsize[m]),
      .arburst       (arburst[m]),
      .arlock        (arlock[m]),
      .arcache       (arcache[m]),
      .arprot        (arprot[m]),
      .arqos         (arqos[m]),
      .arvalid       (arvalid[m]),
      .arready       (arready[m]),
      .rid           (rid[m]),
      .rdata         (rdata[m]),
      .rresp         (rresp[m]),
      .rlast         (rlast[m]),
      .rvalid        (rvalid[m]),
      .rready        (rready[m]),
      .awid          (awid[m]),
      .awaddr        (awaddr[m]),
      .awlen         (awlen[m]),
      .awsize        (awsize[m]),
      .awburst       (awburst[m]),
      .awlock        (awlock[m]),
      .awcache       (awcache[m]),
      .awprot        (awprot[m]),
      .awqos         (awqos[m]),
      .awvalid       (awvalid[m]),
      .awready       (awready[m]),
      .wdata         (wdata[m]),
      .wstrb         (wstrb[m]),
      .wlast         (wlast[m]),
      .wvalid        (wvalid[m]),
      .wready        (wready[m]),
      .bid           (bid[m]),
      .bresp         (bresp[m]),
      .bvalid        (bvalid[m]),
      .bready        (bready[m]),
      .read_address  (read_address[m]),
      .read_data     (read_data[m]),
      .read_error    (read_error[m]),
      .write_error   (write_error[m]),
      .write_enable  (write_enable[m]),
      .write_address (write_address[m]),
      .write_data    (write_data[m]),
      .write_strobe  (write_strobe[m])
    );
  end

  cabac_tb_ahb_master u_ahb (
    .clk           (clk_fab),
    .reset_n       (master_reset_n),
    .slave_reset_n (rst_fab_n),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hburst        (ahb_hburst),
    .hprot         (ahb_hprot),
    .hwdata        (ahb_hwdata),
    .hrdata        (ahb_hrdata),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp)
  );

  cabac_tb_scoreboard u_board (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_fab_n      (rst_fab_n),
    .araddr         (araddr),
    .arlen          (arlen),
    .arqos          (arqos),
    .arvalid        (arvalid),
    .arready        (arready),
    .rresp          (rresp),
    .rlast          (rlast),
    .rvalid         (rvalid),
    .rready         (rready),
    .awaddr         (awaddr),
    .awlen          (awlen),
    .awqos          (awqos),
    .awvalid        (awvalid),
    .awready        (awready),
    .bresp          (bresp),
    .bvalid         (bvalid),
    .bready         (bready),
    .rc_valid       (rc_valid),
    .rc_engine      (rc_engine),
    .rc_slice_index (rc_slice_index),
    .read_address   (read_address),
    .read_data      (read_data),
    .read_error     (read_error),
    .write_error    (write_error),
    .hold_request   (hold_b),
    .hold_b         (hold_last_b),
    .hold_r         (hold_read),
    .hold_r_address (hold_read_address),
    .hold_w         (hold_write),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_strobe   (write_strobe)
  );

  string   first_error = "";
  realtime first_error_time = 0.0;

  function automatic void fail(input string text);
    error_count++;
    if (first_error == "") begin
      first_error = text;
      first_error_time = $realtime;
    end
    if (error_count <= 20) begin
      $display("ERROR: bench at %0t: %s", $realtime, text);
    end
  endfunction

  function automatic string status_name(input int status);
    return status == OKAY ? "OKAY" : (status == ERROR ? "ERROR" : "cut by reset");
  endfunction

  function automatic int total_errors();
    return error_count + u_board.error_count + u_ahb.error_count + g_axi[0].u_slave.error_count
           + g_axi[1].u_slave.error_count + g_axi[2].u_slave.error_count + g_axi[3].u_slave.error_count;
  endfunction

  function automatic string earliest_error();
    string text;
    realtime time_seen;
    text = first_error;
    time_seen = first_error_time;
    if (u_board.first_error != "" && (text == "" || u_board.first_error_time < time_seen)) begin
      text = u_board.first_error;
      time_seen = u_board.first_error_time;
    end
    if (u_ahb.first_error != "" && (text == "" || u_ahb.first_error_time < time_seen)) begin
      text = u_ahb.first_error;
      time_seen = u_ahb.first_error_time;
    end
    if (g_axi[0].u_slave.first_error != "" && (text == "" || g_axi[0].u_slave.first_error_time < time_seen)) begin
      text = g_axi[0].u_slave.first_error;
      time_seen = g_axi[0].u_slave.first_error_time;
    end
    if (g_axi[1].u_slave.first_error != "" && (text == "" || g_axi[1].u_slave.first_error_time < time_seen)) begin
      text = g_axi[1].u_slave.first_error;
      time_seen = g_axi[1].u_slave.first_error_time;
    end
    if (g_axi[2].u_slave.first_error != "" && (text == "" || g_axi[2].u_slave.first_error_time < time_seen)) begin
      text = g_axi[2].u_slave.first_error;
      time_seen = g_axi[2].u_slave.first_error_time;
    end
    if (g_axi[3].u_slave.first_error != "" && (text == "" || g_axi[3].u_slave.first_error_time < time_seen)) begin
      text = g_axi[3].u_slave.first_error;
      time_seen = g_axi[3].u_slave.first_error_time;
    end
    return text;
  endfunction

  task automatic finish_run();
    int total;
    if (finished) begin
      return;
    end
    finished = 1;
    u_board.finish_checks();
    total = total_errors();
    $display("FIGURE cycles %0d", u_board.cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, the first: %s", total, earliest_error());
    end
    $finish;
  endtask

  // clocks at an odd phase to each other
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    // The sign-off appends +period_ns to every run, so a run at another core clock names it separately.
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = test_name;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("rgap=%d", gap_percent));
    void'($value$plusargs("rlat=%d", read_latency));
    void'($value$plusargs("blat=%d", write_latency));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    trace = $test$plusargs("trace");
    #0.2;
    rst_core_n = 0;
    rst_fab_n = 0;
    fork
      forever begin
        #(core_period_ns / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #3.17;
        forever begin
          #(fab_period_ns / 2.0);
          clk_fab = ~clk_fab;
        end
      end
    join_none
  end

  // rate-control output in reset
  // The first look comes before the first clock edge, because a flop that misses its reset is
  // only seen there: with no event pending it loads 0 on that edge.
  initial begin
    #1;
    if (rc_valid !== 1'b0) begin
      fail($sformatf("rc_valid is %b with the core in reset", rc_valid));
    end
  end

  always @(negedge clk_core) begin
    if (!rst_core_n && rc_valid !== 1'b0) begin
      fail($sformatf("rc_valid is %b with the core in reset", rc_valid));
    end
  end

  // HRDATA changes only on clk_fab
  // A change up to 1 ns after the rising edge is allowed for the cell delays of gate-level runs. The check
  // starts with the first fab reset, because nothing before it has a defined value.
  realtime fab_rise_time = -1.0;
  bit      fab_reset_seen = 0;

  always @(posedge clk_fab) begin
    fab_rise_time = $realtime;
  end

  always @(negedge rst_fab_n) begin
    fab_reset_seen = 1;
  end

  always @(ahb_hrdata) begin
    if (fab_reset_seen && rst_fab_n === 1'b1 && (fab_rise_time < 0.0 || $realtime - fab_rise_time > 1.0)) begin
      fail($sformatf("ahb_hrdata changed to %h %0.3f ns after the last rising edge of clk_fab", ahb_hrdata,
                     $realtime - fab_rise_time));
    end
  end

  // watchdogs
  longint last_progress = 0;
  int     records_seen = 0;

  initial begin
    #1;
    #(real'(timeout_us) * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, timeout_us));
    finish_run();
  end

  always @(posedge clk_core) begin
    bit moved;
    moved = u_board.records_checked != records_seen;
    for (int m = 0; m < 4; m++) begin
      moved |= (rvalid[m] && rready[m]) || (wvalid[m] && wready[m]) || (bvalid[m] && bready[m]);
    end
    records_seen = u_board.records_checked;
    if (moved) begin
      last_progress = u_board.cycle;
    end else if (u_board.cycle - last_progress > 60000 && !finished) begin
      fail("watchdog: 60000 core cycles without a transfer on any port");
      finish_run();
    end
  end

  // port trace
  always @(posedge clk_core) begin
    if (trace) begin
      for (int m = 0; m < 4; m++) begin
        if (arvalid[m] && arready[m]) begin
          $display("%0t AR%0d %h len %0d qos %h", $realtime, m, araddr[m], arlen[m], arqos[m]);
        end
        if (awvalid[m] && awready[m]) begin
          $display("%0t AW%0d %h len %0d qos %h", $realtime, m, awaddr[m], awlen[m], awqos[m]);
        end
        if (bvalid[m] && bready[m]) begin
          $display("%0t B%0d %0d", $realtime, m, bresp[m]);
        end
      end
    end
  end

  always @(posedge clk_fab) begin
    if (trace && ahb_htrans[1] && ahb_hreadyout) begin
      $display("%0t AHB %s %h", $realtime, ahb_hwrite ? "write" : "read", ahb_haddr);
    end
  end

  // interrupt checks
  int fab_reset_edges = 0;

  always @(posedge clk_fab) begin
    fab_cycle++;
    if (irq_settle > 0) begin
      irq_settle--;
    end
    if (!rst_fab_n) begin
      if (fab_reset_edges > 0 && irq) begin
        fail("irq high during fab reset");
      end
      fab_reset_edges++;
      irq_enabled = 0;
      irq_settle = 0;
    end else begin
      fab_reset_edges = 0;
      if (irq && !irq_enabled && irq_settle == 0) begin
        fail("irq high while irq_enable is 0");
      end
    end
  end

  always @(posedge irq) begin
    irq_rise_cycle = u_board.cycle;
    if (irq_enabled) begin
      u_board.interrupt_rose();
    end
  end

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge clk_fab);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic reg_write(input logic [11:0] offset, input logic [31:0] data);
    int status;
    u_ahb.write(BASE | 32'(offset), data, status);
    if (status != OKAY) begin
      fail($sformatf("write of %h to %h answered %s", data, offset, status_name(status)));
    end
  endtask

  task automatic reg_read(input logic [11:0] offset, output logic [31:0] data);
    int status;
    u_ahb.read(BASE | 32'(offset), data, status);
    if (status != OKAY) begin
      fail($sformatf("read of %h answered %s", offset, status_name(status)));
    end
  endtask

  task automatic set_irq_enable(input bit enable);
    reg_write(CTRL, 32'(enable));
    irq_enabled = enable;
    irq_settle = 3;
  endtask

  // Fewest wait states of a core-bound transfer, four clk_fab cycles of handshake plus the core side's
  // handling. That is 12 clk_core cycles and one for each bit of slice_index for a queued descriptor, 11 for a
  // refused one and 9 for a table word.
  function automatic int least_waits(input int handling_cycles);
    return int'($floor((4.0 * fab_period_ns + real'(handling_cycles) * core_period_ns) / fab_period_ns));
  endfunction

  function automatic int index_bits(input logic [7:0] index);
    int bits;
    bits = 0;
    for (int b = 0; b < 8; b++) begin
      if (index[b]) begin
        bits = b + 1;
      end
    end
    return bits;
  endfunction

  function automatic int push_handling(input int slot);
    return 12 + index_bits(u_board.slice_index(slot));
  endfunction

  // descriptor registers and PUSH, pipelined on the bus
  task automatic push(input int slot, input bit zero_words, output int status, output int job);
    int tickets [7];
    logic [31:0] data;
    int waits;
    int register_status;
    tickets[0] = u_ahb.post(1, BASE | 32'(SE_BASE), u_board.field(slot, 0));
    tickets[1] = u_ahb.post(1, BASE | 32'(SE_WORDS), zero_words ? 32'd0 : u_board.field(slot, 1));
    tickets[2] = u_ahb.post(1, BASE | 32'(SLICE_PARAMS), u_board.field(slot, 2));
    tickets[3] = u_ahb.post(1, BASE | 32'(PIC_PARAMS), u_board.field(slot, 3));
    tickets[4] = u_ahb.post(1, BASE | 32'(OUT_BASE), u_board.field(slot, 4));
    tickets[5] = u_ahb.post(1, BASE | 32'(SLICE_SIZE), u_board.field(slot, 5));
    job = u_board.push_started(slot);
    tickets[6] = u_ahb.post(1, BASE | 32'(PUSH), 32'h1);
    for (int i = 0; i < 6; i++) begin
      u_ahb.collect(tickets[i], data, register_status, waits);
      if (register_status == ERROR) begin
        fail($sformatf("descriptor register write %0d answered ERROR", i));
      end
    end
    u_ahb.collect(tickets[6], data, status, waits);
    last_push_waits = waits;
    u_board.push_finished(job, zero_words ? ERROR : status);
    if (zero_words && status != ERROR) begin
      fail($sformatf("PUSH with SE_WORDS 0 answered %s", status_name(status)));
    end
    if (!zero_words && status == OKAY && waits < least_waits(push_handling(slot))) begin
      fail($sformatf("PUSH of descriptor %0d answered OKAY after %0d wait states, fewer than the %0d of the handshake and the queue",
                     slot, waits, least_waits(push_handling(slot))));
    end
  endtask

  // descriptor registers as a slot left them
  task automatic check_descriptor_registers(input int slot);
    logic [31:0] data;
    logic [11:0] offsets [6] = '{SE_BASE, SE_WORDS, SLICE_PARAMS, PIC_PARAMS, OUT_BASE, SLICE_SIZE};
    logic [31:0] masks [6] = '{32'hFFFF_FFF8, 32'h000F_FFFF, 32'hFFFF_3FFF, 32'h0000_F7FF, 32'hFFFF_FFF8, 32'h00FF_FFF8};
    for (int r = 0; r < 6; r++) begin
      reg_read(offsets[r], data);
      if ((data & masks[r]) != (u_board.field(slot, r) & masks[r])) begin
        fail($sformatf("register %h reads %h after the refused PUSH of descriptor %0d, which wrote %h", offsets[r],
                       data, slot, u_board.field(slot, r)));
      end
    end
  endtask

  // PUSH alone, with the registers as the last PUSH left them, until the queue takes it
  task automatic push_again(input int slot, output int job);
    logic [31:0] data;
    int status;
    int waits;
    int tries;
    tries = 0;
    forever begin
      job = u_board.push_started(slot);
      u_ahb.collect(u_ahb.post(1, BASE | 32'(PUSH), 32'h1), data, status, waits);
      u_board.push_finished(job, status);
      if (status == OKAY) begin
        if (waits < least_waits(push_handling(slot))) begin
          fail($sformatf("PUSH of descriptor %0d again answered OKAY after %0d wait states", slot, waits));
        end
        break;
      end
      tries++;
      if (tries == 400) begin
        fail($sformatf("PUSH of descriptor %0d again was refused %0d times", slot, tries));
        break;
      end
      core_cycles(64);
    end
  endtask

  // pop every record that is there
  task automatic pop_records(output int count);
    logic [31:0] info;
    logic [31:0] bytes;
    logic [31:0] status_word;
    int tickets [3];
    int status;
    int waits;
    count = 0;
    forever begin
      tickets[0] = u_ahb.post(0, BASE | 32'(STATUS), 0);
      tickets[1] = u_ahb.post(0, BASE | 32'(COMP_INFO), 0);
      tickets[2] = u_ahb.post(0, BASE | 32'(COMP_BYTES), 0);
      u_ahb.collect(tickets[0], status_word, status, waits);
      u_ahb.collect(tickets[1], info, status, waits);
      u_ahb.collect(tickets[2], bytes, status, waits);
      if (status_word[1] && !info[0]) begin
        fail("STATUS shows a completion but COMP_INFO is not valid");
      end
      if (!info[0]) begin
        break;
      end
      reg_write(COMP_POP, 32'h1);
      u_board.record(info, bytes);
      count++;
    end
  endtask

  // the head record, if there is one
  task automatic pop_one(output int count);
    logic [31:0] info;
    logic [31:0] bytes;
    int tickets [2];
    int status;
    int waits;
    count = 0;
    tickets[0] = u_ahb.post(0, BASE | 32'(COMP_INFO), 0);
    tickets[1] = u_ahb.post(0, BASE | 32'(COMP_BYTES), 0);
    u_ahb.collect(tickets[0], info, status, waits);
    u_ahb.collect(tickets[1], bytes, status, waits);
    if (info[0]) begin
      reg_write(COMP_POP, 32'h1);
      u_board.record(info, bytes);
      count = 1;
    end
  endtask

  task automatic push_retry(input int slot, output int job);
    int status;
    int count;
    forever begin
      push(slot, 0, status, job);
      if (status != ERROR) begin
        break;
      end
      if (u_board.queued_at_most(job) < 4) begin
        fail($sformatf("PUSH of descriptor %0d refused with at most %0d descriptors queued", slot,
                       u_board.queued_at_most(job)));
        break;
      end
      pop_records(count);
      fab_cycles(4);
    end
  endtask

  task automatic drain();
    int count;
    while (u_board.records_owed() > 0 || u_board.slices_running() > 0) begin
      pop_records(count);
      if (count == 0) begin
        fab_cycles(8);
      end
    end
    fab_cycles(40);
    pop_records(count);
  endtask

  // wait until no slice runs and no record comes, then forget records that a reset may have lost
  task automatic settle();
    int count;
    while (u_board.slices_running() > 0) begin
      pop_records(count);
      fab_cycles(8);
    end
    fab_cycles(60);
    pop_records(count);
    u_board.retire_optional();
  endtask

  task automatic run_slots(input int first, input int last);
    int job;
    for (int slot = first; slot <= last; slot++) begin
      push_retry(slot, job);
    end
    drain();
  endtask

  // Words of (0, 0) pairs hold contexts that the profile never codes, so only the smoke run writes them.
  task automatic load_table(input bit every_word = 0);
    int tickets [512];
    logic [31:0] data;
    int status;
    int waits;
    for (int i = 0; i < 512; i++) begin
      tickets[i] = -1;
      if (every_word || u_board.mn_words[i] != 0) begin
        tickets[i] = u_ahb.post(1, BASE | 32'(MN_TABLE) | 32'(4 * i), u_board.mn_words[i]);
      end
    end
    for (int i = 0; i < 512; i++) begin
      if (tickets[i] >= 0) begin
        u_ahb.collect(tickets[i], data, status, waits);
        if (status != OKAY) begin
          fail($sformatf("MN_TABLE word %0d answered %s", i, status_name(status)));
        end else if (waits < least_waits(9)) begin
          fail($sformatf("MN_TABLE word %0d answered OKAY after %0d wait states, fewer than the %0d of the handshake and the write",
                         i, waits, least_waits(9)));
        end
      end
    end
  endtask

  task automatic wait_core_out_of_reset(input int limit);
    logic [31:0] data;
    int count;
    count = 0;
    do begin
      reg_read(STATUS, data);
      count++;
    end while (data[0] && count < limit);
    if (data[0]) begin
      fail("STATUS.core_in_reset still set");
    end
  endtask

  // both resets from power-up, rst_fab_n released on a clk_fab edge
  task automatic start_up();
    logic [31:0] data;
    slot_count = u_board.load(case_name);
    $display("%0d descriptors, clk_core %0.3f ns, clk_fab %0.2f ns", slot_count, core_period_ns, fab_period_ns);
    fab_cycles(6);
    rst_fab_n <= 1;
    master_reset_n <= 1;
    #(core_period_ns * 2.31);
    rst_core_n = 1;
    fab_cycles(2);
    wait_core_out_of_reset(8);
    reg_read(ID, data);
    if (data != ID_VALUE) begin
      fail($sformatf("ID reads %h", data));
    end
  endtask

  // register file as seen over AHB
  task automatic check_registers();
    logic [31:0] data;
    int status;
    logic [11:0] offsets [6] = '{OUT_BASE, SLICE_SIZE, PIC_PARAMS, SE_BASE, SE_WORDS, SLICE_PARAMS};
    logic [31:0] masks [6] = '{32'hFFFF_FFF8, 32'h00FF_FFF8, 32'h0000_F7FF, 32'hFFFF_FFF8, 32'h000F_FFFF, 32'hFFFF_3FFF};
    logic [11:0] unused [5] = '{12'h00C, 12'h01C, 12'h03C, 12'h100, 12'h7FC};
    logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'hA5C3_5A3C, 32'h0000_0000};

    u_ahb.read(32'hFFFF_F000, data, status);
    if (status != OKAY || data != ID_VALUE) begin
      fail($sformatf("ID at an alias of the slave reads %h (%s)", data, status_name(status)));
    end
    reg_read(STATUS, data);
    if (data[2:0] != 3'b000) begin
      fail($sformatf("STATUS after reset reads %h", data));
    end
    reg_write(CTRL, 32'h1);
    reg_read(CTRL, data);
    if (data[0] != 1) begin
      fail("CTRL.irq_enable does not read back 1");
    end
    reg_write(CTRL, 32'h0);
    reg_read(CTRL, data);
    if (data[0] != 0) begin
      fail("CTRL.irq_enable does not read back 0");
    end
    for (int r = 0; r < 6; r++) begin
      for (int p = 0; p < 3; p++) begin
        reg_write(offsets[r], patterns[p]);
        reg_read(offsets[r], data);
        if ((data & masks[r]) != (patterns[p] & masks[r])) begin
          fail($sformatf("register %h: wrote %h, read %h", offsets[r], patterns[p], data));
        end
        if ((r == 0 || r == 1 || r == 3) && data[2:0] != 0) begin
          fail($sformatf("register %h bits [2:0] read %b", offsets[r], data[2:0]));
        end
      end
    end
    reg_read(PUSH, data);
    if (data != 0) begin
      fail($sformatf("PUSH reads %h", data));
    end
    reg_read(MN_TABLE, data);
    if (data != 0) begin
      fail($sformatf("MN_TABLE reads %h", data));
    end
    reg_read(12'hFFC, data);
    if (data != 0) begin
      fail($sformatf("MN_TABLE word 511 reads %h", data));
    end
    for (int u = 0; u < 5; u++) begin
      reg_write(unused[u], 32'hFFFF_FFFF);
      reg_read(unused[u], data);
      if (data != 0) begin
        fail($sformatf("unused offset %h reads %h", unused[u], data));
      end
    end
    reg_read(COMP_INFO, data);
    if (data[0] != 0) begin
      fail("COMP_INFO valid with nothing done");
    end
    reg_write(COMP_POP, 32'h1);
    reg_read(COMP_INFO, data);
    if (data[0] != 0) begin
      fail("COMP_POP on an empty queue made a record");
    end
  endtask

  task automatic end_checks();
    logic [31:0] data;
    int count;
    pop_records(count);
    reg_read(STATUS, data);
    if (data[1] != 0) begin
      fail("STATUS.completion_available set at the end");
    end
    fab_cycles(3);
    if (irq) begin
      fail("irq high with no record left");
    end
    if (u_board.slices_running() != 0) begin
      fail($sformatf("%0d slices still running at the end", u_board.slices_running()));
    end
  endtask

  // smoke: registers, interrupt, four engines asking for initialization, table writes during it
  task automatic test_smoke();
    logic [31:0] data;
    int count;
    int job;
    check_registers();
    load_table(1);
    set_irq_enable(1);
    fab_cycles(4);
    if (irq) begin
      fail("irq high before any slice");
    end
    for (int i = 0; i < 4; i++) begin
      push_retry(i % slot_count, job);
    end

    // the same table values again while the engines initialize
    for (int i = 0; i < 128; i++) begin
      reg_write(MN_TABLE | 12'(4 * (i * 4 % 512)), u_board.mn_words[i * 4 % 512]);
    end

    while (u_board.records_owed() > 0) begin
      count = 0;
      while (!irq && count < 4000) begin
        fab_cycles(1);
        count++;
      end
      if (!irq) begin
        fail("no interrupt while records are owed");
        break;
      end
      pop_records(count);
      if (count == 0) begin
        fail("irq high but no record to pop");
        break;
      end
      fab_cycles(3);
    end
    fab_cycles(3);
    if (irq) begin
      fail("irq still high after the last record was popped");
    end

    // with the interrupt disabled a record is only seen in STATUS
    set_irq_enable(0);
    push_retry(0, job);
    count = 0;
    do begin
      fab_cycles(16);
      reg_read(STATUS, data);
      count++;
    end while (!data[1] && count < 2000);
    if (!data[1]) begin
      fail("STATUS.completion_available never set");
    end
    if (irq) begin
      fail("irq high with irq_enable 0");
    end
    set_irq_enable(1);
    fab_cycles(4);
    if (!irq) begin
      fail("irq low with a record waiting and irq_enable 1");
    end
    pop_records(count);
    for (int slot = 1; slot < slot_count; slot++) begin
      push_retry(slot, job);
    end
    drain();
    held_reads();
  endtask

  // Held reads. One slice runs twice, with its R held at the beat of a given word until the engine has long
  // coded all it can. One word comes right after a coded_block_flag of the block grid, which needs no word,
  // so the engine codes that flag while it waits. The other comes right after a bin that uses the word
  // before. From the held beat to the last coded byte the engine then takes one cycle a symbol plus a fixed
  // latency, so the two spans differ by the difference of the symbols left, which the model gives.
  task automatic held_reads();
    int slot;
    int jobs [2];
    int words [2];
    longint spans [2];
    slot = -1;
    for (int candidate = 0; candidate < slot_count; candidate++) begin
      if (slot < 0 && u_board.flag_word(candidate) != 0) begin
        slot = candidate;
      end
    end
    if (slot < 0) begin
      fail("held reads: no descriptor of the case names a word to hold");
      return;
    end
    words[0] = u_board.flag_word(slot);
    words[1] = u_board.plain_word(slot);
    for (int k = 0; k < 2; k++) begin
      u_board.hold_r_slot = slot;
      u_board.hold_r_word = words[k];
      u_board.hold_r_cycles = 3000;
      push_retry(slot, jobs[k]);
      drain();
      u_board.hold_r_slot = -1;
      if (u_board.job_held_beat_cycle(jobs[k]) < u_board.job_first_read_cycle(jobs[k]) + 3000) begin
        fail($sformatf("held reads: the beat of word %0d came at cycle %0d, before the hold ended", words[k],
                       u_board.job_held_beat_cycle(jobs[k])));
        return;
      end
      spans[k] = u_board.job_data_end_cycle(jobs[k]) - u_board.job_held_beat_cycle(jobs[k]);
    end
    $display("held reads: %0d cycles from word %0d to the last coded byte, %0d from word %0d, %0d symbols between",
             spans[0], words[0], spans[1], words[1], u_board.symbols_between(slot));
    if (spans[0] - spans[1] != longint'(u_board.symbols_between(slot))) begin
      fail($sformatf("held reads: %0d cycles from word %0d and %0d from word %0d differ by %0d, not by the %0d symbols between",
                     spans[0], words[0], spans[1], words[1], spans[0] - spans[1], u_board.symbols_between(slot)));
    end
  endtask

  // sustained four-engine run, after an empty slice that measures the latency
  task automatic test_workload();
    int empty_slot;
    int job;
    int first_job;
    longint latency;
    load_table();
    empty_slot = u_board.add_empty_slot(0);
    push_retry(empty_slot, job);
    drain();
    latency = u_board.job_data_end_cycle(job) - u_board.job_first_read_cycle(job) - 512 - 1;
    $display("latency of initialization pipeline, flush and drain: %0d cycles", latency);

    // The empty slice's bytes are in the first beat of a four-beat burst, which leaves 27 to 29 cycles after
    // the last bin, and the least that any slice's last beat can take is 21. Less 8, the latency is therefore
    // never longer than a slice's own, so no span comes out short and the figure never overstates.
    latency -= 8;
    if (u_board.job_data_end_cycle(job) < 0 || latency < 0 || latency > 200) begin
      fail($sformatf("the empty slice gave a latency of %0d cycles", latency));
      latency = 0;
    end
    first_job = u_board.job_count;
    run_slots(0, slot_count - 1);
    u_board.throughput(core_period_ns, first_job, latency);
  endtask

  // error slices first, then good slices on every engine
  task automatic test_errors();
    int status;
    int job;
    int good_jobs [$];
    bit engines [4];
    load_table();
    push(0, 1, status, job);
    if (last_push_waits > 2) begin
      fail($sformatf("zero-length PUSH held %0d wait states before its ERROR", last_push_waits));
    end
    for (int slot = 0; slot < slot_count; slot++) begin
      if (u_board.expected_flags(slot) != 0) begin
        push_retry(slot, job);
      end
    end
    drain();
    push(0, 1, status, job);
    for (int slot = 0; slot < slot_count; slot++) begin
      if (u_board.expected_flags(slot) == 0) begin
        push_retry(slot, job);
        good_jobs.push_back(job);
      end
    end
    drain();
    engines = '{0, 0, 0, 0};
    foreach (good_jobs[i]) begin
      if (u_board.job_engine(good_jobs[i]) >= 0) begin
        engines[u_board.job_engine(good_jobs[i])] = 1;
      end
    end
    if (!(engines[0] && engines[1] && engines[2] && engines[3])) begin
      fail($sformatf("good slices after the errors did not reach every engine: %b%b%b%b", engines[3], engines[2],
                     engines[1], engines[0]));
    end
  endtask

  // two slices on one engine, the second right after the first
  task automatic test_contexts();
    int first_job;
    int last_job;
    load_table();
    first_job = u_board.job_count;
    run_slots(0, slot_count - 1);
    last_job = u_board.job_count - 1;
    if (u_board.job_engine(first_job) != u_board.job_engine(last_job)) begin
      fail($sformatf("first and last slices ran on engines %0d and %0d, not on one engine",
                     u_board.job_engine(first_job), u_board.job_engine(last_job)));
    end
  endtask

  // a slice of the next picture opens while one of the previous picture is still open
  task automatic test_pictures();
    bit overlap;
    load_table();
    run_slots(0, slot_count - 1);
    overlap = 0;
    for (int a = 0; a < u_board.job_count; a++) begin
      for (int b = a + 1; b < u_board.job_count; b++) begin
        if (u_board.picture(u_board.jobs[b].slot) > u_board.picture(u_board.jobs[a].slot)
            && u_board.jobs[b].first_ar_cycle >= 0 && u_board.jobs[a].close_cycle > u_board.jobs[b].first_ar_cycle) begin
          overlap = 1;
        end
      end
    end
    if (!overlap) begin
      fail("no slice of a later picture was open together with one of an earlier picture");
    end
  endtask

  // queue full, then younger slices finishing first until the completion window closes, then a second pass
  task automatic test_queue();
    int status;
    int count;
    int first_job;
    int job;
    longint wait_start;
    load_table();
    first_job = u_board.job_count;
    for (int slot = 0; slot < 4; slot++) begin
      push(slot, 0, status, job);
      if (status != OKAY) begin
        fail($sformatf("PUSH %0d to an empty queue answered %s", slot, status_name(status)));
      end
    end
    wait_start = u_board.cycle;
    while (!(u_board.job_dispatched(first_job) && u_board.job_dispatched(first_job + 1)
             && u_board.job_dispatched(first_job + 2) && u_board.job_dispatched(first_job + 3))
           && u_board.cycle - wait_start < 400) begin
      core_cycles(1);
    end
    for (int slot = 4; slot < 8; slot++) begin
      push(slot, 0, status, job);
      if (status != OKAY) begin
        fail($sformatf("PUSH %0d with four engines busy answered %s", slot, status_name(status)));
      end
    end
    push(8, 0, status, job);
    for (int j = first_job; j < u_board.job_count; j++) begin
      if (u_board.job_closed(j)) begin
        fail("a slice completed before the queue was full, so the case cannot show a full queue");
      end
    end
    if (status != ERROR) begin
      fail($sformatf("PUSH into a full queue answered %s", status_name(status)));
    end else if (last_push_waits < least_waits(11)) begin
      fail($sformatf("PUSH into a full queue answered ERROR after %0d wait states, before the core side could refuse it (%0d)",
                     last_push_waits, least_waits(11)));
    end
    check_descriptor_registers(8);
    push_again(8, job);
    for (int slot = 9; slot < slot_count; slot++) begin
      push_retry(slot, job);
    end
    for (int slot = 1; slot < slot_count; slot++) begin
      push_retry(slot, job);
    end
    drain();

    // the ninth dispatched slice waited for the first one
    begin
      int accepted [$];
      for (int j = first_job; j < u_board.job_count; j++) begin
        if (u_board.jobs[j].state == 1) begin
          accepted.push_back(j);
        end
      end
      if (accepted.size() < 17) begin
        fail($sformatf("only %0d slices, so the sequence number did not wrap", accepted.size()));
      end else if (!(u_board.jobs[accepted[8]].first_ar_cycle > u_board.jobs[accepted[0]].close_cycle
                     && u_board.jobs[accepted[7]].close_cycle < u_board.jobs[accepted[0]].close_cycle)) begin
        fail("the completion window was not reached: the ninth slice did not wait for the first");
      end
    end

    init_round_robin();
  endtask

  // Round-robin of the initializer among equal requests. Engine 1 codes the long slice, which is the
  // oldest, while engine 0 is initialized for a new one. Engines 2 and 3 ask during that initialization,
  // so engine 2, the next after engine 0 in turn, must be served first and finish 512 cycles ahead.
  task automatic init_round_robin();
    int status;
    int short_job;
    int long_job;
    int first_job;
    int second_job;
    int third_job;
    longint wait_start;

    push(1, 0, status, short_job);
    push(0, 0, status, long_job);
    wait_start = u_board.cycle;
    while (!u_board.job_closed(short_job) && u_board.cycle - wait_start < 20000) begin
      core_cycles(16);
    end
    core_cycles(16);
    push(2, 0, status, first_job);
    push(3, 0, status, second_job);
    push(5, 0, status, third_job);
    drain();

    if (u_board.job_engine(short_job) != 0 || u_board.job_engine(long_job) != 1
        || u_board.job_engine(first_job) != 0 || u_board.job_engine(second_job) != 2
        || u_board.job_engine(third_job) != 3) begin
      fail($sformatf("round-robin case: slices went to engines %0d %0d %0d %0d %0d, not 0 1 0 2 3",
                     u_board.job_engine(short_job), u_board.job_engine(long_job), u_board.job_engine(first_job),
                     u_board.job_engine(second_job), u_board.job_engine(third_job)));
    end else if (!(u_board.job_close_cycle(short_job) < u_board.job_first_read_cycle(first_job)
                   && u_board.job_first_read_cycle(third_job) < u_board.job_first_read_cycle(first_job) + 400
                   && u_board.job_close_cycle(third_job) < u_board.job_close_cycle(long_job))) begin
      fail("round-robin case: engines 2 and 3 did not both wait behind engine 0 with the long slice open");
    end else if (u_board.job_close_cycle(second_job) >= u_board.job_close_cycle(third_job)) begin
      fail($sformatf("initializer order: engine 2 finished at cycle %0d, engine 3 at %0d, so engine 3 went first",
                     u_board.job_close_cycle(second_job), u_board.job_close_cycle(third_job)));
    end
  endtask

  task automatic test_plain();
    load_table();
    run_slots(0, slot_count - 1);
  endtask

  // W of every engine held while it codes the slice with the most output, so that each bit buffer fills and
  // its engine stops. Every engine gets a copy, because a fault in one engine's buffer shows only when that
  // buffer is full. The held W must stop the reads of each copy too, or its buffer never filled.
  task automatic test_backpressure();
    int slot;
    int held [4];
    longint wait_start;
    bit stopped [4];
    test_plain();
    slot = 0;
    for (int candidate = 1; candidate < slot_count; candidate++) begin
      if (u_board.expected_bytes(candidate) > u_board.expected_bytes(slot)) begin
        slot = candidate;
      end
    end
    u_board.hold_w_slot = slot;
    u_board.hold_w_cycles = 12000;
    for (int k = 0; k < 4; k++) begin
      push_retry(slot, held[k]);
    end
    wait_start = u_board.cycle;
    while (!u_board.job_dispatched(held[0]) && u_board.cycle - wait_start < 2000) begin
      core_cycles(1);
    end

    core_cycles(11900);
    for (int k = 0; k < 4; k++) begin
      stopped[k] = !u_board.job_read_all(held[k]);
    end
    drain();
    u_board.hold_w_slot = -1;

    for (int k = 0; k < 4; k++) begin
      if (u_board.job_engine(held[k]) != k) begin
        fail($sformatf("held writes: copy %0d of the slice ran on engine %0d, not on engine %0d", k,
                       u_board.job_engine(held[k]), k));
      end
      if (!stopped[k]) begin
        fail($sformatf("held writes: every SE word of copy %0d of descriptor %0d was read while W was held, so the bit buffer of engine %0d never filled",
                       k, slot, k));
      end
    end
  endtask

  task automatic test_padding();
    test_plain();
    overflow_backlog();
  endtask

  // Overflowing slices on every engine while software pops slowly. Their records fill the completion FIFO,
  // the record mailbox and the 8 entries of the completion queue, so 13 slices complete and dispatch stops.
  // Rate-control events and the answers to PUSH must not wait for those records, and pops at every offset
  // to the arrival of the next record must lose and repeat none. The slot is the one that overflows least,
  // because a slice far past its region goes on coding after its last write, where the ports can't see it end.
  task automatic overflow_backlog();
    int slot;
    int copies [$];
    int job;
    int status;
    int tries;
    int reference_waits;
    int offset;
    int count;
    bit engines [4];
    longint wait_start;
    longint least;
    longint most;
    logic [31:0] data;

    slot = -1;
    for (int candidate = 0; candidate < slot_count; candidate++) begin
      if (u_board.expected_flags(candidate) == 1
          && (slot < 0 || u_board.expected_bytes(candidate) - u_board.slice_size(candidate)
                          < u_board.expected_bytes(slot) - u_board.slice_size(slot))) begin
        slot = candidate;
      end
    end
    if (slot < 0) begin
      fail("overflow backlog: the case has no overflowing descriptor");
      return;
    end

    // one copy with an empty record path
    push(slot, 0, status, job);
    reference_waits = last_push_waits;
    copies.push_back(job);
    drain();

    // sixteen more, with no pop
    for (int n = 0; n < 16; n++) begin
      tries = 0;
      do begin
        push(slot, 0, status, job);
        if (status != OKAY) begin
          core_cycles(256);
        end
        tries++;
      end while (status != OKAY && tries < 100);
      copies.push_back(job);
    end
    wait_start = u_board.cycle;
    while (u_board.records_waiting() < 13 && u_board.cycle - wait_start < 40000) begin
      core_cycles(64);
    end
    core_cycles(1000);
    count = 0;
    foreach (copies[i]) begin
      count += u_board.job_dispatched(copies[i]);
    end
    if (u_board.records_waiting() != 13 || count != 14) begin
      fail($sformatf("overflow backlog: %0d slices dispatched and %0d complete with no pop, not the 13 that the FIFO, the mailbox and the window hold",
                     count - 1, u_board.records_waiting()));
    end

    // PUSH answered while records wait, one queued and one refused
    reg_read(STATUS, data);
    if (!data[1]) begin
      fail("overflow backlog: STATUS shows no completion with 13 records waiting");
    end
    push(slot, 0, status, job);
    copies.push_back(job);
    if (status != OKAY || last_push_waits > reference_waits + 3) begin
      fail($sformatf("overflow backlog: PUSH with three descriptors queued answered %s after %0d wait states, %0d with no record waiting",
                     status_name(status), last_push_waits, reference_waits));
    end
    push(slot, 0, status, job);
    if (status != ERROR || last_push_waits > reference_waits + 3 || last_push_waits < least_waits(11)) begin
      fail($sformatf("overflow backlog: PUSH into the full queue answered %s after %0d wait states, %0d with no record waiting",
                     status_name(status), last_push_waits, reference_waits));
    end

    // slow pops, one more clk_fab cycle apart each time
    offset = 0;
    wait_start = u_board.cycle;
    while (u_board.records_owed() > 0 && u_board.cycle - wait_start < 60000) begin
      pop_one(count);
      if (count != 0) begin
        fab_cycles(offset % 20);
        offset++;
      end else begin
        fab_cycles(8);
      end
    end
    drain();

    // one event for each copy, as long after its last region beat as every other copy's
    engines = '{0, 0, 0, 0};
    least = 64'h7FFF_FFFF;
    most = -64'h7FFF_FFFF;
    foreach (copies[i]) begin
      int j;
      longint delay;
      j = copies[i];
      if (u_board.job_engine(j) >= 0) begin
        engines[u_board.job_engine(j)] = 1;
      end
      if (u_board.jobs[j].rc_count != 1 || u_board.jobs[j].region_end_cycle < 0) begin
        fail($sformatf("overflow backlog: %s had %0d rate-control events", u_board.name(j), u_board.jobs[j].rc_count));
        continue;
      end
      delay = u_board.jobs[j].rc_cycle - u_board.jobs[j].region_end_cycle;
      least = delay < least ? delay : least;
      most = delay > most ? delay : most;
    end
    $display("overflow backlog: rc_valid %0d to %0d cycles after the last region beat of each of %0d slices", least,
             most, copies.size());
    if (most - least > 3) begin
      fail($sformatf("overflow backlog: rate-control events spread over %0d cycles from the last region beat, wider than the window of two to five",
                     most - least));
    end
    if (!(engines[0] && engines[1] && engines[2] && engines[3])) begin
      fail($sformatf("overflow backlog: overflowing slices ran on engines %b%b%b%b, not on all four", engines[3],
                     engines[2], engines[1], engines[0]));
    end
  endtask

  // slot with the fewest bins and no error, for the reset sweeps
  function automatic int shortest_slot();
    int best;
    best = -1;
    for (int slot = 0; slot < slot_count; slot++) begin
      if (u_board.expected_flags(slot) == 0
          && (best < 0 || u_board.slice_bins(slot) < u_board.slice_bins(best))) begin
        best = slot;
      end
    end
    return best;
  endfunction

  // a slot's registers without the PUSH
  task automatic program_slot(input int slot);
    reg_write(SE_BASE, u_board.field(slot, 0));
    reg_write(SE_WORDS, u_board.field(slot, 1));
    reg_write(SLICE_PARAMS, u_board.field(slot, 2));
    reg_write(PIC_PARAMS, u_board.field(slot, 3));
    reg_write(OUT_BASE, u_board.field(slot, 4));
    reg_write(SLICE_SIZE, u_board.field(slot, 5));
  endtask

  // PUSH whose address phase the slave samples on the second clk_fab edge from now
  task automatic post_push_next_edge(input int slot, output int job, output int ticket);
    @(posedge clk_fab);
    #1;
    job = u_board.push_started(slot);
    ticket = u_ahb.post(1, BASE | 32'(PUSH), 32'h1);
  endtask

  // a sweep must see both outcomes, or it did not cross the transfer
  task automatic report_sweep(input string what, input string first, input int first_count, input string second,
                              input int second_count);
    $display("%s: %0d %s, %0d %s", what, first_count, first, second_count, second);
    if (first_count == 0 || second_count == 0) begin
      fail($sformatf("%s did not cross the transfer", what));
    end
  endtask

  // The fab side ends a waiting transfer OKAY only on an acknowledge seen before the core reset, and both pass
  // two-flop synchronizers, so an OKAY more than five clk_fab cycles after the reset came from a later one.
  task automatic check_reset_answer(input string what, input int offset, input int ticket, input int status,
                                    input realtime reset_time);
    realtime late;
    late = u_ahb.end_time(ticket) - reset_time;
    if (status == OKAY && late > 5.0 * fab_period_ns) begin
      fail($sformatf("%s with rst_core_n at offset %0d ended OKAY %0.1f ns after the reset asserted", what, offset,
                     late));
    end
  endtask

  // (m,n) pairs that give both contexts of a table word the opposite MPS at the most probable state
  function automatic logic [31:0] opposite_states(input logic [31:0] word, input int qp);
    logic [31:0] result;
    result = 0;
    for (int half = 0; half < 2; half++) begin
      int m;
      int n;
      int state;
      m = int'($signed(word[16 * half +: 8]));
      n = int'($signed(word[16 * half + 8 +: 8]));
      state = ((m * qp) >>> 4) + n;
      result[16 * half + 8 +: 8] = state >= 64 ? 8'd1 : 8'd126;
    end
    return result;
  endfunction

  // table write whose address phase the slave samples on the second clk_fab edge from now
  task automatic post_table_next_edge(input int word, input logic [31:0] data, output int ticket);
    @(posedge clk_fab);
    #1;
    ticket = u_ahb.post(1, BASE | 32'(MN_TABLE) | 32'(4 * word), data);
  endtask

  task automatic pulse_core_reset(input int cycles);
    rst_core_n = 0;
    #(core_period_ns * real'(cycles) + 1.9);
    rst_core_n = 1;
  endtask

  // wait for a slice to write all of its bytes while B is held
  task automatic wait_written(input int job);
    longint start;
    start = u_board.cycle;
    while (!u_board.job_written(job) && u_board.cycle - start < 50000) begin
      core_cycles(1);
    end
    if (!u_board.job_written(job)) begin
      fail($sformatf("slice %0d did not write its bytes", job));
    end
  endtask

  task automatic test_core_reset();
    int status;
    int job;
    int ticket;
    int count;
    int sweep_slot;
    int push_span;
    int record_span;
    logic [31:0] data;
    int waits;
    int outcomes [3];
    int delivered;
    realtime reset_time;
    int table_word;
    int table_span;
    logic [31:0] good_word;
    logic [31:0] bad_word;
    int status_tickets [3];
    outcomes = '{0, 0, 0};
    delivered = 0;
    load_table();
    set_irq_enable(1);
    sweep_slot = shortest_slot();

    // mid-traffic
    for (int slot = 0; slot < 4 && slot < slot_count; slot++) begin
      push_retry(slot, job);
    end
    push_span = last_push_waits;
    while (!u_board.any_write_seen()) begin
      core_cycles(1);
    end
    core_cycles(37);
    #2.3;
    rst_core_n = 0;
    // This read ends on the third clk_fab edge after the assertion, so the synchronized copy shows the reset.
    reg_read(STATUS, data);
    if (!data[0]) begin
      fail("STATUS.core_in_reset clear during core reset");
    end
    reg_read(ID, data);
    u_ahb.write(BASE | 32'(MN_TABLE), u_board.mn_words[0], status);
    if (status != ERROR) begin
      fail($sformatf("MN_TABLE write during core reset answered %s", status_name(status)));
    end
    program_slot(sweep_slot);
    job = u_board.push_started(sweep_slot);
    u_ahb.write(BASE | 32'(PUSH), 32'h1, status);
    u_board.push_finished(job, status);
    if (status != ERROR) begin
      fail($sformatf("PUSH during core reset answered %s", status_name(status)));
    end

    // a PUSH in the first clk_fab cycle after the reset ends
    post_push_next_edge(sweep_slot, job, ticket);
    @(posedge clk_fab);
    #3.1;
    rst_core_n = 1;
    u_ahb.collect(ticket, data, status, waits);
    u_board.push_finished(job, status);
    if (status != ERROR) begin
      fail($sformatf("PUSH in the first cycle after core reset answered %s", status_name(status)));
    end
    wait_core_out_of_reset(4);
    settle();
    run_slots(0, slot_count - 1);

    // STATUS reads across the assertion of rst_core_n
    // The first read's data phase ends 0.2 ns after the assertion and the next two end on the second and third
    // clk_fab edges after it. The fab side sees the reset only through its two-flop copy, so only the third
    // read shows core_in_reset, and HRDATA must not change at the assertion.
    fab_cycles(1);
    #1;
    for (int k = 0; k < 3; k++) begin
      status_tickets[k] = u_ahb.post(0, BASE | 32'(STATUS), 0);
    end
    fab_cycles(2);
    #(fab_period_ns - 0.2);
    rst_core_n = 0;
    for (int k = 0; k < 3; k++) begin
      u_ahb.collect(status_tickets[k], data, status, waits);
      if (status != OKAY || data[0] != (k == 2)) begin
        fail($sformatf("STATUS read ending on clk_fab edge %0d after rst_core_n asserted answered %s with core_in_reset %b",
                       k + 1, status_name(status), data[0]));
      end
    end
    rst_core_n = 1;
    wait_core_out_of_reset(6);
    settle();

    // core reset at every core cycle of a PUSH transfer
    push_span = (2 * (push_span + 3) * 1333) / 847 + 4;
    $display("core reset across a PUSH: offsets 0 to %0d core cycles", push_span);
    for (int offset = 0; offset <= push_span; offset++) begin
      program_slot(sweep_slot);
      post_push_next_edge(sweep_slot, job, ticket);
      @(posedge clk_fab);
      @(posedge clk_fab);
      #0.7;
      #(core_period_ns * real'(offset));
      reset_time = $realtime;
      pulse_core_reset(3);
      u_ahb.collect(ticket, data, status, waits);
      u_board.push_finished(job, status);
      check_reset_answer("PUSH", offset, ticket, status, reset_time);
      outcomes[status]++;
      wait_core_out_of_reset(6);
      settle();
    end
    report_sweep("core reset across a PUSH", "answered OKAY", outcomes[OKAY], "answered ERROR", outcomes[ERROR]);
    run_slots(sweep_slot, sweep_slot);

    // core reset at every core cycle of a table write
    // Word 1 holds context 3, the first bin of every I slice. It is loaded with the opposite states before each
    // write, so a write that ended OKAY but never reached the table, or one that got ERROR and was not written
    // again, shows in the bytes of the slice that follows.
    table_word = 1;
    good_word = u_board.mn_words[table_word];
    bad_word = opposite_states(good_word, int'(u_board.field(sweep_slot, 2) >> 8) & 63);
    post_table_next_edge(table_word, good_word, ticket);
    u_ahb.collect(ticket, data, status, waits);
    table_span = int'(2.0 * real'(waits + 3) * fab_period_ns / core_period_ns) + 4;
    outcomes = '{0, 0, 0};
    $display("core reset across a table write: offsets 0 to %0d core cycles", table_span);
    for (int offset = 0; offset <= table_span; offset++) begin
      reg_write(MN_TABLE | 12'(4 * table_word), bad_word);
      post_table_next_edge(table_word, good_word, ticket);
      @(posedge clk_fab);
      @(posedge clk_fab);
      #0.7;
      #(core_period_ns * real'(offset));
      reset_time = $realtime;
      pulse_core_reset(3);
      u_ahb.collect(ticket, data, status, waits);
      check_reset_answer("table write", offset, ticket, status, reset_time);
      outcomes[status]++;
      wait_core_out_of_reset(6);
      if (status != OKAY) begin
        reg_write(MN_TABLE | 12'(4 * table_word), good_word);
      end
      run_slots(sweep_slot, sweep_slot);
    end
    report_sweep("core reset across a table write", "answered OKAY", outcomes[OKAY], "answered ERROR",
                 outcomes[ERROR]);

    // core reset at every core cycle of a completion record's transfer
    hold_b = 1;
    push_retry(sweep_slot, job);
    wait_written(job);
    core_cycles(20);
    hold_b = 0;
    record_span = 0;
    while (!irq && record_span < 400) begin
      core_cycles(1);
      record_span++;
    end
    pop_records(count);
    record_span = 2 * record_span + 8;
    $display("core reset across a completion record: offsets 0 to %0d core cycles", record_span);
    for (int offset = 0; offset <= record_span; offset++) begin
      hold_b = 1;
      push_retry(sweep_slot, job);
      wait_written(job);
      core_cycles(20);
      @(posedge clk_core);
      #1.1;
      hold_b = 0;
      #(core_period_ns * real'(offset));
      pulse_core_reset(3);
      wait_core_out_of_reset(6);
      settle();
      delivered += u_board.jobs[job].popped;
    end
    report_sweep("core reset across a completion record", "delivered", delivered, "lost",
                 record_span + 1 - delivered);

    // everything again
    run_slots(0, slot_count - 1);
  endtask

  task automatic pulse_fab_reset(input int cycles);
    @(posedge clk_fab);
    rst_fab_n <= 0;
    master_reset_n <= 0;
    repeat (cycles) @(posedge clk_fab);
    rst_fab_n <= 1;
    master_reset_n <= 1;
  endtask

  // Fab reset asserted now and released on the fourth clk_fab edge, so that it lasts at least three cycles, with
  // a write in the first cycle after. A PUSH there finds the registers back at 0, so its SE_WORDS is 0.
  task automatic pulse_fab_reset_access(input logic [11:0] offset, input logic [31:0] data, output int ticket);
    rst_fab_n = 0;
    master_reset_n = 0;
    repeat (3) @(posedge clk_fab);
    master_reset_n <= 1;
    ticket = u_ahb.post(1, BASE | 32'(offset), data);
    @(posedge clk_fab);
    rst_fab_n <= 1;
  endtask

  task automatic test_fab_reset();
    int status;
    int job;
    int ticket;
    int count;
    int sweep_slot;
    int push_span;
    int record_span;
    logic [31:0] data;
    int waits;
    int delivered;
    int refused_ticket;
    int table_ticket;
    int empty_slot;
    int next_job;
    int table_word;
    logic [31:0] good_word;
    logic [31:0] bad_word;
    delivered = 0;
    load_table();
    set_irq_enable(1);
    sweep_slot = shortest_slot();
    empty_slot = u_board.add_empty_slot(sweep_slot);

    // mid-traffic, then a write in the first cycle after the reset
    for (int slot = 0; slot < 4 && slot < slot_count; slot++) begin
      push_retry(slot, job);
    end
    push_span = last_push_waits;
    while (!u_board.any_write_seen()) begin
      core_cycles(1);
    end
    core_cycles(23);
    @(posedge clk_fab);
    rst_fab_n <= 0;
    master_reset_n <= 0;
    fab_cycles(3);
    master_reset_n <= 1;
    ticket = u_ahb.post(1, BASE | 32'(CTRL), 32'h1);
    @(posedge clk_fab);
    rst_fab_n <= 1;
    u_ahb.collect(ticket, data, status, waits);
    if (status != OKAY) begin
      fail($sformatf("CTRL write in the first cycle after fab reset answered %s", status_name(status)));
    end
    irq_enabled = 1;
    irq_settle = 3;
    reg_read(CTRL, data);
    if (data[0] != 1) begin
      fail("CTRL write in the first cycle after fab reset was lost");
    end
    reg_read(ID, data);
    if (data != ID_VALUE) begin
      fail($sformatf("ID reads %h after fab reset", data));
    end
    reg_read(STATUS, data);
    if (data[0]) begin
      fail("STATUS.core_in_reset set after a fab reset alone");
    end
    settle();
    run_slots(0, slot_count - 1);

    // fab reset at every core cycle of a PUSH, held and on the link
    // The descriptor's own slice codes no context. The write in the first cycle after the reset puts back the
    // table word that the next PUSH's slice opens on, which held the opposite states until then, so a mix of
    // two messages, or a write answered but not made, shows in that slice's addresses or bytes.
    table_word = 1;
    good_word = u_board.mn_words[table_word];
    bad_word = opposite_states(good_word, int'(u_board.field(sweep_slot, 2) >> 8) & 63);
    push_span = int'(2.0 * real'(push_span + 3) * fab_period_ns / core_period_ns) + 4;
    $display("fab reset across a PUSH: offsets 0 to %0d core cycles", push_span);
    for (int offset = 0; offset <= push_span; offset++) begin
      reg_write(MN_TABLE | 12'(4 * table_word), bad_word);
      program_slot(empty_slot);
      post_push_next_edge(empty_slot, job, ticket);
      @(posedge clk_fab);
      #0.7;
      #(core_period_ns * real'(offset));
      pulse_fab_reset_access(MN_TABLE | 12'(4 * table_word), good_word, table_ticket);
      u_ahb.collect(ticket, data, status, waits);
      u_board.push_finished(job, status);
      push(sweep_slot, 0, status, next_job);
      if (status != OKAY) begin
        fail($sformatf("PUSH after the fab reset at offset %0d answered %s", offset, status_name(status)));
      end
      u_ahb.collect(table_ticket, data, status, waits);
      if (status != OKAY) begin
        fail($sformatf("table write in the first cycle after the fab reset at offset %0d answered %s", offset,
                       status_name(status)));
      end else if (waits < least_waits(9)) begin
        fail($sformatf("table write in the first cycle after the fab reset at offset %0d answered OKAY after %0d wait states",
                       offset, waits));
      end
      set_irq_enable(1);
      drain();
      if (u_board.job_dispatched(job) && !u_board.jobs[job].popped) begin
        fail($sformatf("descriptor cut by the fab reset at offset %0d ran but gave no record", offset));
      end
      delivered += u_board.job_dispatched(job);
      u_board.resolve_cut_pushes();
      u_board.retire_optional();
    end
    report_sweep("fab reset across a PUSH", "taken", delivered, "not taken", push_span + 1 - delivered);
    delivered = 0;

    // fab reset at every core cycle of a completion record's transfer
    // The record is written three cycles after its slice completes at the ports, and the record mailbox's
    // request rises at least six cycles later, so a reset up to eight cycles after the completion must not
    // lose it.
    hold_b = 1;
    push_retry(sweep_slot, job);
    wait_written(job);
    core_cycles(20);
    @(posedge clk_core);
    #1.1;
    hold_b = 0;
    record_span = 0;
    while (!irq && record_span < 600) begin
      core_cycles(1);
      record_span++;
    end
    pop_records(count);
    record_span = 2 * record_span + 8;
    $display("fab reset across a completion record: offsets 0 to %0d core cycles", record_span);
    for (int offset = 0; offset <= record_span; offset++) begin
      longint reset_cycle;
      hold_b = 1;
      push_retry(sweep_slot, job);
      wait_written(job);
      core_cycles(20);
      @(posedge clk_core);
      #1.1;
      hold_b = 0;
      #(core_period_ns * real'(offset));
      reset_cycle = u_board.cycle;
      pulse_fab_reset_access(PUSH, 32'h1, refused_ticket);
      u_ahb.collect(refused_ticket, data, status, waits);
      if (status != ERROR || waits > 1) begin
        fail($sformatf("PUSH in the first cycle after fab reset at offset %0d, with SE_WORDS 0, answered %s after %0d wait states",
                       offset, status_name(status), waits));
      end
      set_irq_enable(1);
      settle();
      if (!u_board.jobs[job].popped && u_board.job_closed(job)
          && reset_cycle <= u_board.job_close_cycle(job) + 8) begin
        fail($sformatf("record lost to a fab reset %0d cycles after its slice completed, before it could reach the FIFO",
                       reset_cycle - u_board.job_close_cycle(job)));
      end
      delivered += u_board.jobs[job].popped;
    end
    report_sweep("fab reset across a completion record", "delivered", delivered, "lost",
                 record_span + 1 - delivered);

    // everything again
    run_slots(0, slot_count - 1);
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);
    #0.5;
    start_up();
    case (test_name)
      "smoke": test_smoke();
      "workload": test_workload();
      "errors": test_errors();
      "contexts": test_contexts();
      "pictures": test_pictures();
      "queue": test_queue();
      "core_reset": test_core_reset();
      "fab_reset": test_fab_reset();
      "backpressure": test_backpressure();
      "padding": test_padding();
      "ipcm", "field": test_plain();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_checks();
    finish_run();
  end

endmodule
