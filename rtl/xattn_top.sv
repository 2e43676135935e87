// Cross-attention engine: K/V buffer, bank arbiter, crossbar, 16 head tiles and APB registers.
module xattn_top
  import xattn_pkg::*;
(
  input  logic          clk_core,
  input  logic          pclk,
  input  logic          rst_core_n,
  input  logic          presetn,

  input  logic          kv_valid,
  output logic          kv_ready,
  input  logic          kv_last,
  input  logic [255:0]  kv_data,

  input  logic          qry_valid,
  output logic          qry_ready,
  input  logic          qry_last,
  input  logic [3:0]    qry_head,
  input  logic [255:0]  qry_data,

  output logic          out_valid,
  input  logic          out_ready,
  output logic [255:0]  out_data,
  output logic [3:0]    out_head,
  output logic          out_last,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  output logic          irq,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [16:0]   scan_in,
  output logic [16:0]   scan_out
);

  // RESETS
  logic                 core_rst_n;
  logic                 apb_rst_n;
  logic                 core_running;      // in pclk
  logic                 apb_running;       // in clk_core
  logic                 path_rst_n_q;
  logic [HEADS-1:0]     tile_rst_n_q;

  reset_sync u_core_reset (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_rst_n)
  );

  // Each reset reaches the other domain only through a plain synchronizer,
  // so neither can change the other domain's outputs between its own edges.
  // The pclk half's view of the core reset has no reset of its own: it
  // samples the core reset at every pclk edge, presetn or not, so that the
  // slave never acts on a state of the core that it did not sample. The
  // clk_core half's view of presetn is reset with the core to "pclk half
  // in reset", and that value holds the core half back for two more edges
  // at most, before the pclk half can see the core running.
  sync_2ff u_core_running_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (core_running)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_apb_running_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (apb_rst_n),
    .sync_out (apb_running)
  );

  // The row path and each tile take a registered copy to cut the reset
  // fanout. Each copy is an instance of its own, because synthesis merged
  // plain copies into one register that drove all sixteen tiles.
  top_replica #(.WIDTH(1)) u_path_reset (
    .clk_core (clk_core),
    .d        (core_rst_n),
    .q        (path_rst_n_q)
  );

  // APB, PCLK HALF
  logic                 request;
  logic                 request_write;
  logic [11:0]          request_addr;
  logic [31:0]          request_wdata;
  logic                 acknowledge;
  logic [31:0]          response_rdata;
  logic                 response_error;

  top_apb_slave u_apb_slave (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .core_running   (core_running),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  // REGISTERS, CLK_CORE HALF
  logic [COUNT_BITS-1:0]        rows_held;
  logic                         scanning_any;
  head_state_t [HEADS-1:0]      head_state;
  logic                         kv_clear;
  logic                         start_pending;
  logic                         start_valid;
  logic [HEADS-1:0]             start_mask;
  logic                         start_refused;
  logic                         irq_clear;
  logic                         kv_framing_error;
  logic                         query_framing_error;
  logic [HEADS-1:0][15:0]       head_scale;
  logic [HEADS-1:0][7:0]        head_reference;

  top_registers u_registers (
    .clk_core            (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .apb_running         (apb_running),
    .request             (request),
    .request_write       (request_write),
    .request_addr        (request_addr),
    .request_wdata       (request_wdata),
    .acknowledge         (acknowledge),
    .response_rdata      (response_rdata),
    .response_error      (response_error),
    .rows_held           (rows_held),
    .scanning_any        (scanning_any),
    .head_state          (head_state),
    .irq_done            (irq),
    .kv_clear            (kv_clear),
    .start_pending       (start_pending),
    .start_valid         (start_valid),
    .start_mask          (start_mask),
    .start_refused       (start_refused),
    .irq_clear           (irq_clear),
    .kv_framing_error    (kv_framing_error),
    .query_framing_error (query_framing_error),
    .head_scale          (head_scale),
    .head_reference      (head_reference)
  );

  // ENCODER STREAM
  logic                         kv_ready_raw;
  logic                         kv_write;
  logic [1:0]                   kv_beat;
  logic [ROW_BITS-1:0]          kv_row;
  logic [255:0]                 kv_wdata;

  top_kv_ingress u_kv_ingress (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .kv_valid      (kv_valid),
    .kv_ready      (kv_ready_raw),
    .kv_last       (kv_last),
    .kv_data       (kv_data),
    .kv_hold       (start_pending | scanning_any),
    .kv_clear      (kv_clear),
    .rows_held     (rows_held),
    .framing_error (kv_framing_error),
    .kv_write      (kv_write),
    .kv_beat       (kv_beat),
    .kv_row        (kv_row),
    .kv_wdata      (kv_wdata)
  );

  // QUERY STREAM
  logic                         qry_ready_raw;
  logic                         query_valid;
  logic [3:0]                   query_head;
  logic [2*256-1:0]             query_data;
  logic                         query_taken;

  top_query_ingress u_query_ingress (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .qry_valid     (qry_valid),
    .qry_ready     (qry_ready_raw),
    .qry_last      (qry_last),
    .qry_head      (qry_head),
    .qry_data      (qry_data),
    .query_valid   (query_valid),
    .query_head    (query_head),
    .query_data    (query_data),
    .query_taken   (query_taken),
    .framing_error (query_framing_error)
  );

  // HEAD STATES
  logic [HEADS-1:0]             res_valid;
  logic [HEADS-1:0][RES_W-1:0]  res_data;
  logic [HEADS-1:0]             res_ready;
  logic [HEADS-1:0]             result_waiting;
  logic                         done_valid;
  logic [3:0]                   done_head;
  logic                         ins_valid;
  logic [1:0]                   ins_kind;
  logic [HEADS-1:0]             ins_tiles;
  logic [ROW_W-1:0]             ins_data;

  top_heads u_heads (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .start_valid    (start_valid),
    .start_mask     (start_mask),
    .start_refused  (start_refused),
    .irq_clear      (irq_clear),
    .irq            (irq),
    .rows_held      (rows_held),
    .query_valid    (query_valid),
    .query_head     (query_head),
    .query_data     (query_data),
    .query_taken    (query_taken),
    .head_scale     (head_scale),
    .head_reference (head_reference),
    .tile_result    (res_valid),
    .result_waiting (result_waiting),
    .done_valid     (done_valid),
    .done_head      (done_head),
    .head_state     (head_state),
    .scanning_any   (scanning_any),
    .ins_valid      (ins_valid),
    .ins_kind       (ins_kind),
    .ins_tiles      (ins_tiles),
    .ins_data       (ins_data)
  );

  // RESULT COLLECTOR
  logic                         out_valid_raw;

  top_collector u_collector (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .result_waiting (result_waiting),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .out_valid      (out_valid_raw),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_head       (out_head),
    .out_last       (out_last),
    .done_valid     (done_valid),
    .done_head      (done_head)
  );

  // The core reset asserts without a clock, so gating here keeps a transfer
  // from landing on the edge at which the logic behind the port clears.
  assign kv_ready  = kv_ready_raw & core_rst_n;
  assign qry_ready = qry_ready_raw & core_rst_n;
  assign out_valid = out_valid_raw & core_rst_n;

  // ROW PATH
  logic [HEADS-1:0]                 req_valid;
  logic [HEADS-1:0][ROW_BITS-1:0]   req_row;
  logic [HEADS-1:0]                 row_valid;
  logic [GROUPS-1:0][1:0]           row_kind;
  logic [GROUPS-1:0][ROW_W-1:0]     row_data;

  top_row_path u_row_path (
    .clk_core  (clk_core),
    .rst_n     (path_rst_n_q),
    .scan_en   (scan_en),
    .req_valid (req_valid),
    .req_row   (req_row),
    .kv_write  (kv_write),
    .kv_beat   (kv_beat),
    .kv_row    (kv_row),
    .kv_wdata  (kv_wdata),
    .ins_valid (ins_valid),
    .ins_kind  (ins_kind),
    .ins_tiles (ins_tiles),
    .ins_data  (ins_data),
    .row_valid (row_valid),
    .row_kind  (row_kind),
    .row_data  (row_data)
  );

  // HEAD TILES
  for (genvar h = 0; h < HEADS; h++) begin : g_tile
    localparam int GROUP = h / (HEADS / GROUPS);

    logic [3:0] chain_in;
    logic [3:0] chain_out;

    assign chain_in = {chain_out[2:0], scan_in[h]};

    top_replica #(.WIDTH(1)) u_tile_reset (
      .clk_core (clk_core),
      .d        (core_rst_n),
      .q        (tile_rst_n_q[h])
    );

    xattn_tile u_tile (
      .clk_core  (clk_core),
      .rst_n     (tile_rst_n_q[h]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (chain_in),
      .scan_out  (chain_out),
      .row_valid (row_valid[h]),
      .row_kind  (row_kind[GROUP]),
      .row_data  (row_data[GROUP]),
      .req_valid (req_valid[h]),
      .req_row   (req_row[h]),
      .res_valid (res_valid[h]),
      .res_data  (res_data[h]),
      .res_ready (res_ready[h])
    );

    assign scan_out[h] = chain_out[3];
  end

  // The pclk chain is stitched by the flow.
  assign scan_out[16] = 1'b0;

endmodule
