package slc_model;

  import slc_pkg::*;

  // TYPES
  typedef logic [35:0] beat_address_t;   // addr[39:4]
  typedef logic [33:0] line_address_t;   // addr[39:6]

  localparam int HISTORY = 16;

  typedef struct {
    logic [127:0]              value;          // every write answered OK, applied
    logic [15:0]               pending_mask;   // bytes with a write presented or in flight
    logic [127:0]              pending_data;
    int unsigned               pending_count;  // writes presented and not yet answered
    int unsigned               writes;         // writes presented to this beat so far
    logic [HISTORY-1:0][127:0] history_data;
    logic [HISTORY-1:0][15:0]  history_mask;
  } beat_state_t;

  typedef struct {
    logic [127:0] value;
    logic [15:0]  pending_mask;
    logic [127:0] pending_data;
    int unsigned  pending_count;
    int unsigned  writes;
  } read_snapshot_t;

  // MEMORY IMAGE
  logic [127:0] memory [beat_address_t];

  // LATEST VALUES
  beat_state_t beats [beat_address_t];
  bit          unchecked_lines [line_address_t];

  // CLASS TABLE
  logic [7:0] active_base   [NUM_CLASSES];
  logic [3:0] active_log2   [NUM_CLASSES];
  logic [7:0] shadow_base   [NUM_CLASSES];
  logic [3:0] shadow_log2   [NUM_CLASSES];

  class model;

    // ADDRESSES
    static function beat_address_t beat_of(logic [39:0] address);
      return address[39:4];
    endfunction

    static function line_address_t line_of(logic [39:0] address);
      return address[39:6];
    endfunction

    static function logic [39:0] address_of(line_address_t line, int beat);
      return {line, beat[1:0], 4'b0000};
    endfunction

    // Memory that was never written holds a hash of its address, so every beat differs.
    static function logic [31:0] mix(logic [39:0] key);
      logic [63:0] h;
      h = {24'h9e3779, key} ^ 64'h632b_e59b_d9b4_e019;
      h = h ^ (h >> 29);
      h = h * 64'hbf58_476d_1ce4_e5b9;
      h = h ^ (h >> 32);
      h = h * 64'h94d0_49bb_1331_11eb;
      h = h ^ (h >> 29);
      return h[31:0];
    endfunction

    static function logic [127:0] initial_beat(beat_address_t beat);
      return {mix({beat, 4'd3}), mix({beat, 4'd2}), mix({beat, 4'd1}), mix({beat, 4'd0})};
    endfunction

    static function logic [127:0] memory_beat(beat_address_t beat);
      if (memory.exists(beat)) begin
        return memory[beat];
      end
      return initial_beat(beat);
    endfunction

    static function void memory_write_line(line_address_t line, logic [511:0] data);
      for (int b = 0; b < BEATS; b++) begin
        memory[{line, b[1:0]}] = data[128*b +: 128];
      end
    endfunction

    // BEAT STATE
    static function beat_state_t state_of(beat_address_t beat);
      beat_state_t state;
      if (beats.exists(beat)) begin
        return beats[beat];
      end
      state = '{default: 0};
      state.value = memory_beat(beat);
      return state;
    endfunction

    static function logic [127:0] latest_beat(beat_address_t beat);
      beat_state_t state;
      state = state_of(beat);
      return state.value;
    endfunction

    static function logic [511:0] latest_line(line_address_t line);
      logic [511:0] data;
      for (int b = 0; b < BEATS; b++) begin
        data[128*b +: 128] = latest_beat({line, b[1:0]});
      end
      return data;
    endfunction

    static function logic [511:0] memory_line(line_address_t line);
      logic [511:0] data;
      for (int b = 0; b < BEATS; b++) begin
        data[128*b +: 128] = memory_beat({line, b[1:0]});
      end
      return data;
    endfunction

    static function logic [127:0] merge(logic [127:0] old_data, logic [127:0] new_data, logic [15:0] strobe);
      logic [127:0] result;
      result = old_data;
      for (int i = 0; i < 16; i++) begin
        if (strobe[i]) begin
          result[8*i +: 8] = new_data[8*i +: 8];
        end
      end
      return result;
    endfunction

    // READS
    static function read_snapshot_t read_accept(beat_address_t beat);
      beat_state_t    state;
      read_snapshot_t snapshot;
      state = state_of(beat);
      snapshot.value        = state.value;
      snapshot.pending_mask = state.pending_mask;
      snapshot.pending_data = state.pending_data;
      snapshot.pending_count = state.pending_count;
      snapshot.writes       = state.writes;
      return snapshot;
    endfunction

    // With one write meeting the read, the beat must be whole from before or after it. With more,
    // every byte must hold a value that some serial order allows: the value at acceptance, a write in
    // flight then, or a write presented while the read was outstanding.
    static function bit read_legal(beat_address_t beat, read_snapshot_t snapshot, logic [127:0] data);
      beat_state_t state;
      bit          legal;
      int unsigned first;
      int unsigned slot;
      logic [127:0] after;
      if (unchecked_lines.exists(beat[35:2])) begin
        return 1'b1;
      end
      state = state_of(beat);
      if (state.writes - snapshot.writes > HISTORY) begin
        return 1'b0;
      end
      if (snapshot.pending_count + (state.writes - snapshot.writes) <= 1) begin
        after = snapshot.value;
        if (snapshot.pending_count == 1) begin
          after = merge(snapshot.value, snapshot.pending_data, snapshot.pending_mask);
        end else if (state.writes > snapshot.writes) begin
          slot = (snapshot.writes + 1) % HISTORY;
          after = merge(snapshot.value, state.history_data[slot], state.history_mask[slot]);
        end
        return data == snapshot.value || data == after;
      end
      for (int i = 0; i < 16; i++) begin
        legal = (data[8*i +: 8] == snapshot.value[8*i +: 8]);
        if (snapshot.pending_mask[i] && data[8*i +: 8] == snapshot.pending_data[8*i +: 8]) begin
          legal = 1'b1;
        end
        first = snapshot.writes + 1;
        for (int unsigned k = first; k <= state.writes; k++) begin
          slot = k % HISTORY;
          if (state.history_mask[slot][i] && data[8*i +: 8] == state.history_data[slot][8*i +: 8]) begin
            legal = 1'b1;
          end
        end
        if (!legal) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // WRITES
    static function bit write_free(beat_address_t beat, logic [15:0] strobe);
      beat_state_t state;
      state = state_of(beat);
      return (state.pending_mask & strobe) == 16'h0000;
    endfunction

    static function void write_present(beat_address_t beat, logic [15:0] strobe, logic [127:0] data);
      beat_state_t state;
      int unsigned slot;
      state = state_of(beat);
      state.pending_mask = state.pending_mask | strobe;
      state.pending_data = merge(state.pending_data, data, strobe);
      state.pending_count = state.pending_count + 1;
      state.writes = state.writes + 1;
      slot = state.writes % HISTORY;
      state.history_data[slot] = data;
      state.history_mask[slot] = strobe;
      beats[beat] = state;
    endfunction

    static function void write_answer(beat_address_t beat, logic [15:0] strobe, logic [127:0] data, bit applied);
      beat_state_t state;
      state = state_of(beat);
      if (applied) begin
        state.value = merge(state.value, data, strobe);
      end
      state.pending_mask = state.pending_mask & ~strobe;
      if (state.pending_count > 0) begin
        state.pending_count = state.pending_count - 1;
      end
      beats[beat] = state;
    endfunction

    // MISSES AND WRITEBACKS
    // A MISS is legal only when memory holds the latest value of the whole line. A byte under a write
    // that is still unanswered may also hold that write's data.
    static function bit miss_legal(line_address_t line);
      beat_state_t  state;
      logic [127:0] stored;
      if (unchecked_lines.exists(line)) begin
        return 1'b1;
      end
      for (int b = 0; b < BEATS; b++) begin
        state = state_of({line, b[1:0]});
        stored = memory_beat({line, b[1:0]});
        for (int i = 0; i < 16; i++) begin
          if (stored[8*i +: 8] != state.value[8*i +: 8]) begin
            if (!state.pending_mask[i] || stored[8*i +: 8] != state.pending_data[8*i +: 8]) begin
              return 1'b0;
            end
          end
        end
      end
      return 1'b1;
    endfunction

    static function bit writeback_legal(line_address_t line, logic [511:0] data);
      beat_state_t state;
      logic [7:0]  byte_data;
      if (unchecked_lines.exists(line)) begin
        return 1'b1;
      end
      for (int b = 0; b < BEATS; b++) begin
        state = state_of({line, b[1:0]});
        for (int i = 0; i < 16; i++) begin
          byte_data = data[128*b + 8*i +: 8];
          if (byte_data != state.value[8*i +: 8]) begin
            if (!state.pending_mask[i] || byte_data != state.pending_data[8*i +: 8]) begin
              return 1'b0;
            end
          end
        end
      end
      return 1'b1;
    endfunction

    // A dirty line that is lost without a good writeback (an error response, or a way marked broken)
    // takes its latest value from memory again.
    static function void line_lost(line_address_t line);
      beat_state_t state;
      for (int b = 0; b < BEATS; b++) begin
        if (beats.exists({line, b[1:0]})) begin
          state = beats[{line, b[1:0]}];
          state.value = memory_beat({line, b[1:0]});
          beats[{line, b[1:0]}] = state;
        end
      end
    endfunction

    // A cache reset loses every cached line and every request in flight.
    static function void cache_reset();
      beat_state_t state;
      foreach (beats[beat]) begin
        state = beats[beat];
        state.value = memory_beat(beat);
        state.pending_mask = '0;
        state.pending_count = 0;
        beats[beat] = state;
      end
      // An entry that COMMIT would refuse is replaced by the class's reset value.
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (entry_valid(shadow_base[c], shadow_log2[c])) begin
          active_base[c] = shadow_base[c];
          active_log2[c] = shadow_log2[c];
        end else begin
          active_base[c] = RESET_BASE_STEP * c[7:0];
          active_log2[c] = RESET_LOG2;
        end
      end
    endfunction

    static function void exclude_line(line_address_t line);
      unchecked_lines[line] = 1'b1;
    endfunction

    // CLASS TABLE
    static function void table_reset_shadow();
      for (int c = 0; c < NUM_CLASSES; c++) begin
        shadow_base[c] = RESET_BASE_STEP * c[7:0];
        shadow_log2[c] = RESET_LOG2;
      end
    endfunction

    static function bit entry_valid(logic [7:0] base, logic [3:0] log2);
      logic [8:0] size;
      if (log2 < MIN_LOG2 || log2 > MAX_LOG2) begin
        return 1'b0;
      end
      size = 9'd1 << log2;
      return ({1'b0, base} & (size - 9'd1)) == 9'd0;
    endfunction

    static function logic [7:0] global_set(logic [7:0] base, logic [3:0] log2, line_address_t line);
      logic [8:0] mask;
      mask = (9'd1 << log2) - 9'd1;
      return base | (line[7:0] & mask[7:0]);
    endfunction

    static function int slice_of(line_address_t line);
      return int'(line[1:0]);
    endfunction

    static function int set_of(int class_id, line_address_t line);
      logic [7:0] g;
      g = global_set(active_base[class_id], active_log2[class_id], line);
      return int'(g[7:2]);
    endfunction

    static function logic [31:0] entry_word(logic [7:0] base, logic [3:0] log2);
      return {20'h00000, log2, base};
    endfunction

  endclass

endpackage
