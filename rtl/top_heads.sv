// Head states, START checks, query and start beat insertion, and the scan-done interrupt.
module top_heads
  import xattn_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_n,

  // START AND INTERRUPT
  input  logic                          start_valid,
  input  logic [HEADS-1:0]              start_mask,
  output logic                          start_refused,
  input  logic                          irq_clear,
  output logic                          irq,
  input  logic [COUNT_BITS-1:0]         rows_held,

  // QUERY BUFFER
  input  logic                          query_valid,
  input  logic [3:0]                    query_head,
  input  logic [2*256-1:0]              query_data,
  output logic                          query_taken,
  input  logic [HEADS-1:0][15:0]        head_scale,
  input  logic [HEADS-1:0][7:0]         head_reference,

  // TILE RESULTS AND COLLECTOR
  input  logic [HEADS-1:0]              tile_result,     // res_valid of each tile
  output logic [HEADS-1:0]              result_waiting,  // registered copy
  input  logic                          done_valid,      // last output beat taken
  input  logic [3:0]                    done_head,

  // STATE
  output head_state_t [HEADS-1:0]       head_state,
  output logic                          scanning_any,

  // INSERTED BEATS
  output logic                          ins_valid,
  output logic [1:0]                    ins_kind,
  output logic [HEADS-1:0]              ins_tiles,
  output logic [ROW_W-1:0]              ins_data
);

  head_state_t [HEADS-1:0]  state_q;
  head_state_t [HEADS-1:0]  state_next;
  logic [HEADS-1:0]         result_q;
  logic [HEADS-1:0]         loaded;
  logic [HEADS-1:0]         scanning_next;
  logic                     scanning_q;
  logic                     done_q;

  logic                     start_ok;
  logic                     start_accept;
  logic                     query_open;
  logic                     send;
  logic                     done_set;

  logic                     ins_valid_q;
  logic                     ins_start_q;
  logic [HEADS-1:0]         ins_tiles_q;
  logic [COUNT_BITS-1:0]    ins_count_q;
  logic [23:0]              ins_config_q;

  // RESULT FLAGS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      result_q <= '0;
    end else begin
      result_q <= tile_result;
    end
  end

  // START CHECK
  for (genvar h = 0; h < HEADS; h++) begin : g_loaded
    assign loaded[h] = (state_q[h] == HEAD_LOADED);
  end

  assign start_ok      = (start_mask != '0) & ((start_mask & ~loaded) == '0) & (rows_held != '0);
  assign start_refused = ~start_ok;
  assign start_accept  = start_valid & start_ok;

  // QUERY SEND
  // A query waits while a START is checked, so that the check sees settled
  // head states and the two beats never meet on the insertion port.
  assign query_open  = (state_q[query_head] == HEAD_IDLE) | (state_q[query_head] == HEAD_LOADED);
  assign send        = query_valid & query_open & ~start_valid;
  assign query_taken = send;

  // HEAD STATES
  always_comb begin
    for (int h = 0; h < HEADS; h++) begin
      state_next[h] = state_q[h];
      if (start_accept && start_mask[h]) begin
        state_next[h] = HEAD_SCANNING;
      end else if (send && query_head == 4'(h)) begin
        state_next[h] = HEAD_LOADED;
      end else if (state_q[h] == HEAD_SCANNING && result_q[h]) begin
        state_next[h] = HEAD_PENDING;
      end else if (state_q[h] == HEAD_PENDING && done_valid && done_head == 4'(h)) begin
        state_next[h] = HEAD_IDLE;
      end
    end
  end

  // The same as state_next == HEAD_SCANNING, written apart from the state
  // decode so that out_ready, through done_valid, has no path into the scan
  // done flag. A query is never sent to a scanning head.
  for (genvar h = 0; h < HEADS; h++) begin : g_scanning
    assign scanning_next[h] = (start_accept & start_mask[h]) | ((state_q[h] == HEAD_SCANNING) & ~result_q[h]);

    always_ff @(posedge clk_core) begin
      if (rst_n) begin
        assert (scanning_next[h] == (state_next[h] == HEAD_SCANNING));
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state_q    <= {HEADS{HEAD_IDLE}};
      scanning_q <= 1'b0;
    end else begin
      state_q    <= state_next;
      scanning_q <= |scanning_next;
    end
  end

  // SCAN DONE
  assign done_set = scanning_q & ~(|scanning_next);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= done_set | (done_q & ~irq_clear & ~start_accept);
    end
  end

  // INSERTED BEAT
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ins_valid_q <= 1'b0;
      ins_start_q <= 1'b0;
      ins_tiles_q <= '0;
    end else begin
      ins_valid_q <= start_accept | send;
      ins_start_q <= start_accept;
      ins_tiles_q <= start_accept ? start_mask : HEADS'(1) << query_head;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start_accept) begin
      ins_count_q <= rows_held;
    end
  end

  always_ff @(posedge clk_core) begin
    if (send) begin
      ins_config_q <= {head_reference[query_head], head_scale[query_head]};
    end
  end

  // The query elements come straight from the input buffer. It is freed on the
  // send edge but cannot refill before the next edge, when top_row_path has
  // already taken the beat.
  always_comb begin
    ins_data = '0;
    if (ins_start_q) begin
      ins_data[COUNT_BITS-1:0] = ins_count_q;
    end else begin
      ins_data[2*256-1:0]     = query_data;
      ins_data[SCALE_LSB+:24] = ins_config_q;
    end
  end

  assign irq            = done_q;
  assign head_state     = state_q;
  assign scanning_any   = scanning_q;
  assign result_waiting = result_q;
  assign ins_valid      = ins_valid_q;
  assign ins_kind       = ins_start_q ? KIND_START : KIND_QUERY;
  assign ins_tiles      = ins_tiles_q;

endmodule
