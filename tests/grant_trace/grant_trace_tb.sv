`timescale 1ns/1ps

module grant_trace_tb #(
  parameter int COLUMNS = 12
);

  localparam int MAX_BEATS = 16384;
  localparam int MAX_OPS = 1024;
  localparam int MAX_EXPECT = 16384;
  localparam int MAX_GRANTS = 65536;
`ifdef DSF_DEEP
  localparam int ADDRESS_BITS = 9;
`else
  localparam int ADDRESS_BITS = 8;
`endif

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         cfg_phase;
  logic [63:0]  s_axis_tdata = '0;
  logic [7:0]   s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic [15:0]  s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] wch_data;
  logic         wch_valid;
  logic         wch_credit = 1'b0;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  logic [7:0]   scan_out;

  always #3.75 core_clk = ~core_clk;

`ifdef DSF_DEEP
  dsf_deep_top dut (
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .*
  );
`else
  dsf_top #(
    .COLUMNS (COLUMNS)
  ) dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_phase      (cfg_phase),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .wch_data       (wch_data),
    .wch_valid      (wch_valid),
    .wch_credit     (wch_credit),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );
`endif

  // macro pins, and the kind that won each bank
  logic [7:0] pin_enable;
  logic [7:0] pin_write;
  logic [7:0] pin_read;
  logic [ADDRESS_BITS-1:0] pin_address [8];
  logic [3:0] pin_kind [8];

`ifdef DSF_DEEP
  for (genvar b = 0; b < 8; b++) begin : g_monitor
    assign pin_enable[b] = dut.u_dsf.u_buffer.g_bank[b].u_bank.u_macro.A_MEN;
    assign pin_write[b] = dut.u_dsf.u_buffer.g_bank[b].u_bank.u_macro.A_WEN;
    assign pin_read[b] = dut.u_dsf.u_buffer.g_bank[b].u_bank.u_macro.A_REN;
    assign pin_address[b] = dut.u_dsf.u_buffer.g_bank[b].u_bank.u_macro.A_ADDR;
    assign pin_kind[b] = dut.u_dsf.u_bank_arb.g_bank[b].grant;
  end
`else
  for (genvar b = 0; b < 8; b++) begin : g_monitor
    assign pin_enable[b] = dut.u_buffer.g_bank[b].u_bank.u_macro.A_MEN;
    assign pin_write[b] = dut.u_buffer.g_bank[b].u_bank.u_macro.A_WEN;
    assign pin_read[b] = dut.u_buffer.g_bank[b].u_bank.u_macro.A_REN;
    assign pin_address[b] = dut.u_buffer.g_bank[b].u_bank.u_macro.A_ADDR;
    assign pin_kind[b] = dut.u_bank_arb.g_bank[b].grant;
  end
`endif

  logic [63:0] config_words [6];
  logic [63:0] beat_words [4*MAX_BEATS];
  logic [63:0] op_words [4*MAX_OPS];
  logic [63:0] expect_words [3*MAX_EXPECT];
  logic [63:0] grant_words [4*MAX_GRANTS];

  string folder;
  string suffix;
  int release_cycle;
  int delay;
  int last_cycle;
  int expected_beats;
  int beat_count;
  int op_count;
  int grant_count;

  int cycle = 0;
  int errors = 0;
  int beats_seen = 0;
  int grants_seen = 0;

  // stream driver
  int  stream_index = 0;
  int  offer_from = 0;
  bit  stream_held = 0;
  bit  record_start = 1;

  // write channel
  int  places [$];
  int  stalled_until = -1;

  // operations
  int  op_index = 0;
  int  op_ready = 0;
  int  op_busy = 0;
  int  hold = 0;
  int  held = 0;
  int  core_reset_from = -1;
  int  core_reset_until = -1;
  int  cfg_reset_from = -1;
  int  cfg_reset_until = -1;
  bit  cfg_edge = 0;
  bit  core_level = 0;

  // row reads, from the grant of the last word to the first beat
  logic [7:0] row_fetched = '0;
  int  row_due [$];

  function automatic int gap_of(int index);
    return int'(beat_words[4*index]);
  endfunction

  function automatic bit last_of(int index);
    return beat_words[4*index+1][8];
  endfunction

  task automatic core_reset_stream(int now);
    if (!record_start || now > offer_from) begin
      while (stream_index < beat_count) begin
        stream_index = stream_index + 1;
        if (last_of(stream_index - 1)) begin
          break;
        end
      end
    end
    record_start = 1;
    stream_held = 1;
  endtask

  // a reset or a stall is done in the cycle it starts, an access when it is answered
  task automatic start_ops(int now);
    logic [63:0] at;
    logic [63:0] kind;
    logic [63:0] address;
    logic [63:0] data;
    if (stream_held && now >= core_reset_until) begin
      stream_held = 0;
      if (stream_index < beat_count) begin
        offer_from = now + 1 + gap_of(stream_index);
      end
    end
    while (op_busy == 0 && op_index < op_count) begin
      at = op_words[4*op_index];
      kind = op_words[4*op_index+1];
      address = op_words[4*op_index+2];
      data = op_words[4*op_index+3];
      if (now < int'(at) || now < op_ready) begin
        break;
      end
      if (kind == 1 || kind == 2) begin
        if (!cfg_edge) begin
          break;
        end
        hold = int'(data[47:40]);
        held = 0;
        if (kind == 1) begin
          s_axil_awvalid <= 1'b1;
          s_axil_wvalid <= 1'b1;
          s_axil_awaddr <= address[7:0];
          s_axil_wdata <= data[31:0];
          s_axil_wstrb <= data[35:32];
          s_axil_bready <= hold == 0;
          op_busy = 1;
        end else begin
          s_axil_arvalid <= 1'b1;
          s_axil_araddr <= address[7:0];
          s_axil_rready <= hold == 0;
          op_busy = 2;
        end
      end else if (kind == 3) begin
        core_reset_from = now;
        core_reset_until = now + int'(data);
        core_reset_stream(now);
        places.delete();
      end else if (kind == 4) begin
        cfg_reset_from = now + int'(address);
        cfg_reset_until = now + int'(address) + int'(data);
      end else if (now + int'(data) > stalled_until) begin
        stalled_until = now + int'(data);
      end
      op_index = op_index + 1;
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER");
    end
    // +suffix=_eco takes the ECO revision's traces, whose beat count +beats gives
    if (!$value$plusargs("suffix=%s", suffix)) begin
      suffix = "";
    end
    $readmemh({folder, "/config.memh"}, config_words);
    release_cycle = int'(config_words[0]);
    delay = int'(config_words[1]);
    last_cycle = int'(config_words[2]);
    expected_beats = int'(config_words[3]);
    beat_count = int'(config_words[4]);
    op_count = int'(config_words[5]);
    void'($value$plusargs("beats=%d", expected_beats));
    if (beat_count > MAX_BEATS || op_count > MAX_OPS || expected_beats > MAX_EXPECT) begin
      $fatal(1, "case holds %0d stream beats, %0d operations and %0d expected beats, more than %0d, %0d and %0d",
             beat_count, op_count, expected_beats, MAX_BEATS, MAX_OPS, MAX_EXPECT);
    end
    if (beat_count > 0) begin
      $readmemh({folder, "/beats.memh"}, beat_words, 0, 4*beat_count-1);
    end
    if (op_count > 0) begin
      $readmemh({folder, "/ops.memh"}, op_words, 0, 4*op_count-1);
    end
    if (expected_beats > 0) begin
      $readmemh({folder, "/expect", suffix, ".memh"}, expect_words, 0, 3*expected_beats-1);
    end
    if (!$value$plusargs("grants=%d", grant_count)) begin
      $fatal(1, "no +grants=N");
    end
    if (grant_count > MAX_GRANTS) begin
      $fatal(1, "case holds %0d grants, more than %0d", grant_count, MAX_GRANTS);
    end
    if (grant_count > 0) begin
      $readmemh({folder, "/grants", suffix, ".memh"}, grant_words, 0, 4*grant_count-1);
    end
    offer_from = release_cycle + 1 + (beat_count > 0 ? gap_of(0) : 0);
  end

  always @(posedge core_clk) begin
    // outputs of the cycle that ends at this edge
    if (cycle > 0) begin
      for (int b = 0; b < 8; b++) begin
        if (pin_enable[b] === 1'b1) begin
          int kind;
          kind = 0;
          for (int k = 0; k < 4; k++) begin
            if (pin_kind[b][k]) begin
              kind = k;
            end
          end
          if (pin_write[b] !== (kind == 0 || kind == 2) || pin_read[b] !== (kind == 1 || kind == 3)) begin
            $display("GRANT MISMATCH cycle %0d bank %0d kind %0d: A_WEN %b A_REN %b", cycle - 1, b, kind, pin_write[b], pin_read[b]);
            errors = errors + 1;
          end
          if (grants_seen >= grant_count) begin
            $display("GRANT MISMATCH cycle %0d bank %0d kind %0d address %0h: no grant expected", cycle - 1, b, kind, pin_address[b]);
            errors = errors + 1;
          end else if (grant_words[4*grants_seen] != 64'(cycle - 1) || grant_words[4*grants_seen+1] != 64'(b)
                       || grant_words[4*grants_seen+2] != 64'(kind) || grant_words[4*grants_seen+3] != 64'(pin_address[b])) begin
            $display("GRANT MISMATCH cycle %0d bank %0d kind %0d address %0h: expected cycle %0d bank %0d kind %0d address %0h",
                     cycle - 1, b, kind, pin_address[b], grant_words[4*grants_seen], grant_words[4*grants_seen+1],
                     grant_words[4*grants_seen+2], grant_words[4*grants_seen+3]);
            errors = errors + 1;
          end
          grants_seen = grants_seen + 1;
        end
      end
      // A core reset cuts the rows in flight, so rows are followed again only after it.
      if (cycle - 1 >= core_reset_from && cycle - 1 < core_reset_until + 4) begin
        row_fetched = '0;
        row_due.delete();
      end else begin
        for (int b = 0; b < 8; b++) begin
          if (pin_enable[b] === 1'b1 && pin_kind[b][3]) begin
            row_fetched[b] = 1'b1;
          end
        end
        if (row_fetched == 8'hff) begin
          row_due.push_back(cycle - 1 + 4);
          row_fetched = '0;
        end
        if (wch_valid === 1'b1 && wch_data[126:124] == 3'd0) begin
          if (row_due.size() == 0 || row_due[0] != cycle - 1) begin
            $display("ROW LATENCY MISMATCH cycle %0d: first beat of a row, expected in cycle %0d", cycle - 1,
                     row_due.size() > 0 ? row_due[0] : -1);
            errors = errors + 1;
          end
          if (row_due.size() > 0) begin
            void'(row_due.pop_front());
          end
        end else if (row_due.size() > 0 && row_due[0] <= cycle - 1) begin
          $display("ROW LATENCY MISMATCH cycle %0d: no first beat 4 cycles after the last grant of a row", cycle - 1);
          errors = errors + 1;
          void'(row_due.pop_front());
        end
      end
      if (wch_valid === 1'b1) begin
        if (beats_seen >= expected_beats || expect_words[3*beats_seen] != 64'(cycle - 1)
            || expect_words[3*beats_seen+1] != wch_data[127:64] || expect_words[3*beats_seen+2] != wch_data[63:0]) begin
          $display("BEAT MISMATCH cycle %0d data %032h", cycle - 1, wch_data);
          errors = errors + 1;
        end
        beats_seen = beats_seen + 1;
        if (core_rst_n) begin
          places.push_back(cycle - 1 + delay);
        end
      end
      if (s_axis_tvalid && s_axis_tready) begin
        stream_index = stream_index + 1;
        record_start = last_of(stream_index - 1);
        if (stream_index < beat_count) begin
          offer_from = cycle + gap_of(stream_index);
        end
      end
      cfg_edge = cfg_phase;
      if (cfg_phase) begin
        if (s_axil_awready && s_axil_awvalid && s_axil_wvalid) begin
          s_axil_awvalid <= 1'b0;
          s_axil_wvalid <= 1'b0;
        end
        if (s_axil_arready && s_axil_arvalid) begin
          s_axil_arvalid <= 1'b0;
        end
        if ((s_axil_bvalid && s_axil_bready && op_busy == 1) || (s_axil_rvalid && s_axil_rready && op_busy == 2)) begin
          op_busy = 0;
          op_ready = cycle;
        end else if ((s_axil_bvalid && op_busy == 1) || (s_axil_rvalid && op_busy == 2)) begin
          held = held + 1;
          if (held >= hold) begin
            s_axil_bready <= 1'b1;
            s_axil_rready <= 1'b1;
          end
        end
      end
      if (errors > 0) begin
        $fatal(1, "GRANT TRACE FAIL at cycle %0d", cycle - 1);
      end
    end

    if (cycle > last_cycle) begin
      if (grants_seen != grant_count || beats_seen != expected_beats) begin
        $fatal(1, "GRANT TRACE FAIL: %0d of %0d grants, %0d of %0d beats", grants_seen, grant_count, beats_seen, expected_beats);
      end
      $display("GRANT TRACE PASS: %0d grants, %0d beats", grants_seen, beats_seen);
      $finish;
    end

    // inputs of the cycle that starts at this edge
    start_ops(cycle);
    core_level = cycle >= release_cycle && !(cycle < core_reset_until);
    core_rst_n <= core_level;
    cfg_rst_n <= cycle >= release_cycle && !(cycle >= cfg_reset_from && cycle < cfg_reset_until);
    if (!stream_held && stream_index < beat_count && cycle >= offer_from) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= beat_words[4*stream_index+3];
      s_axis_tkeep <= beat_words[4*stream_index+1][7:0];
      s_axis_tlast <= beat_words[4*stream_index+1][8];
      s_axis_tuser <= beat_words[4*stream_index+2][15:0];
    end else begin
      s_axis_tvalid <= 1'b0;
    end
    if (core_level && cycle >= stalled_until && places.size() > 0 && places[0] <= cycle) begin
      wch_credit <= 1'b1;
      void'(places.pop_front());
    end else begin
      wch_credit <= 1'b0;
    end
    cycle = cycle + 1;
  end

endmodule
