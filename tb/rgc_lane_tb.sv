// Self-checking testbench of one rgc_lane at its partition ports
`timescale 1ns/1ps

module rgc_lane_tb;

  import rgc_pkg::*;
  import rgc_model::*;
  import rgc_sram_faults::*;

  localparam int RESET_CYCLES = 8;

  // smp_ beat registered at E3, the us_ beat that it meets at E11
  localparam int PAIR_EDGES = 8;

  // The controllers' beats: from the edge that first samples mbist_start high to the edge after
  // which mbist_done is high
  localparam int BIST_DONE_EDGES = BIST_MIN_BEATS - 8;

  localparam int RING = 32;

  typedef enum int { SAMPLES_MIXED, SAMPLES_HOT, SAMPLES_EXTREME } sample_mode_t;
  typedef enum int { UPSTREAM_MIXED, UPSTREAM_ECHO, UPSTREAM_EXTREME } upstream_mode_t;
  typedef enum int { GAINS_MIXED, GAINS_SMALL, GAINS_LARGE } gain_mode_t;
  typedef enum int { RESET_VALID_RANDOM, RESET_VALID_HIGH, RESET_VALID_LOW } reset_valid_t;

  // clock and reset
  logic clk = 0;
  logic rst_n = 0;
  real clk_half = 3.662;

  // lane ports
  logic smp_valid = 0;
  logic [23:0] smp_cur = '0;
  logic [23:0] smp_prev = '0;
  logic [8:0] smp_cur_bin = '0;
  logic [8:0] smp_prev_bin = '0;
  logic [6:0] smp_cur_frac = '0;
  logic [6:0] smp_prev_frac = '0;
  logic us_valid = 0;
  logic [23:0] us_data = '0;
  logic res_valid;
  logic [27:0] res_data;
  logic [TABLES-1:0] tw_en = '0;
  logic [8*TABLES-1:0] tw_addr = '0;
  logic [32*TABLES-1:0] tw_data = '0;
  logic mbist_start = 0;
  logic mbist_done;
  logic mbist_fail;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;

  rgc_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_cur(smp_cur),
    .smp_prev(smp_prev),
    .smp_cur_bin(smp_cur_bin),
    .smp_prev_bin(smp_prev_bin),
    .smp_cur_frac(smp_cur_frac),
    .smp_prev_frac(smp_prev_frac),
    .us_valid(us_valid),
    .us_data(us_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .tw_en(tw_en),
    .tw_addr(tw_addr),
    .tw_data(tw_data),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The lane's table copies as the broadcast has written them
  rgc_tables tables = new();

  string test_name = "traffic";
  longint unsigned random_state = 64'h9b1d_4c27_e3a5_0f61;
  int edge_count = 0;

  // stimulus controls, set by the tests after a rising edge
  bit traffic = 0;
  int smp_percent = 100;
  int us_percent = 100;
  int tap_gap_percent = 0;
  int write_percent = 0;
  int collide_percent = 0;
  sample_mode_t sample_mode = SAMPLES_MIXED;
  upstream_mode_t upstream_mode = UPSTREAM_MIXED;
  gain_mode_t gain_mode = GAINS_MIXED;
  int hot_bins [$];
  bit reset_request = 1;
  bit reset_plan = 1;
  reset_valid_t reset_valid = RESET_VALID_RANDOM;
  bit bist_request = 0;
  bit expected_fail = 0;
  bit fill_after_bist = 0;
  bit load_active = 0;
  int load_address = 0;

  // what each edge sampled, by edge number modulo RING
  bit rst_at [RING];
  bit bist_at [RING];
  bit smp_taken [RING];
  int est_i [RING];
  int est_q [RING];
  bit est_known [RING];
  int read_bin [RING][TAPS];
  bit us_taken [RING];
  logic [27:0] expected [RING];
  bit expected_known [RING];

  // checking state
  logic [27:0] last_res_data = '0;
  bit bist_busy = 0;
  int bist_edge = -1;
  bit bist_result = 0;

  // what the runs reached
  int checked_residuals = 0;
  int unknown_residuals = 0;
  int saturated_components = 0;
  int same_edge_writes = 0;
  int reset_writes = 0;
  int last_edge_beats = 0;
  int first_edge_residuals = 0;
  int resets = 0;
  int bist_runs = 0;
  int bist_failures_seen = 0;
  int bist_residuals = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL test=%s at %0.1f ns edge %0d: %s", test_name, $realtime, edge_count, message);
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

  function automatic int root_floor(int value);
    int root;
    root = $rtoi($sqrt(real'(value)));
    while (root * root > value)
      root--;
    while ((root + 1) * (root + 1) <= value)
      root++;
    return root;
  endfunction

  function automatic int root_ceil(int value);
    int root;
    root = root_floor(value);
    return (root * root < value) ? root + 1 : root;
  endfunction

  function automatic logic [23:0] pack_sample(int sample_i, int sample_q);
    logic [11:0] upper;
    logic [11:0] lower;
    upper = sample_i[11:0];
    lower = sample_q[11:0];
    return {upper, lower};
  endfunction

  // samples

  function automatic void sample_in_bin(int bin, output int sample_i, output int sample_q);
    int low;
    int high;
    int i_low;
    int i_high;
    low = bin * 16384;
    high = (bin == BINS - 1) ? 8388608 : low + 16383;
    i_low = (low > 4194304) ? root_ceil(low - 4194304) : 0;
    i_high = root_floor(high);
    if (i_high > 2048)
      i_high = 2048;
    repeat (1000) begin
      int magnitude;
      int q_low;
      int q_high;
      int found_bin;
      int found_frac;
      magnitude = uniform(i_low, i_high);
      q_low = (low > magnitude * magnitude) ? root_ceil(low - magnitude * magnitude) : 0;
      q_high = root_floor(high - magnitude * magnitude);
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
        bin_of(sample_i, sample_q, found_bin, found_frac);
        if (sample_i >= -2048 && sample_i <= 2047 && sample_q >= -2048 && sample_q <= 2047 && found_bin == bin)
          return;
      end
    end
    fail($sformatf("no sample found in bin %0d", bin));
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

  function automatic void tap_sample(output int sample_i, output int sample_q);
    int pick;
    case (sample_mode)
      SAMPLES_HOT:
        sample_in_bin(hot_bins[uniform(0, hot_bins.size() - 1)], sample_i, sample_q);
      SAMPLES_EXTREME:
        extreme_sample(sample_i, sample_q);
      default: begin
        pick = uniform(0, 99);
        if (pick < 35) begin
          sample_i = uniform(-2048, 2047);
          sample_q = uniform(-2048, 2047);
        end else if (pick < 55) begin
          sample_i = uniform(-300, 300);
          sample_q = uniform(-300, 300);
        end else if (pick < 80)
          sample_in_bin(uniform(0, BINS - 1), sample_i, sample_q);
        else if (pick < 95)
          extreme_sample(sample_i, sample_q);
        else begin
          sample_i = 0;
          sample_q = 0;
        end
      end
    endcase
  endfunction

  // table words, I in the upper half
  function automatic logic [15:0] gain_part();
    logic [15:0] extremes [6] = '{16'h7fff, 16'h8000, 16'h0000, 16'hffff, 16'h0001, 16'h8001};
    case (gain_mode)
      GAINS_SMALL:
        return 16'(uniform(-4096, 4096));
      GAINS_LARGE:
        return chance(30) ? extremes[uniform(0, 1)] : 16'(uniform(-32768, 32767));
      default: begin
        int pick;
        pick = uniform(0, 99);
        if (pick < 40)
          return 16'(uniform(-4096, 4096));
        if (pick < 75)
          return 16'(uniform(-32768, 32767));
        return extremes[uniform(0, 5)];
      end
    endcase
  endfunction

  function automatic logic [31:0] gain_word();
    logic [15:0] upper;
    logic [15:0] lower;
    upper = gain_part();
    lower = gain_part();
    return {upper, lower};
  endfunction

  // Upstream component from the estimate that it meets: near it, at the range's ends, or anywhere
  function automatic int upstream_part(int est);
    case (upstream_mode)
      UPSTREAM_ECHO:
        return saturate(((est + 2) >>> 2) + uniform(-3, 3), -2048, 2047);
      UPSTREAM_EXTREME:
        return chance(50) ? -2048 : 2047;
      default: begin
        int pick;
        pick = uniform(0, 99);
        if (pick < 40)
          return saturate(((est + 2) >>> 2) + uniform(-200, 200), -2048, 2047);
        if (pick < 55)
          return chance(50) ? -2048 : 2047;
        return uniform(-2048, 2047);
      end
    endcase
  endfunction

  // SRAM addresses that a tap's read of bin i uses, even table first
  function automatic int read_address(int bin, int parity);
    return (parity == 0) ? ((bin + 1) >> 1) % 256 : bin >> 1;
  endfunction

  // clock
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      clk_half = text.atoreal() / 2.0;
    forever #(clk_half) clk = ~clk;
  end

  initial
    forever begin
      @(posedge clk);
      edge_count++;
    end

  // rst_n changes on a rising edge, as the top's reset synchronizer drives it
  always @(posedge clk)
    rst_n <= !reset_plan;

  // Outputs after each rising edge, then the inputs for the next one
  initial begin
    foreach (rst_at[n]) begin
      rst_at[n] = 0;
      bist_at[n] = 0;
      smp_taken[n] = 0;
      est_i[n] = 0;
      est_q[n] = 0;
      est_known[n] = 1;
      us_taken[n] = 0;
      expected[n] = '0;
      expected_known[n] = 0;
      for (int tap = 0; tap < TAPS; tap++)
        read_bin[n][tap] = 0;
    end
    forever begin
      @(negedge clk);
      observe();
      drive();
    end
  end

  task automatic observe();
    int slot;
    int previous;
    bit expect_valid;
    slot = edge_count % RING;
    previous = (edge_count + RING - 1) % RING;

    if (edge_count > 2 && $isunknown({res_valid, mbist_done, mbist_fail}))
      fail($sformatf("control output unknown after reset: res_valid %b mbist_done %b mbist_fail %b", res_valid,
                     mbist_done, mbist_fail));

    // residual of the upstream beat sampled one edge earlier
    expect_valid = us_taken[previous] && rst_at[slot] && !bist_at[slot] && rst_n === 1'b1;
    if (res_valid !== expect_valid)
      fail($sformatf("res_valid %b, expected %b (upstream beat %s, rst_n %b, mbist_start %b at the edge)", res_valid,
                     expect_valid, us_taken[previous] ? "taken" : "not taken", rst_at[slot], bist_at[slot]));
    if (expect_valid) begin
      if (expected_known[previous]) begin
        if (res_data !== expected[previous])
          fail($sformatf("res_data %07h, expected %07h", res_data, expected[previous]));
        checked_residuals++;
        for (int part = 0; part < 2; part++)
          if (expected[previous][14 * part +: 14] == 14'h1fff || expected[previous][14 * part +: 14] == 14'h2000)
            saturated_components++;
        if (!rst_at[(edge_count + RING - 2) % RING])
          first_edge_residuals++;
        if (bist_runs > 0 && bist_at[(edge_count + RING - 1 - PAIR_EDGES) % RING])
          bist_residuals++;
      end else
        unknown_residuals++;
    end

    // no residual is loaded at an edge that samples rst_n low, nor at the first one after it
    if ((!rst_at[slot] || !rst_at[previous]) && edge_count > 2 && res_data !== last_res_data)
      fail($sformatf("res_data changed from %07h to %07h in reset", last_res_data, res_data));
    last_res_data = res_data;

    observe_bist(slot);
  endtask

  task automatic observe_bist(int slot);
    int elapsed;
    if (!rst_at[slot] || rst_n !== 1'b1) begin
      bist_edge = -1;
      bist_busy = 0;
      return;
    end
    if (!bist_at[slot]) begin
      bist_edge = -1;
      return;
    end
    if (bist_edge < 0)
      bist_edge = edge_count;
    elapsed = edge_count - bist_edge;
    if (elapsed < BIST_DONE_EDGES && mbist_done !== 1'b0)
      fail($sformatf("mbist_done %b %0d edges into a run", mbist_done, elapsed));
    if (elapsed == BIST_DONE_EDGES) begin
      if (mbist_done !== 1'b1)
        fail($sformatf("mbist_done %b %0d edges after mbist_start rose", mbist_done, elapsed));
      if (mbist_fail !== expected_fail)
        fail($sformatf("mbist_fail %b, expected %b", mbist_fail, expected_fail));
      bist_result = mbist_fail;
      bist_busy = 0;
      bist_runs++;
      if (mbist_fail)
        bist_failures_seen++;
      repair();
      if (fill_after_bist)
        for (int tap = 0; tap < TAPS; tap++)
          for (int bin = 0; bin < BINS; bin++)
            tables.set_word(tap, bin, BIST_FILL);
    end
    if (elapsed > BIST_DONE_EDGES && (mbist_done !== 1'b1 || mbist_fail !== bist_result))
      fail($sformatf("mbist_done %b mbist_fail %b not held while mbist_start is high", mbist_done, mbist_fail));
  endtask

  task automatic drive();
    int next;
    int slot;
    int back;
    bit in_reset;
    bit last_reset_edge;
    bit first_edge;
    bit smp_on;
    bit us_on;
    int sample_i [TAPS];
    int sample_q [TAPS];
    int bin [TAPS];
    int frac [TAPS];
    int upstream_i;
    int upstream_q;
    logic [23:0] upstream;

    next = edge_count + 1;
    slot = next % RING;
    back = (next + RING - PAIR_EDGES) % RING;

    // rst_n as the next edge samples it, and whether it rises after that edge
    reset_plan = reset_request;
    in_reset = !rst_n;
    last_reset_edge = in_reset && !reset_plan;
    first_edge = !in_reset && !rst_at[(next + RING - 1) % RING];

    if (bist_request && !mbist_start) begin
      bist_busy = 1;
      tables.forget_all();
    end
    mbist_start = bist_request;

    // valids
    smp_on = traffic && chance(smp_percent);
    us_on = traffic && chance(us_percent);
    if (in_reset)
      case (reset_valid)
        RESET_VALID_HIGH: begin
          smp_on = 1;
          us_on = 1;
        end
        RESET_VALID_LOW: begin
          smp_on = 0;
          us_on = 0;
        end
        default: ;
      endcase
    if (last_reset_edge && us_on)
      last_edge_beats++;
    if (first_edge && traffic) begin
      smp_on = 1;
      us_on = 1;
    end

    // tap samples; an invalid tap sample of a valid beat is zero
    for (int tap = 0; tap < TAPS; tap++) begin
      tap_sample(sample_i[tap], sample_q[tap]);
      bin_of(sample_i[tap], sample_q[tap], bin[tap], frac[tap]);
    end
    if (TAPS > 1 && chance(tap_gap_percent)) begin
      int tap;
      tap = uniform(0, TAPS - 1);
      sample_i[tap] = 0;
      sample_q[tap] = 0;
      bin[tap] = 0;
      frac[tap] = 0;
    end
    smp_valid = smp_on;
    if (smp_on) begin
      smp_cur = pack_sample(sample_i[0], sample_q[0]);
      smp_prev = pack_sample(sample_i[TAPS - 1], sample_q[TAPS - 1]);
      smp_cur_bin = 9'(bin[0]);
      smp_prev_bin = 9'(bin[TAPS - 1]);
      smp_cur_frac = 7'(frac[0]);
      smp_prev_frac = 7'(frac[TAPS - 1]);
    end else begin
      {smp_cur, smp_prev} = 48'(random64());
      {smp_cur_bin, smp_prev_bin, smp_cur_frac, smp_prev_frac} = 32'(random64());
    end

    // lane state after the next edge; a reset drops every beat in flight
    rst_at[slot] = rst_n;
    bist_at[slot] = mbist_start;
    if (!rst_n)
      foreach (smp_taken[n]) begin
        smp_taken[n] = 0;
        est_i[n] = 0;
        est_q[n] = 0;
        est_known[n] = 1;
      end
    smp_taken[slot] = smp_on && rst_n && !mbist_start;
    drive_writes(smp_taken[slot], bin, in_reset);
    est_i[slot] = 0;
    est_q[slot] = 0;
    est_known[slot] = 1;
    if (smp_taken[slot])
      tables.estimate(sample_i[0], sample_q[0], sample_i[TAPS - 1], sample_q[TAPS - 1], est_i[slot], est_q[slot],
                      est_known[slot]);
    for (int tap = 0; tap < TAPS; tap++)
      read_bin[slot][tap] = smp_taken[slot] ? bin[tap] : -1;

    // upstream sample and the residual that it must give
    upstream_i = upstream_part(est_i[back]);
    upstream_q = upstream_part(est_q[back]);
    upstream = pack_sample(upstream_i, upstream_q);
    us_valid = us_on;
    us_data = us_on ? upstream : 24'(random64());
    us_taken[slot] = us_on && rst_n && !mbist_start;
    expected[slot] = pack_residual(saturate(4 * field12(upstream[23:12]) - est_i[back], -8192, 8191),
                                   saturate(4 * field12(upstream[11:0]) - est_q[back], -8192, 8191));
    expected_known[slot] = est_known[back];
  endtask

  // Broadcast writes of the next edge, in the lane's copy of the tables at once: a read sees
  // every write sampled up to its own smp_ edge.
  task automatic drive_writes(bit read_on, int bin [TAPS], bit in_reset);
    logic [TABLES-1:0] enable;
    logic [8*TABLES-1:0] address;
    logic [32*TABLES-1:0] data;
    int previous;
    previous = edge_count % RING;
    enable = '0;
    address = 32'(random64());
    data = {random64(), random64()};
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      int tap;
      int parity;
      int target;
      tap = table_index / 2;
      parity = table_index % 2;
      target = -1;
      if (load_active)
        target = load_address;
      else if (!bist_busy && chance(write_percent)) begin
        target = uniform(0, 255);
        if (chance(collide_percent)) begin
          if (read_on && chance(60)) begin
            target = read_address(bin[tap], parity);
            same_edge_writes++;
          end else if (read_bin[previous][tap] >= 0)
            target = read_address(read_bin[previous][tap], parity);
        end
      end
      if (target >= 0) begin
        logic [31:0] word;
        word = gain_word();
        enable[table_index] = 1;
        address[8 * table_index +: 8] = 8'(target);
        data[32 * table_index +: 32] = word;
        tables.set_word(tap, 2 * target + parity, word);
        if (in_reset)
          reset_writes++;
      end
    end
    if (load_active) begin
      load_address++;
      if (load_address == 256)
        load_active = 0;
    end
    if (bist_busy && enable != '0)
      fail("bench wrote a table during a BIST run");
    tw_en = enable;
    tw_addr = address;
    tw_data = data;
  endtask

  // test steps

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  // rst_n low for exactly `cycles` sampling edges. mbist_start falls on the first of them, and
  // rises again on the first edge after them where start_bist is set.
  task automatic core_reset(int cycles, bit start_bist = 0);
    @(posedge clk);
    reset_request = 1;
    @(posedge clk);
    bist_request = 0;
    clocks(cycles - 1);
    reset_request = 0;
    @(posedge clk);
    bist_request = start_bist;
    @(posedge clk);
    resets++;
  endtask

  task automatic power_up();
    clocks(RESET_CYCLES + 2);
    reset_request = 0;
    clocks(2);
  endtask

  task automatic load_tables(gain_mode_t mode);
    @(posedge clk);
    gain_mode = mode;
    load_address = 0;
    load_active = 1;
    while (load_active)
      @(posedge clk);
    gain_mode = GAINS_MIXED;
  endtask

  task automatic drain();
    @(posedge clk);
    traffic = 0;
    write_percent = 0;
    clocks(PAIR_EDGES + 4);
  endtask

  task automatic add_fault(string path, fault_kind_t kind, int address, int bit_index, bit value);
    fault_t fault;
    fault.path = path;
    fault.kind = kind;
    fault.address = address;
    fault.victim = 0;
    fault.bit_index = bit_index;
    fault.value = value;
    inject(fault);
  endtask

  // The faults corrupt functional reads as well, so they are set only once the lane ignores its
  // samples, and removed when mbist_done rises.
  task automatic start_bist(bit fault_expected);
    @(posedge clk);
    expected_fail = fault_expected;
    bist_request = 1;
    clocks(2);
  endtask

  task automatic wait_bist(int hold);
    while (bist_busy)
      @(posedge clk);
    clocks(hold);
  endtask

  task automatic release_bist();
    @(posedge clk);
    bist_request = 0;
  endtask

  // tests

  task automatic test_traffic();
    traffic = 1;
    load_tables(GAINS_MIXED);
    clocks(16);

    // full traffic with writes on and beside each read
    write_percent = 25;
    collide_percent = 50;
    clocks(600);

    // gaps in either stream and a single valid tap sample
    smp_percent = 60;
    us_percent = 70;
    tap_gap_percent = 25;
    clocks(400);

    // a few bins only, at the ends of both tables too, so that writes meet reads of one entry
    smp_percent = 100;
    us_percent = 100;
    tap_gap_percent = 0;
    hot_bins = {0, 1, 2, 127, 128, 254, 255, 256, 509, 510, 511};
    sample_mode = SAMPLES_HOT;
    write_percent = 60;
    collide_percent = 80;
    clocks(500);

    // small gains, estimates near the upstream sample
    write_percent = 0;
    sample_mode = SAMPLES_MIXED;
    upstream_mode = UPSTREAM_ECHO;
    load_tables(GAINS_SMALL);
    clocks(200);

    // large gains and full-scale samples, so that residuals clip at both ends
    upstream_mode = UPSTREAM_MIXED;
    load_tables(GAINS_LARGE);
    sample_mode = SAMPLES_EXTREME;
    clocks(150);
    upstream_mode = UPSTREAM_EXTREME;
    sample_mode = SAMPLES_MIXED;
    clocks(150);
    drain();

    if (same_edge_writes < 200)
      fail($sformatf("only %0d writes on the edge of a read of their entry", same_edge_writes));
    if (saturated_components < 100)
      fail($sformatf("only %0d clipped residual components", saturated_components));
  endtask

  task automatic test_reset();
    traffic = 1;
    write_percent = 20;
    collide_percent = 50;
    load_tables(GAINS_MIXED);
    clocks(60);

    // minimum length in mid-traffic, both valids high at every reset edge
    reset_valid = RESET_VALID_HIGH;
    core_reset(RESET_CYCLES);
    clocks(40);

    // both valids low in reset
    reset_valid = RESET_VALID_LOW;
    core_reset(RESET_CYCLES);
    clocks(40);

    // writes in reset to the entries that the first beats after it read
    hot_bins = {3, 200, 511};
    sample_mode = SAMPLES_HOT;
    reset_valid = RESET_VALID_HIGH;
    write_percent = 70;
    collide_percent = 0;
    core_reset(RESET_CYCLES);
    clocks(30);
    sample_mode = SAMPLES_MIXED;
    write_percent = 20;
    collide_percent = 50;

    // lengths and gaps at random, with random valids
    reset_valid = RESET_VALID_RANDOM;
    for (int round = 0; round < 24; round++) begin
      clocks(uniform(1, 40));
      core_reset(uniform(RESET_CYCLES, RESET_CYCLES + 6));
    end
    clocks(40);
    drain();

    if (last_edge_beats < 4)
      fail($sformatf("only %0d upstream beats at the last edge of a reset", last_edge_beats));
    if (first_edge_residuals < 8)
      fail($sformatf("only %0d residuals of a beat at the first edge after a reset", first_edge_residuals));
    if (reset_writes < 10)
      fail($sformatf("only %0d broadcast writes in reset", reset_writes));
  endtask

  // Both valids stay high through every run. The first run's tables are read as BIST leaves them;
  // the second finds a fault and loads new tables while mbist_start is still high; the third is
  // cut by a reset; the fourth ends in a reset while mbist_done is high, and the fifth starts on
  // the first edge after that reset.
  task automatic test_bist();
    traffic = 1;
    write_percent = 10;
    load_tables(GAINS_MIXED);
    clocks(40);

    fill_after_bist = 1;
    sample_mode = SAMPLES_EXTREME;
    start_bist(0);
    wait_bist(30);
    release_bist();
    clocks(80);

    fill_after_bist = 0;
    sample_mode = SAMPLES_MIXED;
    start_bist(1);
    add_fault("dut. g_tap[1] g_parity[0]", FAULT_A_READ, 77, 13, 1);
    wait_bist(2);
    load_tables(GAINS_LARGE);
    clocks(20);
    release_bist();
    clocks(80);

    start_bist(0);
    clocks(uniform(100, 5000));
    core_reset(RESET_CYCLES);
    load_tables(GAINS_MIXED);
    clocks(40);

    start_bist(1);
    add_fault("dut. g_tap[0] g_parity[1]", FAULT_B_READ, 201, 30, 0);
    wait_bist(3);
    expected_fail = 0;
    core_reset(RESET_CYCLES, 1);
    wait_bist(4);
    load_tables(GAINS_MIXED);
    release_bist();
    clocks(60);
    drain();

    if (bist_runs != 4 || bist_failures_seen != 2)
      fail($sformatf("%0d BIST runs completed with %0d failures, 4 and 2 expected", bist_runs, bist_failures_seen));
    if (bist_residuals < 8)
      fail($sformatf("only %0d residuals checked against samples offered while mbist_start was high",
                     bist_residuals));
  endtask

  // watchdog
  initial begin
    int limit_us;
    limit_us = 400;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    fail("watchdog expired");
  end

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      random_state ^= longint'(seed) * 64'h9e3779b97f4a7c15;

    power_up();
    case (test_name)
      "traffic": test_traffic();
      "reset": test_reset();
      "bist": test_bist();
      default: fail($sformatf("no test %s", test_name));
    endcase

    $display("checked %0d residuals, %0d with unknown tables; %0d clipped components; %0d writes on the edge of their read, %0d in reset",
             checked_residuals, unknown_residuals, saturated_components, same_edge_writes, reset_writes);
    $display("%0d resets, %0d upstream beats at a last reset edge, %0d residuals from a first edge after one; %0d BIST runs, %0d failed as injected, %0d residuals met samples offered during BIST",
             resets, last_edge_beats, first_edge_residuals, bist_runs, bist_failures_seen, bist_residuals);
    if (checked_residuals == 0)
      fail("no residual was checked");
    $display("BENCH PASS");
    $finish;
  end

endmodule
