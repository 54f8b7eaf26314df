module dsf_packer #(
  parameter int SLOTS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic [15:0] s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic        apply,
  input  logic        flush,
  input  logic [31:0] set_start,
  input  logic [3:0]  rotation_start,
  output logic        load_copies,

  input  logic [SLOTS-1:0] slot_free,
  output logic        open_event,
  output logic [$clog2(SLOTS)-1:0] open_slot,
  output logic [3:0]  open_rotation,

  output logic        word_valid,
  output logic [59:0] word,
  input  logic        word_grant,

  output logic [31:0] set_number,
  output logic [31:0] records,
  output logic [31:0] pad_bytes,
  output logic [31:0] drop_bytes
);

  // sizes in nibbles
  localparam int ACC_NIBBLES = 36;
  localparam logic [13:0] SET_NIBBLES = 14'd13440;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DATA = 2'd1;
  localparam logic [1:0] PAD = 2'd2;
  localparam logic [1:0] DROP = 2'd3;

  // A beat is held with its byte count (bytes present, contiguous from bit 0 of tkeep) and whether
  // that count is below the beat's tuser, both formed as the beat enters the skid buffer, so that
  // the cycle which uses the head beat starts from registers.
  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  present;
    logic        short_of_user;
    logic        last;
    logic [15:0] user;
  } beat_t;

  function automatic beat_t beat_in(input logic [63:0] data, input logic [7:0] keep, input logic last,
                                    input logic [15:0] user);
    beat_t beat;
    beat.data = data;
    beat.present = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (keep[i] && beat.present == 4'(i)) begin
        beat.present = 4'(i + 1);
      end
    end
    beat.short_of_user = 32'(beat.present) < 32'(user);
    beat.last = last;
    beat.user = user;
    return beat;
  endfunction

  beat_t       entry [2];
  beat_t       head;
  beat_t       arriving;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        take_in;
  logic        consume;
  logic        wants_beat;

  logic        started;
  logic [1:0]  state;
  logic [15:0] remaining;
  logic [143:0] acc;
  logic [5:0]  acc_nibbles;
  logic [13:0] fill;
  logic        is_open;
  logic [$clog2(SLOTS)-1:0] push_slot;
  logic        flush_pending;
  logic [3:0]  flush_marks;
  logic        stream_first;
  logic [1:0]  stream_records;
  logic [1:0]  begun_records;
  logic [31:0] next_set;
  logic [3:0]  next_rotation;

  logic [3:0]  present;
  logic [3:0]  take;
  logic [15:0] left;
  logic [63:0] byte_mask;
  logic        action;
  logic        zero_fill;
  logic        header;
  logic [4:0]  push;
  logic [83:0] push_data;
  logic [1:0]  state_after;
  logic [15:0] remaining_after;
  logic [3:0]  pad_count;
  logic [3:0]  drop_count;
  logic [14:0] fill_total;
  logic        crossing;
  logic        set_complete;
  logic        open_next;
  logic [1:0]  current_record;
  logic [1:0]  last_covered;
  logic        record_end;
  logic        covered_done;
  logic        flush_fire;
  logic        need_slot;
  logic        go;
  logic        pushing;
  logic [143:0] combined;
  logic [5:0]  combined_nibbles;
  logic        word_load;

  // two-entry skid buffer at the pins
  assign head = entry[0];
  assign arriving = beat_in(s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tuser);
  assign take_in = s_axis_tvalid & s_axis_tready;
  assign count_next = count + 2'(take_in) - 2'(consume);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      count <= count_next;
      s_axis_tready <= count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (take_in && count == 2'(consume)) begin
      entry[0] <= arriving;
    end else if (consume && count == 2'd2) begin
      entry[0] <= entry[1];
    end
  end

  always_ff @(posedge clk) begin
    if (take_in && count != 2'(consume)) begin
      entry[1] <= arriving;
    end
  end

  // bytes present, contiguous from bit 0, as counted when the beat entered
  assign present = head.present;

  // what the packer does this cycle
  always_comb begin
    action = 1'b0;
    zero_fill = 1'b0;
    header = 1'b0;
    wants_beat = 1'b0;
    take = 4'd0;
    pad_count = 4'd0;
    drop_count = 4'd0;
    left = remaining;
    state_after = state;
    remaining_after = remaining;
    case (state)
      IDLE: begin
        if (flush_pending && is_open) begin
          action = 1'b1;
          zero_fill = 1'b1;
        end else if (count != 2'd0) begin
          action = 1'b1;
          header = 1'b1;
          wants_beat = 1'b1;
          take = head.short_of_user ? present : head.user[3:0];
          left = head.user - 16'(take);
        end
      end
      DATA: begin
        if (count != 2'd0) begin
          action = 1'b1;
          wants_beat = 1'b1;
          take = (32'(present) < 32'(remaining)) ? present : remaining[3:0];
          left = remaining - 16'(take);
        end
      end
      PAD: begin
        action = 1'b1;
        pad_count = (remaining < 16'd8) ? remaining[3:0] : 4'd8;
        remaining_after = remaining - 16'(pad_count);
        if (remaining_after == 16'd0) begin
          state_after = IDLE;
        end
      end
      default: begin
        if (count != 2'd0) begin
          action = 1'b1;
          wants_beat = 1'b1;
          drop_count = present;
          if (head.last) begin
            state_after = IDLE;
          end
        end
      end
    endcase
    if ((state == IDLE || state == DATA) && wants_beat) begin
      drop_count = present - take;
      remaining_after = left;
      if (left == 16'd0) begin
        state_after = head.last ? IDLE : DROP;
      end else begin
        state_after = head.last ? PAD : DATA;
      end
    end
  end

  assign consume = wants_beat & go;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      byte_mask[8*i +: 8] = {8{32'(i) < 32'(take)}};
    end
  end

  assign push_data = header ? {head.data & byte_mask, head.user, 4'b0001}
                            : {20'h0, head.data & byte_mask};

  always_comb begin
    if (zero_fill) begin
      push = ((SET_NIBBLES - fill) < 14'd16) ? 5'(SET_NIBBLES - fill) : 5'd16;
    end else if (state == PAD) begin
      push = {pad_count, 1'b0};
    end else begin
      push = 5'(header) * 5'd5 + {take, 1'b0};
    end
  end

  // a push may open this set's slot or, across the set's end, the next one
  assign fill_total = {1'b0, fill} + 15'(push);
  assign crossing = is_open & (fill_total > {1'b0, SET_NIBBLES});
  assign need_slot = (push != 5'd0) & (~is_open | crossing);
  assign go = action
            & ((32'(acc_nibbles) + 32'(push)) <= ACC_NIBBLES)
            & (~need_slot | slot_free[open_slot]);
  assign pushing = go & (push != 5'd0);
  assign open_event = pushing & (~is_open | crossing);
  assign open_slot = push_slot + is_open;
  assign open_rotation = next_rotation;

  // gearbox
  assign combined = go ? (acc | ({60'h0, push_data} << {acc_nibbles, 2'b00})) : acc;
  assign combined_nibbles = go ? acc_nibbles + 6'(push) : acc_nibbles;
  assign word_load = (~word_valid | word_grant) & (combined_nibbles >= 6'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
      acc_nibbles <= '0;
    end else if (word_load) begin
      acc <= {60'h0, combined[143:60]};
      acc_nibbles <= combined_nibbles - 6'd15;
    end else if (go) begin
      acc <= combined;
      acc_nibbles <= combined_nibbles;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (word_load) begin
      word_valid <= 1'b1;
    end else if (word_grant) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      word <= combined[59:0];
    end
  end

  // record state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      remaining <= '0;
    end else if (go) begin
      state <= state_after;
      remaining <= remaining_after;
    end
  end

  // set position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      is_open <= 1'b0;
      push_slot <= '0;
    end else if (pushing) begin
      if (!is_open) begin
        fill <= 14'(push);
        is_open <= 1'b1;
      end else if (fill_total < {1'b0, SET_NIBBLES}) begin
        fill <= fill_total[13:0];
      end else begin
        fill <= 14'(fill_total - {1'b0, SET_NIBBLES});
        is_open <= crossing;
        push_slot <= push_slot + 1'b1;
      end
    end
  end

  // records counted at the pins and in the packer, mod 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_first <= 1'b1;
      stream_records <= '0;
    end else if (take_in) begin
      stream_first <= s_axis_tlast;
      stream_records <= stream_records + 2'(stream_first);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      begun_records <= '0;
    end else if (go && header) begin
      begun_records <= begun_records + 2'd1;
    end
  end

  // A flush covers every record whose first beat was taken before it acts, buffered beats
  // included. It is marked on the newest of them and fires as that record ends. Three records
  // at most are live, so four marks are enough.
  assign current_record = header ? begun_records : begun_records - 2'd1;
  assign record_end = go & (header | (state != IDLE)) & (state_after == IDLE);
  assign last_covered = stream_records - 2'd1;
  assign covered_done = (state == IDLE) & (stream_records == begun_records);
  assign flush_fire = (flush & covered_done)
                    | (record_end & (flush_marks[current_record] | (flush & (last_covered == current_record))));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_marks <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (record_end && current_record == 2'(i)) begin
          flush_marks[i] <= 1'b0;
        end else if (flush && !covered_done && last_covered == 2'(i)) begin
          flush_marks[i] <= 1'b1;
        end
      end
    end
  end

  // zero fill to the end of the set
  assign set_complete = pushing & is_open & ~crossing & (fill_total == {1'b0, SET_NIBBLES});
  assign open_next = (is_open | pushing) & ~set_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= (flush_pending | flush_fire) & open_next;
    end
  end

  // working copies of set number and rotation
  assign load_copies = started | apply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b1;
    end else begin
      started <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_set <= '0;
      next_rotation <= '0;
    end else if (load_copies) begin
      next_set <= set_start;
      next_rotation <= rotation_start;
    end else if (open_event) begin
      next_set <= next_set + 32'd1;
      next_rotation <= next_rotation + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_number <= '0;
    end else if (open_event) begin
      set_number <= next_set;
    end
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      records <= '0;
    end else if (go && header) begin
      records <= records + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_bytes <= '0;
    end else if (go && pad_count != 4'd0) begin
      pad_bytes <= pad_bytes + 32'(pad_count);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_bytes <= '0;
    end else if (go && drop_count != 4'd0) begin
      drop_bytes <= drop_bytes + 32'(drop_count);
    end
  end

endmodule
