// Self-checking testbench of one head tile against the reference model's vectors.
module xattn_tile_tb;
  import xattn_pkg::*;

  localparam int CASE_WORDS      = MAX_ROWS + 2;   // query beat, start beat, rows
  localparam int CASE_SCANS      = 64;             // scans in one case file at most
  localparam int BOUND_SCANS     = 61;             // scans of score_bounds
  localparam int WATCHDOG_CYCLES = 120000;
  localparam int MAX_REPORTS     = 24;

  // The tile registers rst_n once before it fans out, so it acts on it one
  // edge late. Outputs are checked from the edge after it takes effect, and
  // the first beat after a reset is timed to the first edge it can be taken.
  localparam int RESET_LATENCY   = 1;

  // CLOCK
  real  period_ns;
  logic clk_core = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // DUT
  logic                rst_n = 1'b0;
  logic                row_valid = 1'b0;
  logic [1:0]          row_kind = KIND_NONE;
  logic [ROW_W-1:0]    row_data = '0;
  logic                res_ready = 1'b0;
  logic                req_valid;
  logic [ROW_BITS-1:0] req_row;
  logic                res_valid;
  logic [RES_W-1:0]    res_data;
  logic [3:0]          scan_out;

  xattn_tile dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (4'b0),
    .scan_out  (scan_out),
    .row_valid (row_valid),
    .row_kind  (row_kind),
    .row_data  (row_data),
    .req_valid (req_valid),
    .req_row   (req_row),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready)
  );

  // RUN SETTINGS
  string       test_name;
  int unsigned seed;
  int          delay_percent;      // requests that get extra latency
  int          delay_max;          // largest extra latency in cycles
  int          ready_percent;      // cycles with res_ready high
  bit          bus_noise;          // other tiles' beats on the shared bus
  bit          full_rate;          // rows return at minimum latency
  bit          after_reset = 1'b0; // next query and start go out at once
  bit          replace_query;      // a random query goes first and is replaced
  int          errors = 0;
  int          reports = 0;

  // RANDOM NUMBERS
  int unsigned random_state = 1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [ROW_W-1:0] random_bus();
    logic [ROW_W-1:0] value;
    for (int i = 0; i < ROW_W; i += 32) begin
      value[i +: 32] = next_random();
    end
    return value;
  endfunction

  task automatic fail(string message);
    errors++;
    if (reports < MAX_REPORTS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    reports++;
  endtask

  // CASE DATA
  logic [ROW_W-1:0] case_rows [CASE_WORDS];
  logic [RES_W-1:0] case_result [RES_BEATS];
  logic [RES_W-1:0] got_result [RES_BEATS];
  string            case_name;
  int               case_count = 0;   // N

  logic [ROW_W-1:0] file_rows [CASE_WORDS];
  logic [RES_W-1:0] file_result [RES_BEATS * CASE_SCANS];

  // A case file may hold several scans one after another, each a query
  // beat, a start beat and its rows, with 25 result beats each.
  task automatic load_case(string name, int scan = 0);
    logic [ROW_W-1:0] start_word;
    int               first;
    for (int i = 0; i < CASE_WORDS; i++) begin
      file_rows[i] = '1;
    end
    for (int i = 0; i < RES_BEATS * CASE_SCANS; i++) begin
      file_result[i] = '1;
    end
    $readmemh($sformatf("tests/cases/%s.rows.hex", name), file_rows);
    $readmemh($sformatf("tests/cases/%s.result.hex", name), file_result);

    // SCAN SELECT
    first = 0;
    for (int earlier = 0; earlier < scan && first + 1 < CASE_WORDS; earlier++) begin
      start_word = file_rows[first + 1];
      first += 2 + int'(start_word[COUNT_BITS-1:0]);
    end
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_rows[i] = (first + i < CASE_WORDS) ? file_rows[first + i] : '1;
    end
    for (int i = 0; i < RES_BEATS; i++) begin
      case_result[i] = (scan < CASE_SCANS) ? file_result[RES_BEATS * scan + i] : '1;
    end

    // A missing or short file leaves the all-ones fill behind.
    start_word = case_rows[1];
    case_name  = (scan == 0) ? name : $sformatf("%s scan %0d", name, scan);
    case_count = int'(start_word[COUNT_BITS-1:0]);
    if (start_word[ROW_W-1:COUNT_BITS] != '0 || case_count < 1 || case_count > MAX_ROWS) begin
      fail($sformatf("case %s: no valid start beat in its rows file", case_name));
      case_count = 0;
    end else if (case_rows[case_count + 1] == '1 || case_rows[0][ROW_W-1:VEXP1_LSB] != '0) begin
      fail($sformatf("case %s: rows file holds fewer than %0d rows", case_name, case_count));
      case_count = 0;
    end
    if (case_result[RES_BEATS-1][RES_W-1:40] != '0) begin
      fail($sformatf("case %s: no valid result file", case_name));
      case_count = 0;
    end
  endtask

  // BENCH STATE
  // Single writers: the sequence below writes the *_requested counters and
  // the settings, the cycle process writes everything else.
  int               cycle = 0;
  int               insert_requested = 0;
  int               insert_done = 0;
  logic [1:0]       insert_kind = '0;
  logic [ROW_W-1:0] insert_data = '0;
  int               reset_requested = 0;
  int               reset_taken = 0;
  int               reset_length = 0;
  int               reset_left = 0;
  logic [RESET_LATENCY+1:0] reset_history = '1;   // rst_n at this edge and the ones before

  bit               scanning = 1'b0;   // start beat sent, result not complete
  int               scan_start_cycle = 0;
  int               scan_done_cycle = 0;
  int               requests_seen = 0;
  int               last_request_cycle = 0;
  int               rows_sent = 0;
  int               rows_registered = 0;
  int               last_row_cycle = 0;
  int               due_cycle [MAX_ROWS];
  int               result_count = 0;
  int               first_result_cycle = 0;
  bit               held_valid = 1'b0;
  logic [RES_W-1:0] held_data = '0;
  int               peak_outstanding = 0;

  task automatic clear_scan_state();
    scanning        = 1'b0;
    requests_seen   = 0;
    rows_sent       = 0;
    rows_registered = 0;
    result_count    = 0;
    held_valid      = 1'b0;
  endtask

  // CYCLE PROCESS
  // Plays the top: the row source with its request-to-row latency, the
  // shared group bus and the result reader.
  always @(posedge clk_core) begin
    int outstanding;
    bit in_reset;
    cycle++;

    // RESET
    // The row source and reader stand in reset from the edge that samples
    // rst_n low until the tile has left it.
    reset_history = {reset_history[RESET_LATENCY:0], rst_n};
    if (!reset_history[RESET_LATENCY+1] && (req_valid || res_valid)) begin
      fail($sformatf("req_valid %0b res_valid %0b after the tile's reset edge", req_valid, res_valid));
    end
    in_reset = !(&reset_history[RESET_LATENCY:0]);
    if (in_reset) begin
      clear_scan_state();
    end

    // REQUESTS
    if (!in_reset && req_valid) begin
      if (!scanning) begin
        fail($sformatf("request for row %0d outside a scan", req_row));
      end else if (requests_seen >= case_count) begin
        fail($sformatf("case %s: request for row %0d beyond N-1 = %0d", case_name, req_row,
                       case_count - 1));
      end else begin
        if (int'(req_row) != requests_seen) begin
          fail($sformatf("case %s: request for row %0d, expected row %0d", case_name, req_row,
                         requests_seen));
        end
        if (requests_seen > 0 && cycle - last_request_cycle < ROW_CYCLES) begin
          fail($sformatf("case %s: requests %0d cycles apart, ROW_CYCLES is %0d", case_name,
                         cycle - last_request_cycle, ROW_CYCLES));
        end
        if (full_rate && requests_seen > 0 && cycle - last_request_cycle > ROW_CYCLES) begin
          fail($sformatf("case %s: request %0d came %0d cycles after the previous one while rows returned at minimum latency",
                         case_name, requests_seen, cycle - last_request_cycle));
        end

        // The request was registered at the previous edge (edge 0), so the
        // earliest row is driven now + 3 and registered by the tile at edge 5.
        due_cycle[requests_seen] = cycle + 3;
        if (chance(delay_percent)) begin
          due_cycle[requests_seen] += 1 + int'(next_random() % delay_max);
        end
        requests_seen++;
        last_request_cycle = cycle;
      end
    end

    // WINDOW
    outstanding = requests_seen - rows_registered;
    if (outstanding > WINDOW) begin
      fail($sformatf("case %s: %0d requests outstanding", case_name, outstanding));
    end
    if (outstanding > peak_outstanding) begin
      peak_outstanding = outstanding;
    end
    if (!in_reset && row_valid && row_kind == KIND_ROW) begin
      rows_registered++;
    end

    // RESULT BEATS
    if (!in_reset && res_valid && res_ready) begin
      if (!scanning) begin
        fail("result beat outside a scan");
      end else if (result_count >= RES_BEATS) begin
        fail($sformatf("case %s: result beat %0d", case_name, result_count));
      end else begin
        if (rows_registered < case_count) begin
          fail($sformatf("case %s: result beat with %0d of %0d rows in", case_name,
                         rows_registered, case_count));
        end
        if (result_count == 0) begin
          first_result_cycle = cycle;
        end
        got_result[result_count] = res_data;
        result_count++;
        if (result_count == RES_BEATS) begin
          scanning        = 1'b0;
          scan_done_cycle = cycle;
        end
      end
    end
    if (!in_reset && held_valid && !(res_valid && res_data == held_data)) begin
      fail($sformatf("case %s: result beat %0d changed or dropped before it was taken", case_name,
                     result_count));
    end
    held_valid = !in_reset && res_valid && !res_ready;
    held_data  = res_data;

    // DRIVE THE NEXT CYCLE
    if (reset_taken != reset_requested) begin
      reset_taken = reset_requested;
      reset_left  = reset_length;
    end
    row_valid <= 1'b0;
    row_kind  <= bus_noise ? 2'(next_random()) : KIND_NONE;
    row_data  <= bus_noise ? random_bus() : '0;
    res_ready <= chance(ready_percent);
    if (reset_left > 0) begin
      rst_n <= 1'b0;
      reset_left--;
    end else if (&reset_history[RESET_LATENCY-1:0]) begin
      rst_n <= 1'b1;
      if (insert_done != insert_requested) begin
        row_valid   <= 1'b1;
        row_kind    <= insert_kind;
        row_data    <= insert_data;
        insert_done = insert_requested;
        if (insert_kind == KIND_START) begin
          clear_scan_state();
          scanning         = 1'b1;
          scan_start_cycle = cycle;
        end
      end else if (rows_sent < requests_seen && due_cycle[rows_sent] <= cycle
                   && (rows_sent == 0 || cycle - last_row_cycle >= ROW_CYCLES)) begin
        row_valid      <= 1'b1;
        row_kind       <= KIND_ROW;
        row_data       <= case_rows[rows_sent + 2];
        rows_sent++;
        last_row_cycle = cycle;
      end
    end else begin
      rst_n <= 1'b1;
    end
  end

  // SEQUENCE HELPERS
  task automatic send_beat(logic [1:0] kind, logic [ROW_W-1:0] data);
    insert_kind = kind;
    insert_data = data;
    insert_requested++;
    while (insert_done != insert_requested) begin
      @(posedge clk_core);
    end
  endtask

  // Returns as rst_n is released. A beat sent next goes to the first edge
  // at which the tile is out of reset.
  task automatic apply_reset(int length);
    reset_length = length;
    reset_requested++;
    do begin
      @(posedge clk_core);
    end while (reset_taken != reset_requested || reset_left > 0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic compare_result();
    logic [RES_W*RES_BEATS-1:0] expected_flat;
    logic [RES_W*RES_BEATS-1:0] got_flat;
    int                         lane_errors;
    for (int i = 0; i < RES_BEATS; i++) begin
      expected_flat[RES_W*i +: RES_W] = case_result[i];
      got_flat[RES_W*i +: RES_W]      = got_result[i];
    end
    lane_errors = 0;
    for (int j = 0; j < ELEMS; j++) begin
      if (got_flat[ACC_W*j +: ACC_W] != expected_flat[ACC_W*j +: ACC_W]) begin
        fail($sformatf("case %s lane %0d: acc expected %0d, got %0d", case_name, j,
                       $signed(expected_flat[ACC_W*j +: ACC_W]), $signed(got_flat[ACC_W*j +: ACC_W])));
        lane_errors++;
      end
    end
    if (got_result[RES_BEATS-1] != case_result[RES_BEATS-1]) begin
      fail($sformatf("case %s: den expected %0d, got %0d; m expected %0d, got %0d; beat 24 expected %h, got %h",
                     case_name, case_result[RES_BEATS-1][DEN_W-1:0], got_result[RES_BEATS-1][DEN_W-1:0],
                     $signed(case_result[RES_BEATS-1][39:24]), $signed(got_result[RES_BEATS-1][39:24]),
                     case_result[RES_BEATS-1], got_result[RES_BEATS-1]));
    end
    for (int i = 0; i < RES_BEATS - 1; i++) begin
      if (got_result[i] != case_result[i] && lane_errors == 0) begin
        fail($sformatf("case %s: beat %0d expected %h, got %h", case_name, i, case_result[i],
                       got_result[i]));
      end
    end
  endtask

  // Runs one scan. abort_row or abort_beat >= 0 resets the tile once that
  // many rows are in or result beats are taken, and skips the comparison.
  // The reset then lasts abort_length cycles, or 1 to 4 at random.
  task automatic run_case(string name, int abort_row = -1, int abort_beat = -1,
                         int abort_length = 0, int scan = 0);
    int limit;
    int waited;
    load_case(name, scan);
    if (case_count == 0) begin
      return;
    end

    // QUERY AND START
    if (bus_noise && !after_reset) begin
      wait_cycles(int'(next_random() % 4));
    end
    if (replace_query) begin
      send_beat(KIND_QUERY, random_bus());
    end
    send_beat(KIND_QUERY, case_rows[0]);
    if (bus_noise && !after_reset) begin
      wait_cycles(int'(next_random() % 4));
    end
    after_reset = 1'b0;
    send_beat(KIND_START, case_rows[1]);

    // SCAN AND RESULT
    limit  = 2000 + case_count * ROW_CYCLES * (2 + delay_max);
    waited = 0;
    while (result_count < RES_BEATS && waited < limit) begin
      if (abort_row >= 0 && rows_registered >= abort_row) begin
        $display("case %s: reset after %0d rows", name, rows_registered);
        apply_reset(abort_length > 0 ? abort_length : 1 + int'(next_random() % 4));
        after_reset = 1'b1;
        return;
      end
      if (abort_beat >= 0 && result_count >= abort_beat) begin
        $display("case %s: reset after %0d result beats", name, result_count);
        apply_reset(abort_length > 0 ? abort_length : 1 + int'(next_random() % 4));
        after_reset = 1'b1;
        return;
      end
      @(posedge clk_core);
      waited++;
    end
    if (result_count < RES_BEATS) begin
      fail($sformatf("case %s: %0d of %0d requests, %0d rows in, %0d result beats after %0d cycles",
                     name, requests_seen, case_count, rows_registered, result_count, limit));
      apply_reset(2);
      return;
    end
    compare_result();
    $display("case %s: %0d rows, start beat to last result beat %0d cycles, first result beat after %0d",
             case_name, case_count, scan_done_cycle - scan_start_cycle, first_result_cycle - scan_start_cycle);
    if (name == "random_long" && delay_percent == 0) begin
      $display("FIGURE tile_scan_cycles %0d", first_result_cycle - scan_start_cycle);
    end
  endtask

  // WATCHDOG
  initial begin
    wait_cycles(WATCHDOG_CYCLES);
    $display("ERROR watchdog: %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  // SEQUENCE
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state  = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    delay_percent = 0;
    delay_max     = 1;
    ready_percent = 100;
    bus_noise     = 1'b1;
    full_rate     = 1'b0;
    replace_query = 1'b0;
    $display("test %s seed %0d period %0.3f ns LANES %0d ROW_CYCLES %0d", test_name, seed, period_ns,
             LANES, ROW_CYCLES);

    apply_reset(4);
    wait_cycles(2);

    case (test_name)
      "dr3": begin
        bus_noise = 1'b0;
        full_rate = 1'b1;
        run_case("dr3");
      end
      "sat": begin
        bus_noise = 1'b0;
        full_rate = 1'b1;
        run_case("sat_acc");
        run_case("sat_score");
        run_case("clamp_high");
        run_case("clamp_low");
        run_case("shift");
        run_case("round_tie");
        for (int scan = 0; scan < BOUND_SCANS; scan++) begin
          run_case("score_bounds", -1, -1, 0, scan);
        end
      end
      "random": begin
        full_rate = 1'b1;
        run_case("single");
        run_case("window");
        run_case("random_wild");
        run_case("random_mid");
        run_case("random_long");
      end
      "delay": begin
        delay_percent = 30;
        delay_max     = 9;
        run_case("window");
        run_case("random_wild");
        run_case("random_mid");
        run_case("sat_acc");
      end
      "backpressure": begin
        ready_percent = 35;
        delay_percent = 10;
        delay_max     = 4;
        run_case("dr3");
        run_case("random_wild");
        run_case("shift");
        run_case("single");
      end
      "requery": begin
        full_rate     = 1'b1;
        replace_query = 1'b1;
        run_case("window");
        run_case("window");
        run_case("sat_score");
        run_case("dr3");
        run_case("dr3");
      end
      "reset": begin
        ready_percent = 60;
        run_case("random_mid", 20 + int'(next_random() % 150));
        run_case("window");
        run_case("sat_acc", -1, 3 + int'(next_random() % 20));
        run_case("dr3");

        // A one-cycle reset must clear the pipeline wherever the scan stands.
        for (int rows_in = 1; rows_in <= 6; rows_in++) begin
          run_case("random_wild", rows_in, -1, 1);
          run_case("random_wild");
        end

        // sat_score starts with S = -32768, whose shift of 0 keeps whatever
        // the accumulators hold.
        run_case("random_mid", 40 + int'(next_random() % 100), -1, 1);
        run_case("sat_score");
        run_case("sat_acc", 12, -1, 1);
        run_case("sat_score");
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    // No stray request or result beat may follow.
    wait_cycles(30);
    if (scanning) begin
      fail("scan still open at the end");
    end
    $display("peak outstanding requests %0d, %0d errors", peak_outstanding, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
