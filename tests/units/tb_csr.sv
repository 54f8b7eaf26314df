`timescale 1ns/1ps

module tb_csr;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        core_in_reset = 1'b0;
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        cmd_apply;
  logic        cmd_flush;
  logic [31:0] set_start;
  logic [3:0]  rotation_start;
  logic [7:0]  credit_limit;
  logic [31:0] block_id = 32'h4453_4631;
  logic [31:0] status = 32'h0000_000e;
  logic [31:0] set_number = 32'h1234_5678;
  logic [31:0] sets_sent = 32'h8765_4321;
  logic [31:0] records = 32'hdead_beef;
  logic [31:0] pad_bytes = 32'h0000_1001;
  logic [31:0] drop_bytes = 32'hffff_fff0;
  logic [31:0] credits = 32'h1005_0b03;

  dsf_csr dut (.*);

  always #7.5 cfg_clk = ~cfg_clk;

  int errors = 0;
  string fault = "";
  bit fault_used = 1'b0;
  int applies = 0;
  int flushes = 0;
  int applies_expected = 0;
  int flushes_expected = 0;

  task automatic fail(input string name, input string message);
    errors++;
    $error("check %s: %s", name, message);
  endtask

  function automatic bit corrupt(input string name);
    if (fault == name && !fault_used) begin
      fault_used = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic expect_bits(input string name, input logic [31:0] observed, input logic [31:0] expected,
                             input string what);
    if (corrupt(name)) begin
      observed[0] = ~observed[0];
    end
    if (observed !== expected) begin
      fail(name, $sformatf("%s is %h, expected %h", what, observed, expected));
    end
  endtask

  // drive after the falling edge, sample before the rising one
  task automatic next_cycle();
    @(negedge cfg_clk);
  endtask

  always @(negedge cfg_clk) begin
    if (cmd_apply === 1'b1) begin
      applies++;
    end
    if (cmd_flush === 1'b1) begin
      flushes++;
    end
  end

  // One write. Ready must come one cycle after the offer, the response in the next cycle, held
  // until bready, and commands only in that cycle.
  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input logic [1:0] response, input bit apply = 1'b0, input bit flush = 1'b0,
                       input int response_delay = 0);
    int waited;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    do begin
      next_cycle();
      waited++;
      expect_bits("handshake", s_axil_wready, s_axil_awready, "wready against awready");
      if (waited > 20) begin
        fail("handshake", $sformatf("no awready for a write to %h", address));
        break;
      end
    end while (s_axil_awready !== 1'b1);
    expect_bits("handshake", waited, 1, $sformatf("cycles to awready for %h", address));

    next_cycle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_awaddr = 8'hxx;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
    expect_bits("handshake", {s_axil_awready, s_axil_wready}, 2'b00, "awready and wready after one cycle");
    expect_bits("command", {cmd_apply, cmd_flush}, {apply, flush}, $sformatf("commands after a write to %h", address));
    applies_expected += apply;
    flushes_expected += flush;

    for (int n = 0; n <= response_delay; n++) begin
      expect_bits("handshake", s_axil_bvalid, 1'b1, "bvalid while waiting for bready");
      expect_bits("response", s_axil_bresp, response, $sformatf("bresp of a write to %h", address));
      if (n > 0) begin
        expect_bits("command", {cmd_apply, cmd_flush}, 2'b00, "commands one cycle later");
      end
      if (n == response_delay) begin
        s_axil_bready = 1'b1;
      end
      next_cycle();
    end
    s_axil_bready = 1'b0;
    expect_bits("handshake", s_axil_bvalid, 1'b0, "bvalid after bready");
    expect_bits("command", {cmd_apply, cmd_flush}, 2'b00, "commands after the response");
  endtask

  // One read, timed like a write, returning the data for the caller to check.
  task automatic read(input logic [7:0] address, input logic [1:0] response, output logic [31:0] data,
                      input int response_delay = 0);
    int waited;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      next_cycle();
      waited++;
      if (waited > 20) begin
        fail("handshake", $sformatf("no arready for a read of %h", address));
        break;
      end
    end while (s_axil_arready !== 1'b1);
    expect_bits("handshake", waited, 1, $sformatf("cycles to arready for %h", address));

    next_cycle();
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 8'hxx;
    expect_bits("handshake", s_axil_arready, 1'b0, "arready after one cycle");
    data = s_axil_rdata;
    for (int n = 0; n <= response_delay; n++) begin
      expect_bits("handshake", s_axil_rvalid, 1'b1, "rvalid while waiting for rready");
      expect_bits("response", s_axil_rresp, response, $sformatf("rresp of a read of %h", address));
      expect_bits("data", s_axil_rdata, data, "rdata held while waiting");
      if (n == response_delay) begin
        s_axil_rready = 1'b1;
      end
      next_cycle();
    end
    s_axil_rready = 1'b0;
    expect_bits("handshake", s_axil_rvalid, 1'b0, "rvalid after rready");
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected,
                             input logic [1:0] response = OKAY, input int response_delay = 0);
    logic [31:0] data;
    read(address, response, data, response_delay);
    expect_bits("data", data, expected, $sformatf("read of %h", address));
  endtask

  task automatic expect_outputs_low(input string what);
    expect_bits("reset", {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                          s_axil_arready, s_axil_rvalid, s_axil_rresp, cmd_apply, cmd_flush},
                '0, $sformatf("AXI outputs and commands %s", what));
    expect_bits("reset", s_axil_rdata, '0, $sformatf("rdata %s", what));
  endtask

  task automatic expect_defaults();
    expect_bits("reset", set_start, '0, "set_start");
    expect_bits("reset", rotation_start, '0, "rotation_start");
    expect_bits("reset", credit_limit, 8'd16, "credit_limit");
  endtask

  initial begin
    logic [31:0] data;
    void'($value$plusargs("fault=%s", fault));

    // in cfg reset with requests offered
    next_cycle();
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_awaddr = 8'h04;
    s_axil_wdata = 32'h3;
    s_axil_wstrb = 4'hf;
    s_axil_arvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    repeat (4) begin
      next_cycle();
      expect_outputs_low("in cfg reset");
    end
    expect_defaults();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;

    // first cycle after release
    cfg_rst_n = 1'b1;
    fork
      write(8'h08, 32'ha5a5_0001, 4'hf, OKAY);
      expect_read(8'h00, 32'h4453_4631);
    join

    // values after reset
    expect_read(8'h04, 32'h0);
    expect_read(8'h08, 32'ha5a5_0001);
    expect_read(8'h0c, 32'h0);
    expect_read(8'h10, 32'd16);
    expect_read(8'h14, status);
    expect_read(8'h18, set_number);
    expect_read(8'h1c, sets_sent);
    expect_read(8'h20, records);
    expect_read(8'h24, pad_bytes);
    expect_read(8'h28, drop_bytes);
    expect_read(8'h2c, credits);

    // byte strobes
    write(8'h08, 32'h1122_3344, 4'b0101, OKAY);
    expect_read(8'h08, 32'ha522_0044);
    write(8'h08, 32'hffee_ddcc, 4'b1010, OKAY, .response_delay(3));
    expect_read(8'h08, 32'hff22_dd44, .response_delay(2));
    write(8'h08, 32'h0, 4'b0000, OKAY);
    expect_read(8'h08, 32'hff22_dd44);
    expect_bits("data", set_start, 32'hff22_dd44, "set_start port");
    write(8'h0c, 32'hffff_fffb, 4'hf, OKAY);
    expect_read(8'h0c, 32'hb);
    expect_bits("data", rotation_start, 4'hb, "rotation_start port");
    write(8'h0c, 32'h0000_0003, 4'b1110, OKAY);
    expect_read(8'h0c, 32'hb);

    // credit limit range, after the strobes
    write(8'h10, 32'd5, 4'hf, OKAY);
    expect_read(8'h10, 32'd5);
    write(8'h10, 32'd255, 4'hf, OKAY);
    expect_read(8'h10, 32'd255);
    expect_bits("data", credit_limit, 8'd255, "credit_limit port");
    write(8'h10, 32'd4, 4'hf, SLVERR);
    write(8'h10, 32'd0, 4'hf, SLVERR);
    write(8'h10, 32'd256, 4'hf, SLVERR);
    write(8'h10, 32'h0000_0100, 4'b0010, SLVERR);
    write(8'h10, 32'h8000_0020, 4'hf, SLVERR);
    expect_read(8'h10, 32'd255);
    write(8'h10, 32'h0000_ff20, 4'b0001, OKAY);
    expect_read(8'h10, 32'h20);
    write(8'h10, 32'h0000_0000, 4'b1110, OKAY);
    expect_read(8'h10, 32'h20);

    // read-only and unmapped
    write(8'h00, 32'h0, 4'hf, SLVERR);
    for (int address = 'h14; address <= 'h2c; address += 4) begin
      write(8'(address), 32'h0, 4'hf, SLVERR);
    end
    write(8'h30, 32'h0, 4'hf, SLVERR);
    write(8'h09, 32'h7, 4'hf, SLVERR);
    write(8'hfc, 32'h7, 4'hf, SLVERR);
    expect_read(8'h00, 32'h4453_4631);
    expect_read(8'h08, 32'hff22_dd44);
    expect_read(8'h0c, 32'hb);
    expect_read(8'h10, 32'h20);
    read(8'h30, SLVERR, data);
    read(8'h02, SLVERR, data);
    read(8'hfc, SLVERR, data);

    // commands
    write(8'h04, 32'h1, 4'hf, OKAY, .apply(1'b1));
    write(8'h04, 32'h2, 4'hf, OKAY, .flush(1'b1));
    write(8'h04, 32'h3, 4'b0001, OKAY, .apply(1'b1), .flush(1'b1), .response_delay(2));
    write(8'h04, 32'h3, 4'b1110, OKAY);
    write(8'h04, 32'h0, 4'hf, OKAY);
    write(8'h14, 32'h3, 4'hf, SLVERR);
    expect_read(8'h04, 32'h0);

    // a write offered while the previous response is held waits for it to be taken
    s_axil_awaddr = 8'h08;
    s_axil_wdata = 32'h0000_0011;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    next_cycle();
    expect_bits("handshake", s_axil_awready, 1'b1, "awready for the first write");
    next_cycle();
    s_axil_wdata = 32'h0000_0022;
    repeat (4) begin
      expect_bits("handshake", {s_axil_awready, s_axil_wready, s_axil_bvalid}, 3'b001,
                  "awready, wready and bvalid with a response held");
      next_cycle();
    end
    s_axil_bready = 1'b1;
    next_cycle();
    s_axil_bready = 1'b0;
    expect_bits("handshake", {s_axil_awready, s_axil_bvalid}, 2'b00, "awready and bvalid after bready");
    next_cycle();
    expect_bits("handshake", {s_axil_awready, s_axil_wready}, 2'b11, "awready for the second write");
    next_cycle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    expect_bits("handshake", s_axil_bvalid, 1'b1, "bvalid for the second write");
    s_axil_bready = 1'b1;
    next_cycle();
    s_axil_bready = 1'b0;
    expect_read(8'h08, 32'h22);

    // the same for reads
    s_axil_araddr = 8'h0c;
    s_axil_arvalid = 1'b1;
    next_cycle();
    expect_bits("handshake", s_axil_arready, 1'b1, "arready for the first read");
    next_cycle();
    s_axil_araddr = 8'h10;
    repeat (3) begin
      expect_bits("handshake", {s_axil_arready, s_axil_rvalid}, 2'b01, "arready and rvalid with data held");
      expect_bits("data", s_axil_rdata, 32'hb, "rdata of the first read");
      next_cycle();
    end
    s_axil_rready = 1'b1;
    next_cycle();
    s_axil_rready = 1'b0;
    expect_bits("handshake", {s_axil_arready, s_axil_rvalid}, 2'b00, "arready and rvalid after rready");
    next_cycle();
    expect_bits("handshake", s_axil_arready, 1'b1, "arready for the second read");
    next_cycle();
    s_axil_arvalid = 1'b0;
    expect_bits("handshake", s_axil_rvalid, 1'b1, "rvalid for the second read");
    expect_bits("data", s_axil_rdata, 32'h20, "rdata of the second read");
    s_axil_rready = 1'b1;
    next_cycle();
    s_axil_rready = 1'b0;

    // read and write of one register in the same cycle
    fork
      write(8'h08, 32'h0000_0033, 4'hf, OKAY);
      expect_read(8'h08, 32'h22);
    join
    expect_read(8'h08, 32'h33);

    // core in reset
    next_cycle();
    core_in_reset = 1'b1;
    write(8'h04, 32'h3, 4'hf, SLVERR);
    expect_read(8'h14, 32'h1);
    for (int address = 'h18; address <= 'h2c; address += 4) begin
      expect_read(8'(address), 32'h0);
    end
    expect_read(8'h00, 32'h4453_4631);
    expect_read(8'h08, 32'h33);
    expect_read(8'h0c, 32'hb);
    expect_read(8'h10, 32'h20);
    write(8'h0c, 32'h5, 4'hf, OKAY);
    expect_read(8'h0c, 32'h5);
    read(8'h30, SLVERR, data);
    write(8'h14, 32'h3, 4'hf, SLVERR);

    // first cycle after the core reset ends
    next_cycle();
    core_in_reset = 1'b0;
    write(8'h04, 32'h1, 4'hf, OKAY, .apply(1'b1));
    expect_read(8'h14, status);
    expect_read(8'h2c, credits);

    // cfg reset in the middle of a write response and of a read
    s_axil_awaddr = 8'h10;
    s_axil_wdata = 32'd77;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = 8'h08;
    s_axil_arvalid = 1'b1;
    repeat (2) begin
      next_cycle();
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    next_cycle();
    expect_bits("handshake", {s_axil_bvalid, s_axil_rvalid}, 2'b11, "bvalid and rvalid before the reset");
    #3.0;
    cfg_rst_n = 1'b0;
    #1.0;
    expect_outputs_low("as cfg reset asserts");
    expect_defaults();
    repeat (3) begin
      next_cycle();
      expect_outputs_low("in cfg reset");
    end
    cfg_rst_n = 1'b1;
    expect_read(8'h10, 32'd16);
    expect_read(8'h08, 32'h0);

    next_cycle();
    expect_bits("command", applies, applies_expected, "cmd_apply pulses in all");
    expect_bits("command", flushes, flushes_expected, "cmd_flush pulses in all");

    if (fault != "" && !fault_used) begin
      fail(fault, "fault never applied");
    end
    if (errors == 0) begin
      $display("PASS tb_csr");
    end else begin
      $fatal(1, "FAIL tb_csr: %0d errors", errors);
    end
    $finish;
  end

endmodule
