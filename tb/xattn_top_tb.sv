`timescale 1ns/1ps

module xattn_top_tb;

  import xattn_pkg::*;

  // CASE FILE SIZES
  localparam int ROWSETS      = 3;
  localparam int RANDOM_ROWSETS = 2;
  localparam int LADDER_ROWSET = 2;            // rows 0 to 9 set the scores of the ladder pair
  localparam int SET_ROWS     = 1025;          // one row more than the buffer holds
  localparam int QUERIES      = 49;
  localparam int CONFIGS      = 22;
  localparam int PAIRS        = 81;
  localparam int RANDOM_PAIRS = 80;
  localparam int LADDER_PAIR  = 80;
  localparam int COUNTS       = 5;
  localparam int JOBS         = ROWSETS * COUNTS * PAIRS;
  localparam int ZERO_CONFIG  = 16;            // scale 0, reference 0, the value after a core reset
  localparam int TABLE_WORDS  = CONFIGS + PAIRS + COUNTS;
  localparam int ROW_WORDS    = ROWSETS * SET_ROWS * 3;
  localparam int QUERY_WORDS  = QUERIES * 2;
  localparam int RESULT_WORDS = JOBS * OUT_BEATS;

  // REGISTERS
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONTROL     = 12'h004;
  localparam logic [11:0] ADDR_START       = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_HEAD_STATE  = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h014;
  localparam logic [11:0] ADDR_ERROR       = 12'h018;
  localparam logic [11:0] ADDR_HEAD_CONFIG = 12'h040;
  localparam logic [31:0] ID_VALUE         = 32'h5841_0001;

  // TIMING RULES
  localparam real RESET_MIN_NS      = 40.0;    // both resets, 4 pclk periods
  localparam real PCLK_PERIOD_NS    = 10.0;
  localparam int  SCAN_LIMIT        = 1060;    // 16 heads over 1,024 rows, START to irq
  localparam int  PHASE_LIMIT       = 4411;    // 4,096 / 0.95 + 100, from the START of head 12
  localparam int  DRAIN_LIMIT       = 200;     // irq to the last result beat with out_ready high
  localparam int  LANE_HEAD_CYCLES  = 32;      // one head's turn on a collector lane
  localparam int  APB_TIMEOUT       = 64;      // pclk cycles

  localparam int RESP_OKAY    = 0;
  localparam int RESP_ERROR   = 1;
  localparam int RESP_ABORTED = 2;

  // CASE DATA
  logic [31:0]  table_words  [TABLE_WORDS + 1];
  logic [255:0] row_words    [ROW_WORDS + 1];
  logic [255:0] query_words  [QUERY_WORDS + 1];
  logic [255:0] result_words [RESULT_WORDS + 1];

  logic [31:0]  config_value [CONFIGS];
  int           pair_query   [PAIRS];
  int           pair_config  [PAIRS];
  int           count_value  [COUNTS];

  // DUT PORTS
  // The inputs that class methods drive are public_flat_rw. Verilator does not see
  // writes from a class when it schedules logic, and would otherwise update the
  // logic behind these inputs only at clock edges.
  logic         clk_core = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_core_n /* verilator public_flat_rw */ = 1'b0;
  logic         presetn /* verilator public_flat_rw */ = 1'b0;
  logic         kv_valid /* verilator public_flat_rw */ = 1'b0;
  logic         kv_ready;
  logic         kv_last /* verilator public_flat_rw */ = 1'b0;
  logic [255:0] kv_data /* verilator public_flat_rw */ = '0;
  logic         qry_valid /* verilator public_flat_rw */ = 1'b0;
  logic         qry_ready;
  logic         qry_last /* verilator public_flat_rw */ = 1'b0;
  logic [3:0]   qry_head /* verilator public_flat_rw */ = '0;
  logic [255:0] qry_data /* verilator public_flat_rw */ = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [255:0] out_data;
  logic [3:0]   out_head;
  logic         out_last;
  logic         apb_psel /* verilator public_flat_rw */ = 1'b0;
  logic         apb_penable /* verilator public_flat_rw */ = 1'b0;
  logic         apb_pwrite /* verilator public_flat_rw */ = 1'b0;
  logic [11:0]  apb_paddr /* verilator public_flat_rw */ = '0;
  logic [31:0]  apb_pwdata /* verilator public_flat_rw */ = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  xattn_top dut (
    .clk_core    (clk_core),
    .pclk        (pclk),
    .rst_core_n  (rst_core_n),
    .presetn     (presetn),
    .kv_valid    (kv_valid),
    .kv_ready    (kv_ready),
    .kv_last     (kv_last),
    .kv_data     (kv_data),
    .qry_valid   (qry_valid),
    .qry_ready   (qry_ready),
    .qry_last    (qry_last),
    .qry_head    (qry_head),
    .qry_data    (qry_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_head    (out_head),
    .out_last    (out_last),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN SETTINGS
  string  test_name;
  int     seed;
  real    core_period_ns;
  real    pclk_phase_ns;
  int     sweep_extra;                         // idle reset points after the handshake

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.111;
    if (!$value$plusargs("pclk_phase_ns=%f", pclk_phase_ns)) pclk_phase_ns = 0.05 + ((seed * 2663) % 9901) / 1000.0;
    if (!$value$plusargs("sweep_extra=%d", sweep_extra)) sweep_extra = 3;
  end

  // Inputs change a fraction of a period after the edge that samples them. With
  // --timing, a flop can see an input that the bench assigns at the same edge,
  // even by a nonblocking assignment, so nothing is driven on an edge.
  real core_drive_ns;
  localparam real APB_DRIVE_NS = 1.0;

  initial begin
    #0.0005;
    core_drive_ns = 0.2 * core_period_ns;
  end

  // CLOCKS
  // Edges are placed at absolute multiples of the half period, so that rounding to
  // the 1 ps precision never accumulates into a frequency error.
  initial begin
    longint half_periods;
    real    next_edge;
    half_periods = 0;
    #0.001;
    forever begin
      half_periods++;
      next_edge = half_periods * core_period_ns / 2.0;
      #(next_edge - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #0.001;
    #(pclk_phase_ns);
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  longint core_cycle = 0;                      // clk_core rising edges so far

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // FAILURES
  int failures = 0;
  bit finished = 1'b0;

  // BENCH STATE
  int     expected_job      [HEADS];           // job whose result is due, or -1
  bit     tentative         [HEADS];           // START outcome not known yet
  bit     result_seen       [HEADS];           // a beat came while tentative
  int     beat_index        [HEADS];
  longint first_beat_cycle  [HEADS];
  int     pair_sent         [HEADS];           // last query sent to the head
  int     head_config       [HEADS];           // config index held in HEAD_CONFIG, or -1
  int     rows_held;
  int     rowset_held;
  int     total_results;

  bit     core_resetting;                      // rst_core_n low or just released
  bit     stream_abort;                        // drop stream beats in flight
  bit     scan_active;
  bit     irq_armed;
  bit     irq_clear_allowed;
  bit     irq_previous;
  int     irq_rises;
  longint irq_rise_cycle;
  longint kv_scan_violation;
  longint start_access_cycle;                  // core edges before the pclk edge that sampled the last START

  int     core_resets;
  bit     apb_busy;

  int     apb_setups;                          // setup phases driven so far
  longint apb_setup_cycle;

  // APB WAIT-STATE STATE
  // Counts of pclk edges at which each reset last changed, so that an access can be
  // put into one case of the wait-state table under Interface, APB.
  longint pclk_edges = 0;                      // pclk rising edges so far
  longint core_fall_edge = 0;                  // pclk_edges when rst_core_n last fell
  longint core_rise_edge = -1;                 // pclk_edges when rst_core_n last rose
  longint apb_rise_edge = -1;                  // pclk_edges when presetn last rose, -1 if that was near an edge
  longint apb_end_edge = -10;                  // pclk edge at which the last access completed (APB-side monitor)
  int     apb_judged [3];                      // accesses judged, by case
  int     apb_unjudged;                        // accesses near a reset, not judged

  localparam int WAIT_RUNNING       = 0;       // core running, idle cycle before the setup phase
  localparam int WAIT_BACK_TO_BACK  = 1;
  localparam int WAIT_AFTER_PRESETN = 2;       // setup phase at the first pclk edge after presetn rises

  // CORE RESET OUTPUTS
  realtime core_fall_time = 0;                 // last fall of rst_core_n (low from time 0)
  realtime monitor_edge_time = -1;             // the core-side monitor's previous edge

  realtime last_core_edge;
  realtime last_pclk_edge;
  realtime kv_free_time = -1;
  realtime qry_free_time = -1;
  int      out_ready_mode = 0;                 // 0 high, 1 random, 2 low

  localparam int START_OK      = 0;
  localparam int START_REFUSED = 1;
  localparam int START_SWEPT   = 2;            // a reset may cut the access off

  // RESET SWEEP STATE
  bit traffic_stop;
  int swept_responses [3];                     // OKAY, PSLVERR, cut off
  int config_responses [3];

  // ARBITRATION REFERENCE STATE
  localparam int NEAR_ROWS   = 64;
  localparam int SLOTS       = 8;              // ring of requests, above the window
  localparam int ROW_TO_BEAT = 18;             // row N-1 at the tile to its first output beat, idle lane
  localparam int ROW_TO_IRQ  = 12;             // row N-1 at the tile to the first edge that sees irq high

  bit     model_on = 1'b0;

  // tiles
  int     model_count        [HEADS];          // rows of the scan
  longint model_loaded       [HEADS];          // first cycle in which the queue expects pushes
  longint model_first        [HEADS];          // edge of the first request, S0 + 1
  int     model_issued       [HEADS];
  int     model_served       [HEADS];
  int     model_arrived      [HEADS];
  longint model_request_edge [HEADS][SLOTS];   // by row mod SLOTS
  longint model_row_edge     [HEADS][SLOTS];
  longint model_last_row     [HEADS];          // edge at which row N-1 reaches the tile, or -1

  // plan for the next cycle
  bit     model_took         [HEADS];          // served in the cycle before
  bit     model_plan_ok      [HEADS];
  bit     model_stay_ok      [HEADS];
  int     model_stay_row     [HEADS];
  bit     model_advance_ok   [HEADS];
  int     model_advance_row  [HEADS];
  int     model_plan_offer   [GROUPS];         // head, or -1
  int     model_plan_bank    [GROUPS];
  bit     model_plan_took    [GROUPS];         // offer head planned as served
  int     model_plan_candidate [GROUPS][BANKS];

  // arbiter registers
  int     model_group_pointer [GROUPS];
  int     model_free_pointer  [GROUPS];
  int     model_bank_pointer  [BANKS];
  int     model_rotations     [BANKS];         // round-robin grants
  int     model_last_offer    [GROUPS];        // row offered in the cycle before, 0 for none
  int     model_bus_head      [GROUPS];        // head whose row the bus carried, or -1
  bit [GROUPS-1:0] model_insert [longint];     // groups that carry a query or start beat, by cycle

  // CORE-SIDE MONITOR
  // The first two edges are not judged, because a netlist starts from random flop
  // values and its synchronous resets act only on an edge.
  always @(posedge clk_core) begin
    if (!rst_core_n && core_cycle >= 2) begin
      if (kv_valid && kv_ready) steps::fail("kv beat taken while rst_core_n is low");
      if (qry_valid && qry_ready) steps::fail("query beat taken while rst_core_n is low");
      if (out_valid) steps::fail("out_valid high while rst_core_n is low");
      // Interface, Reset: out_head, out_last and irq are zero from the first
      // clk_core edge after rst_core_n falls, so from any edge after that one.
      if (core_fall_time < monitor_edge_time && (out_head !== 4'd0 || out_last !== 1'b0 || irq !== 1'b0)) begin
        steps::fail($sformatf("rst_core_n low since %0.3f ns: out_head %h, out_last %b, irq %b, expected zero",
                              core_fall_time, out_head, out_last, irq));
      end
    end else if (!core_resetting) begin
      if ($isunknown({kv_ready, qry_ready, out_valid, irq})) steps::fail("unknown value on kv_ready, qry_ready, out_valid or irq");
      if (out_valid && $isunknown({out_head, out_last})) steps::fail("unknown value on out_head or out_last");
    end

    if (rst_core_n && out_valid && out_ready) steps::check_result_beat();

    if (scan_active && kv_ready && kv_scan_violation < 0) kv_scan_violation = core_cycle;

    if (rst_core_n && !core_resetting) begin
      if (irq && !irq_previous) steps::irq_rose();
      if (!irq && irq_previous && !irq_clear_allowed) steps::fail("irq fell without a START or an IRQ_STATUS write");
      irq_previous = irq;
    end else begin
      irq_previous = 1'b0;
    end
    monitor_edge_time = $realtime;
  end

  // qry_ready is a register, so it may only move at a clk_core edge, or when the
  // core reset is asserted asynchronously.
  always @(posedge clk_core) last_core_edge = $realtime;

  always @(qry_ready) begin
    if ($realtime > 1.0 && rst_core_n && $realtime != last_core_edge) begin
      steps::fail($sformatf("qry_ready changed between clk_core edges (%0.3f ns, last edge %0.3f ns)", $realtime, last_core_edge));
    end
  end

  // APB-SIDE MONITOR
  always @(posedge pclk) begin
    if (presetn && apb_psel && apb_penable) begin
      if ($isunknown(apb_pready)) steps::fail("unknown apb_pready in an access phase");
      if (apb_pready && $isunknown(apb_pslverr)) steps::fail("unknown apb_pslverr on a completed access");
      if (apb_pready && !apb_pwrite && !apb_pslverr && $isunknown(apb_prdata)) steps::fail("unknown apb_prdata on a read");
      // Completion of any access, by whichever task drove it. pclk_edges still
      // holds the count before this edge.
      if (apb_pready === 1'b1) apb_end_edge = pclk_edges + 1;
    end
  end

  // OUTPUT BACK-PRESSURE
  always @(posedge clk_core) begin
    #(core_drive_ns);
    case (out_ready_mode)
      0:       out_ready = 1'b1;
      1:       out_ready = ($urandom_range(0, 3) != 0);
      default: out_ready = 1'b0;
    endcase
  end

  // EDGE TIMES
  always @(posedge pclk) last_pclk_edge = $realtime;

  // PCLK EDGE COUNT
  // The tasks that move a reset record pclk_edges at the change (a process on
  // the reset itself would not see writes from the class).
  always @(posedge pclk) pclk_edges <= pclk_edges + 1;

  // ARBITRATION REFERENCE
  always @(posedge clk_core) begin
    if (model_on) steps::model_step(core_cycle);
  end

  // PROCEDURES
  // Every task and function is a static method of one class, because Verilator
  // inlines module tasks at every call. The test sequence then becomes a single
  // C++ function that is far too large for gcc to compile in reasonable time.
  class steps;

    // REPORTS
    static task finish_bench();
      if (finished) return;
      finished = 1'b1;
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s: %0d failures", test_name, failures);
      end
      $finish;
    endtask

    static task fail(input string what);
      if (finished || failures >= 8) return;
      failures++;
      $display("BENCH FAIL %s cycle %0d (%0.3f ns): %s", test_name, core_cycle, $realtime, what);
      if (failures >= 8) finish_bench();
    endtask

    static task note(input string what);
      if (!finished) $display("[%0d] %s", core_cycle, what);
    endtask

    static task figure(input string name, input longint value);
      if (!finished) $display("FIGURE %s %0d", name, value);
    endtask

    // EXPECTATIONS
    static function int job_index(input int rowset, input int count, input int pair);
      int count_select;
      count_select = -1;
      for (int i = 0; i < COUNTS; i++) begin
        if (count_value[i] == count) count_select = i;
      end
      if (count_select < 0 || pair < 0) return -1;
      return ((rowset * COUNTS) + count_select) * PAIRS + pair;
    endfunction

    static task clear_expectations();
      for (int h = 0; h < HEADS; h++) begin
        expected_job[h] = -1;
        tentative[h] = 1'b0;
        beat_index[h] = 0;
      end
      scan_active = 1'b0;
      irq_armed = 1'b0;
      kv_scan_violation = -1;
    endtask

    static task forget_core_state();
      clear_expectations();
      for (int h = 0; h < HEADS; h++) begin
        pair_sent[h] = -1;
        head_config[h] = ZERO_CONFIG;
      end
      rows_held = 0;
      rowset_held = 0;
    endtask

    // CASE LOADING
    static task check_word(input string file, input logic [255:0] word, input logic [255:0] expected);
      if (word !== expected) begin
        $display("BENCH FAIL %s: %s is missing, short or stale; run model/gen_top_cases.py", test_name, file);
        failures++;
        finish_bench();
      end
    endtask

    static task load_cases();
      $readmemh("tests/cases/top_tables.hex", table_words);
      $readmemh("tests/cases/top_rows.hex", row_words);
      $readmemh("tests/cases/top_queries.hex", query_words);
      $readmemh("tests/cases/top_results.hex", result_words);
      check_word("top_tables.hex", {224'd0, table_words[TABLE_WORDS]}, {224'd0, 8'hA5, 24'(TABLE_WORDS)});
      check_word("top_rows.hex", row_words[ROW_WORDS], {8'hA5, 216'd0, 32'(ROW_WORDS)});
      check_word("top_queries.hex", query_words[QUERY_WORDS], {8'hA5, 216'd0, 32'(QUERY_WORDS)});
      check_word("top_results.hex", result_words[RESULT_WORDS], {8'hA5, 216'd0, 32'(RESULT_WORDS)});
      for (int i = 0; i < CONFIGS; i++) config_value[i] = table_words[i];
      for (int i = 0; i < PAIRS; i++) begin
        pair_query[i] = int'(table_words[CONFIGS + i][7:0]);
        pair_config[i] = int'(table_words[CONFIGS + i][15:8]);
      end
      for (int i = 0; i < COUNTS; i++) count_value[i] = int'(table_words[CONFIGS + PAIRS + i][10:0]);
    endtask

    // CORE-SIDE CHECKS
    static task irq_rose();
      irq_rises++;
      irq_rise_cycle = core_cycle;
      if (!irq_armed) fail("irq rose with no scan started");
      irq_armed = 1'b0;
      if (kv_scan_violation >= 0 && kv_scan_violation < core_cycle - 2) begin
        fail($sformatf("kv_ready high at cycle %0d while a head was scanning", kv_scan_violation));
      end
      kv_scan_violation = -1;
      scan_active = 1'b0;
    endtask

    static task check_result_beat();
      int            head;
      int            job;
      logic [255:0]  expected;
      head = int'(out_head);
      job = expected_job[head];
      if (job < 0) begin
        fail($sformatf("result beat for head %0d, which has no result due (lost START, replay or duplicate)", head));
        return;
      end
      if (tentative[head]) result_seen[head] = 1'b1;
      expected = result_words[job * OUT_BEATS + beat_index[head]];
      if (out_data !== expected) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (out_data[64 * lane +: 64] !== expected[64 * lane +: 64]) begin
            fail($sformatf("head %0d beat %0d tile beat %0d (job %0d): seen %016h, expected %016h",
                           head, beat_index[head], 4 * beat_index[head] + lane, job,
                           out_data[64 * lane +: 64], expected[64 * lane +: 64]));
          end
        end
      end
      if (out_last !== (beat_index[head] == OUT_BEATS - 1)) begin
        fail($sformatf("head %0d beat %0d: out_last is %b", head, beat_index[head], out_last));
      end
      if (beat_index[head] == 0) first_beat_cycle[head] = core_cycle;
      beat_index[head]++;
      if (beat_index[head] == OUT_BEATS) begin
        beat_index[head] = 0;
        total_results++;
        expected_job[head] = -1;
      end
    endtask

    // APB MASTER
    // The master is reset by presetn like any APB master, so an access that presetn
    // cuts off is dropped and reported as aborted. A caller that is already at the
    // drive point after a pclk edge, as after another access, starts its setup at once.
    static function bit at_apb_drive_point();
      return $realtime - last_pclk_edge > 0.999 * APB_DRIVE_NS && $realtime - last_pclk_edge < 1.001 * APB_DRIVE_NS;
    endfunction

    static task apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output int response);
      int waited;
      bit access_seen;
      longint setup_edge;
      int resets_before;
      rdata = '0;
      response = RESP_ABORTED;
      if (!at_apb_drive_point() || apb_busy || !presetn) begin
        @(posedge pclk);
        while (!presetn || apb_busy) @(posedge pclk);
        #(APB_DRIVE_NS);
      end
      apb_busy = 1'b1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = wdata;
      apb_setups++;
      apb_setup_cycle = core_cycle;
      setup_edge = pclk_edges;
      resets_before = core_resets;
      @(posedge pclk or negedge presetn);
      if (presetn) begin
        #(APB_DRIVE_NS);
        apb_penable = 1'b1;
        waited = 0;
        access_seen = 1'b0;
        forever begin
          @(posedge pclk or negedge presetn);
          if (!presetn) break;
          if (!access_seen) begin
            access_seen = 1'b1;
            if (write && address == ADDR_START) start_access_cycle = core_cycle;
          end
          if (apb_pready) begin
            rdata = apb_prdata;
            response = apb_pslverr ? RESP_ERROR : RESP_OKAY;
            check_wait_states(address, setup_edge, resets_before, waited);
            break;
          end
          waited++;
          if (waited > APB_TIMEOUT) begin
            fail($sformatf("APB access to %03h never completed", address));
            break;
          end
        end
      end
      if (presetn) #(APB_DRIVE_NS);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_busy = 1'b0;
    endtask

    // WAIT STATES
    // Interface, APB gives the wait states of an access, counted from the first
    // cycle of its access phase, in four cases. An access is judged when its case
    // is certain: rst_core_n has stayed high from 5 pclk edges before the setup
    // phase to the end of the access (the pclk half sees a core reset's release
    // 2 or 3 pclk edges after R, and R follows the release by 2 clk_core edges),
    // and presetn has not fallen during it. setup_edge is the pclk edge after
    // which the setup phase was driven. The fourth case, the core in reset as
    // the pclk half sees it, is not judged: no run holds rst_core_n low for 5
    // pclk edges before an access.
    static task check_wait_states(input logic [11:0] address, input longint setup_edge, input int resets_before,
                                  input int waited);
      int    kind;
      int    expected;
      string name;
      bit    core_high;
      core_high = rst_core_n && core_resets == resets_before && core_rise_edge > core_fall_edge
                  && core_rise_edge + 5 <= setup_edge;
      kind = -1;
      if (core_high) begin
        if (apb_rise_edge >= 0 && setup_edge == apb_rise_edge + 1) kind = WAIT_AFTER_PRESETN;
        else if (setup_edge == apb_end_edge) kind = WAIT_BACK_TO_BACK;
        else kind = WAIT_RUNNING;
      end
      case (kind)
        WAIT_RUNNING:       begin expected = 3; name = "core running"; end
        WAIT_BACK_TO_BACK:  begin expected = 4; name = "back to back"; end
        WAIT_AFTER_PRESETN: begin expected = 4; name = "setup at the first pclk edge after presetn rises"; end
        default:            begin expected = -1; name = ""; end
      endcase
      if (kind < 0) begin
        apb_unjudged++;
        return;
      end
      apb_judged[kind]++;
      if (waited != expected) begin
        fail($sformatf("APB access to %03h (%0s; setup after pclk edge %0d, rst_core_n rose at %0d, presetn rose at %0d, last access ended at %0d): %0d wait states, expected %0d",
                       address, name, setup_edge, core_rise_edge, apb_rise_edge, apb_end_edge, waited, expected));
      end
    endtask

    static task apb_write(input logic [11:0] address, input logic [31:0] wdata, input int expected);
      logic [31:0] rdata;
      int          response;
      apb_access(1'b1, address, wdata, rdata, response);
      if (response != expected) begin
        fail($sformatf("write %08h to %03h: response %0d, expected %0d", wdata, address, response, expected));
      end
    endtask

    static task apb_read(input logic [11:0] address, output logic [31:0] rdata);
      int response;
      apb_access(1'b0, address, '0, rdata, response);
      if (response != RESP_OKAY) fail($sformatf("read of %03h: response %0d", address, response));
    endtask

    // The pclk half learns of a core reset release through its own synchronizer, so
    // for a few pclk cycles after the release every access still ends with PSLVERR.
    // ID is read until it answers, since a read has no effect.
    static task wait_apb_ready(input string what);
      logic [31:0] rdata;
      int          response;
      for (int i = 0; i < 8; i++) begin
        apb_access(1'b0, ADDR_ID, '0, rdata, response);
        if (response == RESP_OKAY) begin
          if (rdata !== ID_VALUE) fail($sformatf("%s: ID reads %08h", what, rdata));
          return;
        end
      end
      fail($sformatf("%s: APB still answers PSLVERR after 8 reads", what));
    endtask

    static task expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
      logic [31:0] rdata;
      apb_read(address, rdata);
      if ((rdata & mask) !== (expected & mask)) begin
        fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, rdata, expected, mask));
      end
    endtask

    static task expect_status(input int rows, input string what);
      expect_register(ADDR_STATUS, 32'h0001_07FF, 32'(rows), what);
    endtask

    static task wait_head_state(input int head, input logic [1:0] state, input int tries, input string what);
      logic [31:0] rdata;
      for (int i = 0; i < tries; i++) begin
        apb_read(ADDR_HEAD_STATE, rdata);
        if (rdata[2 * head +: 2] == state) return;
      end
      fail($sformatf("%s: head %0d state %0d, expected %0d", what, head, rdata[2 * head +: 2], state));
    endtask

    static task write_config(input int head, input int config_index);
      apb_write(ADDR_HEAD_CONFIG + 12'(4 * head), config_value[config_index], RESP_OKAY);
      head_config[head] = config_index;
    endtask

    // STREAM DRIVERS
    // A beat that directly follows another is driven at once. Any other beat waits
    // for the falling edge, because a caller that wakes on a rising edge cannot tell
    // whether the flops have sampled yet.
    static task kv_beat(input logic [255:0] data, input bit last, output bit taken);
      taken = 1'b0;
      if ($realtime != kv_free_time) @(negedge clk_core);
      kv_valid = 1'b1;
      kv_data = data;
      kv_last = last;
      forever begin
        @(posedge clk_core);
        if (kv_ready && rst_core_n) begin
          taken = 1'b1;
          break;
        end
        if (stream_abort) break;
      end
      #(core_drive_ns);
      kv_valid = 1'b0;
      kv_free_time = $realtime;
    endtask

    static function logic [255:0] row_beat(input int rowset, input int row, input int beat);
      return row_words[(rowset * SET_ROWS + row) * 3 + beat];
    endfunction

    static task kv_row(input int rowset, input int row, output bit taken);
      bit beat_taken;
      taken = 1'b1;
      for (int beat = 0; beat < 3; beat++) begin
        kv_beat(row_beat(rowset, row, beat), beat == 2, beat_taken);
        if (!beat_taken) begin
          taken = 1'b0;
          return;
        end
      end
    endtask

    static task kv_load(input int rowset, input int first, input int count);
      bit taken;
      for (int row = first; row < first + count; row++) begin
        kv_row(rowset, row, taken);
        if (!taken) begin
          fail($sformatf("row %0d was not taken", row));
          return;
        end
      end
      rows_held = first + count;
      rowset_held = rowset;
    endtask

    static task qry_beat(input int head, input logic [255:0] data, input bit last, output bit taken);
      taken = 1'b0;
      if ($realtime != qry_free_time) @(negedge clk_core);
      qry_valid = 1'b1;
      qry_head = 4'(head);
      qry_data = data;
      qry_last = last;
      forever begin
        @(posedge clk_core);
        if (qry_ready && rst_core_n) begin
          taken = 1'b1;
          break;
        end
        if (stream_abort) break;
      end
      #(core_drive_ns);
      qry_valid = 1'b0;
      qry_free_time = $realtime;
    endtask

    // The head is sampled on the first beat only, so the second beat carries another
    // head number when asked to.
    static task qry_send(input int head, input int query, input bit scramble_head, output bit taken);
      qry_beat(head, query_words[2 * query], 1'b0, taken);
      if (!taken) return;
      qry_beat(scramble_head ? (head + 7) % HEADS : head, query_words[2 * query + 1], 1'b1, taken);
    endtask

    static task load_query(input int head, input int pair);
      bit taken;
      if (head_config[head] != pair_config[pair]) write_config(head, pair_config[pair]);
      qry_send(head, pair_query[pair], 1'b0, taken);
      if (!taken) fail($sformatf("query for head %0d was not taken", head));
      pair_sent[head] = pair;
    endtask

    // START
    // The result is armed before the access, because with few rows it can arrive
    // before the response has crossed back to pclk.
    static task start_heads(input logic [15:0] mask, input int expect_kind, output int response);
      logic [31:0] rdata;
      int          rises_before;
      int          resets_before;
      for (int h = 0; h < HEADS; h++) begin
        if (mask[h] && expect_kind != START_REFUSED) begin
          if (expected_job[h] >= 0) fail($sformatf("bench: head %0d started with a result still due", h));
          expected_job[h] = job_index(rowset_held, rows_held, pair_sent[h]);
          if (expected_job[h] < 0) fail($sformatf("bench: no case for head %0d with %0d rows", h, rows_held));
          tentative[h] = 1'b1;
          result_seen[h] = 1'b0;
        end
      end
      rises_before = irq_rises;
      resets_before = core_resets;
      if (expect_kind != START_REFUSED) irq_armed = 1'b1;
      irq_clear_allowed = 1'b1;
      apb_access(1'b1, ADDR_START, {16'd0, mask}, rdata, response);
      irq_clear_allowed = 1'b0;
      if (core_resets != resets_before) return;

      if (response == RESP_OKAY && expect_kind != START_REFUSED) begin
        for (int h = 0; h < HEADS; h++) if (mask[h]) tentative[h] = 1'b0;
        if (irq_rises == rises_before) begin
          scan_active = 1'b1;
          if (irq) fail("irq still high after an accepted START");
        end
      end else if (response == RESP_ERROR && expect_kind == START_REFUSED) begin
        if (!scan_active) irq_armed = 1'b0;
      end else if (expect_kind != START_SWEPT) begin
        fail($sformatf("START %04h: response %0d, expected %0s", mask, response,
                       expect_kind == START_OK ? "OKAY" : "PSLVERR"));
      end
    endtask

    // Settles a swept START. Cut off by a core reset, its effect is gone, but a
    // PSLVERR must not follow a result. Otherwise PSLVERR means no effect, and a START
    // that presetn cut off shows its effect in HEAD_STATE.
    static task settle_start(input logic [15:0] mask, input int response, input bit core_was_reset);
      logic [31:0] states;
      bit          taken;
      if (core_was_reset) begin
        for (int h = 0; h < HEADS; h++) begin
          if (mask[h] && result_seen[h] && response == RESP_ERROR) begin
            fail($sformatf("START refused with PSLVERR, but head %0d delivered a result", h));
          end
        end
        return;
      end
      if (response == RESP_OKAY) return;
      apb_read(ADDR_HEAD_STATE, states);
      taken = 1'b0;
      for (int h = 0; h < HEADS; h++) begin
        if (mask[h] && states[2 * h +: 2] != HEAD_LOADED) taken = 1'b1;
        if (mask[h] && result_seen[h]) taken = 1'b1;
      end
      if (response == RESP_ERROR && taken) fail("START refused with PSLVERR, but its heads left the loaded state");
      for (int h = 0; h < HEADS; h++) begin
        if (mask[h]) begin
          tentative[h] = 1'b0;
          if (!taken) expected_job[h] = -1;
        end
      end
      if (!taken && !scan_active) irq_armed = 1'b0;
      if (response == RESP_ABORTED) note($sformatf("START cut off by presetn %0s", taken ? "had taken effect" : "had no effect"));
    endtask

    // WAITS
    static task wait_cycles(input int cycles);
      repeat (cycles) @(posedge clk_core);
    endtask

    static task wait_irq(input int bound, input string what);
      longint from_cycle;
      from_cycle = core_cycle;
      while (scan_active || irq_armed) begin
        @(posedge clk_core);
        if (core_cycle - from_cycle > bound) begin
          fail($sformatf("%s: irq did not rise within %0d cycles", what, bound));
          irq_armed = 1'b0;
          scan_active = 1'b0;
          return;
        end
      end
    endtask

    static task wait_results(input int bound, input string what);
      longint from_cycle;
      bit     due;
      from_cycle = core_cycle;
      forever begin
        due = 1'b0;
        for (int h = 0; h < HEADS; h++) if (expected_job[h] >= 0) due = 1'b1;
        if (!due) return;
        @(posedge clk_core);
        if (core_cycle - from_cycle > bound) begin
          for (int h = 0; h < HEADS; h++) begin
            if (expected_job[h] >= 0) begin
              fail($sformatf("%s: head %0d result lost (%0d of %0d beats within %0d cycles)",
                             what, h, beat_index[h], OUT_BEATS, bound));
              expected_job[h] = -1;
            end
          end
          return;
        end
      end
    endtask

    static task acknowledge_irq();
      irq_clear_allowed = 1'b1;
      apb_write(ADDR_IRQ_STATUS, 32'h1, RESP_OKAY);
      irq_clear_allowed = 1'b0;
      if (irq) fail("irq still high after IRQ_STATUS was cleared");
    endtask

    // RESETS
    // pclk_edges is the count of edges before the change, unless the change falls
    // on an edge; a presetn release within 10 ps of an edge is left unclassified.
    static task record_reset_change(input bit core_fall, input bit core_rise, input bit apb_rise);
      realtime since;
      since = $realtime - last_pclk_edge;
      if (core_fall) begin
        core_fall_edge = pclk_edges;
        core_fall_time = $realtime;
      end
      if (core_rise) core_rise_edge = pclk_edges;
      if (apb_rise) apb_rise_edge = (since > 0.01 && since < PCLK_PERIOD_NS - 0.01) ? pclk_edges : -1;
    endtask

    static task assert_resets(input bit core, input bit apb);
      if (core) begin
        record_reset_change(1'b1, 1'b0, 1'b0);
        rst_core_n = 1'b0;
        core_resets++;
        core_resetting = 1'b1;
        stream_abort = 1'b1;
        kv_valid = 1'b0;
        qry_valid = 1'b0;
        forget_core_state();
      end
      if (apb) presetn = 1'b0;
    endtask

    static task release_resets(input bit core, input bit apb);
      record_reset_change(1'b0, core, apb);
      if (core) rst_core_n = 1'b1;
      if (apb) presetn = 1'b1;
    endtask

    // Core expectations stay off for a few edges after the release, because the
    // release crosses a synchronizer and the tiles' registered reset.
    static task settle_core_reset();
      stream_abort = 1'b0;
      fork
        begin
          wait_cycles(8);
          core_resetting = 1'b0;
        end
      join_none
    endtask

    static task pulse_resets(input bit core, input bit apb);
      assert_resets(core, apb);
      #(RESET_MIN_NS);
      release_resets(core, apb);
      if (core) settle_core_reset();
    endtask

    // STEP HELPERS
    static task load_queries(input logic [15:0] mask, input int pair_base);
      for (int h = 0; h < HEADS; h++) begin
        if (mask[h]) load_query(h, (pair_base + h) % RANDOM_PAIRS);
      end
    endtask

    static task run_step(input logic [15:0] mask, input int pair_base, input int scan_bound, input string what);
      int response;
      load_queries(mask, pair_base);
      start_heads(mask, START_OK, response);
      wait_irq(scan_bound, what);
      wait_results(DRAIN_LIMIT + 200, what);
    endtask

    // ARBITRATION REFERENCE
    // A cycle model of the rules under Arbitration, the plan one cycle ahead
    // included, fed with the STARTs and queries of the arbitration run. Cycle k
    // is the arbitration cycle that ends at the edge at which core_cycle reads k.
    static task model_reset();
      model_insert.delete();
      for (int h = 0; h < HEADS; h++) begin
        model_count[h] = 0;
        model_loaded[h] = 0;
        model_first[h] = 0;
        model_issued[h] = 0;
        model_served[h] = 0;
        model_arrived[h] = 0;
        model_last_row[h] = -1;
        for (int s = 0; s < SLOTS; s++) begin
          model_request_edge[h][s] = 0;
          model_row_edge[h][s] = 0;
        end
        model_took[h] = 1'b0;
        model_plan_ok[h] = 1'b0;
        model_stay_ok[h] = 1'b0;
        model_stay_row[h] = 0;
        model_advance_ok[h] = 1'b0;
        model_advance_row[h] = 0;
      end
      for (int g = 0; g < GROUPS; g++) begin
        model_plan_offer[g] = -1;
        model_plan_bank[g] = 0;
        model_plan_took[g] = 1'b0;
        for (int b = 0; b < BANKS; b++) model_plan_candidate[g][b] = -1;
        model_group_pointer[g] = 0;
        model_free_pointer[g] = 0;
        model_last_offer[g] = 0;
        model_bus_head[g] = -1;
      end
      for (int b = 0; b < BANKS; b++) begin
        model_bank_pointer[b] = 0;
        model_rotations[b] = 0;
      end
    endtask

    static task model_block(input longint cycle, input int group);
      model_insert[cycle] = (model_insert.exists(cycle) ? model_insert[cycle] : '0) | GROUPS'(1 << group);
    endtask

    static task model_start(input logic [15:0] mask, input longint execute_edge);
      for (int h = 0; h < HEADS; h++) begin
        if (mask[h]) begin
          model_count[h] = rows_held;
          model_loaded[h] = execute_edge + 3;
          model_first[h] = execute_edge + 6;
          model_issued[h] = 0;
          model_served[h] = 0;
          model_arrived[h] = 0;
          model_last_row[h] = -1;
          model_block(execute_edge + 2, h / 4);
        end
      end
    endtask

    static task model_query(input int head, input longint complete_edge, input bit start_executing);
      model_block(complete_edge + (start_executing ? 3 : 2), head / 4);
    endtask

    // Lowest row of the masked heads of a group, ties to the lowest head.
    static function int lowest_head(input int group, input bit mask [HEADS], input int rows [HEADS], input int bank);
      int pick;
      pick = -1;
      for (int h = 4 * group; h < 4 * group + 4; h++) begin
        if (mask[h] && (bank < 0 || rows[h] % BANKS == bank) && (pick < 0 || rows[h] < rows[pick])) pick = h;
      end
      return pick;
    endfunction

    static task model_step(input longint cycle);
      bit [GROUPS-1:0] blocked;
      int   pushed       [HEADS];
      bit   head_valid   [HEADS];
      bit   next_valid   [HEADS];
      bit   expected     [HEADS];
      int   row          [HEADS];
      bit   live         [HEADS];
      bit   eligible     [HEADS];
      bit   served       [HEADS];
      bit   advance      [HEADS];
      bit   mask         [HEADS];
      int   plan_row     [HEADS];
      int   offer_head   [GROUPS];
      int   offer_row    [GROUPS];
      bit   confirmed    [GROUPS];
      bit   granted      [GROUPS];
      bit   first_take   [GROUPS];
      int   free_bank    [GROUPS];
      int   bus_head     [GROUPS];
      int   bus_row      [GROUPS];
      bit   busy         [BANKS];
      bit   nearby       [BANKS];
      int   winner       [BANKS];
      int   bank;
      int   low;
      int   high;
      int   head;
      bit   lost;

      // REQUESTS AND ROWS AT THIS EDGE
      for (int h = 0; h < HEADS; h++) begin
        pushed[h] = model_served[h];
        while (pushed[h] < model_issued[h] && model_request_edge[h][pushed[h] % SLOTS] <= cycle - 2) pushed[h]++;
        if (model_issued[h] < model_count[h]
            && (cycle == model_first[h] || (cycle > model_first[h] && model_issued[h] - model_arrived[h] < WINDOW))) begin
          model_request_edge[h][model_issued[h] % SLOTS] = cycle;
          model_issued[h]++;
        end
        while (model_arrived[h] < model_served[h] && model_row_edge[h][model_arrived[h] % SLOTS] == cycle) model_arrived[h]++;
      end

      // QUEUES AND PLANNED HEADS
      blocked = model_insert.exists(cycle) ? model_insert[cycle] : '0;
      model_insert.delete(cycle);
      for (int h = 0; h < HEADS; h++) begin
        head_valid[h] = model_served[h] < pushed[h];
        next_valid[h] = model_served[h] + 1 < pushed[h];
        expected[h]   = model_count[h] > 0 && cycle >= model_loaded[h] && pushed[h] < model_count[h];
        row[h]        = model_took[h] ? model_advance_row[h] : model_stay_row[h];
        live[h]       = head_valid[h] && (model_took[h] ? model_advance_ok[h] : model_stay_ok[h]) && row[h] == model_served[h];
        eligible[h]   = model_plan_ok[h] && !blocked[h / 4];
        served[h]     = 1'b0;
      end

      // FIRST PASS
      for (int g = 0; g < GROUPS; g++) begin
        offer_head[g] = blocked[g] ? -1 : model_plan_offer[g];
        offer_row[g]  = offer_head[g] < 0 ? 0 : row[offer_head[g]];
        confirmed[g]  = offer_head[g] >= 0 && model_plan_took[g] == model_took[offer_head[g]];
        granted[g]    = 1'b0;
      end
      for (int b = 0; b < BANKS; b++) begin
        busy[b] = 1'b0;
        nearby[b] = 1'b1;
        winner[b] = -1;
        for (int g = 0; g < GROUPS; g++) begin
          if (offer_head[g] >= 0 && model_plan_bank[g] == b) begin
            for (int other = 0; other < g; other++) begin
              if (offer_head[other] >= 0 && model_plan_bank[other] == b
                  && (model_last_offer[g] - model_last_offer[other] > NEAR_ROWS
                      || model_last_offer[other] - model_last_offer[g] > NEAR_ROWS)) nearby[b] = 1'b0;
            end
            if (winner[b] < 0 || model_last_offer[g] < model_last_offer[winner[b]]) winner[b] = g;
            busy[b] = 1'b1;
          end
        end
        if (busy[b] && !nearby[b]) begin
          for (int step = 1; step <= 4; step++) begin
            head = (model_bank_pointer[b] + step) % GROUPS;
            if (offer_head[head] >= 0 && model_plan_bank[head] == b) begin
              winner[b] = head;
              break;
            end
          end
          model_rotations[b]++;
        end
        if (busy[b]) granted[winner[b]] = 1'b1;
      end
      for (int g = 0; g < GROUPS; g++) begin
        first_take[g] = 1'b0;
        for (int other = 0; other < GROUPS; other++) begin
          if (granted[other] && offer_head[g] >= 0 && offer_head[other] >= 0 && offer_row[g] == offer_row[other]) first_take[g] = 1'b1;
        end
        first_take[g] = first_take[g] && confirmed[g];
        bus_head[g] = first_take[g] ? offer_head[g] : -1;
        bus_row[g] = offer_row[g];
      end

      // SECOND PASS
      for (int g = 0; g < GROUPS; g++) begin
        free_bank[g] = -1;
        if (!first_take[g] && !blocked[g]) begin
          for (int step = 1; step <= 4 && free_bank[g] < 0; step++) begin
            bank = (model_free_pointer[g] + step) % BANKS;
            if (model_plan_candidate[g][bank] >= 0 && !busy[bank]) free_bank[g] = bank;
          end
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (free_bank[g] >= 0) begin
          lost = 1'b0;
          for (int other = 0; other < g; other++) if (free_bank[other] == free_bank[g]) lost = 1'b1;
          if (!lost) begin
            bus_head[g] = model_plan_candidate[g][free_bank[g]];
            bus_row[g] = row[bus_head[g]];
            model_free_pointer[g] = free_bank[g];
          end
        end
      end

      // SERVICE
      for (int g = 0; g < GROUPS; g++) begin
        if (bus_head[g] >= 0) begin
          for (int h = 4 * g; h < 4 * g + 4; h++) begin
            if (eligible[h] && live[h] && row[h] == bus_row[g]) begin
              served[h] = 1'b1;
              model_row_edge[h][model_served[h] % SLOTS] = cycle + 3;
              if (model_served[h] == model_count[h] - 1) model_last_row[h] = cycle + 3;
            end
          end
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        if (busy[b] && !nearby[b]) model_bank_pointer[b] = winner[b];
      end

      // PLAN FOR THE NEXT CYCLE
      // Each head is planned as served if the bus carried its row, and its next
      // request is its queue's next entry, or the expected push if the queue
      // holds none.
      for (int g = 0; g < GROUPS; g++) begin
        for (int h = 4 * g; h < 4 * g + 4; h++) begin
          advance[h] = bus_head[g] >= 0 && eligible[h] && row[h] == row[bus_head[g]];
          model_stay_ok[h]     = head_valid[h] || expected[h];
          model_stay_row[h]    = head_valid[h] ? model_served[h] : pushed[h];
          model_advance_ok[h]  = next_valid[h] || expected[h];
          model_advance_row[h] = next_valid[h] ? model_served[h] + 1 : pushed[h];
          mask[h]     = advance[h] ? model_advance_ok[h] : model_stay_ok[h];
          plan_row[h] = advance[h] ? model_advance_row[h] : model_stay_row[h];
        end
        head = lowest_head(g, mask, plan_row, -1);
        low = head < 0 ? 0 : plan_row[head];
        high = low;
        for (int h = 4 * g; h < 4 * g + 4; h++) if (mask[h] && plan_row[h] > high) high = plan_row[h];
        if (head >= 0 && high - low > NEAR_ROWS) begin
          for (int step = 1; step <= 4; step++) begin
            head = 4 * g + ((bus_head[g] >= 0 ? bus_head[g] % 4 : model_group_pointer[g]) + step) % 4;
            if (mask[head]) break;
          end
        end
        model_plan_offer[g] = head;
        model_plan_bank[g]  = head < 0 ? 0 : plan_row[head] % BANKS;
        model_plan_took[g]  = head >= 0 && advance[head];
        for (int b = 0; b < BANKS; b++) model_plan_candidate[g][b] = lowest_head(g, mask, plan_row, b);
      end

      for (int h = 0; h < HEADS; h++) begin
        model_plan_ok[h] = mask[h];
        model_took[h] = served[h];
        if (served[h]) model_served[h]++;
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (bus_head[g] >= 0) model_group_pointer[g] = bus_head[g] % 4;
        model_bus_head[g] = bus_head[g];
        model_last_offer[g] = offer_row[g];
      end
    endtask

    // START AT A CHOSEN EDGE
    // Waits for a drive point at which a START would execute at an edge X that
    // is at least earliest and equal to residue modulo modulus. T1 is kept 1% of
    // a period from every clk_core edge, so that the request synchronizer takes
    // it at the first edge and X is the fourth. The two clocks drift by about
    // 1 ps per pclk period, so a T1 near an edge can take a few hundred cycles
    // to clear.
    static task wait_start_point(input longint earliest, input int modulus, input int residue, output longint execute_edge);
      real edges;
      int  quiet;
      quiet = 0;
      forever begin
        @(posedge pclk);
        #(APB_DRIVE_NS);
        quiet++;
        edges = (last_pclk_edge + PCLK_PERIOD_NS - last_core_edge) / core_period_ns;
        execute_edge = core_cycle + longint'($floor(edges)) + 3;
        if (quiet >= 4 && edges - $floor(edges) > 0.01 && edges - $floor(edges) < 0.99
            && execute_edge >= earliest && execute_edge % modulus == longint'(residue)) break;
        if (quiet > 100) begin
          fail("bench: no pclk edge for a START within 100 periods");
          break;
        end
      end
    endtask

    static task start_at(input logic [15:0] mask, input longint execute_edge);
      int response;
      model_start(mask, execute_edge);
      fork
        begin
          @(posedge pclk);
          if (core_cycle + 3 != execute_edge) fail($sformatf("bench: START %04h sampled for edge %0d, planned %0d", mask, core_cycle + 3, execute_edge));
        end
      join_none
      start_heads(mask, START_OK, response);
    endtask

    static task wait_past(input longint cycle);
      while (core_cycle <= cycle) @(negedge clk_core);
    endtask

    // Every head of the mask must deliver its first result beat exactly
    // ROW_TO_BEAT edges after the model's last row, so the heads must finish
    // far enough apart to find their lanes and the output idle.
    static task check_finish(input logic [15:0] mask, input string what);
      longint last;
      last = -1;
      for (int h = 0; h < HEADS; h++) begin
        if (mask[h]) begin
          if (model_last_row[h] < 0) begin
            fail($sformatf("bench: %s: the model never served the last row of head %0d", what, h));
            continue;
          end
          for (int other = h + 1; other < HEADS; other++) begin
            if (mask[other] && model_last_row[other] - model_last_row[h] < 40 && model_last_row[h] - model_last_row[other] < 40) begin
              fail($sformatf("bench: %s: heads %0d and %0d finish within 40 cycles", what, h, other));
            end
          end
          note($sformatf("%s: head %0d first result beat at cycle %0d, model %0d", what, h, first_beat_cycle[h], model_last_row[h] + ROW_TO_BEAT));
          if (first_beat_cycle[h] != model_last_row[h] + ROW_TO_BEAT) begin
            fail($sformatf("%s: head %0d first result beat at cycle %0d, the arbitration rules give %0d",
                           what, h, first_beat_cycle[h], model_last_row[h] + ROW_TO_BEAT));
          end
          if (model_last_row[h] > last) last = model_last_row[h];
        end
      end
      if (irq_rise_cycle != last + ROW_TO_IRQ) begin
        fail($sformatf("%s: irq seen at cycle %0d, the arbitration rules give %0d", what, irq_rise_cycle, last + ROW_TO_IRQ));
      end
    endtask

    // RUN 1: SUSTAINED WORKLOAD
    static task test_workload();
      int     response;
      longint step_start [4];
      longint scan_cycles;
      longint worst_scan;
      longint worst_period;

      for (int h = 0; h < HEADS; h++) write_config(h, h);
      kv_load(0, 0, MAX_ROWS);
      expect_status(MAX_ROWS, "after loading 1,024 rows");

      worst_scan = 0;
      worst_period = 0;
      load_queries(16'hFFFF, 0);
      for (int step = 0; step < 4; step++) begin
        start_heads(16'hFFFF, START_OK, response);
        step_start[step] = start_access_cycle;
        wait_irq(SCAN_LIMIT + 200, "workload scan");
        scan_cycles = irq_rise_cycle - step_start[step];
        note($sformatf("step %0d: START to irq %0d cycles", step, scan_cycles));
        if (scan_cycles > SCAN_LIMIT) fail($sformatf("step %0d: scan took %0d cycles, limit %0d", step, scan_cycles, SCAN_LIMIT));
        if (scan_cycles < MAX_ROWS) fail($sformatf("step %0d: irq after %0d cycles, before 1,024 rows could be read", step, scan_cycles));
        if (scan_cycles > worst_scan) worst_scan = scan_cycles;
        if (step > 0 && step_start[step] - step_start[step - 1] > worst_period) worst_period = step_start[step] - step_start[step - 1];
        fork
          wait_results(DRAIN_LIMIT, "workload drain");
          if (step < 3) load_queries(16'hFFFF, 16 * ((step + 1) % 3));
        join
      end

      figure("scan_cycles", worst_scan);
      figure("step_period_cycles", worst_period);
    endtask

    // RUN 2: HEADS OUT OF PHASE
    static task test_phase();
      int     response;
      longint started [HEADS];
      longint target;

      for (int h = 0; h < HEADS; h++) write_config(h, h);
      kv_load(1, 0, MAX_ROWS);
      load_queries(16'hFFFF, 32);

      target = core_cycle + 40;
      for (int h = 0; h < HEADS; h++) begin
        while (core_cycle + 2.0 * PCLK_PERIOD_NS / core_period_ns < target + 64 * h) begin
          @(posedge pclk);
          #(APB_DRIVE_NS);
        end
        start_heads(16'(1 << h), START_OK, response);
        started[h] = start_access_cycle;
      end
      for (int h = 1; h < HEADS; h++) begin
        if (started[h] - started[0] - 64 * h < -9 || started[h] - started[0] - 64 * h > 9) begin
          fail($sformatf("bench: head %0d started %0d cycles after head 0", h, started[h] - started[0]));
        end
      end

      wait_irq(PHASE_LIMIT + 1000, "out-of-phase scan");
      figure("out_of_phase_cycles", irq_rise_cycle - started[12]);
      figure("out_of_phase_total_cycles", irq_rise_cycle - started[0]);
      if (irq_rise_cycle - started[12] > PHASE_LIMIT) begin
        fail($sformatf("out of phase: irq %0d cycles after the START of head 12, limit %0d", irq_rise_cycle - started[12], PHASE_LIMIT));
      end
      wait_results(DRAIN_LIMIT, "out-of-phase drain");
    endtask

    // RUN 3: ONE LATE HEAD
    // The second START follows the first as closely as APB allows, about five pclk
    // periods, which is the shortest lag that the ports can produce. irq marks the end
    // of the last head. The others are bounded by their first result beat, less one
    // collector turn for every head of the same lane that was drained before them.
    // The late head's own group bus must also carry the rows that the late head is
    // behind, so the heads of that group get the lag on top of the scan limit.
    static task test_late();
      int     response;
      longint started_all;
      longint started_late;
      longint finish;
      int     lane_turns [GROUPS];
      int     order [HEADS];
      int     lane;
      longint lag_allowed;

      for (int h = 0; h < HEADS; h++) write_config(h, h);
      kv_load(0, 0, MAX_ROWS);
      load_queries(16'hFFFF, 16);

      start_heads(16'hFFF7, START_OK, response);
      started_all = start_access_cycle;
      start_heads(16'h0008, START_OK, response);
      started_late = start_access_cycle;
      figure("late_head_lag_cycles", started_late - started_all);

      wait_irq(3 * MAX_ROWS, "late head scan");
      wait_results(DRAIN_LIMIT, "late head drain");
      figure("late_head_cycles", irq_rise_cycle - started_late);
      if (irq_rise_cycle - started_late > SCAN_LIMIT) begin
        fail($sformatf("late head: irq %0d cycles after its START, limit %0d", irq_rise_cycle - started_late, SCAN_LIMIT));
      end

      for (int g = 0; g < GROUPS; g++) lane_turns[g] = 0;
      for (int i = 0; i < HEADS; i++) order[i] = i;
      for (int i = 1; i < HEADS; i++) begin
        for (int j = i; j > 0 && first_beat_cycle[order[j]] < first_beat_cycle[order[j - 1]]; j--) begin
          lane = order[j];
          order[j] = order[j - 1];
          order[j - 1] = lane;
        end
      end
      finish = 0;
      for (int i = 0; i < HEADS; i++) begin
        if (order[i] != 3) begin
          lane = order[i] / 4;
          lag_allowed = (lane == 3 / 4) ? started_late - started_all : 0;
          if (first_beat_cycle[order[i]] - started_all - LANE_HEAD_CYCLES * lane_turns[lane] > finish) begin
            finish = first_beat_cycle[order[i]] - started_all - LANE_HEAD_CYCLES * lane_turns[lane];
          end
          if (first_beat_cycle[order[i]] - started_all - LANE_HEAD_CYCLES * lane_turns[lane] > SCAN_LIMIT + lag_allowed) begin
            fail($sformatf("head %0d: first result beat %0d cycles after START (%0d lane turns, %0d lag cycles allowed)",
                           order[i], first_beat_cycle[order[i]] - started_all, lane_turns[lane], lag_allowed));
          end
        end
        lane_turns[order[i] / 4]++;
      end
      figure("late_others_cycles", finish);
    endtask

    // RUN 4: BACK-PRESSURE ON RESULTS
    static task test_backpressure();
      int     response;
      longint held_from;
      bit     taken;
      logic [31:0] states;

      for (int h = 0; h < HEADS; h++) write_config(h, h);
      kv_load(0, 0, MAX_ROWS);
      load_queries(16'hFFFF, 0);
      start_heads(16'hFFFF, START_OK, response);
      out_ready_mode = 2;
      wait_irq(SCAN_LIMIT + 200, "back-pressure scan");
      held_from = core_cycle;

      fork
        begin
          start_heads(16'hFFFF, START_REFUSED, response);
          start_heads(16'h0001, START_REFUSED, response);
          if (irq !== 1'b1) fail("irq fell after a refused START");
          apb_read(ADDR_HEAD_STATE, states);
          if (states !== 32'hFFFF_FFFF) fail($sformatf("HEAD_STATE %08h while every result is held", states));
          for (int h = 0; h < 4; h++) write_config(h, ZERO_CONFIG);
          if (core_cycle - held_from >= 1000) fail("bench: config writes outlasted the hold");
        end
        begin
          qry_send(0, pair_query[48], 1'b0, taken);
          pair_sent[0] = 48;
          if (!taken) fail("query for head 0 not buffered");
          wait_cycles(2);
          if (qry_ready) fail("qry_ready high with a query buffered for a head holding a result");
          for (int h = 1; h < HEADS; h++) begin
            qry_send(h, pair_query[h < 4 ? 48 + h : 16 + h], 1'b0, taken);
            pair_sent[h] = h < 4 ? 48 + h : 16 + h;
            if (core_cycle - held_from < 1000) fail($sformatf("query for head %0d taken while results were held", h));
          end
        end
        begin
          while (core_cycle - held_from < 1000) @(posedge clk_core);
          if (out_valid !== 1'b1) fail("no result on offer after 1,000 cycles of back-pressure");
          if (qry_ready !== 1'b0) fail("qry_ready high while every head holds its result");
          out_ready_mode = 0;
        end
      join

      wait_results(DRAIN_LIMIT, "back-pressure drain");
      wait_head_state(15, HEAD_LOADED, 4, "queued queries after the drain");
      expect_register(ADDR_HEAD_STATE, 32'hFFFF_FFFF, 32'h5555_5555, "every head loaded after the drain");
      acknowledge_irq();

      start_heads(16'hFFFF, START_OK, response);
      wait_cycles(100);
      apb_write(ADDR_CONTROL, 32'h1, RESP_ERROR);
      out_ready_mode = 1;
      wait_irq(SCAN_LIMIT + 200, "second scan");
      wait_results(4 * DRAIN_LIMIT, "second drain");
      expect_status(MAX_ROWS, "rows after a refused KV_CLEAR");
    endtask

    // SCORE LADDER
    // Every head scans the ladder rows with the ladder pair: 8 rows for rescale
    // shifts of 4 to 7, 9 rows for a score rounded up to 32,764, then row 0 alone,
    // whose saturated low score leaves only the start beat to clear the
    // accumulators of the 9-row result.
    static task ladder_scan(input string what);
      int response;
      for (int h = 0; h < HEADS; h++) load_query(h, LADDER_PAIR);
      start_heads(16'hFFFF, START_OK, response);
      wait_irq(300, what);
      wait_results(DRAIN_LIMIT, what);
      acknowledge_irq();
    endtask

    static task ladder_scans();
      apb_write(ADDR_CONTROL, 32'h1, RESP_OKAY);
      rows_held = 0;
      kv_load(LADDER_ROWSET, 0, 8);
      ladder_scan("ladder over 8 rows");
      kv_load(LADDER_ROWSET, 8, 1);
      expect_status(9, "ladder rows");
      ladder_scan("ladder over 9 rows");
      apb_write(ADDR_CONTROL, 32'h1, RESP_OKAY);
      rows_held = 0;
      kv_load(LADDER_ROWSET, 0, 1);
      ladder_scan("saturated low row after a full result");
    endtask

    // RUN 5: EMPTY AND FULL BUFFER
    static task test_emptyfull();
      int          response;
      bit          taken;
      logic [31:0] rdata;

      start_heads(16'h0001, START_REFUSED, response);
      write_config(0, 0);
      load_query(0, 0);
      wait_head_state(0, HEAD_LOADED, 4, "query with no rows");
      start_heads(16'h0001, START_REFUSED, response);
      start_heads(16'h0000, START_REFUSED, response);
      expect_register(ADDR_HEAD_STATE, 32'h3, 32'h1, "head 0 after refused STARTs");

      apb_write(ADDR_ID, 32'h0, RESP_ERROR);
      apb_access(1'b0, 12'h020, 32'h0, rdata, response);
      if (response != RESP_ERROR) fail("read of an unused address was not refused");
      expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a refused write");

      kv_load(0, 0, MAX_ROWS);
      apb_write(ADDR_CONTROL, 32'h1, RESP_OKAY);
      rows_held = 0;
      expect_status(0, "after KV_CLEAR");
      start_heads(16'h0001, START_REFUSED, response);

      kv_load(1, 0, MAX_ROWS);
      expect_status(MAX_ROWS, "full buffer");
      fork
        begin
          #(core_drive_ns);
          kv_valid = 1'b1;
          kv_data = row_beat(1, MAX_ROWS, 0);
          kv_last = 1'b0;
          repeat (300) begin
            @(posedge clk_core);
            if (kv_ready) fail("kv_ready high with 1,024 rows held");
          end
          #(core_drive_ns);
          kv_valid = 1'b0;
        end
        begin
          expect_status(MAX_ROWS, "with row 1,025 offered");
        end
      join

      load_queries(16'h0006, 65);
      start_heads(16'h0009, START_REFUSED, response);
      start_heads(16'h0007, START_OK, response);
      wait_irq(SCAN_LIMIT + 200, "full buffer scan");
      wait_results(DRAIN_LIMIT, "full buffer drain");

      foreach (count_value[i]) begin
        if (count_value[i] != MAX_ROWS) begin
          apb_write(ADDR_CONTROL, 32'h1, RESP_OKAY);
          rows_held = 0;
          kv_load(i % RANDOM_ROWSETS, 0, count_value[i]);
          expect_status(count_value[i], "short buffer");
          load_queries(16'h8001, 66 + i);
          start_heads(16'h8001, START_OK, response);
          wait_irq(SCAN_LIMIT, "short scan");
          wait_results(DRAIN_LIMIT, "short drain");
        end
      end
      acknowledge_irq();
      ladder_scans();
    endtask

    // RESET SUPPORT
    static task random_traffic();
      int rows;
      rows = $urandom_range(4, 120);
      fork
        begin
          bit taken;
          for (int row = 0; row < rows && !traffic_stop; row++) begin
            kv_row(0, row, taken);
            if (!taken) break;
          end
        end
        begin
          bit taken;
          for (int i = 0; i < 6 && !traffic_stop; i++) begin
            qry_send($urandom_range(0, HEADS - 1), $urandom_range(0, QUERIES - 1), 1'b0, taken);
            if (!taken) break;
            wait_cycles($urandom_range(0, 30));
          end
        end
        begin
          logic [31:0] rdata;
          int          response;
          for (int i = 0; i < 12 && !traffic_stop; i++) begin
            apb_access(1'($urandom_range(0, 1)), ADDR_HEAD_CONFIG + 12'(4 * $urandom_range(0, HEADS - 1)),
                       $urandom, rdata, response);
          end
        end
      join
    endtask

    // The traffic left the core in a state that the bench does not track, so after
    // presetn alone the buffer is cleared and every HEAD_CONFIG is rewritten.
    static task settle_after_traffic(input bit core_reset);
      wait_apb_ready("after the first reset");
      if (core_reset) begin
        expect_status(0, "rows after a core reset");
        expect_register(ADDR_HEAD_STATE, 32'hFFFF_FFFF, 32'h0, "HEAD_STATE after a core reset");
        expect_register(ADDR_ERROR, 32'h3, 32'h0, "ERROR after a core reset");
        for (int h = 0; h < HEADS; h++) begin
          expect_register(ADDR_HEAD_CONFIG + 12'(4 * h), 32'h00FF_FFFF, 32'h0, "HEAD_CONFIG after a core reset");
        end
      end else begin
        for (int h = 0; h < HEADS; h++) write_config(h, ZERO_CONFIG);
      end
      apb_write(ADDR_CONTROL, 32'h1, RESP_OKAY);
      apb_write(ADDR_ERROR, 32'h3, RESP_OKAY);
      rows_held = 0;
      clear_expectations();
    endtask

    // An APB write, a kv row and a query are all offered from the first cycle after
    // the release. The write goes to another head than the query, because a query
    // takes its head's config at the moment it is forwarded.
    static task first_cycle_accesses(input int write_head, input int query_head, input int rowset);
      logic [31:0] rdata;
      logic [31:0] old_value;
      logic [31:0] new_value;
      int          new_config;
      int          query_pair;
      int          response;
      int          candidates [$];
      bit          query_taken;
      bit          row_taken;

      for (int p = 0; p < PAIRS; p++) if (pair_config[p] == head_config[query_head]) candidates.push_back(p);
      query_pair = candidates[$urandom_range(0, candidates.size() - 1)];
      new_config = (head_config[write_head] + 1 + $urandom_range(0, 14)) % 16;
      old_value = config_value[head_config[write_head]];
      new_value = config_value[new_config];

      fork
        begin
          while (apb_busy) @(posedge pclk);
          apb_busy = 1'b1;
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = 1'b1;
          apb_paddr = ADDR_HEAD_CONFIG + 12'(4 * write_head);
          apb_pwdata = new_value;
          @(posedge pclk);
          #(APB_DRIVE_NS);
          apb_penable = 1'b1;
          response = RESP_ABORTED;
          for (int i = 0; i < APB_TIMEOUT; i++) begin
            @(posedge pclk);
            if (apb_pready) begin
              response = apb_pslverr ? RESP_ERROR : RESP_OKAY;
              break;
            end
          end
          #(APB_DRIVE_NS);
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          apb_busy = 1'b0;
          if (response == RESP_ABORTED) fail("first APB access after the reset never completed");
        end
        begin
          kv_row(rowset, rows_held, row_taken);
        end
        begin
          qry_send(query_head, pair_query[query_pair], 1'b0, query_taken);
        end
      join
      if (!row_taken) fail("first kv row after the reset was not taken");
      if (!query_taken) fail("first query after the reset was not taken");
      rows_held++;
      rowset_held = rowset;
      pair_sent[query_head] = query_pair;

      wait_apb_ready("after a swept reset");
      apb_read(ADDR_HEAD_CONFIG + 12'(4 * write_head), rdata);
      if (response == RESP_OKAY) begin
        if (rdata[23:0] !== new_value[23:0]) fail($sformatf("HEAD_CONFIG write answered OKAY but reads %08h", rdata));
        head_config[write_head] = new_config;
      end else if (rdata[23:0] !== old_value[23:0]) begin
        fail($sformatf("HEAD_CONFIG write answered PSLVERR but reads %08h, was %08h", rdata, old_value));
      end
    endtask

    // One point of the sweep. A START is written and the reset begins `offset`
    // clk_core edges after its setup phase is driven, or with no access in flight.
    // Afterwards a fresh buffer is scanned whose first row and query were offered
    // in the first cycle after the release.
    static task reset_point(input bit core, input bit apb, input int offset, input bit with_start);
      int             response;
      int             head_a;
      int             head_b;
      int             head_c;
      logic [15:0]    mask;
      int             rowset;
      int             setups;

      head_a = offset % HEADS;
      head_b = (offset + 5) % HEADS;
      head_c = (offset + 10) % HEADS;
      rowset = offset % RANDOM_ROWSETS;
      mask = 16'((1 << head_a) | (1 << head_b));
      response = RESP_ABORTED;

      apb_write(ADDR_CONTROL, 32'h1, RESP_OKAY);
      rows_held = 0;
      kv_load(rowset, 0, 8);
      load_query(head_a, (16 * (offset % 3) + head_a) % 48);
      load_query(head_b, 64 + offset % 16);
      wait_head_state(head_b, HEAD_LOADED, 4, "before the swept START");

      setups = apb_setups;
      fork
        begin
          if (with_start) start_heads(mask, START_SWEPT, response);
        end
        begin
          if (with_start) begin
            wait (apb_setups != setups);
            repeat (offset) @(posedge clk_core);
          end else begin
            wait_cycles(offset);
          end
          #(0.37 * core_period_ns);
          assert_resets(core, apb);
          #(RESET_MIN_NS);
          release_resets(core, apb);
          if (core) settle_core_reset();
          first_cycle_accesses(head_a, head_c, rowset);
        end
      join
      if (with_start) begin
        swept_responses[response]++;
        settle_start(mask, response, core);
      end

      wait_results(DRAIN_LIMIT + 100, "results of the swept START");
      wait_irq(200, "irq of the swept START");
      acknowledge_irq();

      if (core) kv_load(rowset, 1, 7);
      if (rows_held != (core ? 8 : 9)) fail($sformatf("bench: %0d rows after the reset point", rows_held));
      expect_status(rows_held, "rows after the reset point");
      load_query(head_a, (16 * ((offset + 1) % 3) + head_a) % 48);
      start_heads(16'((1 << head_a) | (1 << head_c)), START_OK, response);
      wait_irq(300, "scan after the reset point");
      wait_results(DRAIN_LIMIT, "drain after the reset point");
      acknowledge_irq();
    endtask

    // A HEAD_CONFIG write is cut by the reset instead of a START, because a replay
    // of a write after a core reset shows in the register. After a core reset the
    // register must read its reset value whatever the answer was.
    static task config_point(input bit core, input bit apb, input int offset);
      logic [31:0] rdata;
      logic [31:0] old_value;
      logic [31:0] new_value;
      int          new_config;
      int          head;
      int          response;
      int          setups;

      head = (offset * 7) % HEADS;
      new_config = (head_config[head] + 1 + offset % 14) % 16;
      old_value = config_value[head_config[head]];
      new_value = config_value[new_config];
      setups = apb_setups;
      response = RESP_ABORTED;
      fork
        apb_access(1'b1, ADDR_HEAD_CONFIG + 12'(4 * head), new_value, rdata, response);
        begin
          wait (apb_setups != setups);
          repeat (offset) @(posedge clk_core);
          #(0.37 * core_period_ns);
          pulse_resets(core, apb);
        end
      join
      config_responses[response]++;
      wait_apb_ready("after a reset in a HEAD_CONFIG write");
      wait_cycles(40);
      apb_read(ADDR_HEAD_CONFIG + 12'(4 * head), rdata);
      if (core) begin
        if (rdata[23:0] !== 24'd0) fail($sformatf("HEAD_CONFIG %0d reads %06h after a core reset (answer %0d)", head, rdata[23:0], response));
      end else if (response == RESP_OKAY && rdata[23:0] !== new_value[23:0]) begin
        fail($sformatf("HEAD_CONFIG %0d write answered OKAY but reads %06h", head, rdata[23:0]));
      end else if (response == RESP_ERROR && rdata[23:0] !== old_value[23:0]) begin
        fail($sformatf("HEAD_CONFIG %0d write answered PSLVERR but reads %06h", head, rdata[23:0]));
      end else if (rdata[23:0] !== new_value[23:0] && rdata[23:0] !== old_value[23:0]) begin
        fail($sformatf("HEAD_CONFIG %0d reads %06h after a cut-off write", head, rdata[23:0]));
      end
      if (!core) head_config[head] = rdata[23:0] === new_value[23:0] ? new_config : head_config[head];
    endtask

    // OVERLAPPING RESETS
    // presetn is low for 40 ns up to 0.5 ns after pclk edge P0. R is the
    // clk_core edge `offset` edges after the last one at or before
    // P<access_edge>, the pclk edge at which the slave takes the access. In
    // the first family the core reset is asserted 1 ns after presetn and is
    // released so as to give R, so for the later points it is held longer
    // than 40 ns. In the second family both resets are exactly 40 ns long and
    // R is moved by the core reset's assertion, which stays between 1 ns after
    // presetn falls and 1 ns before it rises. A point that this cannot place
    // is skipped. The pclk half sees R at the second pclk edge after it at
    // the earliest, so an access taken at either of the first two must end
    // with PSLVERR and leave no trace.
    static task overlap_point(input bit with_start, input bit core_at_minimum, input int access_edge, input int offset,
                              input int point, output bit placed, output int response);
      realtime     p0_time;
      realtime     apb_fall;
      realtime     core_fall;
      realtime     take_time;
      realtime     planned_r;
      realtime     release_time;
      realtime     core_rise;
      realtime     seen_r;
      real         phase;
      longint      edges_ahead;
      int          edges_after_r;
      int          head;
      int          pair;
      int          rowset;
      int          config_index;
      logic [15:0] mask;
      logic [31:0] rdata;
      bit          taken;
      string       what;

      head = (point / 2) % HEADS;
      pair = 48 + (3 * (point / 2)) % 16;
      rowset = (point / 2) % RANDOM_ROWSETS;
      config_index = (point / 2) % 16;
      mask = 16'(1 << head);
      phase = 0.15 + 0.1 * (point % 8);
      placed = 1'b0;
      response = RESP_ABORTED;

      // plan R
      @(posedge pclk);
      p0_time = $realtime + 4 * PCLK_PERIOD_NS;
      apb_fall = $realtime + 0.5;
      take_time = p0_time + access_edge * PCLK_PERIOD_NS;
      edges_ahead = longint'($floor((take_time - last_core_edge) / core_period_ns)) + longint'(offset);
      planned_r = last_core_edge + real'(edges_ahead) * core_period_ns;
      release_time = planned_r - (2.0 - phase) * core_period_ns;
      if (core_at_minimum) begin
        core_fall = release_time - RESET_MIN_NS;
        if (core_fall < apb_fall + 1.0 || core_fall > apb_fall + RESET_MIN_NS - 1.0) return;
      end else begin
        core_fall = apb_fall + 1.0;
        if (release_time - core_fall < RESET_MIN_NS) begin
          fail($sformatf("bench: core reset release planned at %0.3f ns, asserted at %0.3f ns", release_time, core_fall));
        end
      end
      placed = 1'b1;

      // resets
      #(apb_fall - $realtime);
      assert_resets(1'b0, 1'b1);
      #(core_fall - $realtime);
      assert_resets(1'b1, 1'b0);
      core_fall = $realtime;
      if (core_at_minimum) release_time = core_fall + RESET_MIN_NS;
      #(apb_fall + RESET_MIN_NS - $realtime);
      release_resets(1'b0, 1'b1);

      // start_heads takes its expectation from these before the row and the
      // query are sent.
      if (with_start) begin
        rows_held = 1;
        rowset_held = rowset;
        pair_sent[head] = pair;
      end

      // release and access
      // For P3 the setup phase starts at P1, so that the slave, still in
      // reset at P2, takes the access in its access phase.
      fork
        begin
          #(release_time - $realtime);
          release_resets(1'b1, 1'b0);
          core_rise = $realtime;
          settle_core_reset();
          fork
            begin
              repeat (2) @(posedge clk_core);
              seen_r = $realtime;
            end
            if (with_start) kv_row(rowset, 0, taken);
            if (with_start) qry_send(head, pair_query[pair], 1'b0, taken);
          join
        end
        begin
          #(p0_time + (access_edge == 3 ? 1 : access_edge - 1) * PCLK_PERIOD_NS + APB_DRIVE_NS - $realtime);
          if (with_start) start_heads(mask, START_SWEPT, response);
          else apb_access(1'b1, ADDR_HEAD_CONFIG + 12'(4 * head), config_value[config_index], rdata, response);
        end
      join

      what = $sformatf("%0s taken at P%0d, R at P%0d %0s %0.3f ns, core reset %0.3f ns from %0.3f ns after presetn",
                       with_start ? "START" : "HEAD_CONFIG write", access_edge, access_edge, seen_r < take_time ? "-" : "+",
                       seen_r < take_time ? take_time - seen_r : seen_r - take_time, core_rise - core_fall, core_fall - apb_fall);
      if (seen_r - planned_r > 0.002 || planned_r - seen_r > 0.002) fail($sformatf("bench: %0s, planned at %0.3f ns", what, planned_r));
      if (core_at_minimum && (core_rise - core_fall > RESET_MIN_NS + 0.0005 || core_rise - core_fall < RESET_MIN_NS - 0.0005)) begin
        fail($sformatf("bench: %0s, planned as %0.1f ns long", what, RESET_MIN_NS));
      end
      edges_after_r = 0;
      for (realtime pclk_edge = take_time; pclk_edge - seen_r > 0.0005; pclk_edge -= PCLK_PERIOD_NS) edges_after_r++;

      // answer
      if (response == RESP_ABORTED) begin
        fail($sformatf("%0s: no apb_pready within %0d pclk edges", what, APB_TIMEOUT));
        return;
      end
      if (response == RESP_OKAY && edges_after_r <= 2) begin
        fail($sformatf("%0s: OKAY at pclk edge %0d after R, before the pclk half can see the core running", what, edges_after_r));
      end
      wait_apb_ready(what);

      // effect
      if (!with_start) begin
        expect_register(ADDR_HEAD_CONFIG + 12'(4 * head), 32'hFFFF_FFFF, response == RESP_OKAY ? config_value[config_index] : 32'h0,
                        {what, response == RESP_OKAY ? ", OKAY" : ", PSLVERR"});
        if (response == RESP_OKAY) head_config[head] = config_index;
      end else if (response == RESP_OKAY) begin
        wait_irq(300, what);
        wait_results(DRAIN_LIMIT, what);
      end else begin
        expect_register(ADDR_HEAD_STATE, 32'h3 << (2 * head), 32'(HEAD_LOADED) << (2 * head), {what, ", PSLVERR, state of its head"});
        if (result_seen[head]) fail($sformatf("%0s: PSLVERR, but head %0d delivered a result", what, head));
        expected_job[head] = -1;
        tentative[head] = 1'b0;
        if (!scan_active) irq_armed = 1'b0;
      end
    endtask

    // With both resets at 40 ns, R falls no later than about 1.5 ns after P4,
    // so the second family places only the earlier offsets at P4 to P6. The
    // later ones need a longer core reset, which the first family covers.
    static task overlap_sweep();
      int response;
      int point;
      int points;
      int first_offset;
      int last_offset;
      int answers [2];
      bit placed;

      point = 0;
      for (int core_at_minimum = 0; core_at_minimum < 2; core_at_minimum++) begin
        for (int access_edge = 3; access_edge <= 6; access_edge++) begin
          answers = '{0, 0};
          points = 0;
          first_offset = 0;
          last_offset = 0;
          for (int offset = -22; offset <= 4; offset++) begin
            for (int with_start = 0; with_start < 2; with_start++) begin
              overlap_point(1'(with_start), 1'(core_at_minimum), access_edge, offset, point, placed, response);
              if (!placed) continue;
              if (response != RESP_ABORTED) answers[response]++;
              if (points == 0) first_offset = offset;
              last_offset = offset;
              points++;
              point++;
            end
          end
          if (points == 0) fail($sformatf("bench: no overlapping reset point placed for P%0d", access_edge));
          note($sformatf("overlapping resets, %0s, access at P%0d: R from %0d to %0d edges, %0d OKAY, %0d PSLVERR",
                         core_at_minimum != 0 ? "both 40 ns" : "presetn 40 ns", access_edge, first_offset, last_offset,
                         answers[RESP_OKAY], answers[RESP_ERROR]));
        end
      end
    endtask

    // RUNS 6 TO 8: RESETS
    static task test_reset(input bit core, input bit apb);
      int     handshake;
      int     response;

      traffic_stop = 1'b0;
      fork
        random_traffic();
        begin
          wait_cycles($urandom_range(20, 400));
          traffic_stop = 1'b1;
          pulse_resets(core, apb);
        end
      join
      settle_after_traffic(core);

      write_config(0, 0);
      kv_load(0, 0, 8);
      load_query(0, 0);
      wait_head_state(0, HEAD_LOADED, 4, "reference START");
      start_heads(16'h0001, START_OK, response);
      handshake = int'(core_cycle - apb_setup_cycle);
      note($sformatf("START handshake spans %0d clk_core cycles", handshake));
      wait_irq(300, "reference scan");
      wait_results(DRAIN_LIMIT, "reference drain");
      acknowledge_irq();

      for (int offset = 0; offset <= handshake + 1; offset++) reset_point(core, apb, offset, 1'b1);
      for (int i = 0; i < sweep_extra; i++) reset_point(core, apb, $urandom_range(0, 40), 1'b0);
      note($sformatf("swept START answers: %0d OKAY, %0d PSLVERR, %0d cut off",
                     swept_responses[RESP_OKAY], swept_responses[RESP_ERROR], swept_responses[RESP_ABORTED]));
      for (int offset = 0; offset <= handshake + 1; offset++) config_point(core, apb, offset);
      note($sformatf("swept HEAD_CONFIG answers: %0d OKAY, %0d PSLVERR, %0d cut off",
                     config_responses[RESP_OKAY], config_responses[RESP_ERROR], config_responses[RESP_ABORTED]));
      figure("reset_points", 2 * (handshake + 2) + sweep_extra);
      if (core && apb) overlap_sweep();
    endtask

    // RUN 9: FRAMING
    static task send_fragment(input int beats, input bit last_on_final, input bit is_query, input int head);
      bit taken;
      for (int beat = 0; beat < beats; beat++) begin
        if (is_query) qry_beat(head, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom},
                               last_on_final && beat == beats - 1, taken);
        else kv_beat({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom},
                     last_on_final && beat == beats - 1, taken);
        if (!taken) fail("fragment beat not taken");
      end
    endtask

    // ERROR is cleared after the faulty beat and before the dropped ones, which
    // must not set it again.
    static task drop_query(input int head, input int dropped, input string what);
      send_fragment(2, 1'b0, 1'b1, head);
      expect_register(ADDR_ERROR, 32'h3, 32'h2, what);
      apb_write(ADDR_ERROR, 32'h2, RESP_OKAY);
      expect_register(ADDR_ERROR, 32'h3, 32'h0, what);
      if (dropped > 1) send_fragment(dropped - 1, 1'b0, 1'b1, head);
      send_fragment(1, 1'b1, 1'b1, (head + 3) % HEADS);
      expect_register(ADDR_ERROR, 32'h3, 32'h0, {what, ", after the dropped beats"});
    endtask

    static task test_framing();
      int  response;
      bit  taken;

      for (int h = 0; h < HEADS; h++) write_config(h, h);

      // clear and core reset between beats
      send_fragment(2, 1'b0, 1'b0, 0);
      apb_write(ADDR_CONTROL, 32'h1, RESP_OKAY);
      kv_load(1, 0, MAX_ROWS);
      expect_status(MAX_ROWS, "1,024 rows after a clear between beats");
      expect_register(ADDR_ERROR, 32'h1, 32'h0, "K/V framing error after a clear");
      run_step(16'h0F0F, 16, SCAN_LIMIT + 200, "rows after a clear");

      apb_write(ADDR_CONTROL, 32'h1, RESP_OKAY);
      rows_held = 0;
      send_fragment(1, 1'b0, 1'b0, 0);
      send_fragment(1, 1'b0, 1'b1, 5);
      wait_cycles(3);
      pulse_resets(1'b1, 1'b0);
      wait_apb_ready("after a core reset between beats");
      for (int h = 0; h < HEADS; h++) write_config(h, h);
      kv_load(0, 0, MAX_ROWS);
      expect_status(MAX_ROWS, "1,024 rows after a core reset between beats");
      load_queries(16'hF0F0, 0);
      expect_register(ADDR_ERROR, 32'h3, 32'h0, "framing errors after a core reset");
      start_heads(16'hF0F0, START_OK, response);
      wait_irq(SCAN_LIMIT + 200, "rows after a core reset");
      wait_results(DRAIN_LIMIT, "rows after a core reset");

      // short and long K/V fragments
      apb_write(ADDR_CONTROL, 32'h1, RESP_OKAY);
      rows_held = 0;
      kv_load(0, 0, 1);
      send_fragment(1, 1'b1, 1'b0, 0);
      expect_register(ADDR_ERROR, 32'h3, 32'h1, "kv_last on beat 1");
      apb_write(ADDR_ERROR, 32'h1, RESP_OKAY);
      kv_load(0, 1, 1);
      send_fragment(2, 1'b1, 1'b0, 0);
      expect_register(ADDR_ERROR, 32'h3, 32'h1, "kv_last on beat 2");
      apb_write(ADDR_ERROR, 32'h1, RESP_OKAY);
      kv_load(0, 2, 1);
      send_fragment(3, 1'b0, 1'b0, 0);
      expect_register(ADDR_ERROR, 32'h3, 32'h1, "beat 3 without kv_last");
      apb_write(ADDR_ERROR, 32'h1, RESP_OKAY);
      send_fragment(3, 1'b1, 1'b0, 0);
      kv_load(0, 3, 1);
      send_fragment(3, 1'b0, 1'b0, 0);
      send_fragment(1, 1'b1, 1'b0, 0);
      apb_write(ADDR_ERROR, 32'h1, RESP_OKAY);
      kv_load(0, 4, 33);
      expect_status(37, "rows after K/V fragments");
      expect_register(ADDR_ERROR, 32'h3, 32'h0, "good rows after K/V fragments");

      // short and long query fragments
      send_fragment(1, 1'b1, 1'b1, 1);
      expect_register(ADDR_ERROR, 32'h3, 32'h2, "qry_last on beat 1");
      expect_register(ADDR_HEAD_STATE, 32'h0000_000C, 32'h0, "head 1 after a query fragment");
      apb_write(ADDR_ERROR, 32'h2, RESP_OKAY);
      load_query(1, 1);
      send_fragment(2, 1'b0, 1'b1, 10);
      expect_register(ADDR_ERROR, 32'h3, 32'h2, "beat 2 without qry_last");
      apb_write(ADDR_ERROR, 32'h2, RESP_OKAY);
      qry_send(9, 40, 1'b0, taken);
      load_query(2, 2);
      load_query(3, 3);
      send_fragment(2, 1'b0, 1'b1, 11);
      send_fragment(1, 1'b1, 1'b1, 11);
      apb_write(ADDR_ERROR, 32'h2, RESP_OKAY);
      load_query(4, 4);
      expect_register(ADDR_ERROR, 32'h3, 32'h0, "good queries after query fragments");
      expect_register(ADDR_HEAD_STATE, 32'hFFFF_FFFF, 32'h0000_0154, "heads 1 to 4 loaded, dropped queries not");

      out_ready_mode = 1;
      start_heads(16'h001E, START_OK, response);
      wait_irq(400, "rows after fragments");
      wait_results(4 * DRAIN_LIMIT, "rows after fragments");
      out_ready_mode = 0;

      // query faults while dropping
      drop_query(6, 1, "drop ended by its first beat");
      drop_query(9, 3, "drop over three beats");
      expect_register(ADDR_HEAD_STATE, 32'h000C_3000, 32'h0, "heads 6 and 9 after dropped queries");
      load_query(6, 6);
      load_query(9, 9);
      acknowledge_irq();
      start_heads(16'h0240, START_OK, response);
      wait_irq(400, "queries after a drop");
      wait_results(DRAIN_LIMIT, "queries after a drop");
    endtask

    // RUN 10: QUERY BUFFER
    static task check_ready_ignores_head();
      logic       held;
      logic [3:0] head;
      @(posedge clk_core);
      #(0.3 * core_period_ns);
      held = qry_ready;
      head = qry_head;
      for (int h = 0; h < HEADS; h++) begin
        qry_head = 4'(h);
        #(0.03 * core_period_ns);
        if (qry_ready !== held) fail($sformatf("qry_ready followed qry_head = %0d within a cycle", h));
      end
      qry_head = head;
    endtask

    static task test_qbuf();
      int  response;
      bit  taken;

      for (int h = 0; h < 4; h++) write_config(h, h);
      kv_load(0, 0, 37);
      out_ready_mode = 2;
      load_query(0, 0);
      start_heads(16'h0001, START_OK, response);
      check_ready_ignores_head();

      qry_send(0, pair_query[16], 1'b1, taken);
      if (!taken) fail("query for a scanning head was not buffered");
      wait_cycles(2);
      if (qry_ready) fail("qry_ready high with a query buffered for a scanning head");

      fork
        begin
          qry_send(1, pair_query[1], 1'b0, taken);
        end
        begin
          wait_irq(400, "scan with a query buffered");
          wait_cycles(100);
          if (qry_ready) fail("qry_ready high while head 0 holds its result");
          check_ready_ignores_head();
          expect_register(ADDR_HEAD_STATE, 32'hF, 32'h3, "head 0 result pending, head 1 idle");
          out_ready_mode = 0;
        end
      join
      pair_sent[1] = 1;
      pair_sent[0] = 16;
      wait_results(DRAIN_LIMIT, "head 0 with a query buffered");
      wait_head_state(1, HEAD_LOADED, 4, "queued query");
      expect_register(ADDR_HEAD_STATE, 32'hF, 32'h5, "heads 0 and 1 loaded");

      check_ready_ignores_head();

      load_query(2, 2);
      load_query(2, 18);
      write_config(3, 3);
      load_query(3, 3);
      wait_head_state(3, HEAD_LOADED, 4, "head 3 loaded");
      write_config(3, 17);
      acknowledge_irq();
      start_heads(16'h000F, START_OK, response);
      wait_irq(400, "queries from the buffer");
      wait_results(DRAIN_LIMIT, "queries from the buffer");
    endtask

    // RUN 11: BEATS DURING SCANS
    // Query and start beats take a group bus ahead of rows, so they are sent while
    // other heads of the same group, and of other groups, are scanning. Two heads
    // of one group out of phase share its bus, so only the total time is bounded.
    static task test_midscan();
      int     response;
      longint first_start;
      int     order [HEADS] = '{15, 11, 7, 3, 13, 9, 5, 1, 12, 8, 4, 0, 14, 10, 6, 2};

      for (int h = 0; h < HEADS; h++) write_config(h, h);
      kv_load(1, 0, MAX_ROWS);

      load_query(12, 12);
      start_heads(16'h1000, START_OK, response);
      first_start = start_access_cycle;
      load_query(1, 1);
      start_heads(16'h0002, START_OK, response);
      load_query(0, 16);
      start_heads(16'h0001, START_OK, response);
      load_query(4, 20);
      load_query(8, 24);
      start_heads(16'h0110, START_OK, response);

      out_ready_mode = 1;
      wait_irq(2 * MAX_ROWS + 600, "scans with beats in between");
      figure("midscan_cycles", irq_rise_cycle - first_start);
      wait_results(4 * DRAIN_LIMIT, "scans with beats in between");
      out_ready_mode = 0;
      acknowledge_irq();

      // lone head over every bank
      apb_write(ADDR_CONTROL, 32'h1, RESP_OKAY);
      rows_held = 0;
      kv_load(0, 0, 9);
      load_query(5, 5);
      start_heads(16'h0020, START_OK, response);
      wait_irq(300, "lone head over nine rows");
      wait_results(DRAIN_LIMIT, "lone head over nine rows");

      // heads started one by one, groups interleaved
      // Each group then holds rows at up to four levels, so that its second-pass
      // candidates must choose between tiles whose rows share a bank. No bound of
      // the specification covers this order, so only the results and a hang limit
      // are checked.
      acknowledge_irq();
      apb_write(ADDR_CONTROL, 32'h1, RESP_OKAY);
      rows_held = 0;
      kv_load(0, 0, MAX_ROWS);
      load_queries(16'hFFFF, 0);
      foreach (order[i]) begin
        start_heads(16'(1 << order[i]), START_OK, response);
        if (i == 0) first_start = start_access_cycle;
      end
      wait_irq(2 * PHASE_LIMIT, "interleaved starts");
      figure("interleaved_cycles", irq_rise_cycle - first_start);
      wait_results(4 * DRAIN_LIMIT, "interleaved starts");
    endtask

    // RUN 12: ARBITRATION ORDER
    // Heads started by separate STARTs, more than 64 rows apart, are ordered by
    // the round-robin rules. Each part sets up one such decision, at a bank and
    // in a group, and the result times must follow the model to the cycle.
    static task test_arbitration();
      longint first_execute;
      longint execute;
      longint complete;
      int     residue;
      bit     taken;

      for (int h = 0; h < HEADS; h++) write_config(h, h);
      kv_load(1, 0, MAX_ROWS);
      model_reset();
      model_on = 1'b1;

      // BANK ROUND ROBIN
      // Heads 0 and 12 stream alone on their buses. Query beats for head 1 hold
      // group 0 for a cycle each, until the rows of the two heads lie one apart
      // modulo 4. One more beat then makes both groups offer rows of bank 2 in
      // the next cycle, more than 64 apart. Group 0 offered nothing in the cycle
      // before, which the bank rule counts as row 0, so the round-robin pointer
      // of bank 2, still at 0 from reset, decides for group 3.
      load_query(0, 0);
      load_query(12, 12);
      wait_start_point(0, 1, 0, first_execute);
      start_at(16'h0001, first_execute);
      wait_start_point(first_execute + 72, 1, 0, execute);
      start_at(16'h1000, execute);
      wait_past(execute + 90);
      while ((model_served[0] - model_served[12]) % 4 != 1) begin
        qry_send(1, pair_query[1], 1'b0, taken);
        model_query(1, core_cycle - 1, 1'b0);
        wait_cycles(12);
        @(negedge clk_core);
      end
      complete = core_cycle + 4 + (4 - model_served[0] % 4) % 4;
      wait_past(complete - 3);
      model_query(1, complete, 1'b0);
      qry_send(1, pair_query[1], 1'b0, taken);
      pair_sent[1] = 1;
      if (!taken || core_cycle != complete + 1) fail($sformatf("bench: query for head 1 completed at %0d, planned %0d", core_cycle - 1, complete));
      wait_irq(3 * MAX_ROWS, "bank round robin");
      wait_results(DRAIN_LIMIT, "bank round robin");
      if (model_rotations[2] != 1 || model_bank_pointer[2] != 3) begin
        fail("bench: heads 0 and 12 did not meet once at bank 2 under the round-robin rule");
      end
      check_finish(16'h1001, "bank round robin");
      acknowledge_irq();

      // GROUP ROUND ROBIN
      // Heads 5 and 6 share the bus of group 1 in turn, more than 64 rows apart.
      // A START for head 4 executes at the edge at which a query for head 7
      // completes, so the start beat and the held query take the bus in two
      // cycles in a row. The bus carried head 5 last, so head 6 goes next.
      load_query(4, 4);
      load_query(5, 5);
      load_query(6, 6);
      wait_start_point(0, 1, 0, first_execute);
      start_at(16'h0020, first_execute);
      wait_start_point(first_execute + 80, 1, 0, execute);
      start_at(16'h0040, execute);
      wait_past(execute + 200);
      residue = model_bus_head[1] == 5 ? int'(core_cycle % 2) : int'((core_cycle - 1) % 2);
      wait_start_point(execute + 200, 2, residue, execute);
      model_query(7, execute, 1'b1);
      fork
        start_at(16'h0010, execute);
        begin
          wait_past(execute - 3);
          qry_send(7, pair_query[7], 1'b0, taken);
          if (!taken || core_cycle != execute + 1) fail($sformatf("bench: query for head 7 completed at %0d, planned %0d", core_cycle - 1, execute));
          wait_past(execute + 1);
          if (model_bus_head[1] != 5) fail($sformatf("bench: bus 1 carried head %0d before the two beats", model_bus_head[1]));
          wait_past(execute + 4);
          if (model_bus_head[1] != 6) fail($sformatf("bench: bus 1 carried head %0d after the two beats", model_bus_head[1]));
        end
      join
      pair_sent[7] = 7;
      wait_irq(4 * MAX_ROWS, "group round robin");
      wait_results(DRAIN_LIMIT, "group round robin");
      check_finish(16'h0070, "group round robin");
    endtask

  endclass

  // POWER-ON RESET
  // The tiles' reset is a register of the top, so on the first edges after
  // power-up each tile still runs from its random state with its reset
  // released, and its protocol assertions fire on that state. They are off
  // until the core reset has had eight edges to reach every tile, which is
  // well inside the first reset pulse. Verilator supports no assertion control
  // in a class, so this task is the one that stays in the module.
  task automatic initial_reset();
    steps::forget_core_state();
    core_resetting = 1'b1;
    $assertoff;
    fork
      begin
        steps::wait_cycles(8);
        if (rst_core_n !== 1'b0) steps::fail("assertions switched on after the first reset ended");
        $asserton;
      end
    join_none
    #(RESET_MIN_NS + 3.3);
    steps::record_reset_change(1'b0, 1'b0, 1'b1);
    presetn = 1'b1;
    #(0.7 * core_period_ns);
    steps::record_reset_change(1'b0, 1'b1, 1'b0);
    rst_core_n = 1'b1;
    steps::settle_core_reset();
    steps::wait_cycles(10);
    steps::wait_apb_ready("after power-on reset");
    steps::expect_status(0, "after reset");
    steps::expect_register(ADDR_HEAD_STATE, 32'hFFFF_FFFF, 32'h0, "HEAD_STATE after reset");
    steps::expect_register(ADDR_IRQ_STATUS, 32'h1, 32'h0, "IRQ_STATUS after reset");
    steps::expect_register(ADDR_ERROR, 32'h3, 32'h0, "ERROR after reset");
    if (kv_ready !== 1'b1) steps::fail("kv_ready low after reset with no row held");
    if (qry_ready !== 1'b1) steps::fail("qry_ready low after reset");
    if (irq !== 1'b0) steps::fail("irq high after reset");
  endtask

  // MAIN
  initial begin
    int watchdog_cycles;

    steps::clear_expectations();
    for (int h = 0; h < HEADS; h++) first_beat_cycle[h] = 0;
    for (int i = 0; i < 3; i++) begin
      swept_responses[i] = 0;
      config_responses[i] = 0;
    end
    total_results = 0;
    core_resets = 0;
    apb_busy = 1'b0;
    apb_setups = 0;
    irq_rises = 0;
    irq_previous = 1'b0;
    irq_clear_allowed = 1'b0;
    stream_abort = 1'b0;
    core_resetting = 1'b1;
    #0.002;
    void'($urandom(seed));
    steps::load_cases();
    steps::note($sformatf("test %s seed %0d clk_core %0.4f ns pclk phase %0.3f ns", test_name, seed, core_period_ns, pclk_phase_ns));

    case (test_name)
      "workload":     watchdog_cycles = 12000;
      "phase":        watchdog_cycles = 12000;
      "late":         watchdog_cycles = 8000;
      "backpressure": watchdog_cycles = 12000;
      "emptyfull":    watchdog_cycles = 20000;
      "framing":      watchdog_cycles = 20000;
      "qbuf":         watchdog_cycles = 4000;
      "midscan":      watchdog_cycles = 20000;
      "arbitration":  watchdog_cycles = 16000;
      "reset_both":   watchdog_cycles = 180000;
      default:        watchdog_cycles = 120000;
    endcase
    fork
      begin
        #(watchdog_cycles * core_period_ns);
        steps::fail($sformatf("watchdog: run still busy after %0d cycles", watchdog_cycles));
        steps::finish_bench();
      end
    join_none

    initial_reset();
    case (test_name)
      "workload":     steps::test_workload();
      "phase":        steps::test_phase();
      "late":         steps::test_late();
      "backpressure": steps::test_backpressure();
      "emptyfull":    steps::test_emptyfull();
      "reset_core":   steps::test_reset(1'b1, 1'b0);
      "reset_apb":    steps::test_reset(1'b0, 1'b1);
      "reset_both":   steps::test_reset(1'b1, 1'b1);
      "framing":      steps::test_framing();
      "qbuf":         steps::test_qbuf();
      "midscan":      steps::test_midscan();
      "arbitration":  steps::test_arbitration();
      default:        steps::fail($sformatf("unknown test %s", test_name));
    endcase

    steps::wait_cycles(50);
    for (int h = 0; h < HEADS; h++) begin
      if (expected_job[h] >= 0) steps::fail($sformatf("head %0d result still due at the end", h));
    end
    if (total_results == 0) steps::fail("no result was checked");
    steps::note($sformatf("%0d results checked", total_results));
    steps::note($sformatf("APB wait states judged: %0d core running, %0d back to back, %0d after presetn; %0d near a core reset not judged",
                          apb_judged[WAIT_RUNNING], apb_judged[WAIT_BACK_TO_BACK], apb_judged[WAIT_AFTER_PRESETN], apb_unjudged));
    if (apb_judged[WAIT_RUNNING] == 0) steps::fail("no APB access with the core running was judged for its wait states");
    steps::finish_bench();
  end

endmodule
