// Encoder stream framing and K/V beat writes into the banks.
module top_kv_ingress
  import xattn_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // ENCODER STREAM
  input  logic                    kv_valid,
  output logic                    kv_ready,       // before the reset gate in the top
  input  logic                    kv_last,
  input  logic [255:0]            kv_data,

  // CONTROL
  input  logic                    kv_hold,        // a START is pending or a head scans
  input  logic                    kv_clear,
  output logic [COUNT_BITS-1:0]   rows_held,
  output logic                    framing_error,  // one-cycle pulse

  // BANK WRITES
  output logic                    kv_write,
  output logic [1:0]              kv_beat,
  output logic [ROW_BITS-1:0]     kv_row,
  output logic [255:0]            kv_wdata
);

  logic [1:0]              beat_q;
  logic                    dropping_q;
  logic [COUNT_BITS-1:0]   rows_q;
  logic [COUNT_BITS-1:0]   rows_plus_q;
  logic                    ready_q;
  logic                    error_q;
  logic                    write_q;
  logic [1:0]              write_beat_q;
  logic [ROW_BITS-1:0]     write_row_q;
  logic [255:0]            wdata_q;

  logic                    accept;
  logic                    final_beat;
  logic                    row_done;
  logic                    short_row;
  logic                    missing_last;
  logic                    full_next;
  logic                    data_clock;

  // BEAT DECODE
  assign accept       = kv_valid & ready_q;
  assign final_beat   = (beat_q == 2'd2);
  assign row_done     = accept & ~dropping_q & final_beat & kv_last;
  assign short_row    = accept & ~dropping_q & ~final_beat & kv_last;
  assign missing_last = accept & ~dropping_q & final_beat & ~kv_last;

  // FRAMING STATE
  always_ff @(posedge clk_core) begin
    if (!rst_n || kv_clear) begin
      beat_q     <= 2'd0;
      dropping_q <= 1'b0;
    end else if (accept) begin
      if (dropping_q) begin
        dropping_q <= ~kv_last;
      end else if (kv_last || final_beat) begin
        beat_q     <= 2'd0;
        dropping_q <= ~kv_last;
      end else begin
        beat_q     <= beat_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      error_q <= 1'b0;
    end else begin
      error_q <= (short_row | missing_last) & ~kv_clear;
    end
  end

  // ROWS HELD
  // The count plus one is kept in its own register, so that kv_valid only
  // selects between two registers on its way to the count. Rows complete at
  // most every third cycle, so the sum is always ready in time.
  always_ff @(posedge clk_core) begin
    if (!rst_n || kv_clear) begin
      rows_q <= '0;
    end else if (row_done) begin
      rows_q <= rows_plus_q;
    end
  end

  always_ff @(posedge clk_core) begin
    rows_plus_q <= rows_q + 1'b1;
  end

  // The buffer is full once row 1023 completes, so ready drops on that edge.
  assign full_next = rows_q[ROW_BITS] | (row_done & (rows_q[ROW_BITS-1:0] == '1));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~kv_hold & (kv_clear | ~full_next);
    end
  end

  // WRITE STROBE
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= accept & ~dropping_q & ~kv_clear;
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept) begin
      write_beat_q <= beat_q;
      write_row_q  <= rows_q[ROW_BITS-1:0];
    end
  end

  // WRITE DATA
  // The register loads on every cycle in which the stream is ready, whether
  // or not a beat comes, because kv_valid has only the port budget left and
  // cannot reach a clock gate's enable in time. A write reads it only on the
  // cycle after an accepted beat.
  clock_gate u_data_gate (
    .clk         (clk_core),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    wdata_q <= kv_data;
  end

  assign kv_ready      = ready_q;
  assign rows_held     = rows_q;
  assign framing_error = error_q;
  assign kv_write      = write_q;
  assign kv_beat       = write_beat_q;
  assign kv_row        = write_row_q;
  assign kv_wdata      = wdata_q;

endmodule
