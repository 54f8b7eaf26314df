module dsf_csr (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_in_reset,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        cmd_apply,
  output logic        cmd_flush,
  output logic [31:0] set_start,
  output logic [3:0]  rotation_start,
  output logic [7:0]  credit_limit,
  input  logic [31:0] block_id,
  input  logic [31:0] status,
  input  logic [31:0] set_number,
  input  logic [31:0] sets_sent,
  input  logic [31:0] records,
  input  logic [31:0] pad_bytes,
  input  logic [31:0] drop_bytes,
  input  logic [31:0] credits
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_SET_START = 8'h08;
  localparam logic [7:0] ADDRESS_ROTATION_START = 8'h0c;
  localparam logic [7:0] ADDRESS_CREDIT_LIMIT = 8'h10;
  localparam logic [7:0] ADDRESS_STATUS = 8'h14;
  localparam logic [7:0] ADDRESS_SET_NUMBER = 8'h18;
  localparam logic [7:0] ADDRESS_SETS_SENT = 8'h1c;
  localparam logic [7:0] ADDRESS_RECORDS = 8'h20;
  localparam logic [7:0] ADDRESS_PAD_BYTES = 8'h24;
  localparam logic [7:0] ADDRESS_DROP_BYTES = 8'h28;
  localparam logic [7:0] ADDRESS_CREDITS = 8'h2c;

  localparam logic [7:0] CREDIT_LIMIT_RESET = 8'd16;
  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0001;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        write_ready;
  logic        write_accept;
  logic        write_error;
  logic        write_control;
  logic        write_set_start;
  logic        write_rotation;
  logic        write_credit;
  logic [31:0] strobe_mask;
  logic [31:0] credit_value;
  logic        read_accept;
  logic        read_error;
  logic [31:0] read_value;
  logic [31:0] core_value;
  logic        core_register;

  // write address and data, taken together
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= s_axil_awvalid & s_axil_wvalid & ~write_ready & ~s_axil_bvalid;
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign write_accept = write_ready & s_axil_awvalid & s_axil_wvalid;

  // write decode
  assign strobe_mask = {{8{s_axil_wstrb[3]}}, {8{s_axil_wstrb[2]}}, {8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};
  assign credit_value = ({24'h0, credit_limit} & ~strobe_mask) | (s_axil_wdata & strobe_mask);

  always_comb begin
    write_error = 1'b0;
    write_control = 1'b0;
    write_set_start = 1'b0;
    write_rotation = 1'b0;
    write_credit = 1'b0;
    case (s_axil_awaddr)
      ADDRESS_CONTROL: begin
        write_error = core_in_reset;
        write_control = ~core_in_reset;
      end
      ADDRESS_SET_START: begin
        write_set_start = 1'b1;
      end
      ADDRESS_ROTATION_START: begin
        write_rotation = 1'b1;
      end
      ADDRESS_CREDIT_LIMIT: begin
        write_error = (credit_value < 32'd5) || (credit_value > 32'd255);
        write_credit = ~write_error;
      end
      default: begin
        write_error = 1'b1;
      end
    endcase
  end

  // cfg registers
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      set_start <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (write_accept && write_set_start && s_axil_wstrb[b]) begin
          set_start[8*b +: 8] <= s_axil_wdata[8*b +: 8];
        end
      end
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      rotation_start <= '0;
    end else if (write_accept && write_rotation && s_axil_wstrb[0]) begin
      rotation_start <= s_axil_wdata[3:0];
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      credit_limit <= CREDIT_LIMIT_RESET;
    end else if (write_accept && write_credit && s_axil_wstrb[0]) begin
      credit_limit <= credit_value[7:0];
    end
  end

  // command pulses
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cmd_apply <= 1'b0;
      cmd_flush <= 1'b0;
    end else begin
      cmd_apply <= write_accept & write_control & s_axil_wstrb[0] & s_axil_wdata[0];
      cmd_flush <= write_accept & write_control & s_axil_wstrb[0] & s_axil_wdata[1];
    end
  end

  // write response
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
    end else if (write_accept) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp <= write_error ? SLVERR : OKAY;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // read address
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_arready <= s_axil_arvalid & ~s_axil_arready & ~s_axil_rvalid;
    end
  end

  assign read_accept = s_axil_arready & s_axil_arvalid;

  // read decode
  always_comb begin
    core_register = 1'b1;
    case (s_axil_araddr)
      ADDRESS_STATUS: core_value = status;
      ADDRESS_SET_NUMBER: core_value = set_number;
      ADDRESS_SETS_SENT: core_value = sets_sent;
      ADDRESS_RECORDS: core_value = records;
      ADDRESS_PAD_BYTES: core_value = pad_bytes;
      ADDRESS_DROP_BYTES: core_value = drop_bytes;
      ADDRESS_CREDITS: core_value = credits;
      default: begin
        core_register = 1'b0;
        core_value = '0;
      end
    endcase
  end

  always_comb begin
    read_error = 1'b0;
    case (s_axil_araddr)
      ADDRESS_ID: read_value = block_id;
      ADDRESS_CONTROL: read_value = '0;
      ADDRESS_SET_START: read_value = set_start;
      ADDRESS_ROTATION_START: read_value = {28'h0, rotation_start};
      ADDRESS_CREDIT_LIMIT: read_value = {24'h0, credit_limit};
      default: begin
        read_error = ~core_register;
        if (!core_in_reset) begin
          read_value = core_value;
        end else if (s_axil_araddr == ADDRESS_STATUS) begin
          read_value = STATUS_IN_RESET;
        end else begin
          read_value = '0;
        end
      end
    endcase
  end

  // read data
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= '0;
      s_axil_rresp <= OKAY;
    end else if (read_accept) begin
      s_axil_rvalid <= 1'b1;
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_error ? SLVERR : OKAY;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

endmodule
