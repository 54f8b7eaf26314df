`timescale 1ns/1ps

module tb_framer;

  localparam int SHIFT_A [8] = '{0, 7, 15, 22, 30, 37, 45, 52};
  localparam int SHIFT_B [8] = '{3, 11, 19, 28, 36, 44, 53, 59};
  localparam int ROWS = 3 * 128;
  localparam int LIMITS [6] = '{5, 12, 7, 40, 5, 9};
  localparam int CYCLES = 20000;
  localparam int ERROR_LIMIT = 20;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_warn = 1'b0;
  logic [7:0]   row_grant = '0;
  logic         row_done = 1'b0;
  logic [2:0]   row_offset = '0;
  logic         row_start = 1'b0;
  logic [3:0]   row_track = '0;
  logic         row_first = 1'b0;
  logic         row_final = 1'b0;
  logic [479:0] read_data;
  logic         wch_credit = 1'b0;
  logic [127:0] wch_data;
  logic         wch_valid;
  logic         load_copies = 1'b0;
  logic [7:0]   credit_limit = '0;
  logic         credit_ready;
  logic         limit_pending;
  logic [31:0]  sets_sent;
  logic [31:0]  credits;

  dsf_framer dut (.*);

  always #5 clk = ~clk;

  int errors = 0;
  string fault = "";
  bit fault_used = 1'b0;

  task automatic fail(input string name, input string message);
    errors++;
    $error("check %s: %s", name, message);
    if (errors == ERROR_LIMIT) begin
      $fatal(1, "FAIL tb_framer: stopped after %0d errors", errors);
    end
  endtask

  function automatic bit corrupt(input string name);
    if (fault == name && !fault_used) begin
      fault_used = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [59:0] random_word();
    return 60'({$urandom, $urandom});
  endfunction

  function automatic logic [59:0] rotate(input logic [59:0] word, input int shift);
    logic [59:0] result;
    for (int i = 0; i < 60; i++) begin
      result[i] = word[(i + shift) % 60];
    end
    return result;
  endfunction

  function automatic logic [119:0] ldpc(input logic [479:0] data);
    logic [59:0] block_a;
    logic [59:0] block_b;
    block_a = '0;
    block_b = '0;
    for (int j = 0; j < 8; j++) begin
      block_a = block_a ^ rotate(data[60*j +: 60], SHIFT_A[j]);
      block_b = block_b ^ rotate(data[60*j +: 60], SHIFT_B[j]);
    end
    return {block_a ^ block_b, block_a};
  endfunction

  // row r of set s is row 128s + r here, and each set has its own rotation
  function automatic logic [3:0] track_of(input int index);
    return 4'((index % 128) + 5 * (index / 128) + 11);
  endfunction

  // bank read path: grant, macro access, read register
  logic [59:0] issued [8];
  bit          issued_valid [8];
  logic [59:0] access [8];
  bit          access_valid [8];
  logic [59:0] read_register [8];

  // rows and beats
  logic [479:0] row_words [ROWS];
  int           row_last [ROWS];
  int           grant_cycle [8];
  int           cycle = 0;
  int           row_index = 0;
  int           rows_done = 0;
  bit           active = 1'b0;
  int           hold_until = 0;
  int           beat_row = 0;
  int           beat = 0;
  int           sets_expected = 0;

  // credits
  int credit_due [$];
  int beats_sent = 0;
  int started = 0;
  int returned = 0;
  bit credit_older = 1'b0;
  int limit_applied = 0;
  int next_apply = 64;
  int applies = 0;

  // coverage
  int spread [8];
  int together [8];
  int credit_waits = 0;

  // The register of a bank takes the data of a read granted two cycles earlier and keeps it
  // until the bank's next read, whatever its kind.
  task automatic advance_banks();
    for (int b = 0; b < 8; b++) begin
      if (access_valid[b]) begin
        read_register[b] = access[b];
      end
      access[b] = issued[b];
      access_valid[b] = issued_valid[b];
      issued_valid[b] = 1'b0;
      read_data[60*b +: 60] = read_register[b];
    end
  endtask

  task automatic check_content(input logic [127:0] data);
    logic [7:0] header;
    logic [7:0] header_expected;
    logic [59:0] word;
    logic [59:0] word_expected;
    logic [119:0] parity;
    logic [119:0] parity_expected;
    int group;

    header = data[127:120];
    if (corrupt("header")) begin
      header[0] = ~header[0];
    end
    header_expected = {beat == 0 && beat_row % 128 == 0, 3'(beat), track_of(beat_row)};
    if (header !== header_expected) begin
      fail("header", $sformatf("row %0d beat %0d: header %h, expected %h",
                               beat_row, beat, header, header_expected));
    end

    if (beat < 4) begin
      for (int half = 0; half < 2; half++) begin
        group = 2 * beat + half;
        word = data[60*half +: 60];
        if (corrupt("data")) begin
          word[0] = ~word[0];
        end
        word_expected = row_words[beat_row][60*group +: 60];
        if (word !== word_expected) begin
          fail("data", $sformatf("row %0d (offset %0d) group %0d: %h, expected %h",
                                 beat_row, beat_row % 8, group, word, word_expected));
        end
      end
    end else begin
      parity = data[119:0];
      if (corrupt("parity")) begin
        parity[60] = ~parity[60];
      end
      parity_expected = ldpc(row_words[beat_row]);
      if (parity !== parity_expected) begin
        fail("parity", $sformatf("row %0d: %h, expected %h", beat_row, parity, parity_expected));
      end
      if (beat_row % 128 == 127) begin
        sets_expected++;
      end
    end
  endtask

  // A row's first beat is due 4 cycles after its last grant, the other four follow it.
  task automatic check_beats();
    logic valid;
    bit due;
    due = beat_row < rows_done && cycle == row_last[beat_row] + 4 + beat;
    valid = wch_valid;
    if (corrupt("timing")) begin
      valid = ~valid;
    end
    if (valid !== logic'(due)) begin
      fail("timing", $sformatf("cycle %0d: wch_valid %b with %s", cycle, valid,
                               due ? $sformatf("beat %0d of row %0d due", beat, beat_row) : "no beat due"));
    end

    if (wch_valid === 1'b1) begin
      beats_sent++;
      if ($urandom_range(0, 7) == 0) begin
        credit_due.push_back(cycle + $urandom_range(8, 30));
      end else begin
        credit_due.push_back(cycle + $urandom_range(1, 4));
      end
    end

    if (due) begin
      if (wch_valid === 1'b1) begin
        check_content(wch_data);
      end
      beat++;
      if (beat == 5) begin
        beat = 0;
        beat_row++;
      end
    end
  endtask

  // A beat is in flight from its cycle at the pins, and a credit pulse returns it two edges later.
  task automatic check_credits();
    logic [31:0] observed;
    int in_flight;
    int reserved;
    observed = credits;
    if (corrupt("credits")) begin
      observed[8] = ~observed[8];
    end
    in_flight = beats_sent - returned;
    reserved = 5 * started - beats_sent;
    if ($isunknown(observed) || observed[7:0] != in_flight || observed[15:8] != reserved) begin
      fail("credits", $sformatf("cycle %0d: credits %h with %0d reserved and %0d in flight",
                                cycle, observed, reserved, in_flight));
    end else if (int'(observed[23:16]) + reserved + in_flight != int'(observed[31:24])) begin
      fail("credits", $sformatf("cycle %0d: credits %h do not add up to the limit", cycle, observed));
    end else if (limit_pending === 1'b0 && observed[31:24] != limit_applied) begin
      fail("credits", $sformatf("cycle %0d: limit %0d, expected %0d", cycle, observed[31:24], limit_applied));
    end else if (credit_ready !== (observed[23:16] >= 8'd5)) begin
      fail("credits", $sformatf("cycle %0d: credit_ready %b with %0d available",
                                cycle, credit_ready, observed[23:16]));
    end

    observed = sets_sent;
    if (corrupt("sets")) begin
      observed[0] = ~observed[0];
    end
    if (observed !== sets_expected) begin
      fail("sets", $sformatf("cycle %0d: sets_sent %0d, expected %0d", cycle, observed, sets_expected));
    end
  endtask

  task automatic return_credits();
    wch_credit = 1'b0;
    if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      wch_credit = 1'b1;
      void'(credit_due.pop_front());
    end
  endtask

  task automatic apply_limit();
    load_copies = 1'b0;
    if (cycle == 1 || row_index == next_apply) begin
      if (cycle != 1) begin
        next_apply += 64;
      end
      load_copies = 1'b1;
      credit_limit = 8'(LIMITS[applies % 6]);
      limit_applied = LIMITS[applies % 6];
      applies++;
    end
  endtask

  // The words of a row are granted over up to four cycles, as a bank may first grant the
  // other three kinds of request once each.
  task automatic plan_row();
    int style;
    int late;
    int bank;
    bit spread_out;
    style = $urandom_range(0, 3);
    late = $urandom_range(1, 3);
    bank = $urandom_range(0, 7);
    for (int b = 0; b < 8; b++) begin
      case (style)
        0: grant_cycle[b] = cycle + 1;
        1: grant_cycle[b] = cycle + 1 + late;
        2: grant_cycle[b] = cycle + 1 + $urandom_range(0, 3);
        default: grant_cycle[b] = cycle + 1 + ((b == bank || $urandom_range(0, 3) == 0) ? late : 0);
      endcase
    end

    spread_out = 1'b0;
    for (int b = 1; b < 8; b++) begin
      spread_out |= grant_cycle[b] != grant_cycle[0];
    end
    if (spread_out) begin
      spread[row_index % 8]++;
    end else begin
      together[row_index % 8]++;
    end

    for (int g = 0; g < 8; g++) begin
      row_words[row_index][60*g +: 60] = random_word();
    end
  endtask

  task automatic read_rows();
    int last;
    row_start = 1'b0;
    row_grant = '0;
    row_done = 1'b0;
    row_offset = 3'(row_index);
    row_track = track_of(row_index);
    row_first = row_index % 128 == 0;
    row_final = row_index % 128 == 127;

    if (!active && row_index < ROWS && cycle >= hold_until && limit_pending === 1'b0) begin
      if (credit_ready !== 1'b1) begin
        credit_waits++;
      end else if ($urandom_range(0, 5) != 0) begin
        row_start = 1'b1;
        active = 1'b1;
        plan_row();
      end
    end else if (active) begin
      last = 0;
      for (int b = 0; b < 8; b++) begin
        last = grant_cycle[b] > last ? grant_cycle[b] : last;
        if (grant_cycle[b] == cycle) begin
          row_grant[b] = 1'b1;
          issued[b] = row_words[row_index][60*((b - row_index) & 7) +: 60];
          issued_valid[b] = 1'b1;
        end
      end
      if (last == cycle) begin
        row_done = 1'b1;
        row_last[row_index] = cycle;
        rows_done++;
        row_index++;
        hold_until = cycle + 4;
        active = 1'b0;
      end
    end
  endtask

  // column reads in the banks, also while a row word waits there
  task automatic read_columns();
    for (int b = 0; b < 8; b++) begin
      if (!issued_valid[b] && $urandom_range(0, 1) == 0) begin
        issued[b] = random_word();
        issued_valid[b] = 1'b1;
      end
    end
  endtask

  initial begin
    void'($value$plusargs("fault=%s", fault));
    for (int b = 0; b < 8; b++) begin
      issued_valid[b] = 1'b0;
      access_valid[b] = 1'b0;
      read_register[b] = random_word();
      read_data[60*b +: 60] = read_register[b];
    end
    for (int offset = 0; offset < 8; offset++) begin
      spread[offset] = 0;
      together[offset] = 0;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while ((beat_row < ROWS || credit_due.size() != 0) && cycle < CYCLES) begin
      @(negedge clk);
      cycle++;

      // inputs of the cycle before, as the framer took them
      returned += credit_older;
      credit_older = wch_credit;
      started += row_start;

      advance_banks();
      check_beats();
      check_credits();
      return_credits();
      apply_limit();
      read_rows();
      read_columns();
    end

    if (beat_row < ROWS) begin
      fail("timing", $sformatf("stopped after %0d cycles with %0d of %0d rows sent", cycle, beat_row, ROWS));
    end
    for (int offset = 0; offset < 8; offset++) begin
      int count;
      count = spread[offset];
      if (corrupt("coverage")) begin
        count = 0;
      end
      if (count < 8 || together[offset] < 2) begin
        fail("coverage", $sformatf("offset %0d: %0d rows spread over several cycles, %0d granted at once",
                                   offset, count, together[offset]));
      end
    end
    if (credit_waits == 0) begin
      fail("coverage", "no row waited for credits");
    end

    if (fault != "" && !fault_used) begin
      fail(fault, "fault never applied");
    end
    if (errors == 0) begin
      $display("PASS tb_framer: %0d rows in %0d cycles, %0d cycles waiting for credits",
               ROWS, cycle, credit_waits);
    end else begin
      $fatal(1, "FAIL tb_framer: %0d errors", errors);
    end
    $finish;
  end

endmodule
