// Top-level testbench of qrt, run once per case file (+test=NAME)
module qrt_tb;

  // Ports
  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         feed_valid = 1'b0;
  logic [127:0] feed_data = '0;
  logic         feed_ready;
  logic         own_valid = 1'b0;
  logic [71:0]  own_data = '0;
  logic         own_ready;
  logic         rank_valid;
  logic [95:0]  rank_data;
  logic         rank_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  qrt dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .feed_valid (feed_valid),
    .feed_data  (feed_data),
    .feed_ready (feed_ready),
    .own_valid  (own_valid),
    .own_data   (own_data),
    .own_ready  (own_ready),
    .rank_valid (rank_valid),
    .rank_data  (rank_data),
    .rank_ready (rank_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Limits and register addresses
  localparam longint SWEEP_CYCLES = 256;
  localparam longint QUIET_CYCLES = 64;
  localparam int REG_TIMEOUT = 400;
  localparam longint STALL_LIMIT = 20000;
  localparam longint MIN_RESET_PS = 50000;
  localparam longint REG_START_PS = 3300;
  localparam longint REG_PERIOD_PS = 10000;
  localparam longint EDGE_MARGIN_PS = 100;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_CONTROL = 8'h02;
  localparam logic [7:0] ADDR_NODE_RESERVE = 8'h03;
  localparam logic [7:0] ADDR_FEED_COUNT = 8'h04;
  localparam logic [7:0] ADDR_OWN_COUNT = 8'h05;
  localparam logic [7:0] ADDR_RECORD_COUNT = 8'h06;
  localparam logic [7:0] ADDR_MAP_DROPS = 8'h07;
  localparam logic [7:0] ADDR_NODE_DROPS = 8'h08;
  localparam logic [7:0] ADDR_LEVEL_DROPS = 8'h09;

  // Case file commands
  typedef struct {
    byte          kind;
    logic [127:0] data;
    longint       value;
    int           line;
    int           segment;
  } command_t;

  command_t commands [$];

  // Run settings
  string  test_name = "";
  string  case_path = "";
  real    period_ns = 1.111;
  longint core_period_ps = 1111;
  longint core_high_ps = 556;
  longint core_low_ps = 555;
  int unsigned random_state = 32'h2545_f491;
  longint watchdog_limit = 64'd50_000_000;
  bit     failed = 1'b0;
  bit     trace = 1'b0;

  // Monitor state
  longint edge_count = 0;
  longint progress_edge = 0;
  longint ready_edges = 0;
  int     core_low_edges = 0;
  longint release_edges = 0;
  bit     core_started = 1'b0;
  longint first_accept_edge = 0;
  int     sequence_number = 0;
  int     accept_edge [65536];
  int     feed_accepts = 0;
  int     own_accepts = 0;
  int     records_seen = 0;
  int     feed_count_mirror = 0;
  int     own_count_mirror = 0;
  int     record_count_mirror = 0;
  bit     record_count_unknown = 1'b0;
  int     worst_latency = 0;
  logic   prev_rst_core_n = 1'b0;
  logic   prev_rank_valid = 1'b0;
  logic   prev_rank_ready = 1'b0;
  logic [95:0]  prev_rank_data = '0;
  logic   prev_feed_valid = 1'b0;
  logic   prev_feed_ready = 1'b0;
  logic [127:0] prev_feed_data = '0;
  logic   prev_own_valid = 1'b0;
  logic   prev_own_ready = 1'b0;
  logic [71:0]  prev_own_data = '0;

  // Workload window
  bit     window_open = 1'b0;
  bit     window_marked = 1'b0;
  int     window_messages = 0;
  longint window_first = 0;
  longint window_last = 0;

  // Expected records, one queue per own slot
  logic [95:0] expected_record [64][$];
  int          expected_line [64][$];
  int          pending_records = 0;

  // Sequencing state
  int     current_line = 0;
  int     core_reset_count = 0;
  int     reset_mark = 0;
  int     segment_start = 0;
  bit     need_ready = 1'b1;
  bit     reg_lock = 1'b0;
  int     injecting = 0;
  int     rank_holds = 0;
  bit     id_known = 1'b0;
  logic [31:0] id_value = '0;

  // Register port monitor state
  longint reg_edges = 0;
  int     reg_low_edges = 0;
  int     reg_release_edges = 0;
  logic   prev_reg_ack = 1'b0;
  logic   prev_reg_req = 1'b0;
  logic [31:0] prev_reg_rdata = '0;

  // Injected resets of the resets run
  localparam int INJECTIONS = 6;
  int     inject_at [INJECTIONS];
  bit     inject_fired [INJECTIONS];

  // Failure and random numbers
  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s", test_name, reason);
      $fatal(1, "testbench check failed");
    end
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  // Record fields for messages
  function automatic string describe(logic [95:0] record);
    return $sformatf("%h (slot %0d status %0d orders %0d shares %0d qty %0d seq %0d)",
                     record, record[95:90], record[89:87], record[86:79], record[78:47],
                     record[46:23], record[22:0]);
  endfunction

  function automatic string first_missing();
    for (int slot = 0; slot < 64; slot++) begin
      if (expected_record[slot].size() != 0) begin
        return $sformatf("slot %0d still waits for the record of line %0d: %s", slot,
                         expected_line[slot][0], describe(expected_record[slot][0]));
      end
    end
    return "no record outstanding";
  endfunction

  function automatic void expect_record(int index);
    logic [95:0] record;
    int slot;
    record = commands[index].data[95:0];
    slot = int'(record[95:90]);
    expected_record[slot].push_back(record);
    expected_line[slot].push_back(commands[index].line);
    pending_records++;
  endfunction

  function automatic void clear_expectations();
    for (int slot = 0; slot < 64; slot++) begin
      expected_record[slot].delete();
      expected_line[slot].delete();
    end
    pending_records = 0;
  endfunction

  function automatic bit core_reset_seen();
    return core_reset_count != reset_mark;
  endfunction

  // Time in ps and instants clear of both clocks' rising edges
  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic bit clear_of_edges(longint time_ps);
    longint phase;
    phase = (time_ps - core_low_ps) % core_period_ps;
    if (phase < 0) begin
      phase += core_period_ps;
    end
    if (phase < EDGE_MARGIN_PS || phase > core_period_ps - EDGE_MARGIN_PS) begin
      return 1'b0;
    end
    phase = (time_ps - REG_START_PS) % REG_PERIOD_PS;
    if (phase < 0) begin
      phase += REG_PERIOD_PS;
    end
    if (phase < 2 * EDGE_MARGIN_PS || phase > REG_PERIOD_PS - 2 * EDGE_MARGIN_PS) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Record check
  function automatic void take_record(logic [95:0] record);
    int slot;
    int line;
    int latency;
    logic [95:0] wanted;
    slot = int'(record[95:90]);
    if (trace) begin
      $display("%0d: record %s", edge_count, describe(record));
    end
    records_seen++;
    record_count_mirror++;
    progress_edge = edge_count;
    if (expected_record[slot].size() == 0) begin
      fail($sformatf("unexpected record near line %0d: %s", current_line, describe(record)));
      return;
    end
    wanted = expected_record[slot].pop_front();
    line = expected_line[slot].pop_front();
    pending_records--;
    if (record != wanted) begin
      fail($sformatf("record mismatch at line %0d: expected %s, received %s", line,
                     describe(wanted), describe(record)));
    end
    latency = int'(edge_count) - accept_edge[record[15:0]];
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
  endfunction

  // Core clock monitor
  always @(posedge clk_core) begin
    edge_count++;

    if (!rst_core_n) begin
      core_low_edges++;
      release_edges = 0;
    end else begin
      core_low_edges = 0;
      release_edges++;
      core_started = 1'b1;
    end
    if (rank_ready) begin
      ready_edges++;
    end

    // Nothing moves once the core is in reset
    if (core_low_edges >= 3 && (feed_ready || own_ready || rank_valid)) begin
      fail($sformatf("transfer handshake while rst_core_n is low (feed_ready %b own_ready %b rank_valid %b)",
                     feed_ready, own_ready, rank_valid));
    end

    // Feed and own transfers, feed first on a shared edge
    if (feed_valid && feed_ready) begin
      if (rst_core_n && release_edges < SWEEP_CYCLES) begin
        fail($sformatf("feed word accepted %0d cycles after rst_core_n rose, before the SRAM sweep can end",
                       release_edges));
      end
      if (trace) begin
        $display("%0d: feed seq %0d %h", edge_count, sequence_number, feed_data);
      end
      accept_edge[sequence_number[15:0]] = int'(edge_count);
      sequence_number = (sequence_number + 1) % (1 << 23);
      feed_accepts++;
      feed_count_mirror++;
      progress_edge = edge_count;
      if (first_accept_edge == 0) begin
        first_accept_edge = edge_count;
      end
      if (window_open) begin
        if (window_messages == 0) begin
          window_first = edge_count;
        end
        window_last = edge_count;
        window_messages++;
      end
    end
    if (own_valid && own_ready) begin
      if (rst_core_n && release_edges < SWEEP_CYCLES) begin
        fail($sformatf("own event accepted %0d cycles after rst_core_n rose, before the SRAM sweep can end",
                       release_edges));
      end
      if (trace) begin
        $display("%0d: own seq %0d %h", edge_count, sequence_number, own_data);
      end
      accept_edge[sequence_number[15:0]] = int'(edge_count);
      sequence_number = (sequence_number + 1) % (1 << 23);
      own_accepts++;
      own_count_mirror++;
      progress_edge = edge_count;
      if (first_accept_edge == 0) begin
        first_accept_edge = edge_count;
      end
    end

    // Rank records
    if (rank_valid && rank_ready && core_started) begin
      take_record(rank_data);
    end

    // Held valid and stable data on every stream
    if (rst_core_n && prev_rst_core_n && core_started) begin
      if (prev_rank_valid && !prev_rank_ready) begin
        if (!rank_valid) begin
          fail($sformatf("rank_valid fell without a transfer, record %s", describe(prev_rank_data)));
        end else if (rank_data != prev_rank_data) begin
          fail($sformatf("rank_data changed before its transfer: %s became %s",
                         describe(prev_rank_data), describe(rank_data)));
        end
      end
      if (prev_feed_valid && !prev_feed_ready && (!feed_valid || feed_data != prev_feed_data)) begin
        fail("feed word withdrawn before its transfer");
      end
      if (prev_own_valid && !prev_own_ready && (!own_valid || own_data != prev_own_data)) begin
        fail("own event withdrawn before its transfer");
      end
    end

    // A core reset restarts numbering and counters
    if (!rst_core_n) begin
      sequence_number = 0;
      feed_count_mirror = 0;
      own_count_mirror = 0;
      record_count_mirror = 0;
      record_count_unknown = 1'b0;
      first_accept_edge = 0;
    end

    prev_rst_core_n = rst_core_n;
    prev_rank_valid = rank_valid;
    prev_rank_ready = rank_ready;
    prev_rank_data = rank_data;
    prev_feed_valid = feed_valid;
    prev_feed_ready = feed_ready;
    prev_feed_data = feed_data;
    prev_own_valid = own_valid;
    prev_own_ready = own_ready;
    prev_own_data = own_data;

    // Watchdogs
    if (edge_count - progress_edge > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles at line %0d (feed_ready %b own_ready %b rank_valid %b), %s",
                     STALL_LIMIT, current_line, feed_ready, own_ready, rank_valid, first_missing()));
    end
    if (edge_count > watchdog_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles at line %0d, %s", watchdog_limit,
                     current_line, first_missing()));
    end
  end

  // Register port monitor
  always @(posedge clk_reg) begin
    reg_edges++;
    if (!rst_reg_n) begin
      reg_low_edges++;
      reg_release_edges = 0;
    end else begin
      reg_low_edges = 0;
      reg_release_edges++;
    end

    if (reg_low_edges >= 4 && reg_ack) begin
      fail("reg_ack high while rst_reg_n is low");
    end
    // The block answers the request it sampled at this edge or the one before
    if (reg_release_edges > 1) begin
      if (reg_ack && !prev_reg_ack && !reg_req && !prev_reg_req) begin
        fail($sformatf("reg_ack rose with no request at line %0d", current_line));
      end
      if (!reg_ack && prev_reg_ack && reg_req && prev_reg_req) begin
        fail($sformatf("reg_ack fell while reg_req was still high at line %0d", current_line));
      end
      if (reg_ack && prev_reg_ack && !reg_write && reg_rdata != prev_reg_rdata) begin
        fail($sformatf("reg_rdata changed while reg_ack was high at line %0d", current_line));
      end
    end

    prev_reg_ack = reg_ack;
    prev_reg_req = reg_req;
    prev_reg_rdata = reg_rdata;
  end

  // Clocks
  initial begin : register_clock
    #(REG_START_PS / 1000.0);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD_PS / 2000.0);
      clk_reg = 1'b0;
      #(REG_PERIOD_PS / 2000.0);
    end
  end

  task automatic run_core_clock();
    forever begin
      #(core_low_ps / 1000.0);
      clk_core = 1'b1;
      #(core_high_ps / 1000.0);
      clk_core = 1'b0;
    end
  endtask

  // Rank backpressure: long and short stretches of rank_ready low
  task automatic run_backpressure();
    int length;
    int choice;
    forever begin
      choice = random_range(0, 99);
      if (choice < 8) begin
        rank_ready = 1'b0;
        length = random_range(200, 2000);
      end else if (choice < 45) begin
        rank_ready = 1'b0;
        length = random_range(1, 6);
      end else begin
        rank_ready = 1'b1;
        length = random_range(1, 150);
      end
      repeat (length) @(negedge clk_core);
    end
  endtask

  // Case file
  function automatic void load_cases();
    int    file;
    int    line_number;
    int    count;
    int    segment;
    string text;
    string content;
    string comment;
    string word;
    string target;
    logic [127:0] data;
    logic [127:0] second;
    longint number;
    real   nanoseconds;
    command_t command;

    case_path = {"tests/cases/", test_name, ".txt"};
    file = $fopen(case_path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", case_path));
      return;
    end

    line_number = 0;
    segment = 0;
    while ($fgets(text, file) != 0) begin
      line_number++;
      content = text;
      comment = "";
      for (int i = 0; i < text.len(); i++) begin
        if (text[i] == "#") begin
          content = text.substr(0, i - 1);
          comment = text.substr(i + 1, text.len() - 1);
          break;
        end
      end

      // Workload window, marked by the comments "Measurement window..." and "End of the measurement window..."
      word = "";
      count = $sscanf(content, "%s", word);
      if (count != 1) begin
        string note;
        note = comment.tolower();
        while (note.len() > 0 && note[0] == " ") begin
          note = note.substr(1, note.len() - 1);
        end
        if (note.len() >= 18 && note.substr(0, 17) == "measurement window") begin
          command = '{kind: "M", data: '0, value: 1, line: line_number, segment: segment};
          commands.push_back(command);
        end else if (note.len() >= 29 && note.substr(0, 28) == "end of the measurement window") begin
          command = '{kind: "M", data: '0, value: 0, line: line_number, segment: segment};
          commands.push_back(command);
        end
        continue;
      end

      command = '{kind: "?", data: '0, value: 0, line: line_number, segment: segment};
      data = '0;
      second = '0;
      number = 0;
      case (word)
        "F", "O", "E": begin
          count = $sscanf(content, "%s %h", word, data);
          if (count != 2) begin
            fail($sformatf("%s line %0d: bad %s line", case_path, line_number, word));
          end
          command.kind = word[0];
          command.data = data;
        end
        "I", "H": begin
          count = $sscanf(content, "%s %d", word, number);
          if (count != 2 || number < 0) begin
            fail($sformatf("%s line %0d: bad %s line", case_path, line_number, word));
          end
          command.kind = word[0];
          command.value = number;
        end
        "D": begin
          command.kind = "D";
        end
        "W", "R": begin
          count = $sscanf(content, "%s %h %h", word, data, second);
          if (count != 3) begin
            fail($sformatf("%s line %0d: bad %s line", case_path, line_number, word));
          end
          command.kind = word[0];
          command.data = data;
          command.value = longint'(second[31:0]);
        end
        "Z": begin
          target = "";
          nanoseconds = 0.0;
          count = $sscanf(content, "%s %s %f", word, target, nanoseconds);
          if (count != 3 || !(target == "core" || target == "reg" || target == "both")) begin
            fail($sformatf("%s line %0d: bad Z line", case_path, line_number));
          end
          command.kind = "Z";
          command.data[0] = (target != "reg");
          command.data[1] = (target != "core");
          command.value = longint'(nanoseconds * 1000.0 + 0.5);
          if (command.value < MIN_RESET_PS) begin
            command.value = MIN_RESET_PS;
          end
        end
        default: begin
          fail($sformatf("%s line %0d: unknown command '%s'", case_path, line_number, word));
        end
      endcase
      commands.push_back(command);
      if (command.kind == "Z" && command.data[0]) begin
        segment = commands.size();
      end
    end
    $fclose(file);
  endfunction

  // Watchdog budget in clk_core cycles, from the case content
  function automatic longint case_budget();
    longint budget;
    budget = 20000;
    foreach (commands[i]) begin
      case (commands[i].kind)
        "F", "O": budget += 150;
        "I", "H": budget += commands[i].value;
        "D": budget += 1000;
        "W", "R": budget += 400;
        "Z": budget += 3000 + commands[i].value / core_period_ps;
        default: budget += 0;
      endcase
    end
    return budget;
  endfunction

  // Register port, four-phase in clk_reg
  task automatic lock_register_port();
    while (reg_lock) begin
      @(negedge clk_reg);
    end
    reg_lock = 1'b1;
  endtask

  task automatic unlock_register_port();
    reg_lock = 1'b0;
  endtask

  // Rank output held back by an H line while later lines go on
  task automatic hold_rank_ready(input longint cycles);
    rank_holds++;
    rank_ready = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rank_holds--;
    rank_ready = (rank_holds == 0);
  endtask

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] wdata,
                                 output logic [31:0] rdata, output bit done);
    int waited;
    done = 1'b0;
    rdata = '0;
    @(negedge clk_reg);
    if (!rst_reg_n) begin
      return;
    end
    reg_addr = address;
    reg_write = write;
    reg_wdata = wdata;
    reg_req = 1'b1;

    // Acknowledge
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (!rst_reg_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack) begin
        break;
      end
      if (rst_core_n) begin
        waited++;
      end
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("register port: no reg_ack for %0d clk_reg cycles, access to address %h (reg_write %b) at line %0d",
                       REG_TIMEOUT, address, write, current_line));
      end
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    done = 1'b1;
    progress_edge = edge_count;

    // Release
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (!rst_reg_n || !reg_ack) begin
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("register port: reg_ack stayed high for %0d clk_reg cycles after reg_req fell",
                       REG_TIMEOUT));
      end
    end
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] rdata, output bit done);
    lock_register_port();
    register_access(1'b0, address, '0, rdata, done);
    unlock_register_port();
  endtask

  task automatic check_identity(input logic [31:0] value, input string where);
    if (!id_known) begin
      if (value[31:8] != 24'h515201 || value[7:0] < 4 || value[7:0] > 7) begin
        fail($sformatf("ID reads %h", value));
      end
      id_value = value;
      id_known = 1'b1;
    end else if (value != id_value) begin
      fail($sformatf("ID reads %h %s, %h before", value, where, id_value));
    end
  endtask

  // STATUS.READY after a reset; a transfer accepted before it is an error
  task automatic wait_ready();
    logic [31:0] value;
    bit done;
    longint started;
    if (!id_known) begin
      register_read(ADDR_ID, value, done);
      if (core_reset_seen()) begin
        return;
      end
      check_identity(value, "after reset");
    end
    forever begin
      lock_register_port();
      started = edge_count;
      register_access(1'b0, ADDR_STATUS, '0, value, done);
      unlock_register_port();
      if (core_reset_seen()) begin
        return;
      end
      if (done && value[0]) begin
        return;
      end
      if (rst_core_n && release_edges > STALL_LIMIT) begin
        fail($sformatf("STATUS.READY still 0 %0d cycles after rst_core_n rose", release_edges));
      end
      if (done && first_accept_edge != 0 && started > first_accept_edge) begin
        fail($sformatf("a transfer was accepted at cycle %0d, before STATUS.READY (read from cycle %0d)",
                       first_accept_edge, started));
      end
    end
  endtask

  // Offer one word and load its records once it is accepted
  task automatic offer(input int index, output int next_index);
    int start;
    byte kind;
    kind = commands[index].kind;
    next_index = index;
    if (kind == "F") begin
      own_valid = 1'b0;
      feed_data = commands[index].data;
      feed_valid = 1'b1;
      start = feed_accepts;
    end else begin
      feed_valid = 1'b0;
      own_data = commands[index].data[71:0];
      own_valid = 1'b1;
      start = own_accepts;
    end
    forever begin
      @(negedge clk_core);
      if ((kind == "F" && feed_accepts != start) || (kind == "O" && own_accepts != start)) begin
        feed_valid = 1'b0;
        own_valid = 1'b0;
        next_index = index + 1;
        while (next_index < commands.size() && commands[next_index].kind == "E") begin
          expect_record(next_index);
          next_index++;
        end
        return;
      end
      if (core_reset_seen()) begin
        feed_valid = 1'b0;
        own_valid = 1'b0;
        return;
      end
    end
  endtask

  // Wait for every expected record, then for quiet cycles with rank_ready high
  task automatic drain(input longint quiet);
    longint start;
    feed_valid = 1'b0;
    own_valid = 1'b0;
    while (pending_records != 0) begin
      @(negedge clk_core);
      if (core_reset_seen()) begin
        return;
      end
    end
    start = ready_edges;
    while (ready_edges - start < quiet) begin
      @(negedge clk_core);
      if (core_reset_seen()) begin
        return;
      end
    end
  endtask

  task automatic wait_clear_instant();
    longint target_ps;
    target_ps = now_ps();
    while (!clear_of_edges(target_ps)) begin
      target_ps += 37;
    end
    #((target_ps - now_ps()) / 1000.0);
  endtask

  // One reset pulse at an instant clear of both clocks' edges
  task automatic pulse_reset(input bit core, input bit register, input longint length_ps,
                             input longint earliest_ps);
    longint start_ps;
    start_ps = earliest_ps;
    while (!clear_of_edges(start_ps) || !clear_of_edges(start_ps + length_ps)) begin
      start_ps += 37;
    end
    #((start_ps - now_ps()) / 1000.0);
    if (core) begin
      rst_core_n = 1'b0;
      core_reset_count++;
    end
    if (register) begin
      rst_reg_n = 1'b0;
    end
    progress_edge = edge_count;
    #(length_ps / 1000.0);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    progress_edge = edge_count;
  endtask

  // Resets of the resets run, placed in traffic
  task automatic inject_reset(input int kind);
    bit core;
    bit register;
    longint length_ps;
    logic [31:0] value;
    bit done;
    string which;
    injecting++;
    repeat (random_range(0, 40)) @(negedge clk_core);
    lock_register_port();
    core = (kind != 1 && kind != 3);
    register = (kind == 1 || kind == 3 || kind == 4 || kind == 5);
    length_ps = (kind == 0 || kind == 1 || kind == 5) ? longint'(random_range(int'(MIN_RESET_PS), 400000)) : MIN_RESET_PS;
    which = core ? (register ? "core and reg" : "core") : "reg";
    $display("resets: %s reset of %0d ps near line %0d", which, length_ps, current_line);
    if (kind == 5) begin
      fork
        pulse_reset(1'b1, 1'b0, MIN_RESET_PS, now_ps() + longint'(random_range(0, 9000)));
        pulse_reset(1'b0, 1'b1, length_ps, now_ps() + longint'(random_range(0, 9000)));
      join
    end else begin
      pulse_reset(core, register, length_ps, now_ps() + longint'(random_range(0, int'(2 * core_period_ps))));
    end

    // Register access in the first clk_reg cycle after release
    register_access(1'b0, ADDR_ID, '0, value, done);
    if (!done) begin
      fail("register read after a reset was dropped");
    end
    check_identity(value, "right after a reset");
    unlock_register_port();
    injecting--;
  endtask

  task automatic choose_injections();
    int candidates [$];
    int pick;
    foreach (commands[i]) begin
      if ((commands[i].kind == "F" || commands[i].kind == "O") && i - commands[i].segment <= 500) begin
        candidates.push_back(i);
      end
    end
    for (int e = 0; e < INJECTIONS; e++) begin
      inject_fired[e] = 1'b1;
      inject_at[e] = -1;
      if (candidates.size() != 0) begin
        pick = random_range(0, candidates.size() - 1);
        inject_at[e] = candidates[pick];
        inject_fired[e] = 1'b0;
        candidates.delete(pick);
      end
    end
  endtask

  task automatic start_injections(input int index);
    for (int e = 0; e < INJECTIONS; e++) begin
      if (!inject_fired[e] && inject_at[e] == index) begin
        inject_fired[e] = 1'b1;
        fork
          automatic int kind = e;
          inject_reset(kind);
        join_none
      end
    end
  endtask

  // Register commands of the case file
  task automatic file_register(input int index);
    logic [31:0] value;
    bit done;
    int records_before;
    bit write;
    write = (commands[index].kind == "W");
    lock_register_port();
    records_before = records_seen;
    register_access(write, commands[index].data[7:0], commands[index].value[31:0], value, done);
    unlock_register_port();
    if (core_reset_seen()) begin
      return;
    end
    if (!done) begin
      fail($sformatf("line %0d: register access dropped", commands[index].line));
    end
    if (write && commands[index].data[7:0] == ADDR_CONTROL && commands[index].value[1]) begin
      feed_count_mirror = 0;
      own_count_mirror = 0;
      record_count_mirror = 0;
      record_count_unknown = (records_seen != records_before);
    end
    if (!write && value != commands[index].value[31:0]) begin
      fail($sformatf("line %0d: register %h reads %h, expected %h", commands[index].line,
                     commands[index].data[7:0], value, commands[index].value[31:0]));
    end
  endtask

  // Reset pulse of a Z line
  task automatic file_reset(input int index);
    bit core;
    bit register;
    core = commands[index].data[0];
    register = commands[index].data[1];
    lock_register_port();
    pulse_reset(core, register, commands[index].value, now_ps());
    unlock_register_port();
    if (core) begin
      clear_expectations();
      segment_start = index + 1;
      reset_mark = core_reset_count;
    end
    need_ready = 1'b1;
  endtask

  // One command; a core reset in its course leaves next_index unused
  task automatic execute(input int index, output int next_index);
    byte kind;
    kind = commands[index].kind;
    current_line = commands[index].line;
    next_index = index + 1;

    if (kind == "F" || kind == "O") begin
      if (need_ready) begin
        fork
          offer(index, next_index);
          wait_ready();
        join
        need_ready = 1'b0;
      end else begin
        offer(index, next_index);
      end
      return;
    end
    if (kind == "E") begin
      expect_record(index);
      return;
    end
    if (kind == "M") begin
      window_open = (commands[index].value != 0);
      window_marked = 1'b1;
      return;
    end
    if (kind == "H") begin
      if (test_name == "backpressure") begin
        fail($sformatf("line %0d: H line in the run that drives rank_ready at random",
                       commands[index].line));
      end
      fork
        hold_rank_ready(commands[index].value);
      join_none
      return;
    end

    feed_valid = 1'b0;
    own_valid = 1'b0;
    if (need_ready && kind != "Z") begin
      wait_ready();
      if (core_reset_seen()) begin
        return;
      end
      need_ready = 1'b0;
    end
    case (kind)
      "I": begin
        repeat (int'(commands[index].value)) begin
          @(negedge clk_core);
          progress_edge = edge_count;
          if (core_reset_seen()) begin
            return;
          end
        end
      end
      "D": drain(QUIET_CYCLES);
      "W", "R": file_register(index);
      "Z": begin
        while (injecting != 0) begin
          @(negedge clk_core);
        end
        if (core_reset_seen()) begin
          return;
        end
        drain(0);
        if (core_reset_seen()) begin
          return;
        end
        file_reset(index);
      end
      default: fail($sformatf("line %0d: command %c", commands[index].line, kind));
    endcase
  endtask

  // After a reset that the case file did not ask for, run the segment again from its start
  task automatic recover_from_core_reset();
    feed_valid = 1'b0;
    own_valid = 1'b0;
    while (!rst_core_n) begin
      @(negedge clk_core);
    end
    clear_expectations();
    reset_mark = core_reset_count;
    need_ready = 1'b1;
  endtask

  // End of run: counters against the transfers seen
  task automatic check_counters();
    logic [31:0] value;
    bit done;
    register_read(ADDR_FEED_COUNT, value, done);
    if (value != feed_count_mirror) begin
      fail($sformatf("FEED_COUNT reads %0d, %0d feed words were accepted", value, feed_count_mirror));
    end
    register_read(ADDR_OWN_COUNT, value, done);
    if (value != own_count_mirror) begin
      fail($sformatf("OWN_COUNT reads %0d, %0d own events were accepted", value, own_count_mirror));
    end
    register_read(ADDR_RECORD_COUNT, value, done);
    if (!record_count_unknown && value != record_count_mirror) begin
      fail($sformatf("RECORD_COUNT reads %0d, %0d records were received", value, record_count_mirror));
    end
  endtask

  // Workload figures and drop counters
  task automatic finish_workload();
    logic [31:0] value;
    bit done;
    real cycles;
    if (window_messages < 2) begin
      fail($sformatf("only %0d feed words in the measurement window", window_messages));
    end
    cycles = real'(window_last - window_first) / real'(window_messages - 1);
    $display("FIGURE msg_cycles %.2f", cycles);
    register_read(ADDR_ID, value, done);
    $display("FIGURE engines %0d", value[7:0]);
    register_read(ADDR_MAP_DROPS, value, done);
    if (value != 0) begin
      fail($sformatf("MAP_DROPS reads %0d", value));
    end
    register_read(ADDR_NODE_DROPS, value, done);
    if (value != 0) begin
      fail($sformatf("NODE_DROPS reads %0d", value));
    end
    register_read(ADDR_LEVEL_DROPS, value, done);
    if (value != 0) begin
      fail($sformatf("LEVEL_DROPS reads %0d", value));
    end
  endtask

  // Resets in every clk_reg cycle of a register read
  task automatic resets_in_register_reads();
    logic [31:0] value;
    logic [31:0] first;
    bit done;
    longint start;
    int length;
    bit core;
    bit register;

    lock_register_port();
    start = reg_edges;
    register_access(1'b0, ADDR_ID, '0, value, done);
    length = int'(reg_edges - start);
    $display("resets: resets in each of the %0d clk_reg cycles of a register read", length + 1);

    for (int mode = 0; mode < 3; mode++) begin
      core = (mode != 1);
      register = (mode != 0);
      for (int cycle = 0; cycle <= length; cycle++) begin

        // Core alone keeps the request; a reg reset drops it
        fork
          register_access(1'b0, register ? ADDR_STATUS : ADDR_ID, '0, first, done);
          begin
            repeat (cycle + 1) @(negedge clk_reg);
            pulse_reset(core, register, MIN_RESET_PS, now_ps() + longint'(random_range(0, int'(REG_PERIOD_PS) - 1)));
          end
        join
        if (!register) begin
          if (!done) begin
            fail($sformatf("register read with rst_core_n asserted in its cycle %0d did not complete", cycle));
          end
          check_identity(first, $sformatf("with rst_core_n asserted in cycle %0d of the read", cycle));
        end

        // Next request in the first cycle after release
        register_access(1'b0, ADDR_ID, '0, value, done);
        if (!done) begin
          fail($sformatf("register read after a reset in cycle %0d was dropped", cycle));
        end
        check_identity(value, $sformatf("after a reset in cycle %0d of a read", cycle));

        if (core) begin
          clear_expectations();
          reset_mark = core_reset_count;
          do begin
            register_access(1'b0, ADDR_STATUS, '0, value, done);
            if (release_edges > STALL_LIMIT) begin
              fail("STATUS.READY never set after a reset during a register read");
            end
          end while (!(done && value[0]));
        end
      end
    end
    unlock_register_port();
  endtask

  // Register reads whose request stays high for a few cycles after reg_ack
  task automatic held_register_reads();
    logic [31:0] value;
    logic [31:0] expected;
    bit done;

    lock_register_port();
    register_access(1'b0, ADDR_NODE_RESERVE, '0, expected, done);
    for (int hold = 1; hold <= 4; hold++) begin
      for (int pick = 0; pick < 2; pick++) begin
        @(negedge clk_reg);
        reg_addr = pick == 0 ? ADDR_ID : ADDR_NODE_RESERVE;
        reg_write = 1'b0;
        reg_wdata = '0;
        reg_req = 1'b1;
        while (!reg_ack) begin
          @(negedge clk_reg);
        end
        value = reg_rdata;
        if (pick == 0) begin
          check_identity(value, $sformatf("with reg_req held %0d cycles", hold));
        end else if (value != expected) begin
          fail($sformatf("NODE_RESERVE reads %h with reg_req held, %h before", value, expected));
        end

        // The acknowledge and its data stay until the request falls
        repeat (hold) begin
          @(negedge clk_reg);
          if (!reg_ack || reg_rdata != value) begin
            fail($sformatf("reg_ack %b, reg_rdata %h while reg_req was held %0d cycles after the acknowledge",
                           reg_ack, reg_rdata, hold));
          end
        end
        reg_req = 1'b0;
        repeat (3) @(negedge clk_reg);
        if (reg_ack) begin
          fail($sformatf("reg_ack still high 3 cycles after a request held for %0d cycles fell", hold));
        end
      end
    end
    unlock_register_port();
  endtask

  // In test_mode each reset pin acts at once, without its synchroniser
  task automatic test_mode_resets();
    logic [31:0] value;
    bit done;

    lock_register_port();
    register_access(1'b1, ADDR_NODE_RESERVE, 32'h5a, value, done);
    register_access(1'b0, ADDR_NODE_RESERVE, '0, value, done);
    if (!done || value != 32'h5a) begin
      fail($sformatf("NODE_RESERVE reads %h before the test_mode reset, 5a written", value));
    end
    wait_clear_instant();
    test_mode = 1'b1;
    if (!feed_ready || !own_ready) begin
      fail($sformatf("idle block not ready before the test_mode reset (feed_ready %b own_ready %b)",
                     feed_ready, own_ready));
    end
    rst_core_n = 1'b0;
    core_reset_count++;
    #0.01;
    if (feed_ready || own_ready || rank_valid) begin
      fail($sformatf("test_mode: rst_core_n low, before any clock edge feed_ready %b own_ready %b rank_valid %b",
                     feed_ready, own_ready, rank_valid));
    end
    #(MIN_RESET_PS / 1000.0);
    wait_clear_instant();
    rst_core_n = 1'b1;
    clear_expectations();
    reset_mark = core_reset_count;

    // Register reset while the block acknowledges a request
    @(negedge clk_reg);
    reg_addr = ADDR_ID;
    reg_write = 1'b0;
    reg_req = 1'b1;
    while (!reg_ack) begin
      @(negedge clk_reg);
    end
    check_identity(reg_rdata, "in test_mode");
    #1;
    rst_reg_n = 1'b0;
    #0.01;
    if (reg_ack) begin
      fail("test_mode: reg_ack still high with rst_reg_n low");
    end
    reg_req = 1'b0;
    #(MIN_RESET_PS / 1000.0);
    wait_clear_instant();
    rst_reg_n = 1'b1;

    // Back to the functional mode once both synchronisers have seen the pins high
    repeat (3) @(negedge clk_reg);
    test_mode = 1'b0;
    progress_edge = edge_count;
    unlock_register_port();
    do begin
      register_read(ADDR_STATUS, value, done);
      if (release_edges > STALL_LIMIT) begin
        fail("STATUS.READY never set after the test_mode reset");
      end
    end while (!(done && value[0]));
    register_read(ADDR_NODE_RESERVE, value, done);
    if (!done || value != 0) begin
      fail($sformatf("NODE_RESERVE reads %h after the test_mode core reset", value));
    end
  endtask

  // Sequencing
  initial begin : main
    int seed;
    int pc;
    int next_pc;
    logic [31:0] value;
    bit done;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period_ps = longint'(period_ns * 1000.0);
      core_high_ps = (core_period_ps + 1) / 2;
      core_low_ps = core_period_ps - core_high_ps;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_state = random_state ^ (seed * 32'h9e37_79b9);
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = (random_state ^ {24'd0, test_name[i]}) * 32'h0100_0193;
    end
    if (random_state == 0) begin
      random_state = 1;
    end

    load_cases();
    watchdog_limit = case_budget();
    if (test_name == "backpressure") begin
      watchdog_limit *= 4;
    end
    if (test_name == "resets") begin
      choose_injections();
      watchdog_limit = watchdog_limit * 5 + 100000;
    end

    fork
      run_core_clock();
    join_none

    // Power-on reset of both domains
    #100;
    wait_clear_instant();
    rst_reg_n = 1'b1;
    #7;
    wait_clear_instant();
    rst_core_n = 1'b1;
    reset_mark = core_reset_count;
    need_ready = 1'b1;
    @(negedge clk_core);
    if (test_name == "backpressure") begin
      fork
        run_backpressure();
      join_none
    end else begin
      rank_ready = 1'b1;
    end

    // Case file
    pc = 0;
    forever begin
      if (core_reset_seen()) begin
        recover_from_core_reset();
        pc = segment_start;
        continue;
      end
      if (pc >= commands.size()) begin
        if (injecting != 0) begin
          @(negedge clk_core);
          continue;
        end
        if (need_ready) begin
          wait_ready();
          need_ready = 1'b0;
          continue;
        end
        drain(QUIET_CYCLES);
        if (core_reset_seen()) begin
          continue;
        end
        break;
      end
      if (test_name == "resets") begin
        start_injections(pc);
      end
      execute(pc, next_pc);
      if (!core_reset_seen()) begin
        pc = next_pc;
      end
    end
    current_line = 0;

    // Run-specific endings
    check_counters();
    if (test_name == "latency") begin
      if (records_seen == 0) begin
        fail("no rank record received");
      end
      $display("FIGURE rank_latency %0d", worst_latency);
    end
    if (test_name == "workload") begin
      if (!window_marked) begin
        fail("the case file marks no measurement window");
      end
      finish_workload();
    end
    if (test_name == "resets") begin
      resets_in_register_reads();
      test_mode_resets();
    end
    if (test_name == "registers") begin
      held_register_reads();
    end

    $display("BENCH PASS");
    $finish;
  end

endmodule
