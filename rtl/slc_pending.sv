// Pending entries of the slice: miss reservations and lines that have left the slice.
module slc_pending
  import slc_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  // STAGE 0 MATCH
  input  logic                         match_enable,
  input  logic [LINE_BITS-1:0]         match_line,
  input  logic [2:0]                   match_class,
  input  logic [2:0]                   match_src,
  input  logic [ID_BITS-1:0]           match_id,
  input  logic [SET_BITS-1:0]          match_set,
  input  logic                         match_fill,
  input  logic                         match_install,

  // STAGE 1
  output logic [PENDING_ENTRIES-1:0]   res_busy,
  output logic                         out_busy,
  output logic [PENDING_ENTRIES-1:0]   fill_match,
  output logic [PENDING_ENTRIES-1:0]   install_match,
  output logic                         entry_res,
  output logic                         entry_hold,
  output logic                         entry_readout,
  output logic                         entry_refused,
  output logic [BEATS-1:0]             entry_mask,
  output logic [WAY_BITS-1:0]          entry_way,
  output logic [LINE_BITS-1:0]         entry_line,
  output logic [WAYS-1:0]              held_ways,

  // STAGE 2 COMMIT
  output logic                         free_any,
  output logic                         free_two,
  output logic                         free_three,
  output logic [ENTRY_BITS-1:0]        free_index,
  input  logic                         alloc_valid,
  input  logic                         alloc_take,
  input  logic [LINE_BITS-1:0]         alloc_line,
  input  logic [2:0]                   alloc_class,
  input  logic [2:0]                   alloc_src,
  input  logic [ID_BITS-1:0]           alloc_id,
  input  logic [SET_BITS-1:0]          alloc_set,
  input  logic [WAY_BITS-1:0]          alloc_way,
  input  logic                         alloc_out,
  input  logic [LINE_BITS-1:0]         alloc_out_line,
  input  logic [1:0]                   alloc_kind,
  input  logic                         beat_valid,
  input  logic [ENTRY_BITS-1:0]        beat_entry,
  input  logic [1:0]                   beat_num,
  input  logic [CHECK_BITS-1:0]        beat_check,
  input  logic                         beat_complete,
  input  logic                         beat_alloc,
  input  logic [SET_BITS-1:0]          beat_alloc_set,
  input  logic [WAY_BITS-1:0]          beat_alloc_way,
  input  logic                         beat_refuse,
  input  logic                         readout_done,
  input  logic [ENTRY_BITS-1:0]        readout_done_entry,
  input  logic [1:0]                   readout_done_beat,

  // WALKER CANCEL
  input  logic                         cancel_valid,
  input  logic [2:0]                   cancel_class,
  input  logic [SET_BITS-1:0]          cancel_set,
  input  logic [7:0]                   new_fixed,
  input  logic [7:0]                   new_mask,

  // BUFFER COMPLETION
  input  logic                         done_valid,
  input  logic [ENTRY_BITS-1:0]        done_entry,

  // READOUT SCHEDULE
  input  logic                         credit_ok,
  output logic                         readout_ready,
  output logic [ENTRY_BITS-1:0]        readout_entry,
  output logic [1:0]                   readout_beat,
  output logic [SET_BITS-1:0]          readout_set,
  output logic [WAY_BITS-1:0]          readout_way,
  output logic                         migrate_active,

  // STAGE 3 READ
  input  logic [ENTRY_BITS-1:0]        read_entry,
  output logic [4*CHECK_BITS-1:0]      read_check_row,
  output logic [LINE_BITS-1:0]         read_out_line,
  output logic [2:0]                   read_class,
  output logic [1:0]                   read_kind
);

  localparam int N = PENDING_ENTRIES;

  // CONTROL STATE
  logic [N-1:0]          res;        // reservation waiting for FILL beats
  logic [N-1:0]          hold;       // set and way kept from victims and installs
  logic [N-1:0]          out;        // out_line is in flight
  logic [N-1:0]          readout;    // out_line still to be read from the way
  logic [N-1:0]          migrate;
  logic [N-1:0]          refused;    // install answered MISS
  logic [1:0]            next_beat [N];
  logic [BEATS-1:0]      mask [N];

  // PAYLOAD
  logic [LINE_BITS-1:0]  line [N];
  logic [2:0]            klass [N];
  logic [2:0]            src [N];
  logic [ID_BITS-1:0]    id [N];
  logic [LINE_BITS-1:0]  out_line [N];
  logic [1:0]            kind [N];
  logic [SET_BITS-1:0]   set [N];
  logic [WAY_BITS-1:0]   way [N];
  logic [4*CHECK_BITS-1:0] check [N];

  logic [N-1:0]          free;
  logic [N-1:0]          free_first;
  logic [N-1:0]          busy_res;
  logic [N-1:0]          busy_out;
  logic [N-1:0]          fill_hit;
  logic [N-1:0]          install_hit;
  logic [N-1:0]          selected;
  logic [N-1:0]          started;
  logic [N-1:0]          fresh;
  logic [N-1:0]          place_write;  // set and way rewritten at this edge
  logic [N-1:0]          same_set;     // entry's set matched the lookup at stage 0

  // ENTRIES
  for (genvar e = 0; e < N; e++) begin : g_entry
    logic                 alloc_here;
    logic                 beat_here;
    logic                 readout_here;
    logic                 done_here;
    logic                 cancel_here;
    logic [SET_BITS-1:0]  line_new_set;
    logic                 payload_clk;
    logic                 check_clk;
    logic [LINE_BITS-1:0] line_q;
    logic [2:0]           klass_q;
    logic [2:0]           src_q;
    logic [ID_BITS-1:0]   id_q;
    logic [LINE_BITS-1:0] out_line_q;
    logic [1:0]           kind_q;
    logic [SET_BITS-1:0]  set_q;
    logic [WAY_BITS-1:0]  way_q;
    logic [4*CHECK_BITS-1:0] check_q;

    assign alloc_here   = alloc_valid & free_first[e];
    assign beat_here    = beat_valid & (beat_entry == ENTRY_BITS'(e));
    assign readout_here = readout_done & (readout_done_entry == ENTRY_BITS'(e));
    assign done_here    = done_valid & (done_entry == ENTRY_BITS'(e));

    // The walker keeps a reservation whose line maps to the walked set under
    // the new entry as well, since its FILL beats will still come to this set.
    assign line_new_set = SET_BITS'((new_fixed | (line[e][7:0] & new_mask)) >> 2);
    assign cancel_here  = cancel_valid & res[e] & (klass[e] == cancel_class) & (set[e] == cancel_set) & (line_new_set != cancel_set);

    always_ff @(posedge clk) begin
      if (reset) begin
        res[e]       <= 1'b0;
        hold[e]      <= 1'b0;
        out[e]       <= 1'b0;
        readout[e]   <= 1'b0;
        migrate[e]   <= 1'b0;
        refused[e]   <= 1'b0;
        next_beat[e] <= 2'd0;
        mask[e]      <= '0;
      end else if (alloc_here) begin
        res[e]       <= ~alloc_take;
        hold[e]      <= 1'b1;
        out[e]       <= alloc_out;
        readout[e]   <= alloc_out;
        migrate[e]   <= alloc_take;
        refused[e]   <= 1'b0;
        next_beat[e] <= alloc_take ? 2'd1 : 2'd0;
        mask[e]      <= '0;
      end else begin
        if (beat_here & beat_refuse) begin
          refused[e] <= 1'b1;
        end

        if (beat_here & ~beat_refuse) begin
          mask[e] <= mask[e] | (BEATS'(1) << beat_num);
        end

        if (beat_here & ~beat_refuse & beat_alloc) begin
          hold[e] <= 1'b1;
        end else if (beat_here & ~beat_refuse & beat_complete) begin
          hold[e] <= 1'b0;
        end else if (readout_here & (readout_done_beat == 2'd3)) begin
          hold[e] <= res[e] & ~cancel_here;
        end else if (cancel_here) begin
          hold[e] <= readout[e];
        end else if (done_here & migrate[e]) begin
          hold[e] <= 1'b0;
        end

        if (cancel_here | (beat_here & ~beat_refuse & beat_complete)) begin
          res[e] <= 1'b0;
        end

        if (readout_here) begin
          next_beat[e] <= readout_done_beat + 2'd1;
          if (readout_done_beat == 2'd3) begin
            readout[e] <= 1'b0;
          end
        end

        if (done_here) begin
          out[e]     <= 1'b0;
          migrate[e] <= 1'b0;
          refused[e] <= 1'b0;
        end
      end
    end

    assign place_write[e] = alloc_here | (beat_here & beat_alloc & ~beat_refuse);

    slc_clock_gate u_payload_gate (
      .clk       (clk),
      .enable    (place_write[e]),
      .scan_en   (scan_en),
      .gated_clk (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      if (alloc_here) begin
        line_q     <= alloc_line;
        klass_q    <= alloc_class;
        src_q      <= alloc_src;
        id_q       <= alloc_id;
        out_line_q <= alloc_out_line;
        kind_q     <= alloc_kind;
        set_q      <= alloc_set;
        way_q      <= alloc_way;
      end else begin
        set_q      <= beat_alloc_set;
        way_q      <= beat_alloc_way;
      end
    end

    assign line[e]     = line_q;
    assign klass[e]    = klass_q;
    assign src[e]      = src_q;
    assign id[e]       = id_q;
    assign out_line[e] = out_line_q;
    assign kind[e]     = kind_q;
    assign set[e]      = set_q;
    assign way[e]      = way_q;

    slc_clock_gate u_check_gate (
      .clk       (clk),
      .enable    (beat_here & ~beat_refuse),
      .scan_en   (scan_en),
      .gated_clk (check_clk)
    );

    always_ff @(posedge check_clk) begin
      for (int b = 0; b < BEATS; b++) begin
        if (beat_num == 2'(b)) begin
          check_q[b * CHECK_BITS +: CHECK_BITS] <= beat_check;
        end
      end
    end

    assign check[e] = check_q;

    // MATCH
    assign free[e]        = ~(res[e] | hold[e] | out[e]);
    assign busy_res[e]    = res[e] & (line[e] == match_line);
    assign busy_out[e]    = out[e] & (out_line[e] == match_line);
    assign fill_hit[e]    = match_fill & res[e] & (line[e] == match_line) & (klass[e] == match_class)
                          & (src[e] == match_src) & (id[e] == match_id) & (set[e] == match_set);
    assign install_hit[e] = match_install & (match_id[ENTRY_BITS-1:0] == ENTRY_BITS'(e)) & migrate[e] & out[e]
                          & ~readout[e] & (out_line[e] == match_line);
    assign started[e]     = readout[e] & (next_beat[e] != 2'd0);
    assign fresh[e]       = readout[e] & (next_beat[e] == 2'd0);
  end

  // STAGE 0 MATCH REGISTER
  // The set compare for the held ways is made here too, so that stage 1 only
  // combines it with the live hold bits. An entry placed at this edge matches
  // nothing, and the lookup adds the way itself.
  always_ff @(posedge clk) begin
    if (reset) begin
      res_busy      <= '0;
      out_busy      <= 1'b0;
      fill_match    <= '0;
      install_match <= '0;
      same_set      <= '0;
    end else if (match_enable) begin
      res_busy      <= busy_res;
      out_busy      <= |busy_out;
      fill_match    <= fill_hit;
      install_match <= install_hit;
      for (int e = 0; e < N; e++) begin
        same_set[e] <= (set[e] == match_set) & ~place_write[e];
      end
    end
  end

  // STAGE 1 ENTRY STATE
  assign selected = fill_match | install_match;

  always_comb begin
    entry_res     = 1'b0;
    entry_hold    = 1'b0;
    entry_readout = 1'b0;
    entry_refused = 1'b0;
    entry_mask    = '0;
    entry_way     = '0;
    entry_line    = '0;
    for (int e = 0; e < N; e++) begin
      if (selected[e]) begin
        entry_res     = entry_res | res[e];
        entry_hold    = entry_hold | hold[e];
        entry_readout = entry_readout | readout[e];
        entry_refused = entry_refused | refused[e];
        entry_mask    = entry_mask | mask[e];
        entry_way     = entry_way | way[e];
        entry_line    = entry_line | line[e];
      end
    end
  end

  always_comb begin
    held_ways = '0;
    for (int e = 0; e < N; e++) begin
      if (hold[e] & same_set[e]) begin
        held_ways = held_ways | (WAYS'(1) << way[e]);
      end
    end
  end

  // FREE ENTRIES
  always_comb begin
    logic [N-1:0] below;
    below      = '0;
    free_first = '0;
    free_index = '0;
    for (int e = 0; e < N; e++) begin
      free_first[e] = free[e] & ~(|below);
      below[e]      = free[e];
    end
    for (int e = 0; e < N; e++) begin
      if (free_first[e]) begin
        free_index = free_index | ENTRY_BITS'(e);
      end
    end
  end

  assign free_any = |free;
  assign free_two = |(free & (free - N'(1)));

  always_comb begin
    int count;
    count = 0;
    for (int e = 0; e < N; e++) begin
      count = count + int'(free[e]);
    end
    free_three = count >= 3;
  end

  // READOUT SCHEDULE
  // A line already started is finished before another one takes a credit.
  always_comb begin
    readout_entry = '0;
    readout_beat  = '0;
    readout_set   = '0;
    readout_way   = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (started[e] | (~(|started) & fresh[e])) begin
        readout_entry = ENTRY_BITS'(e);
        readout_beat  = next_beat[e];
        readout_set   = set[e];
        readout_way   = way[e];
      end
    end
  end

  assign readout_ready  = (|started) | ((|fresh) & credit_ok);
  assign migrate_active = |(migrate & (out | hold));

  // STAGE 3 READ
  always_comb begin
    read_check_row = '0;
    read_out_line  = '0;
    read_class     = '0;
    read_kind      = '0;
    for (int e = 0; e < N; e++) begin
      if (read_entry == ENTRY_BITS'(e)) begin
        read_check_row = read_check_row | check[e];
        read_out_line  = read_out_line | out_line[e];
        read_class     = read_class | klass[e];
        read_kind      = read_kind | kind[e];
      end
    end
  end

endmodule
