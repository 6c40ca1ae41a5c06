// Testbench of rgc_overrange at its own ports, for the simulator's Verilator interface

#include "Vrgc_overrange.h"
#include "verilated.h"

#include <chrono>
#include <cinttypes>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>
#include <vector>

namespace {

constexpr int COMPONENTS = 8;
constexpr int RESIDUAL_BITS = 14;
constexpr uint32_t COMPONENT_MASK = (1u << RESIDUAL_BITS) - 1;
constexpr uint32_t TOP_END = 0x1FFF;
constexpr uint32_t BOTTOM_END = 0x2000;
constexpr int RESET_EDGES = 8;
constexpr int DATA_WORDS = 4;

// values one step inside either end, and others that must never count
constexpr uint32_t NEAR_ENDS[] = {0x1FFE, 0x2001, 0x0000, 0x3FFF, 0x1FFD, 0x2002, 0x0FFF, 0x3000};

struct Beat {
  bool valid = false;
  uint32_t hits = 0;
  uint32_t words[DATA_WORDS] = {};
};

uint32_t count_ends(const uint32_t* components) {
  uint32_t hits = 0;
  for (int k = 0; k < COMPONENTS; k++) {
    if (components[k] == TOP_END || components[k] == BOTTOM_END) hits++;
  }
  return hits;
}

Beat pack(bool valid, const uint32_t* components) {
  Beat beat;
  unsigned __int128 data = 0;
  for (int k = 0; k < COMPONENTS; k++) {
    data |= static_cast<unsigned __int128>(components[k] & COMPONENT_MASK) << (RESIDUAL_BITS * k);
  }
  for (int w = 0; w < DATA_WORDS; w++) beat.words[w] = static_cast<uint32_t>(data >> (32 * w));
  beat.valid = valid;
  beat.hits = count_ends(components);
  return beat;
}

// Expected count. A beat on res_data after edge e is counted from edge e + 2 on, and
// rst_n clears the count and drops every beat that left the port before its release.
class Reference {
 public:
  uint32_t count = 0;
  uint64_t wraps = 0;
  uint64_t counted_hits = 0;
  uint32_t largest = 0;
  uint32_t pending = 0;
  uint64_t wrap_edge = 0;
  uint32_t wrap_from = 0;
  uint32_t wrap_to = 0;

  void assert_reset() {
    count = 0;
    pending = 0;
  }

  void edge(uint64_t number, bool in_reset, const Beat& beat) {
    if (in_reset) {
      count = 0;
      pending = 0;
      return;
    }
    uint32_t before = count;
    count += pending;
    if (count < before) {
      wraps++;
      wrap_edge = number;
      wrap_from = before;
      wrap_to = count;
    }
    if (count > largest) largest = count;
    counted_hits += pending;
    pending = beat.valid ? beat.hits : 0;
  }
};

class Bench {
 public:
  Bench(VerilatedContext* context, const std::string& test) : dut(context), test_name(test) {}

  Vrgc_overrange dut;
  Reference reference;
  std::string test_name;
  uint64_t edges = 0;
  uint64_t checks = 0;
  bool in_reset = false;

  [[noreturn]] void fail(const char* where, uint32_t expected) {
    std::printf("BENCH FAIL test=%s edge %" PRIu64 " %s: count 0x%08" PRIx32 " (%" PRIu32 "), expected 0x%08" PRIx32
                " (%" PRIu32 ")\n",
                test_name.c_str(), edges, where, dut.count, dut.count, expected, expected);
    std::fflush(stdout);
    std::exit(1);
  }

  void check(const char* where) {
    checks++;
    if (dut.count != reference.count) fail(where, reference.count);
  }

  // one beat, checked after its inputs, the falling edge and the rising edge
  void beat(const Beat& next, bool reset, bool scan = false) {
    if (reset && !in_reset) reference.assert_reset();
    in_reset = reset;
    dut.rst_n = reset ? 0 : 1;
    dut.scan_en = scan ? 1 : 0;
    dut.res_valid = next.valid ? 1 : 0;
    for (int w = 0; w < DATA_WORDS; w++) dut.res_data[w] = next.words[w];
    dut.eval();
    check("after the inputs change");

    dut.clk = 0;
    dut.eval();
    check("after the falling edge");

    dut.clk = 1;
    dut.eval();
    edges++;
    reference.edge(edges, reset, next);
    check("after the rising edge");
  }

  // power-up state, then reset
  // rst_n starts high and falls after two edges, because a reset held low from time zero
  // gives the flops no falling edge to act on.
  void start(const Beat& idle) {
    dut.clk = 1;
    dut.rst_n = 1;
    dut.scan_en = 0;
    dut.res_valid = 0;
    for (int w = 0; w < DATA_WORDS; w++) dut.res_data[w] = idle.words[w];
    dut.eval();
    for (int i = 0; i < 2; i++) {
      dut.clk = 0;
      dut.eval();
      dut.clk = 1;
      dut.eval();
    }
    std::printf("- count before the first reset 0x%08" PRIx32 "\n", dut.count);
    in_reset = false;
    for (int i = 0; i < RESET_EDGES; i++) beat(idle, true);
  }

  void figures(double seconds) {
    std::printf("FIGURE overrange_edges %" PRIu64 "\n", edges);
    std::printf("FIGURE overrange_checks %" PRIu64 "\n", checks);
    std::printf("FIGURE overrange_counted_hits %" PRIu64 "\n", reference.counted_hits);
    std::printf("FIGURE overrange_wraps %" PRIu64 "\n", reference.wraps);
    if (reference.wraps != 0) {
      std::printf("- last wrap at edge %" PRIu64 ": 0x%08" PRIx32 " before, 0x%08" PRIx32 " after\n",
                  reference.wrap_edge, reference.wrap_from, reference.wrap_to);
    }
    std::printf("FIGURE overrange_largest_count 0x%08" PRIx32 "\n", reference.largest);
    std::printf("FIGURE overrange_final_count 0x%08" PRIx32 "\n", reference.count);
    std::printf("FIGURE overrange_seconds %.1f\n", seconds);
  }
};

[[noreturn]] void fail_run(const std::string& test, const std::string& message) {
  std::printf("BENCH FAIL test=%s: %s\n", test.c_str(), message.c_str());
  std::fflush(stdout);
  std::exit(1);
}

// long-run beats with exactly `ends` components at an end
std::vector<Beat> pattern_table(int ends, std::mt19937_64& random) {
  std::vector<Beat> table;
  for (int i = 0; i < 251; i++) {
    uint32_t components[COMPONENTS];
    int first_other = i % COMPONENTS;
    for (int k = 0; k < COMPONENTS; k++) {
      bool other = ((k - first_other + COMPONENTS) % COMPONENTS) < COMPONENTS - ends;
      if (other) {
        components[k] = NEAR_ENDS[random() % (sizeof(NEAR_ENDS) / sizeof(NEAR_ENDS[0]))];
      } else {
        components[k] = (random() & 1) ? TOP_END : BOTTOM_END;
      }
    }
    table.push_back(pack(true, components));
  }
  return table;
}

// beats of the table, cycled
void run_lap(Bench& bench, const std::vector<Beat>& table, uint64_t beats, uint64_t& phase) {
  size_t index = phase % table.size();
  for (uint64_t n = 0; n < beats; n++) {
    bench.beat(table[index], false);
    if (++index == table.size()) index = 0;
  }
  phase += beats;
}

// long run through the wrap, after an optional first lap that ends in a reset at the top
void run_long(Bench& bench, int ends, bool first_lap, std::mt19937_64& random) {
  std::vector<Beat> table = pattern_table(ends, random);
  uint64_t to_wrap = ((uint64_t{1} << 32) + ends - 1) / ends;
  uint64_t phase = 0;

  bench.start(table[0]);
  if (first_lap) {
    // After B beats from release the count holds B - 1 of them, the last still in flight, so
    // this lap ends one beat short of the wrap.
    run_lap(bench, table, to_wrap, phase);
    if (bench.reference.count < 0xFFFFFFF0u) {
      fail_run(bench.test_name, "first lap ended at a count below 0xFFFFFFF0");
    }
    std::printf("- count before reset 0x%08" PRIx32 "\n", bench.dut.count);
    for (int i = 0; i < RESET_EDGES; i++) bench.beat(table[i], true);
  }
  run_lap(bench, table, to_wrap + 4096, phase);
  if (bench.reference.wraps != 1) fail_run(bench.test_name, "the count did not wrap exactly once");
}

// random beats, hit counts, valid gaps, scan enable and resets
// Scan enable only holds the count's clock gate open, so the count must not change with it.
void run_random(Bench& bench, uint64_t beats, std::mt19937_64& random) {
  std::uniform_real_distribution<double> uniform(0.0, 1.0);
  const double valid_rates[] = {1.0, 0.9, 0.5, 0.1, 0.0};
  const double end_rates[] = {0.0, 0.05, 0.3, 0.7, 0.95, 1.0};
  uint64_t hit_counts[COMPONENTS + 1] = {};
  uint64_t invalid_with_ends = 0;
  uint64_t near_values = 0;
  uint64_t scan_beats = 0;
  uint64_t resets = 0;
  uint64_t resets_in_flight = 0;
  uint64_t release_beats = 0;

  uint32_t idle[COMPONENTS] = {};
  bench.start(pack(false, idle));

  double valid_rate = 1.0;
  double end_rate = 0.5;
  double scan_rate = 0.0;
  uint64_t phase_left = 0;
  int reset_left = 0;
  bool releasing = false;

  for (uint64_t n = 0; n < beats; n++) {
    if (phase_left == 0) {
      valid_rate = valid_rates[random() % 5];
      end_rate = end_rates[random() % 6];
      scan_rate = (random() % 4 == 0) ? 0.5 : 0.0;
      phase_left = 16 + random() % 2000;
    }
    phase_left--;

    // components: an end, a near-end value or any 14-bit value
    uint32_t components[COMPONENTS];
    for (int k = 0; k < COMPONENTS; k++) {
      double draw = uniform(random);
      if (draw < end_rate) {
        components[k] = (random() & 1) ? TOP_END : BOTTOM_END;
      } else if (random() & 1) {
        components[k] = NEAR_ENDS[random() % (sizeof(NEAR_ENDS) / sizeof(NEAR_ENDS[0]))];
        near_values++;
      } else {
        components[k] = random() & COMPONENT_MASK;
      }
    }
    Beat next = pack(uniform(random) < valid_rate, components);
    bool scan = uniform(random) < scan_rate;

    // resets of 8 to 16 edges
    if (reset_left == 0 && random() % 3000 == 0) {
      reset_left = RESET_EDGES + static_cast<int>(random() % 9);
      resets++;
      if (bench.reference.pending != 0) resets_in_flight++;
    }
    bool reset = reset_left > 0;
    if (reset) {
      reset_left--;
      releasing = reset_left == 0;
    } else if (releasing) {
      releasing = false;
      if (next.valid && next.hits != 0) release_beats++;
    }

    if (!reset) {
      if (next.valid) hit_counts[next.hits]++;
      if (!next.valid && next.hits != 0) invalid_with_ends++;
      if (scan) scan_beats++;
    }
    bench.beat(next, reset, scan);
  }

  // coverage of the run
  for (int h = 0; h <= COMPONENTS; h++) {
    std::printf("FIGURE overrange_beats_with_%d_hits %" PRIu64 "\n", h, hit_counts[h]);
    if (hit_counts[h] == 0) fail_run(bench.test_name, "no valid beat with " + std::to_string(h) + " hits");
  }
  std::printf("FIGURE overrange_resets %" PRIu64 "\n", resets);
  std::printf("FIGURE overrange_resets_with_beat_in_flight %" PRIu64 "\n", resets_in_flight);
  std::printf("FIGURE overrange_counted_first_beats_after_release %" PRIu64 "\n", release_beats);
  std::printf("FIGURE overrange_invalid_beats_with_ends %" PRIu64 "\n", invalid_with_ends);
  std::printf("FIGURE overrange_scan_enable_beats %" PRIu64 "\n", scan_beats);
  if (resets < 10 || resets_in_flight == 0 || release_beats == 0) {
    fail_run(bench.test_name, "too few resets in mid-traffic or on a counted beat after release");
  }
  if (invalid_with_ends == 0 || near_values == 0 || scan_beats == 0) {
    fail_run(bench.test_name, "no invalid beat with ends, near-end value or scan enable beat");
  }
}

std::string plusarg(int argc, char** argv, const char* name, const char* fallback) {
  std::string head = std::string("+") + name + "=";
  for (int i = 1; i < argc; i++) {
    if (std::strncmp(argv[i], head.c_str(), head.size()) == 0) return argv[i] + head.size();
  }
  return fallback;
}

}  // namespace

int main(int argc, char** argv) {
  std::string test = plusarg(argc, argv, "test", "random");
  uint64_t seed = std::strtoull(plusarg(argc, argv, "seed", "1").c_str(), nullptr, 0);
  uint64_t beats = std::strtoull(plusarg(argc, argv, "beats", "4000000").c_str(), nullptr, 0);

  VerilatedContext context;
  context.randReset(2);
  context.randSeed(static_cast<int>(seed));
  context.commandArgs(argc, argv);
  std::mt19937_64 random(seed);
  Bench bench(&context, test);
  auto started = std::chrono::steady_clock::now();

  if (test == "eight") {
    run_long(bench, COMPONENTS, true, random);
  } else if (test == "seven") {
    run_long(bench, COMPONENTS - 1, false, random);
  } else if (test == "random") {
    run_random(bench, beats, random);
  } else {
    fail_run(test, "unknown test");
  }

  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
  bench.figures(seconds);
  bench.dut.final();
  std::printf("BENCH PASS\n");
  return 0;
}
