module dsf_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_warn,

  input  logic [7:0]   row_grant,
  input  logic         row_done,
  input  logic [2:0]   row_offset,
  input  logic         row_start,
  input  logic [3:0]   row_track,
  input  logic         row_first,
  input  logic         row_final,
  input  logic [479:0] read_data,

  input  logic         wch_credit,
  output logic [127:0] wch_data,
  output logic         wch_valid,

  input  logic         load_copies,
  input  logic [7:0]   credit_limit,
  output logic         credit_ready,
  output logic         limit_pending,
  output logic [31:0]  sets_sent,
  output logic [31:0]  credits
);

  logic [7:0]   arrived [2];
  logic [2:0]   turn [2];
  logic [2:0]   complete;
  logic [59:0]  words [8];
  logic [59:0]  turned_a [8];
  logic [59:0]  turned_b [8];
  logic [59:0]  turned_c [8];
  logic [7:0]   valid_a;
  logic [7:0]   valid_b;
  logic [7:0]   valid_c;
  logic [119:0] parity;

  logic [3:0]   row_tag;
  logic         row_head;
  logic         row_tail;
  logic         sending;
  logic [2:0]   beat;
  logic [3:0]   beat_tag;
  logic         beat_tail;
  logic         beat_load;
  logic [2:0]   beat_number;
  logic [3:0]   track;
  logic [119:0] payload;

  logic         credit_in;
  logic         credit_return;
  logic [7:0]   available;
  logic [7:0]   reserved;
  logic [7:0]   in_flight;
  logic [7:0]   limit;
  logic [7:0]   limit_next;

  // grant to read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived[0] <= '0;
      arrived[1] <= '0;
      complete <= '0;
    end else begin
      arrived[0] <= row_grant;
      arrived[1] <= arrived[0];
      complete <= {complete[1:0], row_done};
    end
  end

  always_ff @(posedge clk) begin
    if (|row_grant) begin
      turn[0] <= row_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (|arrived[0]) begin
      turn[1] <= turn[0];
    end
  end

  // bank order to group order: group g of row r sits in bank g + r
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      turned_a[g] = turn[1][0] ? read_data[60*((g+1)%8) +: 60] : read_data[60*g +: 60];
      valid_a[g] = turn[1][0] ? arrived[1][(g+1)%8] : arrived[1][g];
    end
    for (int g = 0; g < 8; g++) begin
      turned_b[g] = turn[1][1] ? turned_a[(g+2)%8] : turned_a[g];
      valid_b[g] = turn[1][1] ? valid_a[(g+2)%8] : valid_a[g];
    end
    for (int g = 0; g < 8; g++) begin
      turned_c[g] = turn[1][2] ? turned_b[(g+4)%8] : turned_b[g];
      valid_c[g] = turn[1][2] ? valid_b[(g+4)%8] : valid_b[g];
    end
  end

  // row buffer
  for (genvar g = 0; g < 8; g++) begin : g_word
    always_ff @(posedge clk) begin
      if (valid_c[g]) begin
        words[g] <= turned_c[g];
      end
    end
  end

  dsf_ldpc_enc u_ldpc (
    .data   ({words[7], words[6], words[5], words[4], words[3], words[2], words[1], words[0]}),
    .parity (parity)
  );

  // row tags, taken at the row start and again at its first beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_tag <= '0;
      row_head <= 1'b0;
      row_tail <= 1'b0;
    end else if (row_start) begin
      row_tag <= row_track;
      row_head <= row_first;
      row_tail <= row_final;
    end
  end

  // beats
  assign beat_load = complete[2] | sending;
  assign beat_number = complete[2] ? 3'd0 : beat;
  assign track = complete[2] ? row_tag : beat_tag;

  always_comb begin
    case (beat_number)
      3'd0: payload = {words[1], words[0]};
      3'd1: payload = {words[3], words[2]};
      3'd2: payload = {words[5], words[4]};
      3'd3: payload = {words[7], words[6]};
      default: payload = parity;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      beat <= '0;
      beat_tag <= '0;
      beat_tail <= 1'b0;
      wch_valid <= 1'b0;
    end else begin
      wch_valid <= beat_load;
      if (beat_load) begin
        sending <= beat_number != 3'd4;
        beat <= beat_number + 3'd1;
      end
      if (complete[2]) begin
        beat_tag <= row_tag;
        beat_tail <= row_tail;
      end
    end
  end

  // wch_data has no reset, so a beat is not loaded at the edge at which the synchronised reset
  // clears wch_valid, and the last beat sent stays on the port
  always_ff @(posedge clk) begin
    if (beat_load && !rst_warn) begin
      wch_data <= {complete[2] & row_head, beat_number, track, payload};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sets_sent <= '0;
    end else if (beat_load && beat_number == 3'd4 && beat_tail) begin
      sets_sent <= sets_sent + 32'd1;
    end
  end

  // credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= wch_credit;
    end
  end

  assign credit_return = credit_in & (in_flight != 8'd0);
  assign credit_ready = available >= 8'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      available <= '0;
      reserved <= '0;
      in_flight <= '0;
      limit <= '0;
      limit_pending <= 1'b1;
      limit_next <= '0;
    end else begin
      if (load_copies) begin
        limit_pending <= 1'b1;
        limit_next <= credit_limit;
      end else if (limit_pending && reserved == 8'd0 && in_flight == 8'd0) begin
        limit_pending <= 1'b0;
        limit <= limit_next;
      end
      if (!load_copies && limit_pending && reserved == 8'd0 && in_flight == 8'd0) begin
        available <= limit_next;
      end else if (row_start || credit_return) begin
        available <= available - (row_start ? 8'd5 : 8'd0) + 8'(credit_return);
      end
      if (row_start || beat_load) begin
        reserved <= reserved + (row_start ? 8'd5 : 8'd0) - 8'(beat_load);
      end
      if (beat_load || credit_return) begin
        in_flight <= in_flight + 8'(beat_load) - 8'(credit_return);
      end
    end
  end

  assign credits = {limit, available, reserved, in_flight};

  // Checks wait for the reset synchroniser, whose output is unknown until it has filled. A row
  // completes only once the previous row has left, so its first beat follows its last grant by four.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(complete[2] && sending));
      assert (in_flight <= limit);
      assert (!row_start || available >= 8'd5);
    end
  end

endmodule
