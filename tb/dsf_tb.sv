module dsf_tb;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef DSF_DEEP
  localparam logic [31:0] BLOCK_ID = 32'h4453_4634;
  localparam longint SLOTS = 4;
`else
  localparam logic [31:0] BLOCK_ID = 32'h4453_4631;
  localparam longint SLOTS = 2;
`endif
  localparam longint SET_BITS = 112 * 480;
  localparam int STOP_CYCLES = 100;
  localparam int SHIFT_A [0:7] = '{0, 7, 15, 22, 30, 37, 45, 52};
  localparam int SHIFT_B [0:7] = '{3, 11, 19, 28, 36, 44, 53, 59};
  localparam longint WATCHDOG_MARGIN = 2000;
  localparam int QUIET_CYCLES = 16;

  logic         core_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         cfg_phase;
  logic [63:0]  s_axis_tdata;
  logic [7:0]   s_axis_tkeep;
  logic         s_axis_tlast;
  logic [15:0]  s_axis_tuser;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] wch_data;
  logic         wch_valid;
  logic         wch_credit;
  logic [7:0]   s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [7:0]   s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

`ifdef DSF_DEEP
  dsf_deep_top dut (.*);
`else
  dsf_top dut (.*);
`endif

  // case files
  string test_name;
  string case_folder;
  string run_name;
  string inject;
  real period_ns;
  logic [63:0] config_entry [longint];
  logic [63:0] beat_entry [longint];
  logic [63:0] op_entry [longint];
  logic [63:0] expect_entry [longint];
  longint rise_cycle;
  longint credit_delay;
  longint last_cycle;
  longint expect_count;
  longint beat_count;
  longint op_count;
  longint cycle;

  // records as sent
  int record_first_beat [$];
  int record_beats [$];
  int record_length [$];
  int record_sent [$];
  int beat_record [longint];
  int beat_opens [longint];
  int beat_pad [longint];
  int beat_drop [longint];
  longint accept_cycle [longint];

  // reset windows, release is the first cycle with the port high
  longint core_reset_start [$];
  longint core_reset_release [$];
  longint cfg_reset_start [$];
  longint cfg_reset_release [$];
  longint both_low_last;
  longint discard_cycle;
  longint cfg_fall_cycle;
  longint cfg_fall_length;

  // stream driver
  longint next_beat;
  bit offering;
  longint gap_base;
  longint accepted_beat [$];
  longint accepted_cycle [$];

  // channel model and credit bound
  longint credit_due [$];
  longint stall_end;
  longint in_flight;
  int limit_now;
  int limit_next [$];
  bit limit_pending;
  longint limit_apply_edge;
  int quiet_count;

  // operations
  longint op_position;
  bit op_active;
  int axi_kind;
  bit axi_accepted;
  int axi_read_check;
  bit axi_drop;
  longint axi_handshake_edge;
  int axi_expect_response;
  logic [31:0] axi_expect_data;
  logic [7:0] axi_address;
  logic [31:0] axi_data;
  logic [3:0] axi_strobe;
  int axi_hold;
  int axi_held;
  bit axi_waiting;
  bit axi_release;
  logic [31:0] axi_first_value;
  bit axi_model_check;
  logic [31:0] axi_model_value;
  int writes_seen;

  // register model
  logic [31:0] register_set_start;
  logic [31:0] register_rotation;
  logic [31:0] register_credit_limit;

  // rotation loads and the sequences still possible
  longint load_cycle [$];
  int load_value [$];
  logic [31:0] load_number [$];
  int hypothesis_load [$];
  int hypothesis_count [$];

  // sub data sets since the last release, for the SET_NUMBER reads
  longint epoch_bit_cycle [$];
  longint epoch_beat_cycle [$];
  int epoch_number_first [$];
  logic [31:0] epoch_number [$];
  longint number_read_cycle [$];
  logic [31:0] number_read_value [$];
  int number_reads_checked;

  // output beats
  longint expect_position;
  int out_row;
  int out_beat;
  longint out_previous_cycle;
  longint set_first_cycle;
  int set_rotation;
  int sets_checked;
  logic [59:0] set_word [0:127][0:7];
  logic [9:0] syndrome [0:47][0:15];
  longint set_end_cycle [$];
  longint sets_sent_cycle [$];

  // record parser
  int parse_mode;
  int header_bits;
  logic [19:0] header_value;
  int next_record;
  int byte_index;
  int byte_bits;
  logic [7:0] byte_value;
  int records_checked;

  // sampled outputs
  logic seen_ready;
  logic seen_valid;
  logic [127:0] seen_data;
  logic seen_phase;
  logic previous_phase;
  logic previous_phase_known;
  logic [127:0] previous_data;

  // stream stops and sets held
  int stop_length;
  longint stop_start;
  longint held_sets;
  longint held_cycle;
  longint resume_cycle;
  bit flushed_record [int];

  // slot_limits
  longint slot_check_cycle [$];
  int slot_check_kind [$];
  longint sets_started;
  longint reset_wraps;
  longint beats_out;
  longint cfg_beats_from;
  int offered_position;
  longint reset_access;
  bit reset_beat;
  bit [3:0] slot_checked;

  // GF(2^10)
  logic [9:0] field_exp [0:1022];
  int field_log [0:1023];

  function automatic void fail(string message);
    $display("dsf_tb %s, cycle %0d: %s", test_name, cycle, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  function automatic void field_init();
    logic [10:0] element;
    element = 11'd1;
    for (int i = 0; i < 1024; i++)
      field_log[i] = 0;
    for (int i = 0; i < 1023; i++) begin
      field_exp[i] = element[9:0];
      field_log[element[9:0]] = i;
      element = element << 1;
      if (element[10])
        element = element ^ 11'h409;
    end
  endfunction

  function automatic logic [9:0] field_scale(logic [9:0] value, int power);
    if (value == 10'd0)
      return 10'd0;
    return field_exp[(field_log[value] + power) % 1023];
  endfunction

  function automatic logic [59:0] rotate(logic [59:0] word, int shift);
    if (shift == 0)
      return word;
    return (word >> shift) | (word << (60 - shift));
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    for (int i = 0; i < 4; i++)
      if (strobe[i])
        old[8*i +: 8] = data[8*i +: 8];
    return old;
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // zone 2: the reset is surely seen at the ports, zone 1: it may be
  function automatic int core_zone(longint at);
    int zone;
    zone = 0;
    for (int i = 0; i < core_reset_start.size(); i++) begin
      if (at >= core_reset_start[i] + 3 && at <= core_reset_release[i] + 1)
        return 2;
      if (at >= core_reset_start[i] && at <= core_reset_release[i] + 6)
        zone = 1;
    end
    return zone;
  endfunction

  // cfg_clk flops may clear only at the next cfg_clk edge after the synchroniser
  function automatic int cfg_zone(longint at);
    int zone;
    zone = 0;
    for (int i = 0; i < cfg_reset_start.size(); i++) begin
      if (at >= cfg_reset_start[i] + 4 && at <= cfg_reset_release[i] + 1)
        return 2;
      if (at >= cfg_reset_start[i] && at <= cfg_reset_release[i] + 6)
        zone = 1;
    end
    return zone;
  endfunction

  function automatic bit cfg_port_low(longint at);
    for (int i = 0; i < cfg_reset_start.size(); i++)
      if (at >= cfg_reset_start[i] && at < cfg_reset_release[i])
        return 1;
    return 0;
  endfunction

  function automatic logic [7:0] record_byte(int record, int index);
    longint beat;
    if (index >= record_sent[record])
      return 8'd0;
    beat = record_first_beat[record] + index / 8;
    if (inject == "record" && record == 0 && index == 0)
      return beat_entry[4*beat + 3][7:0] ^ 8'd1;
    return beat_entry[4*beat + 3][8*(index % 8) +: 8];
  endfunction

  // case loading
  function automatic void read_case();
    string path;
    path = {"tests/cases/", test_name, "/"};
    if (!file_exists({path, "config.memh"}))
      fail({"missing ", path, "config.memh"});
    $readmemh({path, "config.memh"}, config_entry);
    for (int i = 0; i < 6; i++)
      if (!config_entry.exists(i))
        fail($sformatf("config.memh has no entry %0d", i));
    rise_cycle = config_entry[0];
    credit_delay = config_entry[1];
    last_cycle = config_entry[2];
    expect_count = config_entry[3];
    beat_count = config_entry[4];
    op_count = config_entry[5];

    if (beat_count > 0) begin
      if (!file_exists({path, "beats.memh"}))
        fail({"missing ", path, "beats.memh"});
      $readmemh({path, "beats.memh"}, beat_entry);
    end
    if (op_count > 0) begin
      if (!file_exists({path, "ops.memh"}))
        fail({"missing ", path, "ops.memh"});
      $readmemh({path, "ops.memh"}, op_entry);
    end
    if (expect_count > 0) begin
      if (!file_exists({path, "expect.memh"}))
        fail({"missing ", path, "expect.memh"});
      $readmemh({path, "expect.memh"}, expect_entry);
    end
    if (beat_entry.num() != 4 * beat_count || op_entry.num() != 4 * op_count || expect_entry.num() != 3 * expect_count)
      fail($sformatf("case files hold %0d, %0d and %0d entries against counts %0d, %0d and %0d",
                     beat_entry.num(), op_entry.num(), expect_entry.num(), beat_count, op_count, expect_count));
    for (longint i = 1; i < expect_count; i++)
      if (expect_entry[3*i] <= expect_entry[3*(i-1)])
        fail($sformatf("expect.memh beat %0d is not later than the one before", i));
  endfunction

  // read_case takes its folder from the run's name under tests/cases, so a case folder given by
  // +cases= is reached through a relative path put in the name while the case is read
  function automatic string case_name(string folder, string name);
    if (folder == "" || folder == "tests/cases" || folder == "tests/cases/")
      return name;
    if (folder.substr(0, 0) == "/")
      fail({"+cases=", folder, " is not relative to the run folder"});
    return {"../../", folder, "/", name};
  endfunction

  // records, and what each stream beat adds to the counters
  function automatic void build_records();
    int record;
    bit open;
    int count;
    int first;
    int length;
    logic [8:0] flags;
    record = -1;
    open = 0;
    for (longint beat = 0; beat < beat_count; beat++) begin
      flags = beat_entry[4*beat + 1][8:0];
      beat_opens[beat] = !open;
      if (!open) begin
        record++;
        record_first_beat.push_back(int'(beat));
        record_beats.push_back(0);
        record_length.push_back(int'(beat_entry[4*beat + 2][15:0]));
        record_sent.push_back(0);
        open = 1;
      end
      if (!flags[8] && flags[7:0] != 8'hff)
        fail($sformatf("beats.memh beat %0d is not a last beat but has tkeep %02h", beat, flags[7:0]));
      if ((flags[7:0] & (flags[7:0] + 8'd1)) != 8'd0)
        fail($sformatf("beats.memh beat %0d has tkeep %02h, not contiguous from bit 0", beat, flags[7:0]));
      count = $countones(flags[7:0]);
      first = record_sent[record];
      length = record_length[record];
      beat_record[beat] = record;
      beat_drop[beat] = first + count > length ? first + count - (first > length ? first : length) : 0;
      beat_pad[beat] = 0;
      record_sent[record] = first + count;
      record_beats[record] = record_beats[record] + 1;
      if (flags[8]) begin
        open = 0;
        if (record_sent[record] < length)
          beat_pad[beat] = length - record_sent[record];
      end
    end
  endfunction

  function automatic void apply_injections();
    if (inject == "expect_data" && expect_count > 0)
      expect_entry[2] = expect_entry[2] ^ 64'd1;
    if (inject == "expect_cycle" && expect_count > 0)
      expect_entry[0] = expect_entry[0] + 1;
    if (inject == "expect_short" && expect_count > 0)
      expect_count--;
    if (inject == "expect_tail") begin
      expect_entry[3*expect_count] = last_cycle + 1;
      expect_entry[3*expect_count + 1] = 64'd0;
      expect_entry[3*expect_count + 2] = 64'd0;
      expect_count++;
    end
    if (inject == "beats_tail") begin
      beat_entry[4*beat_count] = last_cycle;
      beat_entry[4*beat_count + 1] = 64'h1ff;
      beat_entry[4*beat_count + 2] = 64'd8;
      beat_entry[4*beat_count + 3] = 64'd0;
      beat_count++;
    end
    if (inject == "ops_tail") begin
      op_entry[4*op_count] = last_cycle - 1;
      op_entry[4*op_count + 1] = 64'd2;
      op_entry[4*op_count + 2] = 64'd0;
      op_entry[4*op_count + 3] = 64'd0;
      op_count++;
    end
  endfunction

  // rotation of every sub data set against the loads it may have latched
  function automatic void check_rotation(int observed, longint first_bit_cycle, longint first_beat_cycle);
    int forced;
    int newest;
    int next_load [$];
    int next_count [$];
    string allowed;
    forced = 0;
    newest = 0;
    allowed = "";
    for (int i = 0; i < load_cycle.size(); i++) begin
      if (load_cycle[i] + 4 <= first_bit_cycle)
        forced = i;
      if (load_cycle[i] < first_beat_cycle)
        newest = i;
    end
    for (int h = 0; h < hypothesis_load.size(); h++) begin
      int base;
      int value;
      base = hypothesis_load[h];
      if (base >= forced) begin
        value = (load_value[base] + hypothesis_count[h]) % 16;
        allowed = {allowed, $sformatf(" %0d", value)};
        if (value == observed) begin
          next_load.push_back(base);
          next_count.push_back(hypothesis_count[h] + 1);
        end
      end
      for (int i = (base + 1 > forced ? base + 1 : forced); i <= newest; i++) begin
        allowed = {allowed, $sformatf(" %0d", load_value[i])};
        if (load_value[i] == observed) begin
          bit known;
          known = 0;
          foreach (next_load[k])
            if (next_load[k] == i && next_count[k] == 1)
              known = 1;
          if (!known) begin
            next_load.push_back(i);
            next_count.push_back(1);
          end
        end
      end
    end
    if (next_load.size() == 0)
      fail($sformatf("sub data set starting in cycle %0d has rotation %0d, expected one of%s", first_beat_cycle, observed, allowed));
    hypothesis_load = next_load;
    hypothesis_count = next_count;
  endfunction

  function automatic void parse_bit(logic value, int row, int group, int position);
    if (parse_mode == 2) begin
      if (value !== 1'b0 || inject == "padding")
        fail($sformatf("padding bit %0d of row %0d group %0d is not zero", position, row, group));
      return;
    end

    if (parse_mode == 0) begin
      if (header_bits == 0 && value === 1'b0) begin
        parse_mode = 2;
        flushed_record[next_record] = 1;
        return;
      end
      header_value[header_bits] = value;
      header_bits++;
      if (header_bits < 20)
        return;
      if (inject == "header" && records_checked == 0)
        header_value[1] = 1'b1;
      if (header_value[3:1] !== 3'd0)
        fail($sformatf("record %0d header %05h has bits 3 to 1 set (row %0d)", next_record, header_value, row));
      if (next_record >= record_first_beat.size())
        fail($sformatf("header %05h in row %0d but only %0d records were sent", header_value, row, record_first_beat.size()));
      if (inject == "length" && records_checked == 0)
        header_value[4] = !header_value[4];
      if (header_value[19:4] !== record_length[next_record][15:0])
        fail($sformatf("record %0d has length %0d, expected %0d (row %0d)", next_record, header_value[19:4], record_length[next_record], row));
      header_bits = 0;
      byte_index = 0;
      byte_bits = 0;
      if (record_length[next_record] == 0) begin
        next_record++;
        records_checked++;
      end else begin
        parse_mode = 1;
      end
      return;
    end

    byte_value[byte_bits] = value;
    byte_bits++;
    if (byte_bits < 8)
      return;
    byte_bits = 0;
    if (byte_value !== record_byte(next_record, byte_index))
      fail($sformatf("record %0d byte %0d is %02h, expected %02h (row %0d)", next_record, byte_index, byte_value, record_byte(next_record, byte_index), row));
    byte_index++;
    if (byte_index == record_length[next_record]) begin
      next_record++;
      records_checked++;
      parse_mode = 0;
    end
  endfunction

  function automatic longint first_bit_beat();
    int record;
    int offset;
    record = next_record;
    if (record >= record_first_beat.size())
      fail($sformatf("sub data set %0d holds data but every record has been read", sets_checked));
    offset = parse_mode == 1 ? byte_index / 8 : 0;
    if (offset > record_beats[record] - 1)
      offset = record_beats[record] - 1;
    return record_first_beat[record] + offset;
  endfunction

  function automatic void finish_set();
    longint beat;
    // flat loops, so the simulator's compiler does not unroll them
    for (int n = 0; n < 48 * 16; n++)
      if (syndrome[n / 16][n % 16] !== 10'd0)
        fail($sformatf("sub data set ending in cycle %0d: column %0d has syndrome S%0d = %03h", cycle, n / 16, n % 16, syndrome[n / 16][n % 16]));

    if (parse_mode == 2)
      parse_mode = 0;
    beat = first_bit_beat();
    if (!accept_cycle.exists(beat))
      fail($sformatf("sub data set ending in cycle %0d starts in stream beat %0d, which was never accepted", cycle, beat));
    check_rotation(inject == "rotation" ? (set_rotation + 1) % 16 : set_rotation, accept_cycle[beat], set_first_cycle);
    epoch_bit_cycle.push_back(accept_cycle[beat]);
    epoch_beat_cycle.push_back(set_first_cycle);
    epoch_number_first.push_back(epoch_number.size());
    foreach (hypothesis_load[h])
      epoch_number.push_back(load_number[hypothesis_load[h]] + 32'(hypothesis_count[h] - 1));

    for (int n = 0; n < 112 * 480; n++)
      parse_bit(set_word[n / 480][(n / 60) % 8][n % 60], n / 480, (n / 60) % 8, n % 60);

    sets_checked++;
    set_end_cycle.push_back(cycle);
    sets_sent_cycle.push_back(cycle);
  endfunction

  function automatic void check_row_parity();
    logic [59:0] parity0;
    logic [59:0] parity1;
    logic [59:0] got0;
    logic [59:0] got1;
    parity0 = 60'd0;
    parity1 = 60'd0;
    for (int group = 0; group < 8; group++) begin
      parity0 = parity0 ^ rotate(set_word[out_row][group], SHIFT_A[group]);
      parity1 = parity1 ^ rotate(set_word[out_row][group], SHIFT_B[group]);
    end
    parity1 = parity1 ^ parity0;
    got0 = seen_data[59:0];
    got1 = seen_data[119:60];
    if (inject == "ldpc" && sets_checked == 0 && out_row == 0)
      got0[0] = !got0[0];
    if (got0 !== parity0 || got1 !== parity1)
      fail($sformatf("row %0d parity beat p0 %015h p1 %015h, check equations give p0 %015h p1 %015h", out_row, got0, got1, parity0, parity1));
  endfunction

  function automatic void take_row_beat();
    logic start;
    logic [2:0] number;
    logic [3:0] track;
    longint previous;
    start = seen_data[127];
    number = seen_data[126:124];
    track = seen_data[123:120];
    previous = out_previous_cycle;
    if (inject == "beat_number" && sets_checked == 0 && out_row == 1 && out_beat == 2)
      number = 3'd3;
    if (inject == "start_bit" && sets_checked == 0 && out_row == 1 && out_beat == 0)
      start = 1'b1;
    if (inject == "track" && sets_checked == 0 && out_row == 2)
      track = track + 4'd1;
    if (inject == "gap" && sets_checked == 0 && out_row == 1 && out_beat == 3)
      previous = previous - 1;

    if (out_beat != 0 && cycle != previous + 1)
      fail($sformatf("gap inside row %0d: beat %0d in cycle %0d after cycle %0d", out_row, out_beat, cycle, out_previous_cycle));
    if (number !== out_beat[2:0])
      fail($sformatf("row %0d: beat number %0d, expected %0d", out_row, number, out_beat));
    if (start !== (out_row == 0 && out_beat == 0))
      fail($sformatf("row %0d beat %0d: start-of-set bit %b, expected %b", out_row, out_beat, start, out_row == 0 && out_beat == 0));
    if (out_row == 0 && out_beat == 0) begin
      set_rotation = track;
      set_first_cycle = cycle;
      for (int n = 0; n < 48 * 16; n++)
        syndrome[n / 16][n % 16] = 10'd0;
    end
    if (track !== 4'((out_row + set_rotation) % 16))
      fail($sformatf("row %0d beat %0d: track %0d, expected %0d with rotation %0d", out_row, out_beat, track, (out_row + set_rotation) % 16, set_rotation));
    out_previous_cycle = cycle;

    if (out_beat < 4) begin
      set_word[out_row][2*out_beat] = seen_data[59:0];
      set_word[out_row][2*out_beat + 1] = seen_data[119:60];
      for (int n = 0; n < 2 * 6 * 16; n++) begin
        logic [9:0] value;
        int column;
        int i;
        value = seen_data[10 * (n / 16) +: 10];
        column = 6 * (2*out_beat + n / 96) + (n / 16) % 6;
        i = n % 16;
        if (inject == "rs" && sets_checked == 0 && out_row == 5 && column == 0)
          value[0] = !value[0];
        syndrome[column][i] = field_scale(syndrome[column][i], i) ^ value;
      end
      out_beat++;
      return;
    end

    check_row_parity();
    out_beat = 0;
    out_row++;
    if (out_row == 128) begin
      out_row = 0;
      finish_set();
    end
  endfunction

  // a read returns the number of the last set whose opening it may have seen, or 0 before the
  // first, and is left unjudged when a set that never completed may already have opened
  function automatic void check_set_numbers();
    longint next_bit;
    next_bit = -1;
    if (next_record < record_first_beat.size() && accept_cycle.exists(first_bit_beat()))
      next_bit = accept_cycle[first_bit_beat()];
    foreach (number_read_cycle[r]) begin
      longint sample;
      logic [31:0] value;
      bit found;
      string allowed;
      sample = number_read_cycle[r];
      value = number_read_value[r];
      if (inject == "set_number")
        value = value + 32'd1;
      found = 0;
      allowed = "";
      if (next_bit >= 0 && next_bit <= sample)
        continue;
      if (epoch_beat_cycle.size() == 0 || epoch_beat_cycle[0] > sample) begin
        allowed = " 0";
        found = value == 32'd0;
      end
      for (int j = 0; j < epoch_bit_cycle.size() && epoch_bit_cycle[j] <= sample; j++) begin
        int last;
        if (j + 1 < epoch_beat_cycle.size() && epoch_beat_cycle[j + 1] <= sample)
          continue;
        last = j + 1 < epoch_number_first.size() ? epoch_number_first[j + 1] : epoch_number.size();
        for (int k = epoch_number_first[j]; k < last; k++) begin
          allowed = {allowed, $sformatf(" %0d", epoch_number[k])};
          if (value == epoch_number[k])
            found = 1;
        end
      end
      if (!found)
        fail($sformatf("SET_NUMBER read at the end of cycle %0d is %0d, expected one of%s", sample, value, allowed));
      number_reads_checked++;
    end
    epoch_bit_cycle.delete();
    epoch_beat_cycle.delete();
    epoch_number_first.delete();
    epoch_number.delete();
    number_read_cycle.delete();
    number_read_value.delete();
  endfunction

  function automatic void discard_output();
    check_set_numbers();
    out_row = 0;
    out_beat = 0;
    parse_mode = 0;
    header_bits = 0;
    in_flight = 0;
  endfunction

  function automatic void output_beat();
    logic [127:0] expected;
    bit valid;
    if (core_zone(cycle) == 0 && $isunknown(wch_valid))
      fail("wch_valid is unknown");
    valid = seen_valid === 1'b1;

    if (expect_position < expect_count && expect_entry[3*expect_position] == cycle) begin
      expected = {expect_entry[3*expect_position + 1], expect_entry[3*expect_position + 2]};
      if (!valid)
        fail($sformatf("expected beat %0d in cycle %0d is missing: expected %032h", expect_position, cycle, expected));
      if (seen_data !== expected)
        fail($sformatf("beat %0d in cycle %0d: expected %032h, got %032h", expect_position, cycle, expected, seen_data));
      expect_position++;
    end else if (valid) begin
      if (expect_position < expect_count)
        fail($sformatf("unexpected beat in cycle %0d: got %032h, next expected beat is in cycle %0d", cycle, seen_data, expect_entry[3*expect_position]));
      else
        fail($sformatf("unexpected beat in cycle %0d after the last expected one: got %032h", cycle, seen_data));
    end

    if (valid)
      take_row_beat();
  endfunction

  function automatic void check_credit_bound();
    int bound;
    if (core_zone(cycle) != 0)
      return;
    if (limit_pending && cycle >= limit_apply_edge + 4 && in_flight == 0 && seen_valid !== 1'b1)
      quiet_count++;
    else
      quiet_count = 0;
    // the load also waits for reserved credits, which the ports do not show, so the new
    // limit is taken as loaded only after the channel has been empty for a while
    if (limit_pending && quiet_count >= QUIET_CYCLES) begin
      limit_now = limit_next[limit_next.size() - 1];
      limit_next.delete();
      limit_pending = 0;
    end
    bound = limit_now;
    foreach (limit_next[k])
      if (limit_next[k] > bound)
        bound = limit_next[k];
    if (inject == "credit")
      bound = 1;
    // the credit returned in this cycle cannot have been counted yet
    if (in_flight + wch_credit > bound)
      fail($sformatf("%0d beats in flight against a credit limit of %0d", in_flight + wch_credit, bound));
  endfunction

  function automatic void check_reset_outputs();
    logic ready;
    logic valid;
    logic axi_awready;
    ready = seen_ready;
    valid = seen_valid;
    axi_awready = s_axil_awready;
    if (inject == "ready_in_reset")
      ready = 1'b1;
    if (inject == "axi_in_reset")
      axi_awready = 1'b1;
    if (core_zone(cycle) == 2 && (ready !== 1'b0 || valid !== 1'b0))
      fail($sformatf("core reset is seen but s_axis_tready is %b and wch_valid is %b", ready, valid));
    if (cfg_zone(cycle) == 2 && {axi_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'd0)
      fail($sformatf("cfg reset is seen but awready %b wready %b bvalid %b arready %b rvalid %b",
                     axi_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
    if (inject == "unknown" && cycle == rise_cycle + 20)
      ready = 1'bx;
    if (core_zone(cycle) == 0 && $isunknown(ready))
      fail("s_axis_tready is unknown");
    if (cfg_zone(cycle) == 0 && $isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}))
      fail("an AXI4-Lite ready or valid output is unknown");

    if (!core_rst_n && !cfg_rst_n)
      both_low_last = cycle;
    if (cycle > both_low_last + 6) begin
      logic phase;
      phase = seen_phase;
      if (inject == "cfg_phase" && cycle == both_low_last + 20)
        phase = previous_phase;
      if ($isunknown(phase) || phase === previous_phase)
        fail($sformatf("cfg_phase is %b after %b, it must alternate", phase, previous_phase));
    end
  endfunction

  // counters, reads sampled at the end of cycle cfg_edge - 1
  function automatic longint count_accepted(int kind, longint cfg_edge, bit lower);
    longint total;
    total = 0;
    for (int k = 0; k < accepted_beat.size(); k++) begin
      longint beat;
      beat = accepted_beat[k];
      if (lower) begin
        if (k + 4 >= accepted_beat.size() || accepted_cycle[k + 4] > cfg_edge - 5)
          break;
      end else if (accepted_cycle[k] > cfg_edge - 1) begin
        break;
      end
      case (kind)
        0: total += beat_opens[beat];
        1: total += beat_pad[beat];
        default: total += beat_drop[beat];
      endcase
    end
    return total;
  endfunction

  function automatic longint count_sets(longint last);
    longint total;
    total = 0;
    foreach (sets_sent_cycle[k])
      if (sets_sent_cycle[k] <= last)
        total++;
    return total;
  endfunction

  function automatic void check_counter(string name, logic [31:0] read, longint lower, longint upper);
    longint value;
    value = longint'(read);
    if (inject == "axi_counter")
      upper = lower - 1;
    if (value < lower || value > upper)
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, lower, upper));
  endfunction

  function automatic void check_core_read(logic [31:0] value);
    longint cfg_edge;
    cfg_edge = axi_handshake_edge;
    if (inject == "axi_status" && axi_address == 8'h14)
      value[0] = 1'b1;
    if (inject == "axi_credits" && axi_address == 8'h2c)
      value[24] = !value[24];
    case (axi_address)
      8'h14: if (value[31:4] !== 28'd0 || value[0] !== 1'b0)
        fail($sformatf("STATUS reads %08h outside core reset", value));
      8'h18: begin
        number_read_cycle.push_back(cfg_edge - 1);
        number_read_value.push_back(value);
      end
      8'h1c: check_counter("SETS_SENT", value, count_sets(cfg_edge - 7), count_sets(cfg_edge + 1));
      8'h20: check_counter("RECORDS", value, count_accepted(0, cfg_edge, 1), count_accepted(0, cfg_edge, 0));
      8'h24: check_counter("PAD_BYTES", value, count_accepted(1, cfg_edge, 1), count_accepted(1, cfg_edge, 0));
      8'h28: check_counter("DROP_BYTES", value, count_accepted(2, cfg_edge, 1), count_accepted(2, cfg_edge, 0));
      8'h2c: begin
        bit known;
        if (value[7:0] + value[15:8] + value[23:16] != {2'd0, value[31:24]})
          fail($sformatf("CREDITS reads %08h, its counts do not add up to the limit", value));
        known = value[31:24] == limit_now[7:0];
        foreach (limit_next[k])
          if (value[31:24] == limit_next[k][7:0])
            known = 1;
        if (!known)
          fail($sformatf("CREDITS reads %08h, working limit expected %0d", value, limit_now));
      end
      default: ;
    endcase
  endfunction

  // operations
  function automatic void start_core_reset(longint length);
    int record;
    core_rst_n = 1'b0;
    core_reset_start.push_back(cycle);
    core_reset_release.push_back(cycle + length);
    discard_cycle = cycle + 3;
    credit_due.delete();
    if (next_beat < beat_count) begin
      record = beat_record[next_beat];
      if (offering || beat_opens[next_beat] == 0)
        record++;
      next_beat = record < record_first_beat.size() ? record_first_beat[record] : beat_count;
    end
    offering = 0;
  endfunction

  function automatic void release_core_reset();
    core_rst_n = 1'b1;
    gap_base = cycle;
    accepted_beat.delete();
    accepted_cycle.delete();
    sets_sent_cycle.delete();
    load_cycle = '{cycle};
    load_value = '{int'(register_rotation[3:0])};
    load_number = '{register_set_start};
    hypothesis_load = '{0};
    hypothesis_count = '{0};
    limit_now = int'(register_credit_limit[7:0]);
    limit_next.delete();
    limit_pending = 0;
    in_flight = 0;
    next_record = next_beat < beat_count ? beat_record[next_beat] : record_first_beat.size();
  endfunction

  function automatic void start_cfg_reset(longint length);
    cfg_rst_n = 1'b0;
    cfg_reset_start.push_back(cycle);
    cfg_reset_release.push_back(cycle + length);
    cfg_fall_cycle = -1;
  endfunction

  // a reset or a stall is done in the cycle it starts, so later operations act while it lasts
  function automatic void run_operations();
    if (!core_rst_n && cycle >= core_reset_release[$])
      release_core_reset();
    if (!cfg_rst_n && cycle >= cfg_reset_release[$])
      cfg_rst_n = 1'b1;
    if (cycle == cfg_fall_cycle)
      start_cfg_reset(cfg_fall_length);

    // the registers clear when the synchronised reset arrives
    if (cfg_reset_start[$] != 0 && cycle == cfg_reset_start[$] + 3) begin
      register_set_start = 32'd0;
      register_rotation = 32'd0;
      register_credit_limit = 32'd16;
    end

    while (op_position < op_count) begin
      longint base;
      longint kind;
      base = 4 * op_position;
      kind = op_entry[base + 1];
      if (op_active)
        return;
      if (cycle < longint'(op_entry[base]) || cycle < rise_cycle)
        return;
      case (kind)
        1, 2: begin
          if (previous_phase !== 1'b1 || cycle <= both_low_last + 4)
            return;
          axi_address = op_entry[base + 2][7:0];
          axi_data = op_entry[base + 3][31:0];
          axi_strobe = op_entry[base + 3][35:32];
          axi_hold = int'(op_entry[base + 3][47:40]);
          axi_held = 0;
          axi_waiting = 0;
          axi_model_check = kind == 2 && op_entry[base + 3][32];
          axi_model_value = op_entry[base + 3][31:0];
          if (kind == 1) begin
            s_axil_awaddr = axi_address;
            s_axil_wdata = axi_data;
            s_axil_wstrb = axi_strobe;
            s_axil_awvalid = 1'b1;
            s_axil_wvalid = 1'b1;
            s_axil_bready = axi_hold == 0;
          end else begin
            s_axil_araddr = axi_address;
            s_axil_arvalid = 1'b1;
            s_axil_rready = axi_hold == 0;
          end
          axi_kind = int'(kind);
          axi_accepted = 0;
          op_active = 1;
          return;
        end
        3: start_core_reset(op_entry[base + 3]);
        4: begin
          cfg_fall_cycle = cycle + longint'(op_entry[base + 2]);
          cfg_fall_length = longint'(op_entry[base + 3]);
          if (cfg_fall_cycle == cycle)
            start_cfg_reset(cfg_fall_length);
        end
        5: if (cycle + longint'(op_entry[base + 3]) > stall_end)
          stall_end = cycle + longint'(op_entry[base + 3]);
        default: fail($sformatf("operation %0d has unknown kind %0d", op_position, kind));
      endcase
      op_position++;
    end
  endfunction

  function automatic void expect_write(longint cfg_edge);
    int zone;
    logic [31:0] value;
    zone = core_zone(cfg_edge - 1);
    axi_expect_response = 2;
    case (axi_address)
      8'h04: axi_expect_response = zone == 2 ? 2 : zone == 1 ? -1 : 0;
      8'h08: begin
        register_set_start = merge(register_set_start, axi_data, axi_strobe);
        axi_expect_response = 0;
      end
      8'h0c: begin
        register_rotation = merge(register_rotation, axi_data, axi_strobe) & 32'hf;
        axi_expect_response = 0;
      end
      8'h10: begin
        value = merge(register_credit_limit, axi_data, axi_strobe);
        if (value >= 5 && value <= 255) begin
          register_credit_limit = value;
          axi_expect_response = 0;
        end
      end
      default: ;
    endcase
    if (inject == "axi_slverr" && writes_seen == 0)
      axi_expect_response = axi_expect_response == 0 ? 2 : 0;
    writes_seen++;
  endfunction

  function automatic void expect_read(longint cfg_edge);
    int zone;
    zone = core_zone(cfg_edge - 1);
    axi_expect_response = 0;
    axi_read_check = 0;
    case (axi_address)
      8'h00: axi_expect_data = inject == "axi_id" ? BLOCK_ID ^ 32'd1 : BLOCK_ID;
      8'h04: axi_expect_data = 32'd0;
      8'h08: axi_expect_data = inject == "axi_register" ? register_set_start ^ 32'd1 : register_set_start;
      8'h0c: axi_expect_data = register_rotation;
      8'h10: axi_expect_data = register_credit_limit;
      8'h14, 8'h18, 8'h1c, 8'h20, 8'h24, 8'h28, 8'h2c: begin
        axi_expect_data = {31'd0, axi_address == 8'h14};
        axi_read_check = zone;
      end
      default: begin
        axi_expect_response = 2;
        axi_read_check = 1;
      end
    endcase
  endfunction

  // A command whose handshake cycle already sees cfg_rst_n low meets the reset warning in its
  // command cycle, so the core ignores it although the write was answered OKAY.
  function automatic void command_done();
    if (axi_address != 8'h04 || !axi_strobe[0])
      return;
    if (cfg_port_low(axi_handshake_edge - 1) && inject != "command_in_reset")
      return;
    if (axi_data[0]) begin
      load_cycle.push_back(axi_handshake_edge);
      load_value.push_back(int'(register_rotation[3:0]));
      load_number.push_back(register_set_start);
      limit_next.push_back(int'(register_credit_limit[7:0]));
      limit_pending = 1;
      limit_apply_edge = axi_handshake_edge;
      quiet_count = 0;
    end
    if (test_name == "slot_limits" && axi_data[1:0] != 2'd0) begin
      slot_check_cycle.push_back(axi_handshake_edge);
      slot_check_kind.push_back(axi_data[0] ? 0 : 1);
    end
    if (test_name == "urgent_slots" && axi_data[1:0] != 2'd0) begin
      slot_check_cycle.push_back(axi_handshake_edge);
      slot_check_kind.push_back(axi_data[0] ? 0 : 1);
    end
  endfunction

  function automatic void axi_handshakes();
    longint cfg_edge;
    logic response_valid;
    logic data_valid;
    cfg_edge = cycle + 1;
    response_valid = s_axil_bvalid;
    data_valid = s_axil_rvalid;
    if (inject == "response_held" && axi_waiting && axi_held == 1) begin
      response_valid = 1'b0;
      data_valid = 1'b0;
    end

    if (axi_waiting && ((axi_kind == 1 && response_valid !== 1'b1) || (axi_kind == 2 && data_valid !== 1'b1)))
      fail($sformatf("%s fell at cfg edge %0d before it was taken", axi_kind == 1 ? "bvalid" : "rvalid", cfg_edge));

    if (response_valid === 1'b1) begin
      if (axi_kind != 1 || !axi_accepted || (!axi_waiting && cfg_edge != axi_handshake_edge + 2 + (inject == "axi_timing")))
        fail($sformatf("bvalid at cfg edge %0d does not answer a write accepted at edge %0d", cfg_edge, axi_handshake_edge));
      if (axi_expect_response >= 0 && s_axil_bresp !== 2'(axi_expect_response))
        fail($sformatf("write to %02h data %08h strobes %h: bresp %0d, expected %0d", axi_address, axi_data, axi_strobe, s_axil_bresp, axi_expect_response));
      axi_waiting = 1;
      if (s_axil_bready === 1'b1) begin
        if (s_axil_bresp === 2'd0)
          command_done();
        axi_kind = 0;
        axi_waiting = 0;
        op_active = 0;
        op_position++;
      end else begin
        axi_held++;
        axi_release = axi_held >= axi_hold;
      end
    end
    if (data_valid === 1'b1) begin
      logic [31:0] value;
      if (axi_kind != 2 || !axi_accepted || (!axi_waiting && cfg_edge != axi_handshake_edge + 2 + (inject == "axi_timing")))
        fail($sformatf("rvalid at cfg edge %0d does not answer a read accepted at edge %0d", cfg_edge, axi_handshake_edge));
      value = s_axil_rdata;
      if (inject == "axi_reset_zero" && axi_read_check == 2)
        value = value ^ 32'd1;
      if (inject == "status_model" && axi_model_check)
        value = value ^ 32'd2;
      if (axi_waiting && value !== axi_first_value)
        fail($sformatf("read of %02h: rdata changed from %08h to %08h while rvalid was held", axi_address, axi_first_value, value));
      if (s_axil_rresp !== 2'(axi_expect_response))
        fail($sformatf("read of %02h: rresp %0d, expected %0d", axi_address, s_axil_rresp, axi_expect_response));
      if (!axi_waiting && ((axi_read_check == 0 && axi_address < 8'h14) || axi_read_check == 2) && value !== axi_expect_data)
        fail($sformatf("read of %02h: %08h, expected %08h", axi_address, value, axi_expect_data));
      if (axi_model_check && value !== axi_model_value)
        fail($sformatf("read of %02h: %08h, the model read %08h", axi_address, value, axi_model_value));
      if (!axi_waiting && axi_read_check == 0 && axi_address >= 8'h14 && axi_address <= 8'h2c)
        check_core_read(value);
      axi_first_value = value;
      axi_waiting = 1;
      if (s_axil_rready === 1'b1) begin
        axi_kind = 0;
        axi_waiting = 0;
        op_active = 0;
        op_position++;
      end else begin
        axi_held++;
        axi_release = axi_held >= axi_hold;
      end
    end

    if (axi_kind == 1 && !axi_accepted && (s_axil_awready === 1'b1 || s_axil_wready === 1'b1)) begin
      logic write_ready;
      write_ready = inject == "axi_ready" ? 1'b0 : s_axil_wready;
      if (s_axil_awready !== 1'b1 || write_ready !== 1'b1)
        fail($sformatf("awready %b and wready %b are not raised together", s_axil_awready, write_ready));
      axi_handshake_edge = cfg_edge;
      axi_accepted = 1;
      axi_drop = 1;
      expect_write(cfg_edge);
    end
    if (axi_kind == 2 && !axi_accepted && s_axil_arready === 1'b1) begin
      axi_handshake_edge = cfg_edge;
      axi_accepted = 1;
      axi_drop = 1;
      expect_read(cfg_edge);
    end
  endfunction

  function automatic void drive_inputs();
    if (axi_drop) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      axi_drop = 0;
    end
    if (axi_release) begin
      s_axil_bready = 1'b1;
      s_axil_rready = 1'b1;
      axi_release = 0;
    end

    wch_credit = 1'b0;
    if (core_rst_n && cycle >= stall_end && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      wch_credit = 1'b1;
      void'(credit_due.pop_front());
      in_flight--;
    end
    // queued after this cycle's credit, so a delay of zero still returns it a cycle later
    if (core_rst_n && seen_valid === 1'b1) begin
      credit_due.push_back(cycle + credit_delay);
      in_flight++;
    end

    if (!core_rst_n) begin
      s_axis_tvalid = 1'b0;
      return;
    end
    if (!offering && next_beat < beat_count && cycle >= gap_base + 1 + longint'(beat_entry[4*next_beat])) begin
      offering = 1;
      s_axis_tlast = beat_entry[4*next_beat + 1][8];
      s_axis_tkeep = beat_entry[4*next_beat + 1][7:0];
      s_axis_tuser = beat_entry[4*next_beat + 2][15:0];
      s_axis_tdata = beat_entry[4*next_beat + 3];
    end
    s_axis_tvalid = offering;
  endfunction

  function automatic void stream_handshake();
    if (!offering)
      return;
    if (seen_ready === 1'b1) begin
      accept_cycle[next_beat] = cycle;
      accepted_beat.push_back(next_beat);
      accepted_cycle.push_back(cycle);
      gap_base = cycle;
      next_beat++;
      offering = 0;
    end else if (seen_ready !== 1'b0) begin
      fail("s_axis_tready is unknown while a beat is offered");
    end
  endfunction

  // wch_data keeps the last beat between beats, through a core reset too
  function automatic void check_data_hold();
    logic [127:0] data;
    data = seen_data;
    if (inject == "data_hold" && cycle == last_cycle - 1)
      data[29] = !data[29];
    if (seen_valid !== 1'b1 && cycle >= 4 && data !== previous_data)
      fail($sformatf("wch_data changed from %032h to %032h with wch_valid low", previous_data, data));
  endfunction

  // bits that a taken beat adds to the sub data sets, header and padding included
  function automatic longint beat_bits(longint beat);
    int bytes;
    bytes = $countones(beat_entry[4*beat + 1][7:0]) - beat_drop[beat] + beat_pad[beat];
    return longint'(20 * beat_opens[beat] + 8 * bytes);
  endfunction

  // Sets taken from the stream since the core reset, complete and begun. A set closed by a flush
  // ends with the record before the first one of the next set, which the parser has marked.
  function automatic longint sets_taken(longint at, bit begun);
    longint bits;
    bits = 0;
    foreach (accepted_beat[k]) begin
      longint beat;
      beat = accepted_beat[k];
      if (accepted_cycle[k] >= at)
        break;
      if (beat_opens[beat] != 0 && flushed_record.exists(beat_record[beat]))
        bits = (bits + SET_BITS - 1) / SET_BITS * SET_BITS;
      bits += beat_bits(beat);
    end
    return begun ? (bits + SET_BITS - 1) / SET_BITS : bits / SET_BITS;
  endfunction

  // complete sets in the buffer at cycle at, less those whose last beat has left
  function automatic longint sets_held(longint at);
    return sets_taken(at, 0) - count_sets(at);
  endfunction

  // Slots in use at cycle at, the filling one included. A slot is free from the cycle after the
  // last grant of its row 127, which is 7 cycles before that row's parity beat, so this is known
  // only 7 cycles later.
  function automatic longint slots_used(longint at);
    return sets_taken(at, 1) - count_sets(at + 7);
  endfunction

  function automatic longint slots_complete(longint at);
    return sets_taken(at, 0) - count_sets(at + 7);
  endfunction

  // a beat refused for STOP_CYCLES cycles in a row means the buffer is full
  function automatic void watch_stream();
    if (core_zone(cycle) != 0 || !offering || seen_ready !== 1'b0) begin
      if (held_cycle == stop_start && stop_length >= STOP_CYCLES && resume_cycle < 0)
        resume_cycle = cycle;
      stop_length = 0;
      return;
    end
    if (stop_length == 0)
      stop_start = cycle;
    stop_length++;
    if (stop_length == STOP_CYCLES && held_sets < 0) begin
      held_sets = sets_held(stop_start);
      held_cycle = stop_start;
    end
  endfunction

  function automatic void check_held_sets(bit figure);
    longint held;
    if (held_sets < 0)
      fail($sformatf("the stream never stopped for %0d cycles", STOP_CYCLES));
    held = inject == "held_sets" ? held_sets - 1 : held_sets;
    if (figure)
      $display("FIGURE held_sets %0d", held);
    if (held != SLOTS)
      fail($sformatf("the stream stopped in cycle %0d with %0d sub data sets held, expected %0d", held_cycle, held, SLOTS));
    check_resume();
  endfunction

  // The first slot freed after the stop is the one of the first set to leave, freed by the grant
  // of its row 127's last word in cycle G, and s_axis_tready rises in G + 2. That grant is 8
  // cycles before the row's parity beat.
  function automatic void check_resume();
    longint freed;
    freed = -1;
    foreach (set_end_cycle[k])
      if (freed < 0 && set_end_cycle[k] > held_cycle)
        freed = set_end_cycle[k] - 8;
    if (inject == "resume")
      resume_cycle++;
    if (resume_cycle < 0 || freed < 0)
      fail($sformatf("the stream stopped in cycle %0d and did not resume, or no set left after it", held_cycle));
    if (resume_cycle != freed + 2)
      fail($sformatf("the stream resumed in cycle %0d, expected %0d after the last grant of row 127 in cycle %0d",
                     resume_cycle, freed + 2, freed));
  endfunction

  // slot_limits: an APPLY and the core reset with every slot in use, a FLUSH with three in use and
  // one of them filling
  function automatic void check_slots(int kind, longint at);
    string event_name [4] = '{"APPLY", "FLUSH", "cfg reset", "core reset"};
    longint used;
    longint complete;
    used = slots_used(at);
    complete = slots_complete(at);
    if (inject == "slot_count")
      used++;
    case (kind)
      0: if (used != SLOTS)
        fail($sformatf("APPLY in cycle %0d with %0d slots in use, expected %0d", at, used, SLOTS));
      1: if (used != 3 || complete != 2)
        fail($sformatf("FLUSH in cycle %0d with %0d slots in use and %0d of them complete, expected 3 and 2",
                       at, used, complete));
      default: begin
        if (used != SLOTS)
          fail($sformatf("core reset in cycle %0d with %0d slots in use, expected %0d", at, used, SLOTS));
        if (reset_wraps < 2)
          fail($sformatf("core reset in cycle %0d after %0d sub data sets, the slot ring wrapped %0d times",
                         at, sets_started, reset_wraps));
      end
    endcase
    $display("dsf_tb slot_limits: %s in cycle %0d with %0d slots in use, %0d of them complete",
             event_name[kind], at, used, complete);
    slot_checked[kind] = 1;
  endfunction

  // slot_limits: traffic through the cfg reset, the ring's wraps before the core reset, and the
  // host back in the first cycles after it
  function automatic void watch_slots();
    if (seen_valid === 1'b1) begin
      beats_out++;
      if (seen_data[127] === 1'b1)
        sets_started++;
    end

    if (slot_check_cycle.size() > 0 && cycle >= slot_check_cycle[0] + 7) begin
      check_slots(slot_check_kind[0], slot_check_cycle[0]);
      void'(slot_check_cycle.pop_front());
      void'(slot_check_kind.pop_front());
    end

    if (cfg_reset_start.size() > 1 && cycle == cfg_reset_start[$])
      cfg_beats_from = beats_out;
    if (cfg_reset_start.size() > 1 && cycle == cfg_reset_release[$]) begin
      int taken;
      taken = 0;
      foreach (accepted_cycle[k])
        if (accepted_cycle[k] >= cfg_reset_start[$])
          taken++;
      if (inject == "cfg_traffic")
        taken = 0;
      if (taken == 0 || beats_out == cfg_beats_from)
        fail($sformatf("cfg reset in cycles %0d to %0d with %0d stream beats taken and %0d beats sent",
                       cfg_reset_start[$], cycle - 1, taken, beats_out - cfg_beats_from));
      slot_checked[2] = 1;
    end

    // the rows in flight still leave in the first two cycles of the reset
    if (core_reset_start.size() > 1 && cycle == core_reset_start[$]) begin
      reset_wraps = inject == "slot_wraps" ? 1 : (sets_started - 1) / SLOTS;
      reset_access = -1;
      reset_beat = 0;
    end
    if (core_reset_start.size() > 1 && cycle == core_reset_start[$] + 2) begin
      check_slots(3, core_reset_start[$]);
      sets_started = 0;
    end

    if (op_active && op_position != longint'(offered_position)) begin
      offered_position = int'(op_position);
      if (core_reset_start.size() > 1 && reset_access < 0 && cycle >= core_reset_release[$])
        reset_access = cycle;
    end
    if (core_reset_start.size() > 1 && cycle == core_reset_release[$] + 1)
      reset_beat = offering || (accepted_cycle.size() > 0 && accepted_cycle[$] == cycle);
  endfunction

  function automatic void check_slot_limits();
    check_held_sets(0);
    if (slot_checked != 4'b1111)
      fail($sformatf("slot_limits lacks an event (core reset, cfg reset, FLUSH, APPLY checked: %b)", slot_checked));
    $display("dsf_tb slot_limits: %0d sets held when the stream stopped in cycle %0d, %0d wraps of the slot ring",
             held_sets, held_cycle, reset_wraps);
    if (inject == "reset_access")
      reset_access = core_reset_release[$] + 2;
    if (reset_access < 0 || reset_access > core_reset_release[$] + 1)
      fail($sformatf("no access offered in cycle %0d or %0d after the core reset", core_reset_release[$], core_reset_release[$] + 1));
    if (!reset_beat || inject == "reset_beat")
      fail($sformatf("no stream beat offered in cycle %0d after the core reset", core_reset_release[$] + 1));
  endfunction

  function automatic void end_of_run();
    longint interval;
    if (expect_position < expect_count)
      fail($sformatf("%0d expected beats are missing, the first in cycle %0d", expect_count - expect_position, expect_entry[3*expect_position]));
    if (op_position < op_count)
      fail($sformatf("operation %0d of %0d has not finished", op_position, op_count));
    if (next_beat < beat_count)
      fail($sformatf("stream beat %0d of %0d has not been accepted", next_beat, beat_count));
    check_set_numbers();
    if (test_name == "workload" || test_name == "short_records") begin
      if (set_end_cycle.size() < 2)
        fail($sformatf("%0d complete sub data sets, two are needed for the interval", set_end_cycle.size()));
      interval = set_end_cycle[set_end_cycle.size() - 1] - set_end_cycle[set_end_cycle.size() - 2];
      if (test_name == "workload")
        $display("FIGURE set_cycles %0d", interval);
      else
        $display("FIGURE short_set_cycles %0d", interval);
    end
    $display("dsf_tb %s: %0d beats, %0d sub data sets, %0d records and %0d set numbers checked",
             test_name, expect_count, sets_checked, records_checked, number_reads_checked);
    if (test_name == "held_sets")
      check_held_sets(1);
    if (test_name == "slot_limits")
      check_slot_limits();
    // the ECO revision's slot_limits, which also gives the held sets' figure
    if (test_name == "urgent_slots") begin
      check_held_sets(1);
      check_slot_limits();
    end
    $display("BENCH PASS");
    $finish;
  endfunction

  function automatic void step();
    run_operations();
    if (cycle == discard_cycle)
      discard_output();

    seen_ready = s_axis_tready;
    seen_valid = wch_valid;
    seen_data = wch_data;
    seen_phase = cfg_phase;

    // flops start at random in a gate-level run, so nothing is judged before the reset has acted
    if (cycle >= 3) begin
      check_reset_outputs();
      output_beat();
      check_data_hold();
    end
    drive_inputs();
    check_credit_bound();

    stream_handshake();
    watch_stream();
    if (test_name == "slot_limits")
      watch_slots();
    if (test_name == "urgent_slots")
      watch_slots();
    if (seen_phase === 1'b1 && cycle >= 4)
      axi_handshakes();
    previous_phase = seen_phase;
    previous_data = seen_data;
    if (cycle >= last_cycle && inject != "watchdog")
      end_of_run();
  endfunction

  function automatic void setup();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    s_axis_tdata = 64'd0;
    s_axis_tkeep = 8'd0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 16'd0;
    s_axis_tvalid = 1'b0;
    wch_credit = 1'b0;
    s_axil_awaddr = 8'd0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'd0;
    s_axil_wstrb = 4'd0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = 8'd0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;

    cycle = -1;
    period_ns = 7.5;
    inject = "";
    test_name = "";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("inject=%s", inject));
    case_folder = "";
    void'($value$plusargs("cases=%s", case_folder));
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    if (period_ns <= 0.0)
      fail("+period_ns must be positive");

    field_init();
    run_name = test_name;
    test_name = case_name(case_folder, run_name);
    read_case();
    test_name = run_name;
    apply_injections();
    build_records();

    core_reset_start = '{0};
    core_reset_release = '{rise_cycle};
    cfg_reset_start = '{0};
    cfg_reset_release = '{rise_cycle};
    both_low_last = rise_cycle;
    discard_cycle = -1;
    cfg_fall_cycle = -1;
    cfg_fall_length = 0;
    next_beat = 0;
    offering = 0;
    gap_base = rise_cycle;
    stall_end = 0;
    in_flight = 0;
    limit_now = 16;
    limit_next.delete();
    limit_pending = 0;
    limit_apply_edge = 0;
    quiet_count = 0;
    op_position = 0;
    op_active = 0;
    axi_kind = 0;
    axi_accepted = 0;
    axi_read_check = 0;
    axi_drop = 0;
    axi_handshake_edge = 0;
    axi_expect_response = 0;
    axi_expect_data = 32'd0;
    axi_address = 8'd0;
    axi_data = 32'd0;
    axi_strobe = 4'd0;
    axi_hold = 0;
    axi_held = 0;
    axi_waiting = 0;
    axi_release = 0;
    axi_first_value = 32'd0;
    axi_model_check = 0;
    axi_model_value = 32'd0;
    writes_seen = 0;
    register_set_start = 32'd0;
    register_rotation = 32'd0;
    register_credit_limit = 32'd16;
    expect_position = 0;
    out_row = 0;
    out_beat = 0;
    out_previous_cycle = 0;
    set_first_cycle = 0;
    set_rotation = 0;
    sets_checked = 0;
    parse_mode = 0;
    header_bits = 0;
    header_value = 20'd0;
    next_record = 0;
    byte_index = 0;
    byte_bits = 0;
    byte_value = 8'd0;
    records_checked = 0;
    previous_phase = 1'b0;
    previous_data = '0;
    load_cycle = '{rise_cycle};
    load_value = '{0};
    load_number = '{32'd0};
    number_reads_checked = 0;
    hypothesis_load = '{0};
    hypothesis_count = '{0};
    stop_length = 0;
    stop_start = 0;
    held_sets = -1;
    held_cycle = 0;
    resume_cycle = -1;
    slot_check_cycle.delete();
    slot_check_kind.delete();
    sets_started = 0;
    reset_wraps = 0;
    beats_out = 0;
    cfg_beats_from = 0;
    offered_position = -1;
    reset_access = -1;
    reset_beat = 0;
    slot_checked = 4'd0;
  endfunction

  initial begin
    core_clk = 1'b0;
    setup();
    fork
      forever #(period_ns / 2.0) core_clk = !core_clk;
      begin
        #((last_cycle + WATCHDOG_MARGIN) * period_ns);
        fail($sformatf("watchdog: no verdict %0d cycles after the last cycle of the run", WATCHDOG_MARGIN));
      end
    join_none

    forever begin
      @(posedge core_clk);
      cycle++;
      // drive and sample clear of the edge, so no input races the design's flops
      #(period_ns / 4.0);
      if (cycle == rise_cycle) begin
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        release_core_reset();
      end
      step();
    end
  end

endmodule
