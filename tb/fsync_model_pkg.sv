// ============================================================================
// fsync_model_pkg.sv
// Transaction-level reference model and scoreboard
// ============================================================================

package fsync_model_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int SLOTS          = 4;
  localparam int MAX_FLOWS      = 32;
  localparam int SLICE_RESERVE  = 4096;
  localparam int FRAME_SLICES   = 64;
  localparam int RING_LOG2_MIN  = 14;
  localparam int RING_LOG2_MAX  = 21;
  localparam int MAX_BEATS      = 8191;
  localparam int GUARD_UNIT_NS  = 128;
  localparam int FRACTION_BITS  = 16;

  // TLL fixed point, modulo 2^32 ns
  localparam int LOOP_F_FRACTION = 3;
  localparam int LOOP_P_FRACTION = 5;
  localparam int LOOP_TIME_BITS  = 32;

  typedef enum int {
    SLOT_FREE    = 0,
    SLOT_FILLING = 1,
    SLOT_READY   = 2,
    SLOT_CHOSEN  = 3,
    SLOT_SENT    = 4
  } slot_state_t;

  typedef enum int {
    LOOP_NONE,
    LOOP_ONE,
    LOOP_PROVISIONAL,
    LOOP_CONFIRMING,
    LOOP_LOCKED
  } loop_state_t;

  typedef enum int {
    SEND_NONE,
    SEND_QUEUED,
    SEND_ACTIVE
  } send_state_t;

  typedef enum int {
    DECIDE_NONE,
    DECIDE_NEW,
    DECIDE_REPEAT,
    DECIDE_HOLD,
    DECIDE_LATE,
    DECIDE_ALIGN
  } decision_t;

  // counter order of the register map (CNT_SLICES first)
  typedef enum int {
    CNT_SLICES          = 0,
    CNT_FRAMES_READY    = 1,
    CNT_FRAMES_DROPPED  = 2,
    CNT_FRAMES_SENT     = 3,
    CNT_REPEATS         = 4,
    CNT_TICKS_LATE      = 5,
    CNT_PROTOCOL_ERRORS = 6,
    CNT_MEM_ERRORS      = 7
  } counter_t;

  localparam int COUNTERS = 8;

  // ==========================================================================
  // Data pattern
  // ==========================================================================

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Every byte of every frame is a hash of the run seed, frame uid, slice and
  // position, so a misplaced or stale unit never matches by chance.
  function automatic logic [255:0] beat_data(int seed, int uid, int slice, int beat);
    logic [255:0] data;
    logic [31:0]  base;
    base = mix32(32'(seed) ^ mix32(32'(uid) + 32'h5bd1e995));
    for (int word = 0; word < 8; word++) begin
      data[32*word +: 32] = mix32(base ^ (32'(slice) << 19) ^ (32'(beat) << 3) ^ 32'(word));
    end
    return data;
  endfunction

  function automatic logic [31:0] keep_of(int bytes);
    if (bytes >= 32) begin
      return '1;
    end
    return (32'd1 << bytes) - 32'd1;
  endfunction

  // ==========================================================================
  // Frame record
  // ==========================================================================

  class frame_t;
    int          uid;
    int          flow;
    int          slice_bytes[$];
    int          slice_unit[$];
    bit          bad;
    bit          complete;
    bit          stored;
    bit          dropped;
    int          start_unit;
    longint      stamp;
    int          sends;

    function new(int uid_value, int flow_value);
      uid = uid_value;
      flow = flow_value;
      start_unit = -1;
    endfunction

    function int slices();
      return slice_bytes.size();
    endfunction

    function int beats(int slice);
      return (slice_bytes[slice] + 31) / 32;
    endfunction

    function int units(int slice);
      return (slice_bytes[slice] + 63) / 64;
    endfunction

    function int total_beats();
      int sum = 0;
      foreach (slice_bytes[i]) sum += beats(i);
      return sum;
    endfunction
  endclass

  // ==========================================================================
  // Send queue entry
  // ==========================================================================

  typedef struct {
    int     flow;
    int     uid;
    bit     repeat_send;
    longint tick_time;
  } send_entry_t;

  // ==========================================================================
  // Per-flow state
  // ==========================================================================

  class flow_t;
    int          index;
    slot_state_t state[SLOTS];
    frame_t      frame[SLOTS];
    longint      age[SLOTS];
    int          filling;
    bit          discarding;
    bit          drop_pending;
    bit          error_counted;
    int          wp;
    int          slice_start;
    send_state_t send;
    int          send_slot;
    bit          send_repeat;
    int          last_chosen;

    // context
    longint      period_fx;
    longint      phase;
    int          guard;
    bit          enabled;
    bit          aligned;
    longint      next_fx;

    // timestamp loop, F and the stamp in eighths and P and Q in 32nds of a
    // nanosecond
    loop_state_t loop_state;
    longint      loop_f;
    longint      loop_stamp;
    longint      loop_p;
    longint      loop_q;

    function new(int flow_index);
      index = flow_index;
      clear();
    endfunction

    function void clear();
      for (int s = 0; s < SLOTS; s++) begin
        state[s] = SLOT_FREE;
        frame[s] = null;
        age[s] = 0;
      end
      filling = -1;
      discarding = 0;
      drop_pending = 0;
      error_counted = 0;
      wp = 0;
      slice_start = -1;
      send = SEND_NONE;
      send_slot = -1;
      send_repeat = 0;
      last_chosen = -1;
      enabled = 0;
      aligned = 0;
      next_fx = 0;
      loop_state = LOOP_NONE;
    endfunction

    function int live_slots();
      int count = 0;
      for (int s = 0; s < SLOTS; s++) begin
        if (state[s] != SLOT_FREE) count++;
      end
      return count;
    endfunction

    // oldest slot that is not FREE, -1 when all are FREE
    function int oldest();
      int best = -1;
      for (int s = 0; s < SLOTS; s++) begin
        if (state[s] != SLOT_FREE && (best < 0 || age[s] < age[best])) best = s;
      end
      return best;
    endfunction

    function int newest_ready();
      int best = -1;
      for (int s = 0; s < SLOTS; s++) begin
        if (state[s] == SLOT_READY && (best < 0 || age[s] > age[best])) best = s;
      end
      return best;
    endfunction

    function int ready_newer_than(int slot);
      int count = 0;
      for (int s = 0; s < SLOTS; s++) begin
        if (state[s] == SLOT_READY && age[s] > age[slot]) count++;
      end
      return count;
    endfunction

    function int read_pointer();
      int slot = oldest();
      if (slot < 0) return wp;
      return frame[slot].start_unit;
    endfunction

    function int free_slot();
      for (int s = 0; s < SLOTS; s++) begin
        if (state[s] == SLOT_FREE) return s;
      end
      return -1;
    endfunction

    function int slot_of(int uid);
      for (int s = 0; s < SLOTS; s++) begin
        if (state[s] != SLOT_FREE && frame[s].uid == uid) return s;
      end
      return -1;
    endfunction

    // FLOW_STATUS as a sorted list of slot codes, because slot numbers are the design's choice
    function int status_signature();
      int codes[$];
      int signature = 0;
      for (int s = 0; s < SLOTS; s++) codes.push_back(int'(state[s]));
      codes.sort();
      foreach (codes[i]) signature = signature * 8 + codes[i];
      return signature;
    endfunction
  endclass

  // ==========================================================================
  // Model
  // ==========================================================================

  class fsync_model;
    flow_t       flows[MAX_FLOWS];
    frame_t      frames[int];
    send_entry_t queue[$];
    int          num_flows;
    int          ring_log2;
    longint      ring_base;
    longint      age_counter;
    int          counter[COUNTERS];
    bit          counter_exact[COUNTERS];
    int          errors;
    bit          strict;
    int          decisions[decision_t];
    int          tick_flows[$];
    decision_t   tick_decisions[$];
    decision_t   last_decision;

    function new();
      for (int f = 0; f < MAX_FLOWS; f++) flows[f] = new(f);
      num_flows = MAX_FLOWS;
      ring_log2 = RING_LOG2_MIN;
      ring_base = 0;
      strict = 1;
      reset_core();
    endfunction

    function void fail(string message);
      if (!strict) return;
      errors++;
      if (errors <= 40) $display("MODEL MISMATCH: %s", message);
    endfunction

    // ------------------------------------------------------------------------
    // Reset and configuration
    // ------------------------------------------------------------------------

    function void reset_core();
      for (int f = 0; f < MAX_FLOWS; f++) flows[f].clear();
      foreach (frames[uid]) begin
        if (!frames[uid].dropped && frames[uid].sends == 0) frames[uid].dropped = 1;
      end
      queue.delete();
      age_counter = 0;
      for (int c = 0; c < COUNTERS; c++) begin
        counter[c] = 0;
        counter_exact[c] = 1;
      end
      ring_log2 = RING_LOG2_MIN;
      ring_base = 0;
    endfunction

    // RING_SIZE keeps bits 4:0 of a write, clamped to the supported sizes
    function void set_ring_log2(int value);
      int size = value & 31;
      if (size < RING_LOG2_MIN) size = RING_LOG2_MIN;
      if (size > RING_LOG2_MAX) size = RING_LOG2_MAX;
      ring_log2 = size;
    endfunction

    function int ring_units();
      return 1 << ring_log2;
    endfunction

    function longint ring_start(int flow);
      return ring_base + longint'(flow) * longint'(ring_units()) * 64;
    endfunction

    function void set_context(int flow, longint period_fx, longint phase, int guard);
      flows[flow].period_fx = period_fx;
      flows[flow].phase = phase;
      flows[flow].guard = guard;
    endfunction

    // Disabling frees every slot that is not CHOSEN. A send in progress ends
    // normally and its slot is then freed instead of kept as SENT.
    function void set_enable(int flow, bit on, longint station);
      flow_t fl = flows[flow];
      if (on && !fl.enabled) begin
        fl.enabled = 1;
        fl.aligned = 0;
        fl.loop_state = LOOP_NONE;
        align(fl, station);
      end else if (!on && fl.enabled) begin
        fl.enabled = 0;
        fl.aligned = 0;
        for (int s = 0; s < SLOTS; s++) begin
          if (fl.state[s] == SLOT_FILLING || fl.state[s] == SLOT_READY) drop_slot(fl, s, 1);
          else if (fl.state[s] == SLOT_SENT) drop_slot(fl, s, 0);
        end
        fl.last_chosen = -1;
        fl.discarding = 0;
      end
    endfunction

    // ref reset: every enabled flow is realigned at the first transfer
    function void ref_reset();
      for (int f = 0; f < MAX_FLOWS; f++) flows[f].aligned = 0;
    endfunction

    function void mark_inexact(counter_t which);
      counter_exact[which] = 0;
    endfunction

    function frame_t new_frame(int uid, int flow);
      frame_t fr = new(uid, flow);
      frames[uid] = fr;
      return fr;
    endfunction

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    // A frame refused at its first slice has no start unit yet, so the
    // write pointer stays where it was.
    function void drop_slot(flow_t fl, int slot, bit counted);
      if (slot == fl.filling) begin
        if (fl.frame[slot].start_unit >= 0) fl.wp = fl.frame[slot].start_unit;
        fl.filling = -1;
      end
      if (counted) counter[CNT_FRAMES_DROPPED]++;
      if (fl.frame[slot] != null && fl.frame[slot].sends == 0) fl.frame[slot].dropped = 1;
      if (fl.last_chosen == slot) fl.last_chosen = -1;
      fl.state[slot] = SLOT_FREE;
      fl.frame[slot] = null;
    endfunction

    // Frees the oldest live slot when the rules allow it, and reports whether it did.
    function bit make_room(flow_t fl);
      int slot = fl.oldest();
      if (slot < 0 || slot == fl.filling) return 0;
      if (fl.state[slot] == SLOT_READY && slot != fl.newest_ready()) begin
        drop_slot(fl, slot, 1);
        return 1;
      end
      if (fl.state[slot] == SLOT_SENT && fl.send == SEND_NONE && fl.ready_newer_than(slot) >= 2) begin
        drop_slot(fl, slot, 1);
        return 1;
      end
      return 0;
    endfunction

    // Start decision of a slice whose first beat reaches the writer. Returns the
    // start unit, or -1 when the slice is not stored.
    function int slice_begin(int flow, int uid, bit frame_first);
      flow_t  fl = flows[flow];
      frame_t fr = frames[uid];
      int     candidate;
      int     rp;
      bit     others;
      bit     allowed;

      fl.drop_pending = 0;
      fl.error_counted = 0;

      // slices of a disabled flow are discarded, counted once a frame
      if (!fl.enabled) begin
        if (frame_first) begin
          fr.dropped = 1;
          fl.drop_pending = 1;
        end
        return -1;
      end

      // open frame and slot
      if (frame_first) begin
        if (fl.filling >= 0) drop_slot(fl, fl.filling, 1);
        fl.discarding = 0;
        while (fl.free_slot() < 0) begin
          if (!make_room(fl)) begin
            fr.dropped = 1;
            fl.drop_pending = 1;
            fl.discarding = 1;
            return -1;
          end
        end
        fl.filling = fl.free_slot();
        fl.state[fl.filling] = SLOT_FILLING;
        fl.frame[fl.filling] = fr;
        fl.age[fl.filling] = ++age_counter;
        fr.start_unit = -1;
      end else begin
        if (fl.discarding) return -1;
        if (fl.filling < 0) begin
          counter[CNT_PROTOCOL_ERRORS]++;
          fl.error_counted = 1;
          fl.discarding = 1;
          return -1;
        end
        if (fl.frame[fl.filling].slice_unit.size() >= FRAME_SLICES) begin
          drop_slot(fl, fl.filling, 1);
          fl.discarding = 1;
          return -1;
        end
      end

      // room against the ring end and the live data
      forever begin
        candidate = (fl.wp + SLICE_RESERVE <= ring_units()) ? fl.wp : 0;
        others = 0;
        for (int s = 0; s < SLOTS; s++) begin
          if (fl.state[s] != SLOT_FREE && s != fl.filling) others = 1;
        end
        if (frame_first && !others) begin
          allowed = 1;
        end else begin
          rp = fl.read_pointer();
          if (rp <= fl.wp) begin
            allowed = (candidate == fl.wp) || (SLICE_RESERVE < rp);
          end else begin
            allowed = (candidate == fl.wp) && (fl.wp + SLICE_RESERVE < rp);
          end
        end
        if (allowed) break;
        if (!make_room(fl)) begin
          if (frame_first) fl.drop_pending = 1;
          else counter[CNT_FRAMES_DROPPED]++;
          fr.dropped = 1;
          drop_slot(fl, fl.filling, 0);
          fl.discarding = 1;
          return -1;
        end
      end

      if (frame_first) fr.start_unit = candidate;
      fl.slice_start = candidate;
      fr.slice_unit.push_back(candidate);
      counter[CNT_SLICES]++;
      return candidate;
    endfunction

    // Last beat of a stored slice: commit its real length.
    function void slice_end(int flow, int uid, int bytes, bit frame_last);
      flow_t fl = flows[flow];
      frame_t fr = frames[uid];
      if (fl.filling < 0 || fl.frame[fl.filling] != fr) return;
      fl.wp = fl.slice_start + (bytes + 63) / 64;

      // a complete frame stays FILLING until its writes are answered, but it is no longer open
      if (frame_last) begin
        fr.complete = 1;
        fl.filling = -1;
      end
    endfunction

    // Protocol error inside a slice that had started. A frame that the faulty
    // slice opened was never stored, so its drop is not counted.
    function void slice_error(int flow, int uid, bit frame_first);
      flow_t fl = flows[flow];
      counter[CNT_PROTOCOL_ERRORS]++;
      if (fl.filling >= 0 && fl.frame[fl.filling].uid == uid) begin
        if (fl.frame[fl.filling].slice_unit.size() > 0) void'(fl.frame[fl.filling].slice_unit.pop_back());
        counter[CNT_SLICES]--;
        drop_slot(fl, fl.filling, !frame_first);
      end
      fl.discarding = 1;
    endfunction

    // End of a slice that was not stored. A frame dropped at its first slice
    // is counted only when that slice ends without a protocol error. A slice
    // already counted at its start, a later slice with no frame open, is not
    // counted again for a fault of its own.
    function void slice_skipped(int flow, bit faulty);
      flow_t fl = flows[flow];
      if (faulty) begin
        if (!fl.error_counted) counter[CNT_PROTOCOL_ERRORS]++;
      end else if (fl.drop_pending) begin
        counter[CNT_FRAMES_DROPPED]++;
      end
      fl.drop_pending = 0;
      fl.error_counted = 0;
    endfunction

    // Protocol error counted without any frame state (flow not below NUM_FLOWS)
    function void count_error();
      counter[CNT_PROTOCOL_ERRORS]++;
    endfunction

    // Two's complement value of the low bits of a sum
    function longint wrapped(longint value, int bits);
      longint field = value & ((64'sd1 <<< bits) - 1);
      if (field[bits-1]) field -= 64'sd1 <<< bits;
      return field;
    endfunction

    function longint median(longint a, longint b, longint c);
      longint low = a < b ? a : b;
      longint high = a < b ? b : a;
      if (c <= low) return low;
      if (c >= high) return high;
      return c;
    endfunction

    // Loop update of one accepted frame at station time s. The error and
    // the sums are in 32nds of a nanosecond, and the divisions round down.
    function void loop_update(flow_t fl, longint station);
      longint time32 = (station & ((64'sd1 <<< LOOP_TIME_BITS) - 1)) <<< LOOP_P_FRACTION;
      longint f32 = fl.loop_f <<< (LOOP_P_FRACTION - LOOP_F_FRACTION);
      longint gap = (time32 - f32) & ((64'sd1 <<< (LOOP_TIME_BITS + LOOP_P_FRACTION)) - 1);
      longint error = wrapped(time32 - f32 - fl.loop_p, LOOP_TIME_BITS + LOOP_P_FRACTION);
      longint f_now = time32 >>> (LOOP_P_FRACTION - LOOP_F_FRACTION);
      longint f_mask = (64'sd1 <<< (LOOP_TIME_BITS + LOOP_F_FRACTION)) - 1;
      bit     late;
      bit     early;

      case (fl.loop_state)
        LOOP_NONE: begin
          fl.loop_f = f_now;
          fl.loop_state = LOOP_ONE;
        end
        LOOP_ONE: begin
          fl.loop_p = gap;
          fl.loop_f = f_now;
          fl.loop_state = LOOP_PROVISIONAL;
        end
        LOOP_LOCKED: begin
          // multiples of e against P, so the strict bounds P / 4 and P / 2 are exact
          late = 2 * error > fl.loop_p;
          early = 4 * error < -fl.loop_p;
          if (!late && !early) begin
            fl.loop_f = ((f32 + fl.loop_p + (error >>> 3)) >>> (LOOP_P_FRACTION - LOOP_F_FRACTION)) & f_mask;
            fl.loop_p = fl.loop_p + (error >>> 5);
            // an early frame is stamped at its completion, where the filtered F lies after it
            fl.loop_stamp = error < 0 ? f_now : fl.loop_f;
            return;
          end else if (late) begin
            fl.loop_f = f_now;
            fl.loop_state = LOOP_PROVISIONAL;
          end else begin
            fl.loop_p = gap;
            fl.loop_f = f_now;
            fl.loop_state = LOOP_PROVISIONAL;
          end
        end
        default: begin
          // PROVISIONAL and CONFIRMING, bounds P / 8 on both sides
          late = 8 * error > fl.loop_p;
          early = 8 * error < -fl.loop_p;
          fl.loop_f = f_now;
          if (late || early) begin
            fl.loop_p = gap;
            fl.loop_state = LOOP_PROVISIONAL;
          end else if (fl.loop_state == LOOP_PROVISIONAL || 8 * (gap - fl.loop_q) > fl.loop_p ||
                       8 * (gap - fl.loop_q) < -fl.loop_p) begin
            // a gap apart from Q confirms again
            fl.loop_q = fl.loop_p;
            fl.loop_p = gap;
            fl.loop_state = LOOP_CONFIRMING;
          end else begin
            fl.loop_p = median(fl.loop_q, fl.loop_p, gap);
            fl.loop_state = LOOP_LOCKED;
          end
        end
      endcase
      // every other update stamps the frame at its completion
      fl.loop_stamp = fl.loop_f;
    endfunction

    // A completed frame becomes READY, stamped by the TLL at station time s.
    function void frame_ready(int flow, int uid, longint station);
      flow_t  fl = flows[flow];
      frame_t fr = frames[uid];
      int     slot = fl.slot_of(uid);
      if (slot < 0 || fl.state[slot] != SLOT_FILLING) begin
        fail($sformatf("flow %0d frame %0d completes but is not FILLING", flow, uid));
        return;
      end
      loop_update(fl, station);

      // stamp rounded up to a whole nanosecond
      fr.stamp = ((fl.loop_stamp + (64'sd1 <<< LOOP_F_FRACTION) - 1) >>> LOOP_F_FRACTION) & ((64'sd1 <<< LOOP_TIME_BITS) - 1);
      fr.stored = 1;
      fl.state[slot] = SLOT_READY;
      counter[CNT_FRAMES_READY]++;
    endfunction

    // rx reset: the frame whose slice was cut is dropped
    // The cut slice never reaches its last beat, so it is not counted.
    function void drop_filling(int flow);
      flow_t fl = flows[flow];
      if (fl.filling >= 0) begin
        counter[CNT_SLICES]--;
        drop_slot(fl, fl.filling, 1);
      end
      fl.discarding = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Ticks
    // ------------------------------------------------------------------------

    function void align(flow_t fl, longint station);
      longint station_fx = station <<< FRACTION_BITS;
      longint phase_fx = fl.phase <<< FRACTION_BITS;
      longint k;
      if (fl.period_fx <= 0) return;

      // a phase ahead of station time steps back by whole periods
      if (station_fx < phase_fx) begin
        k = (phase_fx - station_fx) / fl.period_fx;
        fl.next_fx = phase_fx - k * fl.period_fx;
        if (fl.next_fx <= station_fx) fl.next_fx += fl.period_fx;
      end else begin
        k = (station_fx - phase_fx) / fl.period_fx + 1;
        fl.next_fx = phase_fx + k * fl.period_fx;
      end
      fl.aligned = 1;
    endfunction

    // Station time seen by the evaluator. Ticks taken are logged for the bench.
    function int station(longint value);
      longint value_fx = value <<< FRACTION_BITS;
      int ticks = 0;
      for (int f = 0; f < num_flows; f++) begin
        flow_t fl = flows[f];
        if (!fl.enabled) continue;
        if (!fl.aligned || value_fx >= fl.next_fx + fl.period_fx || fl.next_fx > value_fx + 2 * fl.period_fx) begin
          align(fl, value);
          decisions[DECIDE_ALIGN]++;
          continue;
        end
        if (value_fx >= fl.next_fx) begin
          last_decision = tick(f, fl.next_fx >>> FRACTION_BITS);
          tick_flows.push_back(f);
          tick_decisions.push_back(last_decision);
          fl.next_fx += fl.period_fx;
          ticks++;
        end
      end
      return ticks;
    endfunction

    // stamp + guard <= T, compared modulo 2^32 ns
    function bit eligible(flow_t fl, int slot, longint tick_time);
      longint margin = tick_time - longint'(fl.guard) * GUARD_UNIT_NS - fl.frame[slot].stamp;
      return wrapped(margin, LOOP_TIME_BITS) >= 0;
    endfunction

    function decision_t tick(int flow, longint tick_time);
      flow_t       fl = flows[flow];
      int          chosen = -1;
      send_entry_t entry;

      if (fl.send == SEND_ACTIVE) begin
        counter[CNT_TICKS_LATE]++;
        decisions[DECIDE_LATE]++;
        return DECIDE_LATE;
      end

      for (int s = 0; s < SLOTS; s++) begin
        if (fl.state[s] == SLOT_READY && eligible(fl, s, tick_time) && (chosen < 0 || fl.age[s] > fl.age[chosen])) chosen = s;
      end

      if (chosen >= 0) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (fl.state[s] == SLOT_READY && fl.age[s] < fl.age[chosen]) drop_slot(fl, s, 1);
        end
        if (fl.last_chosen >= 0) begin
          if (fl.state[fl.last_chosen] == SLOT_CHOSEN) drop_slot(fl, fl.last_chosen, 1);
          else if (fl.state[fl.last_chosen] == SLOT_SENT) drop_slot(fl, fl.last_chosen, 0);
        end
        fl.state[chosen] = SLOT_CHOSEN;
        fl.last_chosen = chosen;
        fl.send_slot = chosen;
        fl.send_repeat = 0;
        if (fl.send == SEND_QUEUED) begin
          foreach (queue[i]) begin
            if (queue[i].flow == flow) begin
              queue[i].uid = fl.frame[chosen].uid;
              queue[i].repeat_send = 0;
            end
          end
        end else begin
          fl.send = SEND_QUEUED;
          entry.flow = flow;
          entry.uid = fl.frame[chosen].uid;
          entry.repeat_send = 0;
          entry.tick_time = tick_time;
          queue.push_back(entry);
        end
        decisions[DECIDE_NEW]++;
        return DECIDE_NEW;
      end

      if (fl.send == SEND_QUEUED) begin
        decisions[DECIDE_HOLD]++;
        return DECIDE_HOLD;
      end

      if (fl.last_chosen >= 0 && fl.state[fl.last_chosen] == SLOT_SENT) begin
        fl.state[fl.last_chosen] = SLOT_CHOSEN;
        fl.send = SEND_QUEUED;
        fl.send_slot = fl.last_chosen;
        fl.send_repeat = 1;
        entry.flow = flow;
        entry.uid = fl.frame[fl.last_chosen].uid;
        entry.repeat_send = 1;
        entry.tick_time = tick_time;
        queue.push_back(entry);
        counter[CNT_REPEATS]++;
        decisions[DECIDE_REPEAT]++;
        return DECIDE_REPEAT;
      end

      decisions[DECIDE_NONE]++;
      return DECIDE_NONE;
    endfunction

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    // The reader has taken the flow's send.
    function void send_taken(int flow);
      if (flows[flow].send == SEND_QUEUED) flows[flow].send = SEND_ACTIVE;
    endfunction

    // Last read-data beat of the flow's send.
    function void send_done(int flow);
      flow_t fl = flows[flow];
      if (fl.send == SEND_NONE) begin
        fail($sformatf("flow %0d ends a send that the model does not hold", flow));
        return;
      end
      fl.frame[fl.send_slot].sends++;
      if (fl.enabled) begin
        fl.state[fl.send_slot] = SLOT_SENT;
      end else begin
        fl.state[fl.send_slot] = SLOT_FREE;
        fl.frame[fl.send_slot] = null;
      end
      fl.send = SEND_NONE;
      counter[CNT_FRAMES_SENT]++;
    endfunction

    // Egress frame start: matches the send queue. Frames whose ticks lie within
    // the given window of each other may leave in either order.
    function bit egress_begin(int flow, ref send_entry_t found, input longint window);
      int index = -1;
      foreach (queue[i]) begin
        if (queue[i].flow == flow) begin
          index = i;
          break;
        end
      end
      if (index < 0) return 0;
      found = queue[index];
      for (int i = 0; i < index; i++) begin
        if (queue[i].tick_time + window < found.tick_time) begin
          fail($sformatf("flow %0d leaves before flow %0d, whose tick at %0d came first", flow, queue[i].flow, queue[i].tick_time));
        end
      end
      queue.delete(index);
      send_taken(flow);
      return 1;
    endfunction

    function bit pending(int flow);
      return flows[flow].send != SEND_NONE;
    endfunction

    function bit idle();
      for (int f = 0; f < MAX_FLOWS; f++) begin
        if (flows[f].send != SEND_NONE) return 0;
      end
      return 1;
    endfunction
  endclass

endpackage
