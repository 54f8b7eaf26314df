`timescale 1ns/1ps

module tb_clkctl;

  localparam longint PERIOD_PS = 7500;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic cfg_clk;
  logic cfg_phase;
  logic cfg_tick;
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;
  logic core_rst_warn;
  logic cfg_rst_warn;

  dsf_clkctl dut (.*);

  // rising edges at 3.75 ns + k 7.5 ns
  always #3.75 core_clk = ~core_clk;

  int errors = 0;
  string fault = "";
  bit fault_used = 1'b0;
  bit running = 1'b0;
  bit divider_held = 1'b0;
  int cfg_edges = 0;

  task automatic fail(input string name, input string message);
    errors++;
    $error("check %s: %s", name, message);
  endtask

  // true once, at the first use of the faulted check
  function automatic bit corrupt(input string name);
    if (fault == name && !fault_used) begin
      fault_used = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // cfg_clk edges fall on core_clk edges
  always @(posedge cfg_clk) begin
    longint t;
    cfg_edges++;
    if (running) begin
      t = now_ps() + (corrupt("edges") ? 1 : 0);
      if (t % PERIOD_PS != PERIOD_PS / 2) begin
        fail("edges", $sformatf("cfg_clk rises at %0d ps, off a core_clk rising edge", t));
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (running && now_ps() % PERIOD_PS != 0) begin
      fail("edges", $sformatf("cfg_clk falls at %0d ps, off a core_clk falling edge", now_ps()));
    end
  end

  // reset outputs move only on core_clk rising edges outside test mode
  always @(core_rst_sync_n or cfg_rst_sync_n or core_rst_warn or cfg_rst_warn) begin
    longint t;
    if (running && !test_mode) begin
      t = now_ps() + (corrupt("sync") ? 1 : 0);
      if (t % PERIOD_PS != PERIOD_PS / 2) begin
        fail("sync", $sformatf("reset output changes at %0d ps, off a core_clk rising edge", t));
      end
    end
  end

  // cfg_clk rises exactly at the end of a cycle with cfg_phase high, and cfg_phase toggles
  initial begin
    logic earlier;
    logic later;
    logic rose;
    forever begin
      @(negedge core_clk);
      #3.25;
      earlier = cfg_phase;
      @(posedge core_clk);
      #0.5;
      rose = cfg_clk;
      later = cfg_phase;
      if (running && !test_mode) begin
        if (corrupt("phase")) begin
          rose = ~rose;
        end
        if (rose !== earlier) begin
          fail("phase", $sformatf("cfg_phase %b before a core edge, cfg_clk %b after it", earlier, rose));
        end
        if (!divider_held && later !== ~earlier) begin
          fail("phase", $sformatf("cfg_phase %b then %b", earlier, later));
        end
        if (cfg_tick !== cfg_phase) begin
          fail("phase", "cfg_tick differs from cfg_phase");
        end
      end
    end
  end

  // just after the next core_clk rising edge
  task automatic next_cycle();
    @(posedge core_clk);
    #0.5;
  endtask

  task automatic expect_value(input string name, input logic observed, input logic expected, input string what);
    if (corrupt(name)) begin
      observed = ~observed;
    end
    if (observed !== expected) begin
      fail(name, $sformatf("%s is %b, expected %b", what, observed, expected));
    end
  endtask

  // A port moves in the middle of a cycle. Its warning follows after the second rising edge and
  // its domain reset after the third, while a port that stays leaves its outputs as they were.
  task automatic check_reset(input bit move_core, input bit move_cfg, input logic level);
    logic core_warn;
    logic core_sync;
    logic cfg_warn;
    logic cfg_sync;
    #2.0;
    core_warn = core_rst_warn;
    core_sync = core_rst_sync_n;
    cfg_warn = cfg_rst_warn;
    cfg_sync = cfg_rst_sync_n;
    if (move_core) begin
      core_rst_n = level;
    end
    if (move_cfg) begin
      cfg_rst_n = level;
    end
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      next_cycle();
      if (move_core) begin
        core_warn = (edge_number >= 2) ? ~level : core_warn;
        core_sync = (edge_number >= 3) ? level : core_sync;
      end
      if (move_cfg) begin
        cfg_warn = (edge_number >= 2) ? ~level : cfg_warn;
        cfg_sync = (edge_number >= 3) ? level : cfg_sync;
      end
      expect_value("reset", core_rst_warn, core_warn, $sformatf("core_rst_warn after edge %0d", edge_number));
      expect_value("reset", core_rst_sync_n, core_sync, $sformatf("core_rst_sync_n after edge %0d", edge_number));
      expect_value("reset", cfg_rst_warn, cfg_warn, $sformatf("cfg_rst_warn after edge %0d", edge_number));
      expect_value("reset", cfg_rst_sync_n, cfg_sync, $sformatf("cfg_rst_sync_n after edge %0d", edge_number));
    end
  endtask

  // cfg_clk keeps running through a reset of one domain
  task automatic check_running(input int cycles);
    int first;
    first = cfg_edges;
    repeat (cycles) begin
      next_cycle();
    end
    if (cfg_edges - first != cycles / 2) begin
      fail("reset", $sformatf("%0d cfg_clk edges in %0d core cycles", cfg_edges - first, cycles));
    end
  endtask

  initial begin
    int first;
    void'($value$plusargs("fault=%s", fault));

    // power-up from unknown flops, both resets low for four cycles
    repeat (4) begin
      next_cycle();
    end
    expect_value("powerup", core_rst_sync_n, 1'b0, "core_rst_sync_n");
    expect_value("powerup", cfg_rst_sync_n, 1'b0, "cfg_rst_sync_n");
    expect_value("powerup", core_rst_warn, 1'b1, "core_rst_warn");
    expect_value("powerup", cfg_rst_warn, 1'b1, "cfg_rst_warn");
    expect_value("powerup", cfg_phase, 1'b1, "cfg_phase");
    expect_value("powerup", cfg_clk, 1'b1, "cfg_clk");
    divider_held = 1'b1;
    running = 1'b1;

    // release both, the divider starts three edges later
    check_reset(1'b1, 1'b1, 1'b1);
    divider_held = 1'b0;
    check_running(20);

    // each domain alone, with the other running
    check_reset(1'b1, 1'b0, 1'b0);
    check_running(6);
    check_reset(1'b1, 1'b0, 1'b1);
    check_running(6);
    check_reset(1'b0, 1'b1, 1'b0);
    check_running(6);
    check_reset(1'b0, 1'b1, 1'b1);
    check_running(6);

    // both at once hold cfg_clk at the core_clk rate until one is released
    divider_held = 1'b1;
    check_reset(1'b1, 1'b1, 1'b0);
    first = cfg_edges;
    repeat (6) begin
      next_cycle();
      expect_value("reset", cfg_phase, 1'b1, "cfg_phase with both resets held");
    end
    if (cfg_edges - first != 6) begin
      fail("reset", $sformatf("%0d cfg_clk edges in 6 core cycles with both resets held", cfg_edges - first));
    end
    check_reset(1'b0, 1'b1, 1'b1);
    divider_held = 1'b0;
    check_running(10);
    check_reset(1'b1, 1'b0, 1'b1);
    check_running(10);

    // test mode opens the gate and bypasses the synchronisers
    #2.0;
    test_mode = 1'b1;
    first = cfg_edges;
    repeat (8) begin
      next_cycle();
      expect_value("test", cfg_clk, core_clk, "cfg_clk in the high phase");
      #3.75;
      expect_value("test", cfg_clk, core_clk, "cfg_clk in the low phase");
    end
    if (cfg_edges - first != 8) begin
      fail("test", $sformatf("%0d cfg_clk edges in 8 core cycles", cfg_edges - first));
    end
    for (int step = 0; step < 4; step++) begin
      #1.3;
      core_rst_n = step[0];
      cfg_rst_n = step[1];
      #0.1;
      expect_value("test", core_rst_sync_n, core_rst_n, "core_rst_sync_n");
      expect_value("test", cfg_rst_sync_n, cfg_rst_n, "cfg_rst_sync_n");
      expect_value("test", core_rst_warn, 1'b0, "core_rst_warn");
      expect_value("test", cfg_rst_warn, 1'b0, "cfg_rst_warn");
    end

    // back to functional mode
    next_cycle();
    #2.0;
    test_mode = 1'b0;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    running = 1'b0;
    repeat (4) begin
      next_cycle();
    end
    running = 1'b1;
    check_running(10);

    if (fault != "" && !fault_used) begin
      fail(fault, "fault never applied");
    end
    if (errors == 0) begin
      $display("PASS tb_clkctl");
    end else begin
      $fatal(1, "FAIL tb_clkctl: %0d errors", errors);
    end
    $finish;
  end

endmodule
