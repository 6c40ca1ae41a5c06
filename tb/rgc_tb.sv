// Self-checking testbench of rgc_top against the reference model
`timescale 1ns/1ps

module rgc_tb;

  import rgc_pkg::*;
  import rgc_model::*;
  import rgc_sram_faults::*;

  localparam real REG_HALF_NS = 10.0;
  localparam int ACK_LIMIT = 8000;
  localparam int RESET_CYCLES = 8;
  localparam int PORT_RESET_CYCLES = 4;

  // registers added in release 1.6
  localparam logic [7:0] ADDR_OVERRANGE = 8'h28;
  localparam logic [31:0] ID_RELEASE = 32'h5247_0200 | TAPS;

  // A read acknowledged this long after rst_n rose must have been taken after the reset. An
  // acknowledge that the core raised before the reset reaches reg_ack within three clk and three
  // reg_clk cycles of the pin, about 20 ns after an eight-cycle reset is released.
  localparam realtime REPEAT_ACK_NS = 40.0;

  // Port closure of a BIST started with the master pipeline idle: the eight drain beats, the
  // beat that raises mbist_start, the controllers' 5,639 beats, the lanes' input register on
  // mbist_start, the beat that sees every group done and three beats of return
  localparam int BIST_CLOSED_BEATS = BIST_MIN_BEATS + 6;

  // From the first beat that res_valid shows closed to the first edge that samples rst_n low
  // for a reset that reaches the lanes on the edge after their mbist_done rises, while
  // mbist_start is still high
  localparam int BIST_DONE_RESET_EDGE = BIST_CLOSED_BEATS - 10;

  // rms magnitude of the workload's downstream samples, for the flat stimulus of equal rms
  localparam int WORKLOAD_RMS_LSB = 722;

  // stimulus sources
  typedef enum int { SOURCE_ZERO, SOURCE_NOISE, SOURCE_BINS, SOURCE_EXTREME, SOURCE_PATTERN, SOURCE_FLAT,
                     SOURCE_CORNERS, SOURCE_SWEEP } source_t;
  typedef enum int { ECHO_NONE, ECHO_TRUE, ECHO_TRACK, ECHO_RANDOM, ECHO_EXTREME, ECHO_EDGE } echo_t;

  // clocks and resets
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n;
  logic reg_rst_n;
  real clk_half = 3.662;

  // data ports
  logic ds_valid = 0;
  logic [95:0] ds_data = '0;
  logic us_valid = 0;
  logic [95:0] us_data = '0;
  logic res_valid;
  logic [111:0] res_data;

  // register port
  logic reg_req = 0;
  logic reg_write = 0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // test
  logic test_mode = 0;
  logic scan_en = 0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  rgc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ds_valid(ds_valid),
    .ds_data(ds_data),
    .us_valid(us_valid),
    .us_data(us_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rgc_model_set model = new();
  rgc_tables truth = new();

  string test_name = "workload";
  string stimulus = "workload";
  longint unsigned random_state = 64'h2545f4914f6cdd1d;

  // beat bookkeeping
  int edge_count = 0;
  realtime edge_time = 0;
  bit rst_at_edge = 0;
  bit in_reset = 1;
  bit powered = 0;
  int reset_edge = 0;
  int beat0_edge = 1 << 30;
  bit us_valid_at [64];
  logic [95:0] us_data_at [64];
  logic [111:0] last_res_data = '0;

  // traffic
  bit traffic = 0;
  source_t source = SOURCE_ZERO;
  echo_t echo = ECHO_NONE;
  int ds_percent = 100;
  int us_percent = 100;
  int noise_rms = 400;
  int peak_per_mille = 20;
  int bin_choices [$];
  int echo_delay = 0;
  int echo_noise = 0;
  int pattern_period = 1;
  int pattern_hit = 40;
  int pattern_miss = 90;
  int impulse_beat = -1;
  int impulse_lane = 0;
  int impulse_i = 0;
  int impulse_q = 0;
  int flat_magnitude = 0;
  int sweep_stride = 37;
  int edge_percent = 50;

  // observations
  bit watch_active = 0;
  int watch_edge = 0;
  int watch_lanes = 0;
  int residual_beats = 0;
  int saturated_residuals = 0;
  real residual_power = 0.0;
  int power_beats = 0;
  int largest_residual = 0;
  logic [9:0] taddr_shadow = '0;
  int invalid_beats = 0;
  int last_gap = 0;
  realtime ack_time = 0;
  realtime request_time = 0;
  int register_accesses = 0;
  bit close_watch = 0;
  int close_edge = 0;
  bit crest_active = 0;
  longint crest_samples = 0;
  real crest_energy = 0.0;
  int crest_peak = 0;
  realtime ack_rise_time = 0;
  realtime core_release_time = 0;

  // failure and pass

  task automatic fail(string message);
    $display("BENCH FAIL test=%s at %0.1f ns edge %0d: %s", test_name, $realtime, edge_count, message);
    $finish;
  endtask

  function automatic void note_model_failure(string where);
    $display("BENCH FAIL test=%s at %0.1f ns edge %0d: %s: %s (at most %0d candidate states)", test_name, $realtime,
             edge_count, where, model.last_error, model.peak_candidates);
    $finish;
  endfunction

  // random numbers
  function automatic longint unsigned random64();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545f4914f6cdd1d;
  endfunction

  function automatic int uniform(int low, int high);
    longint unsigned word;
    word = random64() >> 16;
    return low + int'(word % longint'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return uniform(0, 99) < percent;
  endfunction

  function automatic int gaussian(int rms);
    longint sum;
    sum = 0;
    for (int n = 0; n < 4; n++)
      sum += longint'(uniform(-32768, 32767));
    return int'((sum * longint'(rms)) / 37837);
  endfunction

  function automatic int clip12(int value);
    return saturate(value, -2048, 2047);
  endfunction

  function automatic logic [23:0] pack_sample(int sample_i, int sample_q);
    logic [11:0] upper;
    logic [11:0] lower;
    upper = sample_i[11:0];
    lower = sample_q[11:0];
    return {upper, lower};
  endfunction

  function automatic int bin_of_sample(int sample_i, int sample_q);
    int bin;
    int frac;
    bin_of(sample_i, sample_q, bin, frac);
    return bin;
  endfunction

  function automatic int root_floor(int value);
    int root;
    root = 0;
    while ((root + 1) * (root + 1) <= value)
      root++;
    return root;
  endfunction

  function automatic int root_ceil(int value);
    int root;
    root = root_floor(value);
    return (root * root < value) ? root + 1 : root;
  endfunction

  // A sample whose magnitude falls in the given bin, at a random phase
  function automatic void sample_in_bin(int bin, output int sample_i, output int sample_q);
    int low;
    int high;
    int i_low;
    int i_high;
    low = bin * 16384;
    high = (bin == BINS - 1) ? 8388608 : (bin + 1) * 16384 - 1;
    i_low = (low > 4194304) ? root_ceil(low - 4194304) : 0;
    i_high = root_floor(high);
    if (i_high > 2048)
      i_high = 2048;
    forever begin
      int magnitude;
      int q_low;
      int q_high;
      magnitude = uniform(i_low, i_high);
      q_low = (low > magnitude * magnitude) ? root_ceil(low - magnitude * magnitude) : 0;
      q_high = (high >= magnitude * magnitude) ? root_floor(high - magnitude * magnitude) : -1;
      if (q_high > 2048)
        q_high = 2048;
      if (q_low <= q_high) begin
        sample_i = chance(50) ? -magnitude : magnitude;
        sample_q = uniform(q_low, q_high);
        sample_q = chance(50) ? -sample_q : sample_q;
        if (chance(50)) begin
          int swap;
          swap = sample_i;
          sample_i = sample_q;
          sample_q = swap;
        end
        if (sample_i >= -2048 && sample_i <= 2047 && sample_q >= -2048 && sample_q <= 2047
            && bin_of_sample(sample_i, sample_q) == bin)
          return;
      end
    end
  endfunction

  function automatic void extreme_sample(output int sample_i, output int sample_q);
    case (uniform(0, 7))
      0, 1: begin sample_i = -2048; sample_q = -2048; end
      2: begin sample_i = 2047; sample_q = 2047; end
      3: begin sample_i = -2048; sample_q = 2047; end
      4: begin sample_i = 2047; sample_q = -2048; end
      5: begin sample_i = -2048; sample_q = uniform(-2048, 2047); end
      6: begin sample_i = uniform(-2048, 2047); sample_q = 2047; end
      default: begin sample_i = 2047; sample_q = 0; end
    endcase
  endfunction

  // Trained beat whose x0 or x1 is downstream sample s, for the forwarding pattern
  function automatic bit pattern_target(int number);
    int align;
    align = model.current_align();
    for (int beat = (number + 36 + align) / 4 - 2; beat <= (number + 36 + align) / 4 + 2; beat++) begin
      int first;
      first = 4 * beat + (beat & 3) - 36 - align;
      if ((first == number || first - 1 == number) && beat >= 0 && beat % pattern_period == 0)
        return 1;
    end
    return 0;
  endfunction

  function automatic void downstream_sample(int beat, int lane, output int sample_i, output int sample_q);
    sample_i = 0;
    sample_q = 0;
    case (source)
      SOURCE_NOISE:
        if (uniform(0, 999) < peak_per_mille)
          extreme_sample(sample_i, sample_q);
        else begin
          sample_i = clip12(gaussian(noise_rms));
          sample_q = clip12(gaussian(noise_rms));
        end
      SOURCE_BINS:
        sample_in_bin(bin_choices[uniform(0, bin_choices.size() - 1)], sample_i, sample_q);
      SOURCE_EXTREME:
        if (chance(60))
          extreme_sample(sample_i, sample_q);
        else
          sample_in_bin(bin_choices[uniform(0, bin_choices.size() - 1)], sample_i, sample_q);
      SOURCE_PATTERN:
        sample_in_bin(pattern_target(4 * beat + lane) ? pattern_hit : pattern_miss, sample_i, sample_q);
      SOURCE_FLAT: begin
        real phase;
        phase = 6.283185307179586 * real'(uniform(0, 65535)) / 65536.0;
        sample_i = clip12(int'($rtoi(real'(flat_magnitude) * $cos(phase) + 1000000.5)) - 1000000);
        sample_q = clip12(int'($rtoi(real'(flat_magnitude) * $sin(phase) + 1000000.5)) - 1000000);
      end
      SOURCE_CORNERS: begin
        sample_i = chance(50) ? -2048 : 2047;
        sample_q = chance(50) ? -2048 : 2047;
      end
      SOURCE_SWEEP:
        sample_in_bin((sweep_stride * (4 * beat + lane)) % BINS, sample_i, sample_q);
      default: ;
    endcase
    if (beat == impulse_beat && lane == impulse_lane) begin
      sample_i = impulse_i;
      sample_q = impulse_q;
    end
  endfunction

  // Upstream component that puts the residual 4u - est at an end of its range or past it, just
  // inside it, or anywhere. Only one end can be reached from most estimates.
  function automatic int edge_sample(int est);
    int target;
    if (chance(edge_percent))
      target = (est < -2) ? 8194 + (chance(30) ? uniform(0, 4000) : 0) : -8192 - (chance(30) ? uniform(0, 4000) : 0);
    else if (chance(60))
      target = chance(50) ? 8190 : -8188;
    else
      return uniform(-2048, 2047);
    return clip12((target + est) >>> 2);
  endfunction

  // Upstream sample 4b + lane
  function automatic void upstream_sample(int beat, int lane, output int sample_i, output int sample_q);
    int est_i;
    int est_q;
    bit is_known;
    int noise;
    sample_i = 0;
    sample_q = 0;
    case (echo)
      ECHO_TRUE: begin
        int x0_i;
        int x0_q;
        int x1_i;
        int x1_q;
        bit valid0;
        bit valid1;
        model.sample(null, 4 * beat + lane - 36 - echo_delay, x0_i, x0_q, valid0);
        model.sample(null, 4 * beat + lane - 37 - echo_delay, x1_i, x1_q, valid1);
        truth.estimate(x0_i, x0_q, x1_i, x1_q, est_i, est_q, is_known);
        sample_i = clip12(((est_i + 2) >>> 2) + uniform(-echo_noise, echo_noise));
        sample_q = clip12(((est_q + 2) >>> 2) + uniform(-echo_noise, echo_noise));
      end
      ECHO_TRACK: begin
        model.predict(beat, lane, est_i, est_q, is_known);
        noise = uniform(0, 9);
        sample_i = clip12(((est_i + 2) >>> 2) + ((noise < 4) ? -1 : (noise < 8) ? 1 : 0));
        noise = uniform(0, 9);
        sample_q = clip12(((est_q + 2) >>> 2) + ((noise < 4) ? -1 : (noise < 8) ? 1 : 0));
      end
      ECHO_RANDOM: begin
        sample_i = uniform(-2048, 2047);
        sample_q = uniform(-2048, 2047);
      end
      ECHO_EXTREME: begin
        sample_i = chance(50) ? -2048 : 2047;
        sample_q = chance(50) ? -2048 : 2047;
      end
      ECHO_EDGE: begin
        model.predict(beat, lane, est_i, est_q, is_known);
        sample_i = edge_sample(est_i);
        sample_q = edge_sample(est_q);
      end
      default: begin
        sample_i = uniform(-echo_noise, echo_noise);
        sample_q = uniform(-echo_noise, echo_noise);
      end
    endcase
  endfunction

  // clocks
  initial begin
    string text;
    void'($value$plusargs("test=%s", test_name));
    rst_n = (test_name != "xcheck");
    reg_rst_n = (test_name != "xcheck");
    if ($value$plusargs("period_ns=%s", text))
      clk_half = text.atoreal() / 2.0;
    fork
      forever #(clk_half) clk = ~clk;
      forever #(REG_HALF_NS) reg_clk = ~reg_clk;
    join_none
  end

  initial
    forever begin
      @(posedge clk);
      edge_count++;
      edge_time = $realtime;
      rst_at_edge = rst_n;
    end

  initial
    forever begin
      @(posedge reg_ack);
      ack_rise_time = $realtime;
    end

  initial
    forever begin
      @(posedge rst_n);
      core_release_time = $realtime;
    end

  // reg_ack known once reg_rst_n has acted
  initial begin
    int cycles;
    cycles = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_rst_n === 1'b0 || cycles > 0)
        cycles++;
      if (cycles > 3 && $isunknown(reg_ack))
        fail("reg_ack unknown after reset");
    end
  end

  // Outputs after each rising edge, then the inputs for the next one
  initial
    forever begin
      @(negedge clk);
      observe();
      drive();
    end

  task automatic observe();
    int beat;
    int index;
    if (powered && $isunknown(res_valid) && edge_count > reset_edge + 2)
      fail("res_valid unknown after reset");

    // beat of the residual now at the port
    if (!in_reset) begin
      beat = edge_count - beat0_edge - 4;
      if (beat >= -5) begin
        index = beat & 63;
        if (!model.step(beat, beat >= 0 && us_valid_at[index], us_data_at[index], 1, res_valid, res_data))
          note_model_failure($sformatf("residual of beat %0d", beat));
        if (res_valid) begin
          residual_beats++;
          for (int lane = 0; lane < LANES; lane++) begin
            int value_i;
            int value_q;
            value_i = int'($signed(res_data[28 * lane + 14 +: 14]));
            value_q = int'($signed(res_data[28 * lane +: 14]));
            if (value_i == -8192 || value_i == 8191 || value_q == -8192 || value_q == 8191)
              saturated_residuals++;
            residual_power += real'(value_i * value_i + value_q * value_q);
            largest_residual = (value_i > largest_residual) ? value_i : (-value_i > largest_residual) ? -value_i : largest_residual;
            largest_residual = (value_q > largest_residual) ? value_q : (-value_q > largest_residual) ? -value_q : largest_residual;
          end
          power_beats++;
        end
      end
    end

    // OVERRANGE from the beat now at the port
    if (!model.overrange.put_beat(edge_time, powered && !in_reset, res_valid, res_data))
      fail(model.overrange.last_error);

    // reset: asserted and released on the edges that sample rst_n
    if (!rst_at_edge && !powered) begin
      powered = 1;
      reset_edge = edge_count;
    end else if (!rst_at_edge && !in_reset) begin
      in_reset = 1;
      reset_edge = edge_count;
      model.core_reset(edge_count - beat0_edge);
    end else if (rst_at_edge && in_reset && powered) begin
      in_reset = 0;
      beat0_edge = edge_count + 2;
    end
    if (powered && res_valid === 1'b1 && edge_count > reset_edge + 2 && (in_reset || edge_count < beat0_edge + 4))
      fail("res_valid high during or just after reset");

    // residual port holds its value while invalid
    if (res_valid === 1'b0 && res_data !== last_res_data && edge_count > beat0_edge + 4
        && edge_count > reset_edge + 2 && !(in_reset))
      fail($sformatf("res_data changed from %028h to %028h with res_valid low", last_res_data, res_data));
    last_res_data = res_data;

    // first closed beat after a BIST command
    if (close_watch && close_edge == 0 && res_valid === 1'b0)
      close_edge = edge_count;

    // length of the last gap in res_valid
    if (res_valid === 1'b0)
      invalid_beats++;
    else if (res_valid === 1'b1 && invalid_beats > 0) begin
      last_gap = invalid_beats;
      invalid_beats = 0;
    end

    // first nonzero residual after an impulse
    if (watch_active && res_valid === 1'b1 && res_data != '0) begin
      watch_active = 0;
      watch_edge = edge_count;
      watch_lanes = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (res_data[28 * lane +: 28] != '0)
          watch_lanes |= 1 << lane;
    end
  endtask

  task automatic drive();
    int beat;
    bit ds_on;
    bit us_on;
    logic [95:0] ds_word;
    logic [95:0] us_word;
    beat = edge_count + 1 - beat0_edge;
    ds_on = traffic && chance(ds_percent);
    us_on = traffic && chance(us_percent);
    ds_word = '0;
    us_word = '0;
    if (!in_reset && beat >= 0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int sample_i;
        int sample_q;
        downstream_sample(beat, lane, sample_i, sample_q);
        ds_word[24 * lane +: 24] = pack_sample(sample_i, sample_q);
      end
      model.put_downstream(beat, ds_on, ds_word);
      if (crest_active && ds_on)
        for (int lane = 0; lane < LANES; lane++) begin
          int power;
          power = field12(ds_word[24 * lane + 12 +: 12]) ** 2 + field12(ds_word[24 * lane +: 12]) ** 2;
          crest_energy += real'(power);
          crest_samples++;
          if (power > crest_peak)
            crest_peak = power;
        end
      for (int lane = 0; lane < LANES; lane++) begin
        int sample_i;
        int sample_q;
        upstream_sample(beat, lane, sample_i, sample_q);
        us_word[24 * lane +: 24] = pack_sample(sample_i, sample_q);
      end
      us_valid_at[beat & 63] = us_on;
      us_data_at[beat & 63] = us_word;
    end else begin
      ds_word = {random64(), random64()};
      us_word = {random64(), random64()};
    end

    // invalid beats carry junk, which the block must ignore
    if (!ds_on)
      ds_word = {random64(), random64()};
    ds_valid = ds_on;
    ds_data = ds_word;
    us_valid = us_on;
    us_data = us_word;
  endtask

  // clock waits

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reg_clocks(int count);
    repeat (count) @(negedge reg_clk);
  endtask

  // Traffic off, and every beat in flight drained into the model
  task automatic quiet(int beats = 24);
    @(posedge clk);
    traffic = 0;
    clocks(beats);
  endtask

  task automatic run_beats(int beats);
    @(posedge clk);
    traffic = 1;
    clocks(beats);
  endtask

  // resets

  task automatic core_reset(int cycles = RESET_CYCLES);
    @(negedge clk);
    rst_n = 0;
    repeat (cycles) @(negedge clk);
    rst_n = 1;
  endtask

  task automatic wait_core_ready();
    while (in_reset || edge_count < beat0_edge + 1)
      @(posedge clk);
  endtask

  task automatic port_reset(int cycles = PORT_RESET_CYCLES);
    @(negedge reg_clk);
    reg_rst_n = 0;
    for (int n = 0; n < cycles; n++) begin
      @(negedge reg_clk);
      if (n >= 2 && reg_ack !== 1'b0)
        fail("reg_ack high during reg_rst_n");
    end
    reg_rst_n = 1;
  endtask

  // In two states both resets start high for two cycles, so that their synchronizers fall from
  // whatever state the flops start in; a reset held from time zero gives an asynchronously
  // cleared flop no edge there. In four states the fall from unknown is that edge.
  task automatic power_up();
    if (test_name != "xcheck") begin
      reg_clocks(2);
      rst_n = 0;
      reg_rst_n = 0;
    end
    reg_clocks(6);
    reg_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    wait_core_ready();
    reg_clocks(1);
  endtask

  // register port

  function automatic bit tracked(bit write, logic [7:0] addr, logic [31:0] data, output host_kind_t kind);
    kind = HOST_WRITE;
    if (addr == ADDR_TDATA) begin
      kind = write ? HOST_WRITE : HOST_READ;
      return 1;
    end
    if (addr == ADDR_CMD && write && data[0]) begin
      kind = HOST_CLEAR;
      return 1;
    end
    if (addr == ADDR_CMD && write && data[1]) begin
      kind = HOST_BIST;
      return 1;
    end
    return 0;
  endfunction

  // One four-phase transfer. The host gives up when its own reset asserts.
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                        output logic [31:0] read_data, output bit acked);
    host_kind_t kind;
    bit is_tracked;
    int waited;
    acked = 0;
    read_data = '0;
    @(negedge reg_clk);
    while (!reg_rst_n || reg_ack !== 1'b0)
      @(negedge reg_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1;
    request_time = $realtime;
    register_accesses++;
    is_tracked = tracked(write, addr, data, kind);
    if (is_tracked)
      model.host_request(kind, (TAPS > 1) ? int'(taddr_shadow[9]) : 0, int'(taddr_shadow[8:0]), data);

    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        reg_req = 0;
        if (is_tracked)
          model.host_abandon();
        return;
      end
      if (reg_ack === 1'b1)
        break;
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      waited++;
      if (waited > ACK_LIMIT)
        fail($sformatf("no acknowledge for %s of %02h", write ? "write" : "read", addr));
    end
    read_data = reg_rdata;
    ack_time = $realtime;
    if (!write && $isunknown(read_data))
      fail($sformatf("read of %02h returned unknown bits %08h", addr, read_data));
    if (is_tracked && !model.host_ack(read_data))
      note_model_failure($sformatf("%s of %02h", write ? "write" : "read", addr));
    if (write)
      case (addr)
        ADDR_CTRL: model.set_adapt(data[0]);
        ADDR_MU: model.set_mu(int'(data[4:0]));
        ADDR_ALIGN: model.set_align(int'(data[3:0]));
        ADDR_TADDR: taddr_shadow = data[9:0];
        default: ;
      endcase
    reg_req = 0;
    acked = 1;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n || reg_ack === 1'b0)
        break;
    end
  endtask

  task automatic write_reg(logic [7:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    access(1, addr, data, unused, acked);
    if (!acked)
      fail($sformatf("write of %02h abandoned", addr));
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] data);
    bit acked;
    access(0, addr, '0, data, acked);
    if (!acked)
      fail($sformatf("read of %02h abandoned", addr));
  endtask

  task automatic expect_reg(logic [7:0] addr, logic [31:0] expected, string what = "");
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== expected)
      fail($sformatf("register %02h %s read %08h, expected %08h", addr, what, data, expected));
  endtask

  task automatic table_write(int tap, int bin, logic [31:0] value);
    write_reg(ADDR_TADDR, (tap << 9) | bin);
    write_reg(ADDR_TDATA, value);
  endtask

  // The model checks the value that comes back
  task automatic table_read(input int tap, input int bin, output logic [31:0] value);
    write_reg(ADDR_TADDR, (tap << 9) | bin);
    read_reg(ADDR_TDATA, value);
  endtask

  task automatic table_check(int tap, int bin);
    logic [31:0] value;
    table_read(tap, bin, value);
  endtask

  task automatic clear_tables();
    logic [31:0] status;
    write_reg(ADDR_CMD, 32'h1);
    do
      read_reg(ADDR_STATUS, status);
    while (status[0]);
    if (!model.clear_done())
      note_model_failure("STATUS.CLEAR_BUSY");
  endtask

  // The model checks the count once it has seen the edges up to the acknowledge
  task automatic read_overrange(output logic [31:0] value);
    bit acked;
    access(0, ADDR_OVERRANGE, '0, value, acked);
    if (!acked)
      fail("read of OVERRANGE abandoned");
    note_overrange(value);
  endtask

  function automatic void note_overrange(logic [31:0] value);
    int first_epoch;
    first_epoch = 0;
    if (core_release_time > request_time && ack_rise_time > core_release_time + REPEAT_ACK_NS)
      first_epoch = model.overrange.epoch;
    model.overrange.read(value, request_time, ack_rise_time, first_epoch);
  endfunction

  task automatic check_counters();
    logic [31:0] updates;
    logic [31:0] drops;
    logic [31:0] overrange;
    read_reg(ADDR_UPDATES, updates);
    read_reg(ADDR_DROPS, drops);
    read_overrange(overrange);
    if (!model.check_counters(updates, drops))
      note_model_failure("counters");
    $display("counters: %0d updates, %0d drops, %0d overrange", updates, drops, overrange);
  endtask

  // Every lane and component at both ends of the range, all eight at once, next to the ends,
  // and held at an end while res_valid is low
  task automatic expect_ends(string what);
    if (model.overrange.ends_seen != '1)
      fail($sformatf("%s: residual ends reached %04h, expected every lane and component at both", what,
                     model.overrange.ends_seen));
    if (model.overrange.full_beats == 0 || model.overrange.near_ends == 0 || model.overrange.held_ends == 0)
      fail($sformatf("%s: %0d beats with every residual at an end, %0d residuals beside an end, %0d held ends", what,
                     model.overrange.full_beats, model.overrange.near_ends, model.overrange.held_ends));
  endtask

  // OVERRANGE read with nothing in flight, so that exactly one count is possible
  task automatic settled_overrange(output logic [31:0] value, input string what);
    read_overrange(value);
    if (value != model.overrange.total)
      fail($sformatf("OVERRANGE %0d %s, expected %0d", value, what, model.overrange.total));
  endtask

  // Registers set while no beat is in flight, so the model takes them at once
  task automatic configure(bit adapt, int mu, int align);
    quiet();
    write_reg(ADDR_CTRL, 32'(adapt));
    write_reg(ADDR_MU, mu);
    write_reg(ADDR_ALIGN, align);
    clocks(24);
  endtask

  task automatic load_truth(int tap, int bin, logic [31:0] value);
    truth.set_word(tap, bin, value);
    table_write(tap, bin, value);
  endtask

  // Latency from a downstream impulse to the first residual that it reaches
  task automatic impulse(input int lane, input int value_i, input int value_q, output int latency,
                         output int first_lane);
    int beat;
    quiet(32);
    source = SOURCE_ZERO;
    echo = ECHO_NONE;
    echo_noise = 0;
    ds_percent = 100;
    us_percent = 100;
    @(posedge clk);
    beat = edge_count + 4 - beat0_edge;
    impulse_beat = beat;
    impulse_lane = lane;
    impulse_i = value_i;
    impulse_q = value_q;
    watch_active = 1;
    traffic = 1;
    clocks(40);
    traffic = 0;
    if (watch_active)
      fail("impulse reached no residual");
    impulse_beat = -1;
    latency = watch_edge - (beat0_edge + beat);
    first_lane = 0;
    while (first_lane < 3 && !watch_lanes[first_lane])
      first_lane++;
    clocks(24);
  endtask

  // Tests

  task automatic test_workload();
    logic [31:0] count;
    int latency;
    int first_lane;
    logic [31:0] updates_before;
    logic [31:0] updates_after;
    int edge_before;
    int edge_after;
    int valid_before;
    int valid_after;
    real power_start;
    real power_end;
    realtime window_start;

    clear_tables();

    // latency at ALIGN = 12, lane 0
    configure(0, 12, 12);
    table_write(0, 64, 32'h4000_2000);
    impulse(0, 1024, 0, latency, first_lane);
    if (latency != 16 || first_lane != 0)
      fail($sformatf("latency %0d to lane %0d, expected 16 to lane 0", latency, first_lane));
    $display("FIGURE latency_cycles %0d", latency);

    // echo from a known table, adaptation every beat
    clear_tables();
    for (int bin = 0; bin < BINS; bin++) begin
      truth.set(0, bin, 2400 - bin * 3, -1200 + bin * 2, 1);
      if (TAPS > 1)
        truth.set(TAPS - 1, bin, -900 + bin, 600 - bin, 1);
    end
    // The stress stimulus adds random full-scale upstream samples and the largest step, so that
    // the error signs are random and the entries move far on every update.
    configure(1, (stimulus == "stress") ? MU_MIN : 11, 12);

    // downstream stimulus: the signed-off one, or another for power comparison
    case (stimulus)
      "workload": begin
        source = SOURCE_NOISE;
        noise_rms = 420;
        peak_per_mille = 25;
      end
      "flat": begin
        source = SOURCE_FLAT;
        flat_magnitude = WORKLOAD_RMS_LSB;
      end
      "corners": source = SOURCE_CORNERS;
      "sweep", "stress": source = SOURCE_SWEEP;
      default: fail($sformatf("no stimulus %s", stimulus));
    endcase
    $display("workload stimulus %s", stimulus);
    echo = (stimulus == "stress") ? ECHO_RANDOM : ECHO_TRUE;
    echo_delay = 12;
    echo_noise = 1;
    ds_percent = 100;
    us_percent = 100;
    crest_active = 1;
    run_beats(400);
    residual_power = 0.0;
    power_beats = 0;
    clocks(400);
    power_start = residual_power / real'(power_beats);

    // window of 5000 clk cycles, which is exactly 1831 reg_clk cycles at the nominal periods
    @(negedge reg_clk);
    window_start = $realtime;
    $display("FIGURE window_start_ns %0.1f", window_start);
    edge_before = edge_count;
    valid_before = residual_beats;
    fork
      read_reg(ADDR_UPDATES, updates_before);
      reg_clocks(1831);
    join
    edge_after = edge_count;
    valid_after = residual_beats;
    read_reg(ADDR_UPDATES, updates_after);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    $display("FIGURE residuals_per_clock %0.3f", 4.0 * real'(valid_after - valid_before) / real'(edge_after - edge_before));
    $display("FIGURE updates_per_clock %0.3f", real'(updates_after - updates_before) / real'(edge_after - edge_before + 0));
    $display("window: %0d clocks, %0d residual beats, %0d updates", edge_after - edge_before,
             valid_after - valid_before, updates_after - updates_before);
    read_overrange(count);

    residual_power = 0.0;
    power_beats = 0;
    clocks(400);
    crest_active = 0;
    power_end = residual_power / real'(power_beats);
    $display("residual power %0.1f at start of adaptation, %0.1f at end (quarter samples squared)", power_start,
             power_end);
    if (stimulus == "workload" && power_end > 0.5 * power_start)
      fail("the canceller did not converge");

    // crest factor of the downstream samples driven while adapting, by complex magnitude
    $display("FIGURE workload_rms_lsb %0.1f", $sqrt(crest_energy / real'(crest_samples)));
    $display("FIGURE workload_peak_lsb %0.1f", $sqrt(real'(crest_peak)));
    $display("FIGURE workload_crest_factor %0.3f", $sqrt(real'(crest_peak) / (crest_energy / real'(crest_samples))));
    $display("crest factor over %0d samples", crest_samples);
    quiet();
    check_counters();
  endtask

  // Entries that the LMS case uses, loaded with a converged value
  task automatic load_band(int first, int last, logic [31:0] value);
    for (int tap = 0; tap < TAPS; tap++)
      for (int bin = first; bin <= last; bin++)
        table_write(tap, bin, value);
  endtask

  task automatic test_lms();
    logic [31:0] value;
    int drift;
    int worst;

    clear_tables();

    // converged entries at bin 10, random error signs, MU = 17
    load_band(10, 11, 32'h1800_f400);
    configure(1, 17, 0);
    bin_choices = {10};
    source = SOURCE_BINS;
    echo = ECHO_TRACK;
    run_beats(1600);
    quiet();
    worst = 0;
    for (int tap = 0; tap < TAPS; tap++)
      for (int bin = 10; bin <= 11; bin++) begin
        table_read(tap, bin, value);
        drift = field16(value[31:16]) - 16'sh1800;
        worst = (drift < 0 ? -drift : drift) > worst ? (drift < 0 ? -drift : drift) : worst;
        drift = field16(value[15:0]) + 16'sh0c00;
        worst = (drift < 0 ? -drift : drift) > worst ? (drift < 0 ? -drift : drift) : worst;
      end
    $display("FIGURE lms_drift_lsb %0d", worst);
    if (worst > 120)
      fail($sformatf("entries drifted by %0d LSB over 1600 updates", worst));
    if (model.sign_zero_updates == 0)
      fail("no update with a zero error sign");
    check_counters();

    // both ends of MU over the whole range of bin_choices
    configure(1, 8, 3);
    source = SOURCE_NOISE;
    noise_rms = 300;
    peak_per_mille = 10;
    echo = ECHO_TRACK;
    run_beats(500);
    configure(1, 23, 3);
    run_beats(400);
    quiet();
    check_counters();

    // the extreme sample, bin 511 and saturation of the entries
    load_band(509, 511, 32'h7f00_8100);
    load_band(0, 0, 32'h0123_0456);
    configure(1, 8, 0);
    bin_choices = {509, 510};
    source = SOURCE_EXTREME;
    echo = ECHO_EXTREME;
    run_beats(150);
    read_overrange(value);
    run_beats(150);
    quiet();
    for (int tap = 0; tap < TAPS; tap++) begin
      table_check(tap, 0);
      table_check(tap, 509);
      table_check(tap, 510);
      table_check(tap, 511);
    end
    check_counters();
  endtask

  task automatic test_align();
    int latency;
    int first_lane;
    int expected;

    clear_tables();
    load_truth(0, 40, 32'h3000_e000);
    load_truth(0, 41, 32'h2c00_e400);
    if (TAPS > 1) begin
      load_truth(1, 40, 32'hf000_1000);
      load_truth(1, 41, 32'hf200_0e00);
    end
    for (int align = 0; align <= ALIGN_MAX; align++) begin
      configure(0, 16, align);

      // echo at this delay cancels
      bin_choices = {40};
      source = SOURCE_BINS;
      echo = ECHO_TRUE;
      echo_delay = align;
      echo_noise = 0;
      largest_residual = 0;
      run_beats(40);
      quiet();
      if (largest_residual > 2)
        fail($sformatf("echo at delay %0d samples left a residual of %0d quarter samples at ALIGN %0d", align + 36,
                       largest_residual, align));

      // latency for every lane
      for (int lane = 0; lane < LANES; lane++) begin
        int k;
        k = (lane + align) % 4;
        expected = 13 + (align - k + 3) / 4;
        impulse(lane, 812, 0, latency, first_lane);
        if (first_lane != k || latency != expected)
          fail($sformatf("ALIGN %0d: impulse in lane %0d reached lane %0d after %0d cycles, expected lane %0d after %0d",
                         align, lane, first_lane, latency, k, expected));
      end
      $display("ALIGN %0d: echo cancelled, latency as specified in every lane", align);
    end
  endtask

  task automatic test_forward();
    logic [31:0] value;

    clear_tables();
    load_band(39, 41, 32'h2000_f000);
    load_band(89, 91, 32'he000_1000);
    configure(1, 10, 0);
    pattern_hit = 40;
    pattern_miss = 90;
    source = SOURCE_PATTERN;
    echo = ECHO_TRACK;

    // same entry 1, 2, 3 and 4 beats apart
    for (int period = 1; period <= 4; period++) begin
      pattern_period = period;
      run_beats(64);
    end
    quiet();
    for (int tap = 0; tap < TAPS; tap++)
      for (int bin = 39; bin <= 41; bin++)
        table_check(tap, bin);
    check_counters();

    // host write and read of an entry that the updates hit every beat and every third beat
    for (int period = 1; period <= 3; period += 2) begin
      pattern_period = period;
      configure(1, 10, 0);
      run_beats(20);
      write_reg(ADDR_TADDR, 40);
      write_reg(ADDR_TDATA, 32'h1234_5678 + period);
      clocks(8);
      read_reg(ADDR_TDATA, value);
      write_reg(ADDR_TADDR, 41);
      read_reg(ADDR_TDATA, value);
      clocks(40);
      quiet();
      for (int tap = 0; tap < TAPS; tap++)
        for (int bin = 39; bin <= 41; bin++)
          table_check(tap, bin);
      check_counters();
    end

    // a clear that meets the updates, which it drops
    configure(1, 10, 0);
    run_beats(20);
    write_reg(ADDR_CMD, 32'h1);
    clocks(300);
    quiet();
    for (int tap = 0; tap < TAPS; tap++)
      for (int bin = 39; bin <= 41; bin++)
        table_check(tap, bin);
    check_counters();

    // a table write that waits for a clear, on an entry that the updates hit every beat, so that
    // the slot that it takes shows when the clear ended
    pattern_period = 1;
    configure(1, 10, 0);
    run_beats(20);
    write_reg(ADDR_CMD, 32'h1);
    write_reg(ADDR_TADDR, 40);
    write_reg(ADDR_TDATA, 32'h0c00_0400);
    read_reg(ADDR_TDATA, value);
    clocks(40);
    quiet();
    for (int tap = 0; tap < TAPS; tap++)
      for (int bin = 39; bin <= 41; bin++)
        table_check(tap, bin);
    check_counters();
  endtask

  // Core reset in mid-adaptation; master tables read back must be what the lanes use
  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] readback [TAPS][32];

    clear_tables();
    load_band(20, 27, 32'h1000_0800);
    for (int round = 0; round < 4; round++) begin
      configure(1, 10, round * 4);
      bin_choices = {20, 22};
      source = SOURCE_BINS;
      echo = ECHO_TRACK;
      run_beats(120 + round + 4 * uniform(0, 3));

      // a table access on the first cycle after release, then the tables read back and
      // taken into the model
      fork
        core_reset();
        begin
          @(posedge rst_n);
          table_read(0, 20, readback[0][20]);
        end
      join
      traffic = 0;
      clocks(24);
      expect_reg(ADDR_CTRL, 0, "after rst_n");
      expect_reg(ADDR_MU, MU_RESET, "after rst_n");
      expect_reg(ADDR_ALIGN, 0, "after rst_n");
      check_counters();
      for (int tap = 0; tap < TAPS; tap++)
        for (int bin = 20; bin <= 23; bin++)
          table_read(tap, bin, readback[tap][bin]);
      for (int tap = 0; tap < TAPS; tap++)
        for (int bin = 20; bin <= 23; bin++)
          model.set_entry(tap, bin, readback[tap][bin]);
      echo = ECHO_RANDOM;
      run_beats(80);
    end

    // reset alone in mid-traffic, with a beat and a register access on the first edge after release
    configure(0, 16, 5);
    source = SOURCE_NOISE;
    echo = ECHO_RANDOM;
    run_beats(50);
    fork
      core_reset();
      begin
        @(negedge rst_n);
        @(posedge rst_n);
        expect_reg(ADDR_ID, ID_RELEASE, "first access after rst_n");
        expect_reg(ADDR_ALIGN, 0, "after rst_n");
      end
    join
    clocks(60);

    // TADDR kept across rst_n: a reset between the TADDR write and the TDATA acknowledge
    quiet();
    for (int delay = 0; delay < 6; delay++) begin
      table_write(0, 0, 32'h0);
      write_reg(ADDR_TADDR, (1 << 9) | (77 + delay));
      fork
        write_reg(ADDR_TDATA, 32'h5a5a_0000 | delay);
        begin
          reg_clocks(delay);
          core_reset();
        end
      join
      wait_core_ready();
      table_read(1, 77 + delay, value);
      if (value !== (32'h5a5a_0000 | delay))
        fail($sformatf("TDATA write across rst_n landed %08h at its entry", value));
      table_read(0, 0, value);
      if (value !== 32'h0)
        fail("TDATA write across rst_n reached entry 0");
    end

    // OVERRANGE in mid-traffic, across rst_n in each cycle of the read, and on the first access
    // after release
    load_band(20, 23, 32'h0c00_f600);
    configure(0, 16, 0);
    bin_choices = {20, 22};
    source = SOURCE_BINS;
    echo = ECHO_EDGE;
    edge_percent = 60;
    us_percent = 90;
    for (int cycle = 0; cycle < 12; cycle++) begin
      bit acked;
      run_beats(30);
      read_overrange(value);
      fork
        access(0, ADDR_OVERRANGE, '0, value, acked);
        begin
          @(posedge reg_req);
          reg_clocks(cycle);
          core_reset();
        end
      join
      if (!acked)
        fail($sformatf("OVERRANGE read not acknowledged after rst_n in cycle %0d", cycle));
      note_overrange(value);
      read_overrange(value);
    end
    if (model.overrange.reset_reads == 0)
      fail("no OVERRANGE read was held to the count after rst_n");

    // rst_n clears the count
    run_beats(60);
    quiet();
    us_percent = 100;
    settled_overrange(value, "before rst_n");
    if (value == 0)
      fail("OVERRANGE 0 before rst_n");
    core_reset();
    wait_core_ready();
    settled_overrange(value, "after rst_n");
    if (value != 0)
      fail($sformatf("OVERRANGE %0d after rst_n", value));
  endtask

  // Register-port resets in each cycle of a transfer: kind 0 is reg_rst_n, 1 is rst_n, 2 is both
  task automatic sweep_transfer(int kind, bit write, int cycle);
    logic [31:0] data;
    logic [31:0] mu_after;
    logic [31:0] mu_before;
    logic [31:0] mu_new;
    bit acked;
    realtime asserted;
    realtime released;
    realtime transfer_request;
    realtime transfer_ack;

    read_reg(ADDR_MU, mu_before);
    mu_new = (mu_before == 10) ? 20 : 10;
    released = 0;
    fork
      if (write)
        access(1, ADDR_MU, mu_new, data, acked);
      else
        access(0, ADDR_ID, '0, data, acked);
      begin
        @(posedge reg_req);
        reg_clocks(cycle);
        asserted = $realtime;
        case (kind)
          0: port_reset();
          1: core_reset();
          default:
            fork
              port_reset();
              core_reset();
            join
        endcase
        released = $realtime;
      end
    join
    transfer_request = request_time;
    transfer_ack = ack_time;
    wait_core_ready();

    // the first access after release
    read_reg(ADDR_MU, mu_after);
    if (!write && acked && data !== ID_RELEASE)
      fail($sformatf("ID read returned %08h with a reset in cycle %0d", data, cycle));
    case (kind)
      0:
        if (write && mu_after != mu_before && mu_after != mu_new)
          fail($sformatf("MU %0d after reg_rst_n in cycle %0d of a write, expected %0d or %0d", mu_after, cycle,
                         mu_before, mu_new));
        else if (write && acked && mu_after != mu_new)
          fail($sformatf("acknowledged MU write not performed, reg_rst_n in cycle %0d", cycle));
        else if (!write && mu_after != mu_before)
          fail($sformatf("MU read %08h after reg_rst_n in cycle %0d of a read", mu_after, cycle));
      1: begin
        if (!acked)
          fail($sformatf("transfer not acknowledged after rst_n in cycle %0d", cycle));
        if (!write && mu_after != MU_RESET)
          fail($sformatf("MU %0d after rst_n, expected %0d", mu_after, MU_RESET));
        if (write && mu_after != MU_RESET && mu_after != mu_new)
          fail($sformatf("MU %0d after rst_n in cycle %0d of a write", mu_after, cycle));
        if (write && mu_after == MU_RESET && transfer_ack > released + 16.0 * REG_HALF_NS)
          fail($sformatf("MU write of %0d requested at %0.1f ns, rst_n low from %0.1f to %0.1f ns, acknowledged at %0.1f ns, but MU reads %0d",
                         mu_new, transfer_request, asserted, released, transfer_ack, mu_after));
      end
      default:
        if (mu_after != MU_RESET)
          fail($sformatf("MU %0d after both resets in cycle %0d", mu_after, cycle));
    endcase
    model.set_mu(int'(mu_after[4:0]));
  endtask

  // OVERRANGE read with a reset in the given cycle, then read again on the first access after
  // release
  task automatic sweep_overrange(int kind, int cycle);
    logic [31:0] value;
    bit acked;
    fork
      access(0, ADDR_OVERRANGE, '0, value, acked);
      begin
        @(posedge reg_req);
        reg_clocks(cycle);
        case (kind)
          0: port_reset();
          1: core_reset();
          default:
            fork
              port_reset();
              core_reset();
            join
        endcase
      end
    join
    if (acked)
      note_overrange(value);
    else if (kind == 1)
      fail($sformatf("OVERRANGE read not acknowledged after rst_n in cycle %0d", cycle));
    read_overrange(value);
  endtask

  task automatic test_reg_reset();
    logic [31:0] value;

    clear_tables();
    load_band(30, 31, 32'h2000_1000);
    configure(0, 16, 0);
    bin_choices = {30, 60};
    source = SOURCE_BINS;
    echo = ECHO_RANDOM;
    traffic = 1;

    // each reset alone and both together, in every cycle of a read and of a write
    for (int kind = 0; kind < 3; kind++)
      for (int write = 0; write < 2; write++)
        for (int cycle = 0; cycle < 12; cycle++) begin
          sweep_transfer(kind, write, cycle);
          if (kind != 0) begin
            traffic = 1;
            clocks(8);
          end
        end

    // OVERRANGE under each reset and both, in every cycle of a read
    echo = ECHO_EDGE;
    edge_percent = 60;
    for (int kind = 0; kind < 3; kind++)
      for (int cycle = 0; cycle < 12; cycle++)
        sweep_overrange(kind, cycle);

    // reg_rst_n leaves the count
    quiet();
    settled_overrange(value, "before reg_rst_n");
    if (value == 0)
      fail("OVERRANGE 0 before reg_rst_n");
    port_reset();
    settled_overrange(value, "after reg_rst_n");
    echo = ECHO_RANDOM;
    traffic = 1;

    // table writes under reg_rst_n while traffic reads the same entries
    for (int cycle = 0; cycle < 10; cycle++) begin
      bit acked;
      write_reg(ADDR_TADDR, 30);
      fork
        access(1, ADDR_TDATA, 32'h2000_1000 + cycle, value, acked);
        begin
          @(posedge reg_req);
          reg_clocks(cycle);
          port_reset();
        end
      join
      read_reg(ADDR_TDATA, value);
      clocks(20);
    end
    quiet();
    table_check(0, 30);

    // in test mode reg_rst_n bypasses its synchronizer and clears reg_ack by the next cycle
    @(negedge reg_clk);
    test_mode = 1;
    for (int cycle = 0; cycle < 3; cycle++) begin
      bit acked;
      fork
        access(0, ADDR_ID, '0, value, acked);
        begin
          @(posedge reg_ack);
          reg_clocks(cycle + 1);
          reg_rst_n = 0;
          @(negedge reg_clk);
          if (reg_ack !== 1'b0)
            fail("reg_ack still high a cycle after reg_rst_n in test mode");
          reg_clocks(PORT_RESET_CYCLES - 1);
          reg_rst_n = 1;
        end
      join
      expect_reg(ADDR_MU, model.candidates[0].mu, "in test mode");
    end
    @(negedge reg_clk);
    test_mode = 0;
    expect_reg(ADDR_ID, ID_RELEASE);
  endtask

  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] count;
    int busy_reads;

    clear_tables();
    configure(1, 12, 4);
    for (int bin = 0; bin < BINS; bin++)
      truth.set(0, bin, 4000, 1000, 1);
    source = SOURCE_NOISE;
    noise_rms = 300;
    echo = ECHO_TRUE;
    echo_delay = 4;
    echo_noise = 2;
    run_beats(200);

    // BIST requested in mid-traffic with adaptation on
    write_reg(ADDR_CMD, 32'h2);
    busy_reads = 0;
    read_reg(ADDR_STATUS, status);
    if (!status[1])
      fail("STATUS.BIST_BUSY not set after CMD.BIST");
    clocks(300);
    traffic = 0;
    clocks(24);

    // the count tells at which beat adaptation stopped
    check_counters();

    // a table request during BIST waits for the end
    write_reg(ADDR_TADDR, 33);
    read_reg(ADDR_STATUS, status);
    if (!status[1])
      fail("BIST ended before the table request was made");
    write_reg(ADDR_TDATA, 32'h0badcafe);
    read_reg(ADDR_STATUS, status);
    if (status[2:1] != 2'b10 || status[7:3] != 0)
      fail($sformatf("STATUS %08h after BIST, expected done without fail", status));
    expect_reg(ADDR_CTRL, 0, "after BIST");
    table_check(0, 33);
    check_counters();

    // function after BIST
    clear_tables();
    configure(1, 12, 4);
    echo = ECHO_TRUE;
    run_beats(200);
    quiet();
    check_counters();

    // rst_n ends a BIST in mid-run
    write_reg(ADDR_CMD, 32'h2);
    clocks(600);
    core_reset();
    wait_core_ready();
    expect_reg(ADDR_STATUS, 0, "after rst_n during BIST");
    table_write(0, 33, 32'h0102_0304);
    table_check(0, 33);
    clear_tables();
    configure(1, 12, 4);
    echo = ECHO_TRUE;
    run_beats(100);
    quiet();
    check_counters();

    // rst_n reaching the lanes after they are done and before mbist_start falls, timed from the
    // first closed beat, since the run's length is exact
    configure(0, 16, 0);
    source = SOURCE_NOISE;
    echo = ECHO_RANDOM;
    run_beats(40);
    close_edge = 0;
    close_watch = 1;
    write_reg(ADDR_CMD, 32'h2);
    while (close_edge == 0)
      @(posedge clk);
    close_watch = 0;
    traffic = 0;
    while (edge_count < close_edge + BIST_DONE_RESET_EDGE - 1)
      @(negedge clk);
    rst_n = 0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    wait_core_ready();
    expect_reg(ADDR_STATUS, 0, "after rst_n at the end of BIST");
    clear_tables();
    configure(1, 12, 4);
    echo = ECHO_EDGE;
    edge_percent = 100;
    run_beats(100);
    quiet();
    check_counters();

    // BIST requested during a clear starts after it, and a CMD write during BIST waits. Both
    // leave OVERRANGE, and nothing is counted while res_data holds ends with the ports closed.
    settled_overrange(count, "before CMD.CLEAR and BIST");
    if (count == 0)
      fail("OVERRANGE 0 before BIST");
    write_reg(ADDR_CMD, 32'h1);
    write_reg(ADDR_CMD, 32'h2);
    read_reg(ADDR_STATUS, status);
    if (!status[1])
      fail("STATUS.BIST_BUSY not set after CMD.BIST during a clear");
    clear_tables();
    read_reg(ADDR_STATUS, status);
    if (status[7:1] != 7'b0000010)
      fail($sformatf("STATUS %08h after the second BIST", status));
    settled_overrange(value, "after CMD.CLEAR and BIST");
    if (value != count)
      fail($sformatf("OVERRANGE %0d after CMD.CLEAR and BIST, %0d before", value, count));
    configure(0, 16, 0);
    echo = ECHO_RANDOM;
    run_beats(60);
  endtask

  // One completed BIST with the faults set: STATUS must show exactly the expected fail bits, the
  // run must last at least as the specification says, and every entry must end at all ones.
  task automatic bist_round(logic [4:0] expected, string what);
    logic [31:0] status;
    logic [31:0] value;

    // the last broadcast write of every table before the run, to an entry that traffic reads
    configure(0, 16, 0);
    for (int tap = 0; tap < TAPS; tap++) begin
      table_write(tap, 40, 32'h2000_1000 + 32'(tap) + 32'(expected));
      table_write(tap, 41, 32'h1800_0c00 + 32'(tap) + 32'(expected));
    end
    bin_choices = {40};
    source = SOURCE_BINS;
    echo = ECHO_RANDOM;
    run_beats(40);

    // traffic only where the ports close and open again, which the gap in res_valid measures
    write_reg(ADDR_CMD, 32'h2);
    traffic = 0;
    clocks(BIST_MIN_BEATS - 200);
    traffic = 1;
    do
      read_reg(ADDR_STATUS, status);
    while (status[1]);
    repair();
    clocks(24);
    if (status[7:1] != {expected, 2'b10})
      fail($sformatf("STATUS %08h after BIST with %s, expected fail bits %05b", status, what, expected));
    // every round starts with adaptation off and the pipeline idle
    if (last_gap != BIST_CLOSED_BEATS)
      fail($sformatf("BIST with %s kept the ports closed for %0d beats, %0d expected", what, last_gap,
                     BIST_CLOSED_BEATS));
    $display("BIST with %s: STATUS %08h, ports closed for %0d beats", what, status, last_gap);
    $display("FIGURE bist_closed_cycles %0d", last_gap);

    // tables at all ones in the master and, through the residuals, in every lane
    for (int tap = 0; tap < TAPS; tap++)
      for (int bin = 39; bin <= 42; bin++) begin
        table_read(tap, bin, value);
        if (value !== BIST_FILL)
          fail($sformatf("entry %0d:%0d reads %08h after BIST", tap, bin, value));
      end
    bin_choices = {40, 41, 300, 511};
    source = SOURCE_EXTREME;
    run_beats(120);
    quiet();
  endtask

  task automatic add_fault(string path, fault_kind_t kind, int address, int victim, int bit_index, bit value);
    fault_t fault;
    fault.path = path;
    fault.kind = kind;
    fault.address = address;
    fault.victim = victim;
    fault.bit_index = bit_index;
    fault.value = value;
    inject(fault);
  endtask

  // Faults in one macro of each group, lane 0 to 3 and then the master. Round r gives group g
  // slot (g + r) mod 10 of the list below, so that every group meets a fault that only port A
  // reads and one that only port B reads in each of its four tables, a stuck cell, and a round
  // without a fault. The rounds follow each other without a reset, so each must clear the last
  // one's results. Faults avoid the entries that the traffic reads.
  task automatic test_bist_faults();
    string groups [5] = '{"u_lane0.", "u_lane1.", "u_lane2.", "u_lane3.", "u_tables."};
    int addresses [7] = '{3, 77, 99, 133, 177, 201, 222};

    clear_tables();
    ds_percent = 100;
    us_percent = 100;
    for (int round = 0; round < 10; round++) begin
      logic [4:0] expected;
      string what;
      expected = '0;
      for (int group = 0; group < 5; group++) begin
        int slot;
        int memory;
        int address;
        int bit_index;
        string path;
        slot = (group + round) % 10;
        memory = (slot < 8) ? slot / 2 : (group + round) % 4;
        if (group < 4)
          path = $sformatf("%s g_tap[%0d] g_parity[%0d]", groups[group], memory / 2, memory % 2);
        else
          path = $sformatf("%s g_table[%0d]", groups[group], memory);
        address = addresses[(group + 2 * round) % 7];
        bit_index = (7 * group + 5 * round) % 32;
        case (slot)
          0, 4: add_fault(path, FAULT_A_READ, address, 0, bit_index, round % 2);
          2, 6: add_fault(path, FAULT_COUPLING, 230, 140, bit_index, 1);
          1, 3, 5, 7: add_fault(path, FAULT_B_READ, address, 0, bit_index, (round + slot / 2) % 2);
          8: add_fault(path, FAULT_CELL, address, 0, bit_index, round % 2);
          default: ;
        endcase
        if (slot != 9)
          expected[group] = 1;
      end
      what = $sformatf("fault round %0d", round);
      bist_round(expected, what);
    end

    // the tables work again once loaded
    clear_tables();
    load_band(40, 41, 32'h2000_1000);
    configure(1, 12, 0);
    bin_choices = {40};
    source = SOURCE_BINS;
    echo = ECHO_TRACK;
    run_beats(100);
    quiet();
    check_counters();
  endtask

  task automatic test_tables();
    logic [31:0] value;
    int tap;
    int bin;
    logic [31:0] written [20];
    int taps [20];
    int entries [20];
    logic [31:0] count;
    logic [7:0] unmapped [6] = '{8'h2c, 8'h30, 8'h38, 8'h40, 8'h80, 8'hfc};
    logic [7:0] beside_overrange [6] = '{8'h29, 8'h2a, 8'h2b, 8'h2c, 8'h68, 8'ha8};
    int mu_values [7] = '{0, 7, 8, 15, 23, 24, 31};

    // reset values, ID and addresses that are not listed
    expect_reg(ADDR_CTRL, 0, "reset");
    expect_reg(ADDR_MU, MU_RESET, "reset");
    expect_reg(ADDR_ALIGN, 0, "reset");
    expect_reg(ADDR_STATUS, 0, "reset");
    expect_reg(ADDR_UPDATES, 0, "reset");
    expect_reg(ADDR_DROPS, 0, "reset");
    settled_overrange(count, "after reset");
    if (count != 0)
      fail("OVERRANGE not 0 after reset");
    expect_reg(ADDR_ID, ID_RELEASE);
    expect_reg(ADDR_CMD, 0);
    write_reg(ADDR_OVERRANGE, 32'hffff_ffff);
    settled_overrange(count, "after a write");
    foreach (unmapped[n]) begin
      write_reg(unmapped[n], 32'hffff_ffff);
      expect_reg(unmapped[n], 0, "unmapped");
    end
    expect_reg(ADDR_MU, MU_RESET, "after unmapped writes");

    // MU and ALIGN clamping
    foreach (mu_values[n]) begin
      write_reg(ADDR_MU, mu_values[n]);
      expect_reg(ADDR_MU, saturate(mu_values[n], MU_MIN, MU_MAX), $sformatf("after writing %0d", mu_values[n]));
    end
    for (int align = 0; align < 16; align++) begin
      write_reg(ADDR_ALIGN, align);
      expect_reg(ADDR_ALIGN, saturate(align, 0, ALIGN_MAX), $sformatf("after writing %0d", align));
    end
    write_reg(ADDR_CTRL, 1);
    expect_reg(ADDR_CTRL, 1);
    write_reg(ADDR_CTRL, 0);
    write_reg(ADDR_TADDR, 32'h3ff);
    expect_reg(ADDR_TADDR, (TAPS > 1) ? 32'h3ff : 32'h1ff);

    // clear, a clear during the clear, and table requests that wait for it
    clear_tables();
    table_write(1, 500, 32'h1111_2222);
    table_write(1, 498, 32'h3333_4444);
    write_reg(ADDR_CMD, 32'h1);
    read_reg(ADDR_STATUS, value);
    if (!value[0])
      fail("STATUS.CLEAR_BUSY not set after CMD.CLEAR");
    clocks(100);
    write_reg(ADDR_CMD, 32'h1);
    write_reg(ADDR_TADDR, (1 << 9) | 500);
    write_reg(ADDR_TDATA, 32'h5555_6666);
    write_reg(ADDR_TADDR, (1 << 9) | 498);
    read_reg(ADDR_TDATA, value);
    if (value !== 32'h0)
      fail("table read during a clear did not wait for it");
    clear_tables();
    table_check(1, 500);
    table_check(1, 498);

    // load and read back, bin_choices at the address ends
    for (int n = 0; n < 20; n++) begin
      taps[n] = uniform(0, TAPS - 1);
      entries[n] = (n < 4) ? n : (n < 8) ? 504 + n : uniform(0, BINS - 1);
      written[n] = 32'(random64());
      table_write(taps[n], entries[n], written[n]);
    end
    for (int n = 0; n < 20; n++)
      table_check(taps[n], entries[n]);

    // full-scale samples, large gains and saturated residuals
    clear_tables();
    for (bin = 505; bin < BINS; bin++)
      for (tap = 0; tap < TAPS; tap++)
        table_write(tap, bin, (bin & 1) ? 32'h7fff_8000 : 32'h8000_7fff);
    configure(0, 16, 0);
    bin_choices = {505, 508};
    source = SOURCE_EXTREME;
    echo = ECHO_EXTREME;
    run_beats(150);
    if (saturated_residuals == 0)
      fail("no residual saturated");
    read_overrange(count);

    // residuals at the ends, beside them and past them, with gaps that hold an end on res_data
    load_band(20, 21, 32'h1800_e800);
    configure(0, 16, 0);
    bin_choices = {20};
    source = SOURCE_BINS;
    echo = ECHO_EDGE;
    ds_percent = 80;
    us_percent = 60;
    for (int percent = 30; percent <= 100; percent += 35) begin
      edge_percent = percent;
      run_beats(120);
      read_overrange(count);
    end
    quiet();
    ds_percent = 100;
    us_percent = 100;
    expect_ends("tables");

    // addresses beside OVERRANGE read 0 while it is not
    settled_overrange(count, "after traffic");
    if (count == 0)
      fail("OVERRANGE still 0 after saturated residuals");
    foreach (beside_overrange[n])
      expect_reg(beside_overrange[n], 0, "unmapped");
    write_reg(ADDR_OVERRANGE, 32'h0);
    settled_overrange(count, "after a write of 0");

    // CMD.CLEAR and reg_rst_n leave the count
    clear_tables();
    settled_overrange(count, "after CMD.CLEAR");
    port_reset();
    settled_overrange(count, "after reg_rst_n");
    for (bin = 505; bin < BINS; bin++)
      for (tap = 0; tap < TAPS; tap++)
        table_write(tap, bin, (bin & 1) ? 32'h7fff_8000 : 32'h8000_7fff);

    // gaps on either stream
    ds_percent = 70;
    us_percent = 60;
    configure(1, 14, 7);
    bin_choices = {505, 506, 507, 508, 509, 510};
    source = SOURCE_BINS;
    echo = ECHO_TRACK;
    run_beats(300);
    quiet();
    ds_percent = 100;
    us_percent = 100;
    check_counters();
  endtask

  // Random traffic, registers, table requests and resets
  task automatic test_random();
    logic [31:0] value;
    clear_tables();
    for (int n = 0; n < 12; n++)
      table_write(uniform(0, TAPS - 1), uniform(0, 80), 32'(random64()) & 32'h3fff_3fff);
    for (int round = 0; round < 8; round++) begin
      configure(chance(70), uniform(8, 20), uniform(0, 12));
      ds_percent = chance(50) ? 100 : uniform(50, 100);
      us_percent = chance(50) ? 100 : uniform(50, 100);
      source = chance(50) ? SOURCE_NOISE : SOURCE_BINS;
      noise_rms = uniform(100, 700);
      peak_per_mille = uniform(0, 30);
      bin_choices = {uniform(0, 60), uniform(0, 120), uniform(0, 511)};
      case (uniform(0, 2))
        0: echo = ECHO_TRACK;
        1: echo = ECHO_RANDOM;
        default: echo = ECHO_EDGE;
      endcase
      edge_percent = uniform(20, 100);
      run_beats(uniform(60, 160));
      read_overrange(value);
      case (uniform(0, 3))
        0: begin
          write_reg(ADDR_TADDR, uniform(0, (TAPS << 9) - 1));
          write_reg(ADDR_TDATA, 32'(random64()) & 32'h3fff_3fff);
        end
        1: begin
          write_reg(ADDR_TADDR, uniform(0, (TAPS << 9) - 1));
          read_reg(ADDR_TDATA, value);
        end
        2: begin
          write_reg(ADDR_CMD, 32'h1);
          clocks(uniform(10, 300));
        end
        default: begin
          fork
            core_reset(RESET_CYCLES + uniform(0, 4));
            if (chance(50))
              port_reset(PORT_RESET_CYCLES + uniform(0, 2));
          join
          wait_core_ready();
        end
      endcase
      run_beats(uniform(40, 100));
      quiet();
      check_counters();
    end
  endtask

  // Short run for the four-state simulation: control outputs known after reset
  task automatic test_xcheck();
    logic [31:0] value;
    read_reg(ADDR_STATUS, value);
    read_reg(ADDR_ID, value);
    if (value !== ID_RELEASE)
      fail("ID");
    source = SOURCE_NOISE;
    echo = ECHO_RANDOM;
    run_beats(40);
    read_reg(ADDR_UPDATES, value);
    quiet();

    // lane BIST results reach STATUS known
    write_reg(ADDR_CMD, 32'h2);
    do
      read_reg(ADDR_STATUS, value);
    while (value[1]);
    if (value[7:1] != 7'b0000010)
      fail($sformatf("STATUS %08h after BIST", value));
  endtask

  // watchdog
  initial begin
    int limit_us;
    limit_us = 500;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    fail("watchdog expired");
  end

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("stimulus=%s", stimulus));
    if ($value$plusargs("seed=%d", seed))
      random_state ^= longint'(seed) * 64'h9e3779b97f4a7c15;
    foreach (us_valid_at[n]) begin
      us_valid_at[n] = 0;
      us_data_at[n] = '0;
    end

    power_up();
    case (test_name)
      "workload": test_workload();
      "lms": test_lms();
      "align": test_align();
      "forward": test_forward();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "bist": test_bist();
      "bist_faults": test_bist_faults();
      "tables": test_tables();
      "random": test_random();
      "xcheck": test_xcheck();
      default: fail($sformatf("no test %s", test_name));
    endcase
    quiet();

    $display("checked %0d residual beats against the model, %0d with unknown tables; %0d register accesses; at most %0d candidate states",
             model.checked_residuals, model.unknown_residuals, register_accesses, model.peak_candidates);
    $display("OVERRANGE: %0d reads checked, %0d held to the count after rst_n; largest count %0d; ends reached %04h, %0d beats all at an end, %0d beside an end, %0d held while invalid",
             model.overrange.checked_reads, model.overrange.reset_reads, model.overrange.largest,
             model.overrange.ends_seen, model.overrange.full_beats, model.overrange.near_ends,
             model.overrange.held_ends);
    if (model.overrange.reads.size() > 0)
      fail("OVERRANGE read left unchecked");
    if (model.checked_residuals == 0 && test_name != "xcheck")
      fail("no residual was checked");
    $display("FIGURE cycles %0d", edge_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
