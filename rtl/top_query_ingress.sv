// Query stream framing and the one-query input buffer.
module top_query_ingress
  import xattn_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // QUERY STREAM
  input  logic                    qry_valid,
  output logic                    qry_ready,      // before the reset gate in the top
  input  logic                    qry_last,
  input  logic [3:0]              qry_head,
  input  logic [255:0]            qry_data,

  // BUFFER
  output logic                    query_valid,
  output logic [3:0]              query_head,
  output logic [2*256-1:0]        query_data,     // Q element j at [8j+7:8j]
  input  logic                    query_taken,
  output logic                    framing_error   // one-cycle pulse
);

  logic                    second_q;       // the next beat is the second
  logic                    dropping_q;
  logic                    full_q;
  logic                    ready_q;
  logic                    error_q;
  logic [3:0]              head_q;
  logic [255:0]            low_q;
  logic [255:0]            high_q;

  logic                    accept;
  logic                    store_first;
  logic                    store_second;
  logic                    complete;
  logic                    short_query;
  logic                    missing_last;
  logic                    full_next;
  logic                    low_open;
  logic                    low_clock;
  logic                    high_clock;

  // BEAT DECODE
  assign accept       = qry_valid & ready_q;
  assign store_first  = accept & ~dropping_q & ~second_q;
  assign store_second = accept & ~dropping_q & second_q;
  assign complete     = store_second & qry_last;
  assign short_query  = store_first & qry_last;
  assign missing_last = store_second & ~qry_last;

  // FRAMING STATE
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      second_q   <= 1'b0;
      dropping_q <= 1'b0;
    end else if (accept) begin
      if (dropping_q) begin
        dropping_q <= ~qry_last;
      end else if (second_q) begin
        second_q   <= 1'b0;
        dropping_q <= ~qry_last;
      end else begin
        second_q   <= ~qry_last;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      error_q <= 1'b0;
    end else begin
      error_q <= short_query | missing_last;
    end
  end

  // BUFFER STATE
  assign full_next = (full_q & ~query_taken) | complete;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      full_q  <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      full_q  <= full_next;
      ready_q <= ~full_next;
    end
  end

  // BUFFER DATA
  always_ff @(posedge clk_core) begin
    if (store_first) begin
      head_q <= qry_head;
    end
  end

  // Each half loads on every edge at which its beat could arrive, not only
  // on an accepted beat, so that qry_valid never reaches a gate enable. The
  // gates are clocked well ahead of the registers, and a port path into them
  // missed setup. A half is held from its beat until the query is taken.
  assign low_open = ready_q & ~second_q;

  clock_gate u_low_gate (
    .clk         (clk_core),
    .enable      (low_open),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  clock_gate u_high_gate (
    .clk         (clk_core),
    .enable      (second_q),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  always_ff @(posedge low_clock) begin
    low_q <= qry_data;
  end

  always_ff @(posedge high_clock) begin
    high_q <= qry_data;
  end

  assign qry_ready     = ready_q;
  assign query_valid   = full_q;
  assign query_head    = head_q;
  assign query_data    = {high_q, low_q};
  assign framing_error = error_q;

endmodule
