// Four-state run of margam_cabac: no control output may be unknown once the resets are applied
`timescale 1ns/1ps

module margam_cabac_xprop_tb;

  localparam logic [31:0] OUT_BASE = 32'h010;
  localparam logic [31:0] SLICE_SIZE = 32'h014;
  localparam logic [31:0] PIC_PARAMS = 32'h018;
  localparam logic [31:0] SE_BASE = 32'h020;
  localparam logic [31:0] SE_WORDS = 32'h024;
  localparam logic [31:0] SLICE_PARAMS = 32'h028;
  localparam logic [31:0] PUSH = 32'h02C;
  localparam logic [31:0] COMP_INFO = 32'h030;
  localparam logic [31:0] COMP_BYTES = 32'h034;
  localparam logic [31:0] COMP_POP = 32'h038;
  localparam logic [31:0] CTRL = 32'h004;
  localparam logic [31:0] MN_TABLE = 32'h800;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fab_n = 1'b1;

  always #4.235 clk_core = !clk_core;
  always #6.665 clk_fab = !clk_fab;

  // memory image and case files
  logic [63:0] memory [0:(1 << 18) - 1];
  logic [31:0] table_words [0:511];
  logic [31:0] descriptor [0:4096];
  string       case_dir = "tests/cases/smoke";

  // AHB-Lite
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = 32'h0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = 32'h0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic        rc_valid;
  logic [1:0]  rc_engine;
  logic [7:0]  rc_slice_index;
  logic [21:0] scan_out;

  // AXI4, one row a port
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

  margam_cabac dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_fab        (clk_fab),
    .rst_fab_n      (rst_fab_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (22'd0),
    .scan_out       (scan_out),
    .axi0_arid (arid[0]), .axi0_araddr (araddr[0]), .axi0_arlen (arlen[0]), .axi0_arsize (arsize[0]),
    .axi0_arburst (arburst[0]), .axi0_arlock (arlock[0]), .axi0_arcache (arcache[0]), .axi0_arprot (arprot[0]),
    .axi0_arqos (arqos[0]), .axi0_arvalid (arvalid[0]), .axi0_arready (arready[0]), .axi0_rid (rid[0]),
    .axi0_rdata (rdata[0]), .axi0_rresp (rresp[0]), .axi0_rlast (rlast[0]), .axi0_rvalid (rvalid[0]),
    .axi0_rready (rready[0]), .axi0_awid (awid[0]), .axi0_awaddr (awaddr[0]), .axi0_awlen (awlen[0]),
    .axi0_awsize (awsize[0]), .axi0_awburst (awburst[0]), .axi0_awlock (awlock[0]), .axi0_awcache (awcache[0]),
    .axi0_awprot (awprot[0]), .axi0_awqos (awqos[0]), .axi0_awvalid (awvalid[0]), .axi0_awready (awready[0]),
    .axi0_wdata (wdata[0]), .axi0_wstrb (wstrb[0]), .axi0_wlast (wlast[0]), .axi0_wvalid (wvalid[0]),
    .axi0_wready (wready[0]), .axi0_bid (bid[0]), .axi0_bresp (bresp[0]), .axi0_bvalid (bvalid[0]),
    .axi0_bready (bready[0]),
    .axi1_arid (arid[1]), .axi1_araddr (araddr[1]), .axi1_arlen (arlen[1]), .axi1_arsize (arsize[1]),
    .axi1_arburst (arburst[1]), .axi1_arlock (arlock[1]), .axi1_arcache (arcache[1]), .axi1_arprot (arprot[1]),
    .axi1_arqos (arqos[1]), .axi1_arvalid (arvalid[1]), .axi1_arready (arready[1]), .axi1_rid (rid[1]),
    .axi1_rdata (rdata[1]), .axi1_rresp (rresp[1]), .axi1_rlast (rlast[1]), .axi1_rvalid (rvalid[1]),
    .axi1_rready (rready[1]), .axi1_awid (awid[1]), .axi1_awaddr (awaddr[1]), .axi1_awlen (awlen[1]),
    .axi1_awsize (awsize[1]), .axi1_awburst (awburst[1]), .axi1_awlock (awlock[1]), .axi1_awcache (awcache[1]),
    .axi1_awprot (awprot[1]), .axi1_awqos (awqos[1]), .axi1_awvalid (awvalid[1]), .axi1_awready (awready[1]),
    .axi1_wdata (wdata[1]), .axi1_wstrb (wstrb[1]), .axi1_wlast (wlast[1]), .axi1_wvalid (wvalid[1]),
    .axi1_wready (wready[1]), .axi1_bid (bid[1]), .axi1_bresp (bresp[1]), .axi1_bvalid (bvalid[1]),
    .axi1_bready (bready[1]),
    .axi2_arid (arid[2]), .axi2_araddr (araddr[2]), .axi2_arlen (arlen[2]), .axi2_arsize (arsize[2]),
    .axi2_arburst (arburst[2]), .axi2_arlock (arlock[2]), .axi2_arcache (arcache[2]), .axi2_arprot (arprot[2]),
    .axi2_arqos (arqos[2]), .axi2_arvalid (arvalid[2]), .axi2_arready (arready[2]), .axi2_rid (rid[2]),
    .axi2_rdata (rdata[2]), .axi2_rresp (rresp[2]), .axi2_rlast (rlast[2]), .axi2_rvalid (rvalid[2]),
    .axi2_rready (rready[2]), .axi2_awid (awid[2]), .axi2_awaddr (awaddr[2]), .axi2_awlen (awlen[2]),
    .axi2_awsize (awsize[2]), .axi2_awburst (awburst[2]), .axi2_awlock (awlock[2]), .axi2_awcache (awcache[2]),
    .axi2_awprot (awprot[2]), .axi2_awqos (awqos[2]), .axi2_awvalid (awvalid[2]), .axi2_awready (awready[2]),
    .axi2_wdata (wdata[2]), .axi2_wstrb (wstrb[2]), .axi2_wlast (wlast[2]), .axi2_wvalid (wvalid[2]),
    .axi2_wready (wready[2]), .axi2_bid (bid[2]), .axi2_bresp (bresp[2]), .axi2_bvalid (bvalid[2]),
    .axi2_bready (bready[2]),
    .axi3_arid (arid[3]), .axi3_araddr (araddr[3]), .axi3_arlen (arlen[3]), .axi3_arsize (arsize[3]),
    .axi3_arburst (arburst[3]), .axi3_arlock (arlock[3]), .axi3_arcache (arcache[3]), .axi3_arprot (arprot[3]),
    .axi3_arqos (arqos[3]), .axi3_arvalid (arvalid[3]), .axi3_arready (arready[3]), .axi3_rid (rid[3]),
    .axi3_rdata (rdata[3]), .axi3_rresp (rresp[3]), .axi3_rlast (rlast[3]), .axi3_rvalid (rvalid[3]),
    .axi3_rready (rready[3]), .axi3_awid (awid[3]), .axi3_awaddr (awaddr[3]), .axi3_awlen (awlen[3]),
    .axi3_awsize (awsize[3]), .axi3_awburst (awburst[3]), .axi3_awlock (awlock[3]), .axi3_awcache (awcache[3]),
    .axi3_awprot (awprot[3]), .axi3_awqos (awqos[3]), .axi3_awvalid (awvalid[3]), .axi3_awready (awready[3]),
    .axi3_wdata (wdata[3]), .axi3_wstrb (wstrb[3]), .axi3_wlast (wlast[3]), .axi3_wvalid (wvalid[3]),
    .axi3_wready (wready[3]), .axi3_bid (bid[3]), .axi3_bresp (bresp[3]), .axi3_bvalid (bvalid[3]),
    .axi3_bready (bready[3]),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'b0011),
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

  for (genvar m = 0; m < 4; m++) begin : g_port
    cabac_xprop_axi u_port (
      .clk     (clk_core),
      .rst_n   (rst_core_n),
      .araddr  (araddr[m]),
      .arlen   (arlen[m]),
      .arvalid (arvalid[m]),
      .arready (arready[m]),
      .rid     (rid[m]),
      .rdata   (rdata[m]),
      .rresp   (rresp[m]),
      .rlast   (rlast[m]),
      .rvalid  (rvalid[m]),
      .rready  (rready[m]),
      .awvalid (awvalid[m]),
      .awready (awready[m]),
      .wlast   (wlast[m]),
      .wvalid  (wvalid[m]),
      .wready  (wready[m]),
      .bid     (bid[m]),
      .bresp   (bresp[m]),
      .bvalid  (bvalid[m]),
      .bready  (bready[m])
    );
  end

  // unknown-value checks
  int  misses = 0;
  bit  checking = 1'b0;
  bit  read_phase = 1'b0;

  task automatic miss(input string name, input logic [63:0] value);
    misses++;
    if (misses <= 20) begin
      $display("XPROP MISS at %t: %s = %h", $realtime, name, value);
    end
  endtask

  // Icarus reports a concatenation of array elements as unknown, so each field is tested alone.
  task automatic check_core();
    for (int m = 0; m < 4; m++) begin
      if ($isunknown(arvalid[m])) miss($sformatf("axi%0d_arvalid", m), 64'(arvalid[m]));
      if ($isunknown(rready[m])) miss($sformatf("axi%0d_rready", m), 64'(rready[m]));
      if ($isunknown(awvalid[m])) miss($sformatf("axi%0d_awvalid", m), 64'(awvalid[m]));
      if ($isunknown(wvalid[m])) miss($sformatf("axi%0d_wvalid", m), 64'(wvalid[m]));
      if ($isunknown(bready[m])) miss($sformatf("axi%0d_bready", m), 64'(bready[m]));
      if (arvalid[m] === 1'b1 && ($isunknown(araddr[m]) || $isunknown(arlen[m]))) begin
        miss($sformatf("axi%0d_araddr/arlen", m), {24'd0, arlen[m], araddr[m]});
      end
      if (awvalid[m] === 1'b1 && ($isunknown(awaddr[m]) || $isunknown(awlen[m]))) begin
        miss($sformatf("axi%0d_awaddr/awlen", m), {24'd0, awlen[m], awaddr[m]});
      end
      if (wvalid[m] === 1'b1 && ($isunknown(wstrb[m]) || $isunknown(wlast[m]))) begin
        miss($sformatf("axi%0d_wstrb/wlast", m), {55'd0, wlast[m], wstrb[m]});
      end
    end
    if ($isunknown(rc_valid)) miss("rc_valid", 64'(rc_valid));
    if (rc_valid === 1'b1 && ($isunknown(rc_engine) || $isunknown(rc_slice_index))) begin
      miss("rc_engine/rc_slice_index", {54'd0, rc_engine, rc_slice_index});
    end
  endtask

  task automatic check_fab();
    if ($isunknown(ahb_hreadyout)) miss("ahb_hreadyout", 64'(ahb_hreadyout));
    if ($isunknown(ahb_hresp)) miss("ahb_hresp", 64'(ahb_hresp));
    if ($isunknown(irq)) miss("irq", 64'(irq));
    if (read_phase && ahb_hreadyout === 1'b1 && $isunknown(ahb_hrdata)) miss("ahb_hrdata", 64'(ahb_hrdata));
  endtask

  always @(negedge clk_core) begin
    if (checking) check_core();
  end

  always @(negedge clk_fab) begin
    if (checking) check_fab();
  end

  // watchdog
  // A passing run ends at about 95 us, and the completion wait alone may take 267 us
  // (20,000 clk_fab cycles). A run still going at 500 us has stalled in a handshake, so it
  // fails here instead of running into the wall-clock limit of the script.
  localparam int WATCHDOG_NS = 500_000;

  string step = "reset";

  initial begin
    #(WATCHDOG_NS);
    $display("XPROP FAIL: no verdict after %t, stalled in %s (HADDR %h, HREADYOUT %b, %0d misses)",
             $realtime, step, ahb_haddr, ahb_hreadyout, misses);
    $finish;
  end

  // AHB-Lite master, one transfer at a time
  task automatic ahb_transfer(input bit write, input logic [31:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_haddr = 32'h4002_0000 | address;
    ahb_htrans = 2'd2;
    ahb_hwrite = write;
    @(posedge clk_fab);
    while (ahb_hreadyout !== 1'b1) @(posedge clk_fab);
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    read_phase = !write;
    @(posedge clk_fab);
    while (ahb_hreadyout !== 1'b1) @(posedge clk_fab);
    read_data = ahb_hrdata;
    error = ahb_hresp === 1'b1;
    @(negedge clk_fab);
    read_phase = 1'b0;
  endtask

  task automatic reg_write(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    ahb_transfer(1'b1, address, data, unused, error);
    if (error) begin
      $display("XPROP MISS: write of %h to %h answered ERROR", data, address);
      misses++;
    end
  endtask

  task automatic reg_read(input logic [31:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, 32'h0, data, error);
  endtask

  // sequence
  initial begin
    logic [31:0] info;
    logic [31:0] bytes;
    int          cycles;

    $timeformat(-9, 2, " ns", 12);
    void'($value$plusargs("case=%s", case_dir));
    $readmemh({case_dir, "/mem.hex"}, memory);
    $readmemh({case_dir, "/mn.hex"}, table_words);
    $readmemh({case_dir, "/desc.hex"}, descriptor);

    // The case files begin with a comment line, which $readmemh skips. An unknown word written
    // to SE_WORDS leaves the PUSH waiting for good, so every word used is checked first.
    for (int i = 0; i < 17; i++) begin
      if ($isunknown(descriptor[i])) begin
        $display("XPROP FAIL: word %0d of %s/desc.hex is unknown", i, case_dir);
        $finish;
      end
    end
    if (descriptor[0] == 0) begin
      $display("XPROP FAIL: %s/desc.hex holds no descriptor", case_dir);
      $finish;
    end
    for (int i = 0; i < 512; i++) begin
      if ($isunknown(table_words[i])) begin
        $display("XPROP FAIL: word %0d of %s/mn.hex is unknown", i, case_dir);
        $finish;
      end
    end

    // both resets with the clocks running
    #1;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    repeat (3) @(posedge clk_fab);
    checking = 1'b1;
    repeat (20) @(posedge clk_fab);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;

    // idle
    step = "idle";
    repeat (400) @(posedge clk_core);
    $display("idle after reset: %0d misses", misses);

    // one descriptor of the case
    step = "table load";
    for (int i = 0; i < 512; i++) begin
      reg_write(MN_TABLE + 32'(4 * i), table_words[i]);
    end
    step = "descriptor";
    reg_write(CTRL, 32'h1);
    reg_write(OUT_BASE, descriptor[5]);
    reg_write(SLICE_SIZE, descriptor[6]);
    reg_write(PIC_PARAMS, descriptor[4]);
    reg_write(SE_BASE, descriptor[1]);
    reg_write(SE_WORDS, descriptor[2]);
    reg_write(SLICE_PARAMS, descriptor[3]);
    reg_write(PUSH, 32'h0);

    step = "slice";
    cycles = 0;
    while (irq !== 1'b1 && cycles < 20000) begin
      @(posedge clk_fab);
      cycles++;
    end
    if (irq !== 1'b1) begin
      $display("XPROP MISS: no completion after %0d fab cycles", cycles);
      misses++;
    end else begin
      step = "record";
      reg_read(COMP_INFO, info);
      reg_read(COMP_BYTES, bytes);
      reg_write(COMP_POP, 32'h0);
      $display("completion after %0d fab cycles: COMP_INFO %h COMP_BYTES %h", cycles, info, bytes);

      // An unknown that steers control can make a four-state run code other bytes than the
      // two-state bench, with every output still known, so the record is held to the case.
      if (info[19:16] !== descriptor[8][3:0] || info[15:8] !== descriptor[3][7:0] || info[0] !== 1'b1 ||
          bytes[23:0] !== descriptor[7][23:0]) begin
        $display("XPROP MISS: record differs from the case (flags %h, slice %h, bytes %h expected)",
                 descriptor[8][3:0], descriptor[3][7:0], descriptor[7][23:0]);
        misses++;
      end
    end
    step = "drain";
    repeat (200) @(posedge clk_core);

    if (misses == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d misses", misses);
    end
    $finish;
  end

endmodule
