module dsf_bank_arb #(
  parameter int COLUMNS = 12,
  parameter int SLOTS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    open_event,
  input  logic [$clog2(SLOTS)-1:0] open_slot,
  input  logic [3:0]              open_rotation,
  output logic [SLOTS-1:0]        slot_free,
  output logic                    filling,
  output logic                    encoding,

  input  logic                    packer_valid,
  input  logic [59:0]             packer_word,
  output logic                    packer_grant,

  output logic [COLUMNS/6-1:0]    column_grant,
  output logic [8*COLUMNS/6-1:0]  column_bank,
  output logic [COLUMNS/6-1:0]    column_last,

  input  logic [COLUMNS/6-1:0]    parity_load,
  input  logic [COLUMNS/6-1:0]    parity_pending,
  input  logic [60*COLUMNS/6-1:0] parity_word,
  output logic [COLUMNS/6-1:0]    parity_grant,

  input  logic                    credit_ready,
  input  logic                    limit_pending,
  output logic                    row_start,
  output logic [2:0]              row_offset,
  output logic [3:0]              row_track,
  output logic                    row_first,
  output logic                    row_final,
  output logic [7:0]              row_grant,
  output logic                    row_done,

  output logic [7:0]              sram_enable,
  output logic [7:0]              sram_write,
  output logic [7:0]              sram_read,
  output logic [8*(7+$clog2(SLOTS))-1:0] sram_address,
  output logic [479:0]            sram_write_data
);

  localparam int LANES = COLUMNS / 6;
  localparam int PASSES = (8 + LANES - 1) / LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int ADDRESS_BITS = 7 + SLOT_BITS;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] CLOSED = 2'd2;
  localparam logic [1:0] ENCODING = 2'd3;

  // kinds in round-robin order
  localparam int PACKER = 0;
  localparam int COLUMN = 1;
  localparam int PARITY = 2;
  localparam int ROW = 3;

  function automatic logic [7:0] step_bank(input logic [7:0] bank);
    return {bank[6:0], bank[7]};
  endfunction

  function automatic logic [7:0] first_bank(input logic [2:0] pass, input int lane);
    logic [7:0] bank;
    bank = '0;
    for (int b = 0; b < 8; b++) begin
      if ((pass * LANES + lane) % 8 == b) begin
        bank[b] = 1'b1;
      end
    end
    return bank;
  endfunction

  // the next kind after the one granted last wins
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [3:0] last);
    logic [3:0] grant;
    for (int k = 0; k < 4; k++) begin
      grant[k] = request[k] & (last[(k+3)%4]
                             | (last[(k+2)%4] & ~request[(k+3)%4])
                             | (last[(k+1)%4] & ~request[(k+2)%4] & ~request[(k+3)%4])
                             | (last[k] & ~request[(k+1)%4] & ~request[(k+2)%4] & ~request[(k+3)%4]));
    end
    return grant;
  endfunction

  logic [1:0]       state [SLOTS];
  logic [3:0]       rotation [SLOTS];
  logic             slot_close;
  logic             encoder_busy;
  logic [SLOT_BITS-1:0] encode_slot;
  logic [2:0]       pass;
  logic             pass_start;
  logic [2:0]       pass_index;
  logic             pass_idle;
  logic             take_slot;
  logic             encoder_done;
  logic [SLOT_BITS-1:0] parity_slot;
  logic [LANES-1:0] parity_done;
  logic [3:0]       groups;
  logic [3:0]       groups_next;
  logic [SLOTS-1:0] parity_ready;
  logic             row_active;
  logic [SLOT_BITS-1:0] read_slot;
  logic [6:0]       row;
  logic [2:0]       hold;
  logic             readable;
  logic             set_end;

  logic [SLOT_BITS-1:0] write_slot;
  logic [6:0]       write_row;
  logic [2:0]       write_group;
  logic [7:0]       write_bank;
  logic [7:0]       packer_hit;

  logic [LANES-1:0] column_active;
  logic [LANES-1:0] column_active_next;
  logic [6:0]       column_row [LANES];
  logic [7:0]       column_position [LANES];
  logic [7:0]       column_position_next [LANES];
  logic [7:0]       column_hit [LANES];
  logic             row_active_next;
  logic [7:0]       fetched_next;

  logic [3:0]       parity_row [LANES];
  logic [7:0]       parity_position [LANES];
  logic [7:0]       parity_hit [LANES];

  logic [7:0]       fetched;

  logic [ADDRESS_BITS-1:0] packer_address;
  logic [ADDRESS_BITS-1:0] row_address;

  assign packer_address = {write_slot, write_row};
  assign row_address = {read_slot, row};

  // per-bank grant
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [3:0]       pointer;
    logic [3:0]       request;
    logic [3:0]       grant;
    logic [LANES-1:0] column_request;
    logic [LANES-1:0] parity_request;
    logic [LANES-1:0] column_lower;
    logic [LANES-1:0] parity_lower;
    logic             column_seen;
    logic             parity_seen;
    logic [LANES-1:0] column_win;
    logic [LANES-1:0] parity_win;
    logic [ADDRESS_BITS-1:0] address;
    logic [59:0]      data;

    logic             row_request;

    // The bank's column and row requests are registered beside it, from the next state of the lanes
    // and the row fetch, so that the arbiter loop starts at flops of the bank's own.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        column_request <= '0;
        row_request <= 1'b0;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          column_request[lane] <= column_active_next[lane] & column_position_next[lane][bank];
        end
        row_request <= row_active_next & ~fetched_next[bank];
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign parity_request[lane] = parity_pending[lane] & parity_position[lane][bank];
      assign column_hit[lane][bank] = column_win[lane];
      assign parity_hit[lane][bank] = parity_win[lane];
    end

    // lower group first within a kind
    always_comb begin
      column_seen = 1'b0;
      parity_seen = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        column_lower[lane] = column_seen;
        parity_lower[lane] = parity_seen;
        column_seen = column_seen | column_request[lane];
        parity_seen = parity_seen | parity_request[lane];
      end
    end

    // An urgent-row change masks the column and parity bits here with one term per bank.
    assign request[PACKER] = packer_valid & write_bank[bank];
    assign request[COLUMN] = |column_request;
    assign request[PARITY] = |parity_request;
    assign request[ROW] = row_request;

    assign grant = round_robin(request, pointer);
    assign column_win = column_request & ~column_lower & {LANES{grant[COLUMN]}};
    assign parity_win = parity_request & ~parity_lower & {LANES{grant[PARITY]}};
    assign packer_hit[bank] = grant[PACKER];
    assign row_grant[bank] = grant[ROW];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer <= 4'b1000;
      end else if (|request) begin
        pointer <= grant;
      end
    end

    // macro pins
    always_comb begin
      address = ({ADDRESS_BITS{grant[PACKER]}} & packer_address) | ({ADDRESS_BITS{grant[ROW]}} & row_address);
      data = {60{grant[PACKER]}} & packer_word;
      for (int lane = 0; lane < LANES; lane++) begin
        address = address | ({ADDRESS_BITS{column_win[lane]}} & {encode_slot, column_row[lane]});
        address = address | ({ADDRESS_BITS{parity_win[lane]}} & {parity_slot, 3'b111, parity_row[lane]});
        data = data | ({60{parity_win[lane]}} & parity_word[60*lane +: 60]);
      end
    end

    assign sram_enable[bank] = |request;
    assign sram_write[bank] = grant[PACKER] | grant[PARITY];
    assign sram_read[bank] = grant[COLUMN] | grant[ROW];
    assign sram_address[ADDRESS_BITS*bank +: ADDRESS_BITS] = address;
    assign sram_write_data[60*bank +: 60] = data;
  end

  // packer write counter
  assign packer_grant = |packer_hit;
  assign slot_close = packer_grant & (write_row == 7'd111) & (write_group == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      write_row <= '0;
      write_group <= '0;
      write_bank <= 8'h01;
    end else if (packer_grant) begin
      write_group <= write_group + 3'd1;
      if (write_group == 3'd7) begin
        // the next row starts one bank further on
        write_bank <= {write_bank[5:0], write_bank[7:6]};
        if (write_row == 7'd111) begin
          write_row <= '0;
          write_slot <= write_slot + 1'b1;
        end else begin
          write_row <= write_row + 7'd1;
        end
      end else begin
        write_bank <= step_bank(write_bank);
      end
    end
  end

  // column lanes
  assign pass_idle = ~|column_active;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_column
    assign column_grant[lane] = |column_hit[lane];
    assign column_last[lane] = column_grant[lane] & (column_row[lane] == 7'd111);
    assign column_bank[8*lane +: 8] = column_position[lane];

    // next state of the lane, for the banks' column requests
    always_comb begin
      column_active_next[lane] = column_active[lane];
      column_position_next[lane] = column_position[lane];
      if (pass_start) begin
        column_active_next[lane] = (32'(pass_index) * LANES + lane) < 8;
        column_position_next[lane] = first_bank(pass_index, lane);
      end else if (column_grant[lane]) begin
        column_position_next[lane] = step_bank(column_position[lane]);
        if (column_row[lane] == 7'd111) begin
          column_active_next[lane] = 1'b0;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        column_active[lane] <= 1'b0;
        column_row[lane] <= '0;
        column_position[lane] <= '0;
      end else if (pass_start) begin
        column_active[lane] <= (32'(pass_index) * LANES + lane) < 8;
        column_row[lane] <= '0;
        column_position[lane] <= first_bank(pass_index, lane);
      end else if (column_grant[lane]) begin
        column_row[lane] <= column_row[lane] + 7'd1;
        column_position[lane] <= step_bank(column_position[lane]);
        if (column_row[lane] == 7'd111) begin
          column_active[lane] <= 1'b0;
        end
      end
    end
  end

  // parity lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_parity
    assign parity_grant[lane] = |parity_hit[lane];
    assign parity_done[lane] = parity_grant[lane] & (parity_row[lane] == 4'd15);

    // The lane takes its group's bank from the column lane's last grant, three cycles ahead of
    // the hand-off load, so the lane must already be idle then.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        parity_position[lane] <= '0;
      end else if (column_last[lane]) begin
        assert (!parity_pending[lane]);
        parity_position[lane] <= step_bank(column_position[lane]);
      end else if (parity_grant[lane]) begin
        parity_position[lane] <= step_bank(parity_position[lane]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        parity_row[lane] <= '0;
      end else if (parity_load[lane]) begin
        parity_row[lane] <= '0;
      end else if (parity_grant[lane]) begin
        parity_row[lane] <= parity_row[lane] + 4'd1;
      end
    end
  end

  // row fetch
  assign row_done = row_active & ((fetched | row_grant) == 8'hff);

  // next state of the fetch, for the banks' row requests
  assign row_active_next = row_start | (row_active & ~row_done);
  assign fetched_next = row_start ? 8'h00 : (fetched | row_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_active <= 1'b0;
    end else if (row_start) begin
      row_active <= 1'b1;
    end else if (row_done) begin
      row_active <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched <= '0;
    end else if (row_start) begin
      fetched <= '0;
    end else if (|row_grant) begin
      fetched <= fetched | row_grant;
    end
  end

  // column passes
  assign take_slot = ~encoder_busy & (state[encode_slot] == CLOSED);
  assign encoder_done = encoder_busy & pass_idle & (pass == 3'(PASSES - 1));
  assign pass_start = take_slot | (encoder_busy & pass_idle & (pass != 3'(PASSES - 1)));
  assign pass_index = take_slot ? 3'd0 : pass + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      encoder_busy <= 1'b0;
      encode_slot <= '0;
      pass <= '0;
    end else begin
      if (pass_start) begin
        pass <= pass_index;
      end
      if (take_slot) begin
        encoder_busy <= 1'b1;
      end else if (encoder_done) begin
        encoder_busy <= 1'b0;
        encode_slot <= encode_slot + 1'b1;
      end
    end
  end

  // parity of the slot
  always_comb begin
    groups_next = groups;
    for (int lane = 0; lane < LANES; lane++) begin
      groups_next = groups_next + 4'(parity_done[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_slot <= '0;
    end else if (|column_last) begin
      parity_slot <= encode_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      groups <= '0;
    end else if (|parity_done) begin
      groups <= (groups_next == 4'd8) ? 4'd0 : groups_next;
    end
  end

  // row order and start
  assign set_end = row_done & (row == 7'd127);
  assign readable = ((state[read_slot] == CLOSED) | (state[read_slot] == ENCODING))
                  & (~row[6] | ~row[5] | ~row[4] | parity_ready[read_slot]);
  assign row_start = ~row_active & (hold == 3'd0) & readable & credit_ready & ~limit_pending;
  assign row_track = row[3:0] + rotation[read_slot];
  assign row_first = row == 7'd0;
  assign row_final = row == 7'd127;
  assign row_offset = row[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
      read_slot <= '0;
    end else if (row_done) begin
      row <= row + 7'd1;
      if (set_end) begin
        read_slot <= read_slot + 1'b1;
      end
    end
  end

  // The output is busy for eight cycles after the row's last grant, so the next row's first
  // grant must come five cycles after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (row_done) begin
      hold <= 3'd3;
    end else if (hold != 3'd0) begin
      hold <= hold - 3'd1;
    end
  end

  // slot states
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign slot_free[slot] = state[slot] == FREE;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[slot] <= FREE;
      end else if (open_event && open_slot == slot) begin
        state[slot] <= FILLING;
      end else if (slot_close && write_slot == slot) begin
        state[slot] <= CLOSED;
      end else if (take_slot && encode_slot == slot) begin
        state[slot] <= ENCODING;
      end else if (set_end && read_slot == slot) begin
        state[slot] <= FREE;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rotation[slot] <= '0;
      end else if (open_event && open_slot == slot) begin
        rotation[slot] <= open_rotation;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        parity_ready[slot] <= 1'b0;
      end else if (|parity_done && groups_next == 4'd8 && parity_slot == slot) begin
        parity_ready[slot] <= 1'b1;
      end else if (set_end && read_slot == slot) begin
        parity_ready[slot] <= 1'b0;
      end
    end
  end

  always_comb begin
    filling = 1'b0;
    encoding = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      filling = filling | (state[slot] == FILLING);
      encoding = encoding | (state[slot] == ENCODING);
    end
  end

endmodule
