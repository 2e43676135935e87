// Result collector: one lane per group packs tile beats, lanes share the output round robin.
module top_collector
  import xattn_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // TILE RESULTS
  input  logic [HEADS-1:0]              result_waiting,  // registered res_valid
  input  logic [HEADS-1:0]              res_valid,
  input  logic [HEADS-1:0][RES_W-1:0]   res_data,
  output logic [HEADS-1:0]              res_ready,

  // RESULT STREAM
  output logic                          out_valid,       // before the reset gate in the top
  input  logic                          out_ready,
  output logic [255:0]                  out_data,
  output logic [3:0]                    out_head,
  output logic                          out_last,

  // HEAD RELEASE
  output logic                          done_valid,
  output logic [3:0]                    done_head
);

  localparam int TILES_PER_GROUP = HEADS / GROUPS;      // four, so a head is {lane, tile}
  localparam int LAST_BEAT       = RES_BEATS - 1;

  logic [GROUPS-1:0]            hold_valid;
  logic [GROUPS-1:0][255:0]     hold_data;
  logic [GROUPS-1:0][1:0]       hold_tile;
  logic [GROUPS-1:0]            hold_last;
  logic [GROUPS-1:0]            hold_taken;

  logic                         out_valid_q;
  logic [255:0]                 out_data_q;
  logic [3:0]                   out_head_q;
  logic                         out_last_q;
  logic [1:0]                   pointer_q;
  logic                         load;
  logic [GROUPS-1:0]            grant;
  logic [1:0]                   grant_index;
  logic                         output_clock;

  // GROUP LANES
  for (genvar g = 0; g < GROUPS; g++) begin : g_lane
    localparam int BASE = g * TILES_PER_GROUP;

    logic                                 active_q;
    logic [1:0]                           tile_q;
    logic [4:0]                           beat_q;
    logic [1:0]                           slot_q;
    logic [TILES_PER_GROUP-1:0]           ready_q;
    logic                                 finished_q;      // tile_q released its last beat on the last edge
    logic                                 pack_full_q;
    logic                                 pack_last_q;
    logic [1:0]                           pack_tile_q;
    logic [3:0][RES_W-1:0]                pack_q;
    logic                                 hold_valid_q;
    logic [255:0]                         hold_data_q;
    logic [1:0]                           hold_tile_q;
    logic                                 hold_last_q;

    logic [TILES_PER_GROUP-1:0]           eligible;
    logic                                 select;
    logic [1:0]                           select_tile;
    logic                                 accept;
    logic                                 ready_any;
    logic [RES_W-1:0]                     beat_data;
    logic                                 last_beat;
    logic                                 move;
    logic                                 active_next;
    logic [1:0]                           tile_next;
    logic                                 pack_full_next;
    logic                                 pack_full_plan;
    logic                                 active_plan;
    logic                                 hold_valid_next;
    logic                                 hold_clock;
    logic [TILES_PER_GROUP-1:0]           ready_next;
    logic [TILES_PER_GROUP-1:0]           select_next;
    logic [TILES_PER_GROUP-1:0]           beat_select;     // tile_q decoded, one copy per tile

    // TILE CHOICE
    always_comb begin
      for (int t = 0; t < TILES_PER_GROUP; t++) begin
        eligible[t] = result_waiting[BASE+t] & ~(finished_q & (tile_q == 2'(t)));
      end
      select_tile = 2'd0;
      for (int t = TILES_PER_GROUP - 1; t >= 0; t--) begin
        if (eligible[t]) begin
          select_tile = 2'(t);
        end
      end
    end

    assign select = ~active_q & (|eligible);

    // BEAT ACCEPT
    // The beat is picked by a decoded copy of tile_q per tile. The four tiles
    // of a group span about 600 um, and one select register in the spine had
    // to reach all 256 mux gates beside them before the data could start
    // back. Each copy is placed beside its own tile's gates, and its input
    // comes from registers of the lane alone, so it has the whole cycle to
    // get there.
    assign ready_any = |ready_q;
    assign accept    = |(ready_q & res_valid[BASE +: TILES_PER_GROUP]);
    assign last_beat = (beat_q == 5'(LAST_BEAT));

    always_comb begin
      beat_data = '0;
      for (int t = 0; t < TILES_PER_GROUP; t++) begin
        beat_data = beat_data | (beat_select[t] ? res_data[BASE + t] : '0);
      end
    end

    assign select_next = rst_n ? TILES_PER_GROUP'(1) << tile_next : TILES_PER_GROUP'(1);

    for (genvar t = 0; t < TILES_PER_GROUP; t++) begin : g_select
      top_replica #(.WIDTH(1)) u_copy_select (
        .clk_core (clk_core),
        .d        (select_next[t]),
        .q        (beat_select[t])
      );
    end

    // The free slot is written whenever a beat is offered, so the far tile's
    // res_valid does not reach the 256 enables. A slot written with no beat
    // is not counted and is written again.
    always_ff @(posedge clk_core) begin
      if (ready_any) begin
        pack_q[slot_q] <= beat_data;
        pack_tile_q    <= tile_q;
      end
    end

    // PACK TO HOLD
    assign move            = pack_full_q & ~hold_valid_q;
    assign pack_full_next  = (pack_full_q & ~move) | (accept & ((slot_q == 2'd3) | last_beat));
    assign hold_valid_next = (hold_valid_q & ~hold_taken[g]) | move;
    assign active_next     = (active_q & ~(accept & last_beat)) | select;
    assign tile_next       = select ? select_tile : tile_q;

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        active_q     <= 1'b0;
        tile_q       <= 2'd0;
        beat_q       <= '0;
        slot_q       <= 2'd0;
        ready_q      <= '0;
        finished_q   <= 1'b0;
        pack_full_q  <= 1'b0;
        pack_last_q  <= 1'b0;
        hold_valid_q <= 1'b0;
      end else begin
        active_q     <= active_next;
        tile_q       <= tile_next;
        finished_q   <= accept & last_beat;
        pack_full_q  <= pack_full_next;
        hold_valid_q <= hold_valid_next;
        if (select) begin
          beat_q <= '0;
          slot_q <= 2'd0;
        end else if (accept) begin
          beat_q <= beat_q + 5'd1;
          slot_q <= slot_q + 2'd1;
        end
        if (accept) begin
          pack_last_q <= last_beat;
        end
        ready_q      <= ready_next;
      end
    end

    // A beat may enter slot 0 on the edge that moves a full pack. The
    // decision leaves out_ready aside to keep the port path short, and it
    // counts every offered beat as accepted, because res_valid from a tile
    // 600 um away leaves no time for it. After an offer that was not taken,
    // ready is low for one cycle, and it is never high without room.
    assign pack_full_plan = (pack_full_q & ~move) | (ready_any & ((slot_q == 2'd3) | last_beat));
    assign active_plan    = (active_q & ~(ready_any & last_beat)) | select;

    always_comb begin
      ready_next = '0;
      if (rst_n && active_plan && (!pack_full_plan || (!hold_valid_q && !move))) begin
        ready_next = TILES_PER_GROUP'(1) << tile_next;
      end
    end

    // HOLD REGISTER
    clock_gate u_hold_gate (
      .clk         (clk_core),
      .enable      (move),
      .test_enable (scan_en),
      .gated_clk   (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      hold_data_q <= pack_last_q ? {{(256-RES_W){1'b0}}, pack_q[0]} : pack_q;
      hold_tile_q <= pack_tile_q;
      hold_last_q <= pack_last_q;
    end

    always_ff @(posedge clk_core) begin
      if (rst_n) begin
        assert (beat_select == TILES_PER_GROUP'(1) << tile_q);
        assert (!(accept && pack_full_q && !move));
      end
    end

    assign res_ready[BASE +: TILES_PER_GROUP] = ready_q;
    assign hold_valid[g] = hold_valid_q;
    assign hold_data[g]  = hold_data_q;
    assign hold_tile[g]  = hold_tile_q;
    assign hold_last[g]  = hold_last_q;
  end

  // OUTPUT ROUND ROBIN
  always_comb begin
    grant       = '0;
    grant_index = pointer_q;
    for (int k = GROUPS - 1; k >= 0; k--) begin
      if (hold_valid[2'(pointer_q + 2'(k))]) begin
        grant       = '0;
        grant[2'(pointer_q + 2'(k))] = 1'b1;
        grant_index = 2'(pointer_q + 2'(k));
      end
    end
  end

  assign load       = (~out_valid_q | out_ready) & (|hold_valid);
  assign hold_taken = load ? grant : '0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      pointer_q   <= 2'd0;
      out_last_q  <= 1'b0;
      out_head_q  <= 4'd0;
    end else begin
      if (!out_valid_q || out_ready) begin
        out_valid_q <= |hold_valid;
      end
      if (load) begin
        pointer_q  <= grant_index + 2'd1;
        out_last_q <= hold_last[grant_index];
        out_head_q <= {grant_index, hold_tile[grant_index]};
      end
    end
  end

  // OUTPUT DATA
  // The gate opens while any beat is held, and load only selects the new beat
  // at the register. out_ready in the gate enable missed setup, because the
  // gate is clocked well ahead of the register.
  clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (|hold_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (load) begin
      out_data_q <= hold_data[grant_index];
    end
  end

  assign out_valid  = out_valid_q;
  assign out_data   = out_data_q;
  assign out_head   = out_head_q;
  assign out_last   = out_last_q;
  assign done_valid = out_valid_q & out_ready & out_last_q;
  assign done_head  = out_head_q;

endmodule
