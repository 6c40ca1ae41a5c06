// Bit-exact reference model of the regrowth canceller
package rgc_model;

  import rgc_pkg::*;

  localparam int BINS = 512;
  localparam int HISTORY = 256;
  localparam int VISIBILITY = 16;
  localparam int NEVER = 32'h7fffffff;
  localparam int CANDIDATE_LIMIT = 4096;

  // Shortest BIST from its command slot to the return: eight beats of drain, then the
  // controllers' 5,639 beats
  localparam int BIST_MIN_BEATS = 8 + 5639;

  // Every entry after a completed run, the last write of the ones background
  localparam logic [31:0] BIST_FILL = 32'hffff_ffff;

  // A clear ends when its last zero is written in the lanes, at edge R+7 of its slot, and an
  // operation is chosen in the beat before its M0 edge R+1, so a table operation that waited
  // for the clear takes slot L+7 at the earliest, L being the last clear step's
  localparam int CLEAR_END_SLOTS = 7;

  // Beats after CMD.BIST clears ADAPT within which the ports may still pass a valid beat
  localparam int BIST_CLOSE_BEATS = 8;

  // host operations
  typedef enum int { HOST_WRITE, HOST_READ, HOST_CLEAR, HOST_BIST } host_kind_t;
  typedef enum int { HOST_PENDING, HOST_ISSUED, HOST_DROPPED } host_state_t;

  // table operations in the master pipeline
  typedef enum int { OP_UPDATE, OP_WRITE, OP_CLEAR } op_kind_t;

  // number formats

  function automatic int field12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int field16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic int saturate(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int sgn(int value);
    return (value > 0) ? 1 : (value < 0) ? -1 : 0;
  endfunction

  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return (state >> 1) ^ (state[0] ? LFSR_MASK : 32'h0);
  endfunction

  function automatic logic [31:0] pack_gain(int gain_i, int gain_q);
    logic [15:0] upper;
    logic [15:0] lower;
    upper = gain_i[15:0];
    lower = gain_q[15:0];
    return {upper, lower};
  endfunction

  function automatic logic [27:0] pack_residual(int residual_i, int residual_q);
    logic [13:0] upper;
    logic [13:0] lower;
    upper = residual_i[13:0];
    lower = residual_q[13:0];
    return {upper, lower};
  endfunction

  // magnitude, bin and fraction
  function automatic void bin_of(int xi, int xq, output int bin, output int frac);
    int power;
    int scaled;
    power = xi * xi + xq * xq;
    scaled = power >> 7;
    if (scaled > 65535)
      scaled = 65535;
    bin = scaled >> 7;
    frac = scaled & 127;
  endfunction

  function automatic int interpolate(int low, int high, int frac);
    return (low * 128 + frac * (high - low) + 64) >>> 7;
  endfunction

  // One gain table per tap, with a known flag per entry and a running signature.
  class rgc_tables;
    int gain_i [TAPS][BINS];
    int gain_q [TAPS][BINS];
    bit known [TAPS][BINS];
    longint unsigned signature;

    function new();
      forget_all();
    endfunction

    static function longint unsigned mix(longint unsigned value);
      value ^= value >> 31;
      value *= 64'h7fb5d329728ea185;
      value ^= value >> 27;
      value *= 64'h81dadef4bc2dd44d;
      value ^= value >> 33;
      return value;
    endfunction

    function longint unsigned entry_hash(int tap, int bin);
      longint unsigned word;
      word = longint'(tap * BINS + bin) << 34;
      if (known[tap][bin])
        word |= (64'h1 << 33) | longint'(pack_gain(gain_i[tap][bin], gain_q[tap][bin]));
      return mix(word + 64'h9e3779b97f4a7c15);
    endfunction

    function void forget_all();
      signature = 0;
      for (int tap = 0; tap < TAPS; tap++)
        for (int bin = 0; bin < BINS; bin++) begin
          gain_i[tap][bin] = 0;
          gain_q[tap][bin] = 0;
          known[tap][bin] = 0;
          signature ^= entry_hash(tap, bin);
        end
    endfunction

    function void set(int tap, int bin, int value_i, int value_q, bit is_known);
      signature ^= entry_hash(tap, bin);
      gain_i[tap][bin] = is_known ? value_i : 0;
      gain_q[tap][bin] = is_known ? value_q : 0;
      known[tap][bin] = is_known;
      signature ^= entry_hash(tap, bin);
    endfunction

    function void set_word(int tap, int bin, logic [31:0] word);
      set(tap, bin, field16(word[31:16]), field16(word[15:0]), 1);
    endfunction

    function logic [31:0] word(int tap, int bin);
      return pack_gain(gain_i[tap][bin], gain_q[tap][bin]);
    endfunction

    function rgc_tables copy();
      rgc_tables twin;
      twin = new();
      twin.gain_i = gain_i;
      twin.gain_q = gain_q;
      twin.known = known;
      twin.signature = signature;
      return twin;
    endfunction

    // One tap's product g x x, exact
    static function void product(int low_i, int low_q, int high_i, int high_q, int frac, int xi, int xq,
                                  output int yi, output int yq);
      int gi;
      int gq;
      gi = interpolate(low_i, high_i, frac);
      gq = interpolate(low_q, high_q, frac);
      yi = gi * xi - gq * xq;
      yq = gi * xq + gq * xi;
    endfunction

    // Known is cleared when an entry used is unknown
    function void tap_product(int tap, int xi, int xq, output int yi, output int yq, inout bit is_known);
      int bin;
      int frac;
      int upper;
      bin_of(xi, xq, bin, frac);
      upper = (bin == BINS - 1) ? bin : bin + 1;
      if (!known[tap][bin] || !known[tap][upper])
        is_known = 0;
      product(gain_i[tap][bin], gain_q[tap][bin], gain_i[tap][upper], gain_q[tap][upper], frac, xi, xq, yi, yq);
    endfunction

    // Estimate in quarter samples from x0 and x1; an invalid sample is zero.
    function void estimate(int x0_i, int x0_q, int x1_i, int x1_q, output int est_i, output int est_q,
                           output bit is_known);
      int sum_i;
      int sum_q;
      int yi;
      int yq;
      is_known = 1;
      tap_product(0, x0_i, x0_q, sum_i, sum_q, is_known);
      if (TAPS > 1) begin
        tap_product(TAPS - 1, x1_i, x1_q, yi, yq, is_known);
        sum_i += yi;
        sum_q += yq;
      end
      est_i = (sum_i + 4096) >>> 13;
      est_q = (sum_q + 4096) >>> 13;
    endfunction
  endclass

  // A table operation in the master pipeline. Never changed once made, so candidates share them.
  class rgc_op;
    op_kind_t kind;
    int slot;
    int count;
    int tap [2 * TAPS];
    int bin [2 * TAPS];
    int delta_i [2 * TAPS];
    int delta_q [2 * TAPS];
    bit is_known;
    logic [31:0] value;
    int address;
    longint unsigned hash;

    function new();
      kind = OP_UPDATE;
      slot = 0;
      count = 0;
      foreach (tap[n]) begin
        tap[n] = 0;
        bin[n] = 0;
        delta_i[n] = 0;
        delta_q[n] = 0;
      end
      is_known = 0;
      value = '0;
      address = 0;
      hash = 0;
    endfunction

    function void seal();
      hash = rgc_tables::mix({32'(kind), 32'(slot)});
      hash = rgc_tables::mix(hash ^ {32'(count), value});
      hash = rgc_tables::mix(hash ^ {32'(address), 31'(0), is_known});
      for (int n = 0; n < count; n++)
        hash = rgc_tables::mix(hash ^ {8'(tap[n]), 12'(bin[n]), 22'(delta_i[n]), 22'(delta_q[n])});
    endfunction

    function void apply(rgc_tables tables);
      case (kind)
        OP_WRITE:
          tables.set_word(tap[0], bin[0], value);
        OP_CLEAR:
          for (int t = 0; t < TAPS; t++) begin
            tables.set(t, 2 * address, 0, 0, 1);
            tables.set(t, 2 * address + 1, 0, 0, 1);
          end
        default:
          for (int n = 0; n < count; n++) begin
            if (!is_known || !tables.known[tap[n]][bin[n]])
              tables.set(tap[n], bin[n], 0, 0, 0);
            else
              tables.set(tap[n], bin[n],
                         saturate(tables.gain_i[tap[n]][bin[n]] + delta_i[n], -32768, 32767),
                         saturate(tables.gain_q[tap[n]][bin[n]] + delta_q[n], -32768, 32767), 1);
          end
      endcase
    endfunction

    function void apply_entry(int entry_tap, int entry_bin, inout int value_i, inout int value_q, inout bit is_known_entry);
      case (kind)
        OP_WRITE:
          if (tap[0] == entry_tap && bin[0] == entry_bin) begin
            value_i = field16(value[31:16]);
            value_q = field16(value[15:0]);
            is_known_entry = 1;
          end
        OP_CLEAR:
          if ((entry_bin >> 1) == address) begin
            value_i = 0;
            value_q = 0;
            is_known_entry = 1;
          end
        default:
          for (int n = 0; n < count; n++)
            if (tap[n] == entry_tap && bin[n] == entry_bin) begin
              is_known_entry &= is_known;
              value_i = saturate(value_i + delta_i[n], -32768, 32767);
              value_q = saturate(value_q + delta_q[n], -32768, 32767);
            end
      endcase
    endfunction

    function bit touches(int entry_tap, int entry_bin);
      case (kind)
        OP_WRITE:
          return tap[0] == entry_tap && bin[0] == entry_bin;
        OP_CLEAR:
          return (entry_bin >> 1) == address;
        default:
          for (int n = 0; n < count; n++)
            if (tap[n] == entry_tap && bin[n] == entry_bin)
              return 1;
      endcase
      return 0;
    endfunction
  endclass

  // A register-port request that reaches the tables or the command logic.
  class rgc_host;
    host_kind_t kind;
    host_state_t state;
    int tap;
    int bin;
    logic [31:0] value;
    int slot;
    logic [31:0] result;
    bit result_known;
    bit abandoned;

    function new();
      kind = HOST_WRITE;
      state = HOST_PENDING;
      tap = 0;
      bin = 0;
      value = '0;
      slot = -NEVER;
      result = '0;
      result_known = 0;
      abandoned = 0;
    endfunction

    function rgc_host copy();
      rgc_host twin;
      twin = new();
      twin.kind = kind;
      twin.state = state;
      twin.tap = tap;
      twin.bin = bin;
      twin.value = value;
      twin.slot = slot;
      twin.result = result;
      twin.result_known = result_known;
      twin.abandoned = abandoned;
      return twin;
    endfunction

    // A slot long past no longer tells two states apart
    function longint unsigned hash(int horizon);
      longint unsigned word;
      word = rgc_tables::mix({32'(kind), 32'(state)});
      word = rgc_tables::mix(word ^ {32'(tap * BINS + bin), value});
      word = rgc_tables::mix(word ^ {32'((slot < horizon) ? 0 : slot), result});
      return rgc_tables::mix(word ^ {62'(0), result_known, abandoned});
    endfunction
  endclass

  // Expected residual of one upstream beat
  typedef struct {
    bit valid;
    logic [111:0] data;
    bit [3:0] known;
  } residual_t;

  // One state that the block may be in. Where the specification leaves a choice open, the
  // set below keeps one candidate for each choice and drops those that the outputs rule out.
  class rgc_candidate;
    rgc_tables tables;
    rgc_op pending [$];
    rgc_host hosts [$];
    logic [31:0] lfsr;
    int unsigned updates;
    int unsigned drops;
    bit adapt;
    int mu;
    int align;
    bit clear_active;
    int clear_address;
    int clear_end;
    bit bist_active;
    int bist_beats;
    int closed_from;
    int last_applied;
    int beat;
    string note;

    function new();
      tables = new();
      lfsr = LFSR_SEED;
      updates = 0;
      drops = 0;
      adapt = 0;
      mu = MU_RESET;
      align = 0;
      clear_active = 0;
      clear_address = 0;
      clear_end = -NEVER;
      bist_active = 0;
      bist_beats = 0;
      closed_from = NEVER;
      last_applied = -NEVER;
      beat = 0;
      note = "";
    endfunction

    function rgc_candidate copy();
      rgc_candidate twin;
      twin = new();
      twin.tables = tables.copy();
      twin.pending = pending;
      foreach (hosts[n])
        twin.hosts.push_back(hosts[n].copy());
      twin.lfsr = lfsr;
      twin.updates = updates;
      twin.drops = drops;
      twin.adapt = adapt;
      twin.mu = mu;
      twin.align = align;
      twin.clear_active = clear_active;
      twin.clear_address = clear_address;
      twin.clear_end = clear_end;
      twin.bist_active = bist_active;
      twin.bist_beats = bist_beats;
      twin.closed_from = closed_from;
      twin.last_applied = last_applied;
      twin.beat = beat;
      twin.note = note;
      return twin;
    endfunction

    function longint unsigned key();
      longint unsigned word;
      word = rgc_tables::mix(tables.signature ^ {lfsr, updates});
      word = rgc_tables::mix(word ^ {drops, 28'(mu), 3'(align), adapt});
      word = rgc_tables::mix(word ^ {22'(clear_address), 8'(align), clear_active, bist_active});
      word = rgc_tables::mix(word ^ 64'(closed_from));
      word = rgc_tables::mix(word ^ 64'((clear_end > beat) ? clear_end - beat : 0));
      foreach (pending[n])
        word = rgc_tables::mix(word ^ pending[n].hash);
      foreach (hosts[n])
        word = rgc_tables::mix(word ^ hosts[n].hash(beat - 2 * VISIBILITY));
      return word;
    endfunction

    // Tables as the residual of beat b sees them
    function void apply_until(int slot);
      while (pending.size() > 0 && pending[0].slot <= slot) begin
        pending[0].apply(tables);
        last_applied = pending[0].slot;
        void'(pending.pop_front());
      end
    endfunction

    // Master value of an entry as a read in this slot returns it
    function void read_entry(int tap, int bin, int slot, output logic [31:0] value, output bit is_known);
      int value_i;
      int value_q;
      entry_before(tap, bin, slot, value_i, value_q, is_known);
      value = pack_gain(value_i, value_q);
    endfunction

    // Entry with every operation of an earlier slot applied, leaving the tables as they are
    function void entry_before(int tap, int bin, int slot, output int value_i, output int value_q, output bit is_known);
      value_i = tables.gain_i[tap][bin];
      value_q = tables.gain_q[tap][bin];
      is_known = tables.known[tap][bin];
      foreach (pending[n])
        if (pending[n].slot < slot)
          pending[n].apply_entry(tap, bin, value_i, value_q, is_known);
      if (!is_known) begin
        value_i = 0;
        value_q = 0;
      end
    endfunction

    function void push(rgc_op op);
      op.seal();
      pending.push_back(op);
    endfunction

    function void clear_step(int slot);
      rgc_op op;
      op = new();
      op.kind = OP_CLEAR;
      op.slot = slot;
      op.address = clear_address;
      push(op);
      clear_address++;
      if (clear_address == 256) begin
        clear_active = 0;
        clear_end = slot + CLEAR_END_SLOTS;
      end
    endfunction

    // First host request that has not been issued, or -1
    function int next_host();
      foreach (hosts[n])
        if (hosts[n].state == HOST_PENDING)
          return n;
      return -1;
    endfunction

    function bit can_issue(int index);
      if (index < 0)
        return 0;
      case (hosts[index].kind)
        HOST_CLEAR:
          return !bist_active;
        HOST_BIST:
          return !bist_active;
        default:
          return !clear_active && !bist_active && beat >= clear_end;
      endcase
    endfunction

    // Slot of beat b taken by the pending host request
    function bit issue(int index, int slot);
      rgc_host host;
      rgc_op op;
      host = hosts[index];
      host.state = HOST_ISSUED;
      host.slot = slot;
      case (host.kind)
        HOST_WRITE: begin
          op = new();
          op.kind = OP_WRITE;
          op.slot = slot;
          op.count = 1;
          op.tap[0] = host.tap;
          op.bin[0] = host.bin;
          op.value = host.value;
          op.is_known = 1;
          push(op);
          return 1;
        end
        HOST_READ: begin
          read_entry(host.tap, host.bin, slot, host.result, host.result_known);
          return 1;
        end
        HOST_CLEAR: begin
          clear_active = 1;
          clear_address = 0;
          return 0;
        end
        default: begin
          adapt = 0;
          bist_active = 1;
          bist_beats = 0;
          closed_from = slot;
          return 0;
        end
      endcase
    endfunction

    // Samples dropped during BIST have left the history by the time it ends
    function void end_bist();
      bist_active = 0;
      bist_beats = 0;
      closed_from = NEVER;
      for (int tap = 0; tap < TAPS; tap++)
        for (int bin = 0; bin < BINS; bin++)
          tables.set_word(tap, bin, BIST_FILL);
    endfunction

    function bit open_at(int at_beat);
      return at_beat < closed_from;
    endfunction
  endclass

  // OVERRANGE from one edge on
  typedef struct {
    realtime at;
    int unsigned count;
    int epoch;
  } overrange_record_t;

  // A read of OVERRANGE, checked once every edge up to its acknowledge has been seen
  typedef struct {
    realtime request;
    realtime ack;
    logic [31:0] value;
    int first_epoch;
  } overrange_read_t;

  // OVERRANGE counted from the residuals seen at the port. The host cannot tell at which edge
  // the core took a read, so a read must equal the count after some edge between its request
  // and its acknowledge. A record is kept only where the count or the epoch changes, and each
  // rst_n starts a new epoch at zero.
  class rgc_overrange;
    overrange_record_t records [$];
    overrange_read_t reads [$];
    int unsigned total;
    int epoch;
    string last_error;

    // what the traffic reached
    bit [15:0] ends_seen;
    int unsigned largest;
    int unsigned full_beats;
    int unsigned near_ends;
    int unsigned held_ends;
    int unsigned checked_reads;
    int unsigned reset_reads;

    function new();
      total = 0;
      epoch = 0;
      last_error = "";
      ends_seen = '0;
      largest = 0;
      full_beats = 0;
      near_ends = 0;
      held_ends = 0;
      checked_reads = 0;
      reset_reads = 0;
    endfunction

    static function bit at_end(logic [13:0] value);
      return value == 14'h1fff || value == 14'h2000;
    endfunction

    static function bit beside_end(logic [13:0] value);
      return value == 14'h1ffe || value == 14'h2001;
    endfunction

    // Beat on res_data after the edge at time at. Nothing is counted while the core is in reset.
    function bit put_beat(realtime at, bit counting, logic valid, logic [111:0] data);
      overrange_record_t record;
      int ends;
      ends = 0;
      if (counting && valid === 1'b1)
        for (int lane = 0; lane < LANES; lane++)
          for (int part = 0; part < 2; part++) begin
            logic [13:0] value;
            value = data[28 * lane + 14 * part +: 14];
            if (at_end(value)) begin
              ends++;
              ends_seen[4 * lane + 2 * part + int'(value[13])] = 1;
            end else if (beside_end(value))
              near_ends++;
          end
      else if (counting && valid === 1'b0)
        for (int component = 0; component < 2 * LANES; component++)
          if (at_end(data[14 * component +: 14])) begin
            held_ends++;
            break;
          end
      total += ends;
      largest = (total > largest) ? total : largest;
      if (ends == 2 * LANES)
        full_beats++;
      if (records.size() == 0 || records[$].count != total || records[$].epoch != epoch) begin
        record.at = at;
        record.count = total;
        record.epoch = epoch;
        records.push_back(record);
      end
      return check_reads(at);
    endfunction

    function void core_reset();
      epoch++;
      total = 0;
    endfunction

    // A read that repeats across rst_n passes first_epoch as the epoch after that reset
    function void read(logic [31:0] value, realtime request, realtime ack, int first_epoch);
      overrange_read_t pending;
      pending.request = request;
      pending.ack = ack;
      pending.value = value;
      pending.first_epoch = first_epoch;
      reads.push_back(pending);
      if (first_epoch > 0)
        reset_reads++;
    endfunction

    // Reads whose acknowledge came before the edge at time now
    function bit check_reads(realtime now);
      while (reads.size() > 0 && reads[0].ack < now) begin
        overrange_read_t pending;
        int first;
        int last;
        bit found;
        int unsigned low;
        int unsigned high;
        pending = reads.pop_front();
        first = 0;
        last = -1;
        foreach (records[n]) begin
          if (records[n].at < pending.request)
            first = n;
          if (records[n].at <= pending.ack)
            last = n;
        end
        found = 0;
        low = '1;
        high = 0;
        for (int n = first; n <= last; n++)
          if (records[n].epoch >= pending.first_epoch) begin
            found |= records[n].count == pending.value;
            low = (records[n].count < low) ? records[n].count : low;
            high = (records[n].count > high) ? records[n].count : high;
          end
        if (!found) begin
          last_error = $sformatf("OVERRANGE requested at %0.1f ns and acknowledged at %0.1f ns read %0d, expected a count from %0d to %0d%s",
                                 pending.request, pending.ack, pending.value, low, high,
                                 (pending.first_epoch > 0) ? " after the core reset" : "");
          return 0;
        end
        checked_reads++;
        repeat (first)
          void'(records.pop_front());
      end
      return 1;
    endfunction
  endclass

  // Every state that the block may be in, given what it has shown so far
  class rgc_model_set;
    rgc_candidate candidates [$];
    int sample_i [HISTORY];
    int sample_q [HISTORY];
    bit sample_valid [HISTORY];
    int newest_beat;
    string last_error;
    int unsigned checked_residuals;
    int unsigned unknown_residuals;
    int unsigned sign_zero_updates;
    int unsigned peak_candidates;
    rgc_overrange overrange;

    function new();
      rgc_candidate first;
      first = new();
      candidates.push_back(first);
      overrange = new();
      last_error = "";
      checked_residuals = 0;
      unknown_residuals = 0;
      sign_zero_updates = 0;
      peak_candidates = 1;
      forget_history();
    endfunction

    function void forget_history();
      foreach (sample_valid[n]) begin
        sample_i[n] = 0;
        sample_q[n] = 0;
        sample_valid[n] = 0;
      end
      newest_beat = -1;
    endfunction

    // Downstream beat d as the port takes it
    function void put_downstream(int beat, bit valid, logic [95:0] data);
      for (int lane = 0; lane < LANES; lane++) begin
        int index;
        index = (4 * beat + lane) & (HISTORY - 1);
        sample_valid[index] = valid;
        sample_i[index] = valid ? field12(data[24 * lane + 12 +: 12]) : 0;
        sample_q[index] = valid ? field12(data[24 * lane +: 12]) : 0;
      end
      newest_beat = beat;
    endfunction

    function void sample(rgc_candidate state, int number, output int xi, output int xq, output bit valid);
      int index;
      index = number & (HISTORY - 1);
      valid = number >= 0 && number < 4 * (newest_beat + 1) && number > 4 * (newest_beat + 1) - HISTORY
              && sample_valid[index] && (state == null || state.open_at(number >> 2));
      xi = valid ? sample_i[index] : 0;
      xq = valid ? sample_q[index] : 0;
    endfunction

    // Residual of upstream sample 4b + lane
    function void residual(rgc_candidate state, int beat, int lane, int upstream_i, int upstream_q,
                           output int residual_i, output int residual_q, output bit is_known);
      int number;
      int x0_i;
      int x0_q;
      int x1_i;
      int x1_q;
      bit valid0;
      bit valid1;
      int est_i;
      int est_q;
      number = 4 * beat + lane - 36 - state.align;
      sample(state, number, x0_i, x0_q, valid0);
      sample(state, number - 1, x1_i, x1_q, valid1);
      state.tables.estimate(x0_i, x0_q, x1_i, x1_q, est_i, est_q, is_known);
      residual_i = saturate(4 * upstream_i - est_i, -8192, 8191);
      residual_q = saturate(4 * upstream_q - est_q, -8192, 8191);
    endfunction

    // Estimate of upstream sample 4b + lane from the first candidate, for stimulus that
    // follows the tables
    function void predict(int beat, int lane, output int est_i, output int est_q, output bit is_known);
      rgc_candidate state;
      int number;
      est_i = 0;
      est_q = 0;
      is_known = 0;
      if (candidates.size() == 0)
        return;
      state = candidates[0];
      number = 4 * beat + lane - 36 - state.align;
      is_known = 1;
      for (int tap = 0; tap < TAPS; tap++) begin
        int xi;
        int xq;
        bit valid;
        int bin;
        int frac;
        int low_i;
        int low_q;
        int high_i;
        int high_q;
        bit low_known;
        bit high_known;
        int yi;
        int yq;
        sample(state, number - tap, xi, xq, valid);
        bin_of(xi, xq, bin, frac);
        state.entry_before(tap, bin, beat - VISIBILITY + 1, low_i, low_q, low_known);
        state.entry_before(tap, (bin == BINS - 1) ? bin : bin + 1, beat - VISIBILITY + 1, high_i, high_q, high_known);
        is_known &= low_known && high_known;
        rgc_tables::product(low_i, low_q, high_i, high_q, frac, xi, xq, yi, yq);
        est_i += yi;
        est_q += yq;
      end
      est_i = (est_i + 4096) >>> 13;
      est_q = (est_q + 4096) >>> 13;
    endfunction

    // Inputs of one residual, for failure reports
    function string describe(rgc_candidate state, int beat, int lane, logic [23:0] upstream);
      int number;
      int xi [2];
      int xq [2];
      bit valid [2];
      string text;
      number = 4 * beat + lane - 36 - state.align;
      text = $sformatf("u %06h, ALIGN %0d", upstream, state.align);
      for (int tap = 0; tap < TAPS; tap++) begin
        int bin;
        int frac;
        int upper;
        sample(state, number - tap, xi[tap], xq[tap], valid[tap]);
        bin_of(xi[tap], xq[tap], bin, frac);
        upper = (bin == BINS - 1) ? bin : bin + 1;
        text = {text, $sformatf(", x%0d (%0d, %0d) %s bin %0d frac %0d g %08h %08h", tap, xi[tap], xq[tap],
                                valid[tap] ? "valid" : "invalid", bin, frac, state.tables.word(tap, bin),
                                state.tables.word(tap, upper))};
      end
      return text;
    endfunction

    // LMS update of beat b from the residual of its trained lane
    function rgc_op lms_update(rgc_candidate state, int beat, int residual_i, int residual_q, bit is_known);
      rgc_op op;
      int lane;
      int number;
      int sign_i;
      int sign_q;
      logic [31:0] dither;
      op = new();
      op.kind = OP_UPDATE;
      op.slot = beat;
      op.is_known = is_known;
      lane = beat & 3;
      number = 4 * beat + lane - 36 - state.align;
      sign_i = sgn(residual_i);
      sign_q = sgn(residual_q);
      if (is_known && (sign_i == 0 || sign_q == 0))
        sign_zero_updates++;
      dither = state.lfsr & ((32'h1 << state.mu) - 1);
      for (int tap = 0; tap < TAPS; tap++) begin
        int xi;
        int xq;
        bit valid;
        int bin;
        int frac;
        int c_i;
        int c_q;
        sample(state, number - tap, xi, xq, valid);
        bin_of(xi, xq, bin, frac);
        c_i = sign_i * xi + sign_q * xq;
        c_q = sign_q * xi - sign_i * xq;
        if (bin == BINS - 1) begin
          op.tap[op.count] = tap;
          op.bin[op.count] = bin;
          op.delta_i[op.count] = (c_i * 128 + int'(dither)) >>> state.mu;
          op.delta_q[op.count] = (c_q * 128 + int'(dither)) >>> state.mu;
          op.count++;
        end else begin
          op.tap[op.count] = tap;
          op.bin[op.count] = bin;
          op.delta_i[op.count] = (c_i * (128 - frac) + int'(dither)) >>> state.mu;
          op.delta_q[op.count] = (c_q * (128 - frac) + int'(dither)) >>> state.mu;
          op.count++;
          op.tap[op.count] = tap;
          op.bin[op.count] = bin + 1;
          op.delta_i[op.count] = (c_i * frac + int'(dither)) >>> state.mu;
          op.delta_q[op.count] = (c_q * frac + int'(dither)) >>> state.mu;
          op.count++;
        end
      end
      state.lfsr = lfsr_next(state.lfsr);
      return op;
    endfunction

    function bit eligible(rgc_candidate state, int beat, bit us_valid);
      int number;
      int xi;
      int xq;
      bit valid0;
      bit valid1;
      if (!state.adapt || !us_valid || !state.open_at(beat))
        return 0;
      number = 4 * beat + (beat & 3) - 36 - state.align;
      sample(state, number, xi, xq, valid0);
      sample(state, number - 1, xi, xq, valid1);
      return valid0 && (TAPS == 1 || valid1);
    endfunction

    // One beat of one candidate, with the host request taking this slot or not
    function bit advance(rgc_candidate state, int beat, bit take_host, bit us_valid, logic [95:0] us_data,
                         bit check, bit res_valid, logic [111:0] res_data);
      bit slot_taken;
      bit valid;
      bit good;
      int residual_i [LANES];
      int residual_q [LANES];
      bit residual_known [LANES];

      state.apply_until(beat - VISIBILITY);

      // residuals; just after CMD.BIST the ports may still pass a beat, which adapts nothing
      valid = us_valid && state.open_at(beat);
      if (us_valid && !valid && beat < state.closed_from + BIST_CLOSE_BEATS && check && res_valid)
        valid = 1;
      good = 1;
      if (valid)
        for (int lane = 0; lane < LANES; lane++) begin
          residual(state, beat, lane, field12(us_data[24 * lane + 12 +: 12]), field12(us_data[24 * lane +: 12]),
                   residual_i[lane], residual_q[lane], residual_known[lane]);
          if (check && res_valid && residual_known[lane]
              && res_data[28 * lane +: 28] !== pack_residual(residual_i[lane], residual_q[lane])) begin
            good = 0;
            state.note = $sformatf("beat %0d lane %0d residual %07h, expected %07h (%s)", beat, lane,
                                   res_data[28 * lane +: 28], pack_residual(residual_i[lane], residual_q[lane]),
                                   describe(state, beat, lane, us_data[24 * lane +: 24]));
          end
        end
      if (check && res_valid !== valid) begin
        good = 0;
        state.note = $sformatf("beat %0d res_valid %b, expected %b", beat, res_valid, valid);
      end

      // slot
      slot_taken = 0;
      if (take_host)
        slot_taken = state.issue(state.next_host(), beat);
      if (state.clear_active) begin
        state.clear_step(beat);
        slot_taken = 1;
      end

      // update
      if (eligible(state, beat, valid && state.open_at(beat))) begin
        if (slot_taken)
          state.drops++;
        else begin
          state.push(lms_update(state, beat, residual_i[beat & 3], residual_q[beat & 3], residual_known[beat & 3]));
          state.updates++;
        end
      end

      // tables undefined once the controllers run
      if (state.bist_active && !state.clear_active) begin
        if (state.bist_beats == 0)
          state.tables.forget_all();
        state.bist_beats++;
      end

      return good;
    endfunction

    // Keep one candidate of each distinct state
    function void merge();
      rgc_candidate kept [$];
      int first [longint unsigned];
      foreach (candidates[n]) begin
        longint unsigned word;
        word = candidates[n].key();
        if (!first.exists(word)) begin
          first[word] = kept.size();
          kept.push_back(candidates[n]);
        end else if (candidates[n].bist_beats > kept[first[word]].bist_beats)
          kept[first[word]].bist_beats = candidates[n].bist_beats;
      end
      candidates = kept;
      if (candidates.size() > peak_candidates)
        peak_candidates = candidates.size();
    endfunction

    // Beat b: residual observed four edges after its upstream beat. Returns 0 when no
    // candidate is left.
    function bit step(int beat, bit us_valid, logic [95:0] us_data, bit check, bit res_valid,
                      logic [111:0] res_data);
      rgc_candidate work [$];
      rgc_candidate next [$];
      bit any_known;

      // BIST may end at any beat once its controllers can have finished
      foreach (candidates[n]) begin
        rgc_candidate state;
        state = candidates[n];
        work.push_back(state);
        if (state.bist_active && state.bist_beats >= BIST_MIN_BEATS) begin
          rgc_candidate ended;
          ended = state.copy();
          ended.end_bist();
          work.push_back(ended);
        end
      end

      // a host request may take any free slot
      foreach (work[n]) begin
        rgc_candidate state;
        int index;
        state = work[n];
        state.beat = beat;
        index = state.next_host();
        if (state.can_issue(index)) begin
          rgc_candidate taken;
          taken = state.copy();
          if (advance(taken, beat, 1, us_valid, us_data, check, res_valid, res_data))
            next.push_back(taken);
          else
            last_error = taken.note;
          if (state.hosts[index].abandoned) begin
            rgc_candidate dropped;
            dropped = state.copy();
            dropped.hosts[index].state = HOST_DROPPED;
            if (advance(dropped, beat, 0, us_valid, us_data, check, res_valid, res_data))
              next.push_back(dropped);
            else
              last_error = dropped.note;
          end
        end
        if (advance(state, beat, 0, us_valid, us_data, check, res_valid, res_data))
          next.push_back(state);
        else
          last_error = state.note;
      end
      candidates = next;
      merge();
      if (check && res_valid && candidates.size() > 0) begin
        any_known = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          int ri;
          int rq;
          bit is_known;
          residual(candidates[0], beat, lane, 0, 0, ri, rq, is_known);
          any_known |= is_known;
        end
        if (any_known)
          checked_residuals++;
        else
          unknown_residuals++;
      end
      if (candidates.size() > CANDIDATE_LIMIT)
        last_error = $sformatf("%0d candidate states, over the limit", candidates.size());
      return candidates.size() > 0 && candidates.size() <= CANDIDATE_LIMIT;
    endfunction

    // Register-port requests

    function void host_request(host_kind_t kind, int tap, int bin, logic [31:0] value);
      foreach (candidates[n]) begin
        rgc_host host;
        host = new();
        host.kind = kind;
        host.state = HOST_PENDING;
        host.tap = tap;
        host.bin = bin;
        host.value = value;
        host.slot = -NEVER;
        candidates[n].hosts.push_back(host);
      end
    endfunction

    // The newest request has been acknowledged; a read must have returned its entry
    function bit host_ack(logic [31:0] read_data);
      rgc_candidate kept [$];
      foreach (candidates[n]) begin
        rgc_candidate state;
        rgc_host host;
        bit good;
        state = candidates[n];
        if (state.hosts.size() == 0) begin
          last_error = "acknowledge with no request";
          continue;
        end
        host = state.hosts[state.hosts.size() - 1];
        good = host.state == HOST_ISSUED;
        if (!good)
          state.note = $sformatf("acknowledge before the request took a slot");
        else if (host.kind == HOST_READ && host.result_known && host.result !== read_data) begin
          good = 0;
          state.note = $sformatf("table read %0d:%0d returned %08h, expected %08h", host.tap, host.bin, read_data,
                                 host.result);
        end
        foreach (state.hosts[m])
          if (m < state.hosts.size() - 1 && state.hosts[m].state == HOST_PENDING) begin
            good = 0;
            state.note = "an abandoned request was still waiting when the next was acknowledged";
          end
        if (good) begin
          state.hosts.delete();
          kept.push_back(state);
        end else
          last_error = state.note;
      end
      candidates = kept;
      merge();
      return candidates.size() > 0;
    endfunction

    // The host gave up on the newest request; the block may still perform it once
    function void host_abandon();
      foreach (candidates[n]) begin
        int last;
        last = candidates[n].hosts.size() - 1;
        if (last >= 0)
          candidates[n].hosts[last].abandoned = 1;
      end
      merge();
    endfunction

    // Core reset asserted at edge a; the residual of beat a - 4 has been stepped. A slot that
    // reached M3 completes in every copy, and M3 holds slot a - 7 or a - 6 depending on
    // whether the domain clears one edge or two after the synchronizer.
    function void core_reset(int beat_at_assert);
      rgc_candidate next [$];
      foreach (candidates[n])
        for (int last = beat_at_assert - 7; last <= beat_at_assert - 6; last++) begin
          rgc_candidate state;
          int index;
          state = candidates[n].copy();
          foreach (state.pending[m])
            if (state.pending[m].slot <= last)
              state.pending[m].apply(state.tables);
          state.pending.delete();
          if (state.bist_active)
            state.tables.forget_all();
          state.lfsr = LFSR_SEED;
          state.updates = 0;
          state.drops = 0;
          state.adapt = 0;
          state.mu = MU_RESET;
          state.align = 0;
          state.clear_active = 0;
          state.clear_address = 0;
          state.clear_end = -NEVER;
          state.bist_active = 0;
          state.bist_beats = 0;
          state.closed_from = NEVER;
          state.last_applied = -NEVER;

          // an issued request repeats after release; one that passed M3 may also stand
          index = -1;
          foreach (state.hosts[m])
            if (state.hosts[m].state == HOST_ISSUED && !state.hosts[m].abandoned)
              index = m;
          if (index >= 0) begin
            rgc_candidate repeated;
            repeated = state.copy();
            repeated.hosts[index].state = HOST_PENDING;
            next.push_back(repeated);
            if ((state.hosts[index].kind == HOST_WRITE || state.hosts[index].kind == HOST_READ)
                && state.hosts[index].slot <= last)
              next.push_back(state);
            else if (state.hosts[index].kind == HOST_CLEAR || state.hosts[index].kind == HOST_BIST)
              next.push_back(state);
          end else
            next.push_back(state);
        end
      candidates = next;
      forget_history();
      overrange.core_reset();
      merge();
    endfunction

    // Registers, written while no update is eligible

    function void set_adapt(bit value);
      foreach (candidates[n])
        candidates[n].adapt = value;
      merge();
    endfunction

    function void set_mu(int value);
      foreach (candidates[n])
        candidates[n].mu = saturate(value, MU_MIN, MU_MAX);
      merge();
    endfunction

    function void set_align(int value);
      foreach (candidates[n])
        candidates[n].align = saturate(value, 0, ALIGN_MAX);
      merge();
    endfunction

    // Table loaded directly, for a model built from tables read back over the port
    function void set_entry(int tap, int bin, logic [31:0] value);
      foreach (candidates[n]) begin
        candidates[n].apply_until(NEVER - 1);
        candidates[n].tables.set_word(tap, bin, value);
      end
      merge();
    endfunction

    // Counters read while nothing is in flight
    function bit check_counters(int unsigned updates, int unsigned drops);
      rgc_candidate kept [$];
      foreach (candidates[n])
        if (candidates[n].updates == updates && candidates[n].drops == drops)
          kept.push_back(candidates[n]);
        else
          last_error = $sformatf("UPDATES %0d DROPS %0d, expected %0d and %0d", updates, drops,
                                 candidates[n].updates, candidates[n].drops);
      candidates = kept;
      merge();
      return candidates.size() > 0;
    endfunction

    // Entry as every candidate holds it once nothing is in flight; known only if all agree
    function void entry(int tap, int bin, output logic [31:0] value, output bit is_known);
      logic [31:0] first;
      bit first_known;
      foreach (candidates[n]) begin
        logic [31:0] word;
        bit word_known;
        candidates[n].read_entry(tap, bin, NEVER, word, word_known);
        if (n == 0) begin
          first = word;
          first_known = word_known;
        end else if (!word_known || word !== first)
          first_known = 0;
      end
      value = first;
      is_known = first_known;
    endfunction

    function bit clear_busy();
      foreach (candidates[n])
        if (candidates[n].clear_active)
          return 1;
      return 0;
    endfunction

    // Clear finished in every candidate, or drop those in which it has not
    function bit clear_done();
      rgc_candidate kept [$];
      foreach (candidates[n])
        if (!candidates[n].clear_active && candidates[n].next_host() < 0)
          kept.push_back(candidates[n]);
        else
          last_error = "clear still running when STATUS showed it done";
      candidates = kept;
      merge();
      return candidates.size() > 0;
    endfunction

    function int current_align();
      return (candidates.size() > 0) ? candidates[0].align : 0;
    endfunction

    function int count();
      return candidates.size();
    endfunction
  endclass

endpackage
