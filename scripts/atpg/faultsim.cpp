// Stuck-at fault simulator on the combinational test model, 64 patterns to a word.
// Values are three-valued: a signal is a pair of words, bit k of `one` set where pattern k is 1 and
// bit k of `zero` set where it is 0; neither bit means unknown.

#include <algorithm>
#include <atomic>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <random>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

namespace {

enum Kind { INPUT = 0, CONST0, CONST1, UNKNOWN, STATE, GATE };
enum Op { NOT = 0, AND, OR, XOR, ZERO, ONE, BUF };

enum Status { UNDETECTED = 0, DETECTED = 1 };

struct Value {
    uint64_t one;
    uint64_t zero;
};

inline bool operator!=(const Value& a, const Value& b) { return a.one != b.one || a.zero != b.zero; }

const uint64_t ALL = ~uint64_t(0);

struct Fault {
    int type;  // 0 output node stuck, 1 gate input stuck
    int node;
    int pin;
    int stuck;
};

struct Injection {
    int pin;  // -1 for the output
    uint64_t mask;
    int stuck;
};

struct Engine {
    int node_count = 0;
    std::vector<int> kind, program, fanin_start, fanin, fanout_start, fanout, level;
    std::vector<int> op_start, ops;  // three ints an operation
    std::vector<int> topological;
    std::vector<int> free_inputs;    // free primary inputs, then state nodes: the pattern bits
    std::vector<char> capture_value, shift_value;  // per node of an input: 'f', '0', '1'
    std::vector<int> observe_node;
    std::vector<char> observe_capture;
    std::vector<int> observed_at;    // per node: first observation index, or -1
    std::vector<int> next_observations;
    std::vector<Fault> faults;
    std::vector<int> status;
    std::vector<long> first_pattern;
    std::vector<int> first_output;
    std::vector<int> states, next_of_state;  // flop state nodes and their next-state nodes
    int max_level = 0;

    std::vector<uint64_t> patterns;  // word-major: words x pattern bits
    int pattern_bits = 0;
    long pattern_count = 0;

    std::vector<Value> good, faulty;
    std::vector<unsigned> stamp;
    unsigned current = 0;
    std::vector<std::vector<int>> buckets;
    std::vector<char> queued;

    Value evaluate(int node, const std::vector<Value>& values, const std::vector<Value>* overlay,
                   const Injection* inject, int inject_count) const {
        Value slots[64];
        int inputs = fanin_start[node + 1] - fanin_start[node];
        for (int i = 0; i < inputs; i++) {
            int source = fanin[fanin_start[node] + i];
            slots[i] = (overlay && stamp[source] == current) ? (*overlay)[source] : values[source];
        }
        for (int k = 0; k < inject_count; k++) {
            if (inject[k].pin >= 0) {
                Value& v = slots[inject[k].pin];
                uint64_t m = inject[k].mask;
                if (inject[k].stuck) {
                    v.one |= m;
                    v.zero &= ~m;
                } else {
                    v.zero |= m;
                    v.one &= ~m;
                }
            }
        }
        int n = inputs;
        for (int o = op_start[program[node]]; o < op_start[program[node] + 1]; o += 3) {
            const Value& a = slots[ops[o + 1]];
            const Value& b = slots[ops[o + 2]];
            Value r;
            switch (ops[o]) {
                case NOT: r = {a.zero, a.one}; break;
                case AND: r = {a.one & b.one, a.zero | b.zero}; break;
                case OR: r = {a.one | b.one, a.zero & b.zero}; break;
                case XOR: r = {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)}; break;
                case ZERO: r = {0, ALL}; break;
                case ONE: r = {ALL, 0}; break;
                default: r = a; break;
            }
            slots[n++] = r;
        }
        Value out = slots[n - 1];
        for (int k = 0; k < inject_count; k++) {
            if (inject[k].pin < 0) {
                uint64_t m = inject[k].mask;
                if (inject[k].stuck) {
                    out.one |= m;
                    out.zero &= ~m;
                } else {
                    out.zero |= m;
                    out.one &= ~m;
                }
            }
        }
        return out;
    }

    bool load(const char* path) {
        std::ifstream in(path);
        if (!in) return false;
        std::string word;
        in >> word >> node_count;
        kind.resize(node_count);
        program.resize(node_count);
        fanin_start.assign(node_count + 1, 0);
        std::vector<std::vector<int>> lists(node_count);
        for (int n = 0; n < node_count; n++) {
            int count;
            in >> kind[n] >> program[n] >> count;
            lists[n].resize(count);
            for (int i = 0; i < count; i++) in >> lists[n][i];
        }
        for (int n = 0; n < node_count; n++) {
            fanin_start[n + 1] = fanin_start[n] + (int)lists[n].size();
            fanin.insert(fanin.end(), lists[n].begin(), lists[n].end());
        }
        int program_count;
        in >> word >> program_count;
        op_start.assign(program_count + 1, 0);
        for (int p = 0; p < program_count; p++) {
            int count;
            in >> count;
            for (int i = 0; i < 3 * count; i++) {
                int v;
                in >> v;
                ops.push_back(v);
            }
            op_start[p + 1] = (int)ops.size();
        }
        int input_count;
        in >> word >> input_count;
        capture_value.assign(node_count, 'f');
        shift_value.assign(node_count, 'f');
        for (int i = 0; i < input_count; i++) {
            int node;
            std::string capture, shift;
            in >> node >> capture >> shift;
            capture_value[node] = capture[0];
            shift_value[node] = shift[0];
            if (capture[0] == 'f') free_inputs.push_back(node);
        }
        int state_count;
        in >> word >> state_count;
        states.resize(state_count);
        next_of_state.resize(state_count);
        for (int i = 0; i < state_count; i++) in >> states[i] >> next_of_state[i];
        for (int s : states) free_inputs.push_back(s);
        pattern_bits = (int)free_inputs.size();
        int observe_count;
        in >> word >> observe_count;
        observe_node.resize(observe_count);
        observe_capture.resize(observe_count);
        observed_at.assign(node_count, -1);
        next_observations.assign(observe_count, -1);
        for (int i = 0; i < observe_count; i++) {
            int mask;
            in >> observe_node[i] >> mask;
            observe_capture[i] = (char)mask;
        }
        // Observation lists per node, in file order
        for (int i = observe_count - 1; i >= 0; i--) {
            if (!observe_capture[i]) continue;
            next_observations[i] = observed_at[observe_node[i]];
            observed_at[observe_node[i]] = i;
        }
        int fault_count;
        in >> word >> fault_count;
        faults.resize(fault_count);
        for (int i = 0; i < fault_count; i++) in >> faults[i].type >> faults[i].node >> faults[i].pin >> faults[i].stuck;
        if (!in) return false;
        status.assign(fault_count, UNDETECTED);
        first_pattern.assign(fault_count, -1);
        first_output.assign(fault_count, -1);

        // Levels and fanout
        std::vector<int> pending(node_count);
        std::vector<std::vector<int>> outs(node_count);
        for (int n = 0; n < node_count; n++) {
            pending[n] = fanin_start[n + 1] - fanin_start[n];
            for (int i = fanin_start[n]; i < fanin_start[n + 1]; i++) outs[fanin[i]].push_back(n);
        }
        level.assign(node_count, 0);
        std::vector<int> ready;
        for (int n = 0; n < node_count; n++)
            if (!pending[n]) ready.push_back(n);
        while (!ready.empty()) {
            int n = ready.back();
            ready.pop_back();
            topological.push_back(n);
            for (int m : outs[n]) {
                level[m] = std::max(level[m], level[n] + 1);
                if (--pending[m] == 0) ready.push_back(m);
            }
        }
        if ((int)topological.size() != node_count) return false;
        std::stable_sort(topological.begin(), topological.end(), [&](int a, int b) { return level[a] < level[b]; });
        fanout_start.assign(node_count + 1, 0);
        for (int n = 0; n < node_count; n++) {
            fanout_start[n + 1] = fanout_start[n] + (int)outs[n].size();
            fanout.insert(fanout.end(), outs[n].begin(), outs[n].end());
            max_level = std::max(max_level, level[n]);
        }
        good.assign(node_count, {0, 0});
        faulty.assign(node_count, {0, 0});
        stamp.assign(node_count, 0);
        buckets.assign(max_level + 1, {});
        queued.assign(node_count, 0);
        return true;
    }

    Value source_value(int node, char mode_value, const uint64_t* word_inputs, int input_index) const {
        switch (kind[node]) {
            case CONST0: return {0, ALL};
            case CONST1: return {ALL, 0};
            case UNKNOWN: return {0, 0};
            default: break;
        }
        if (mode_value == '0') return {0, ALL};
        if (mode_value == '1') return {ALL, 0};
        uint64_t w = word_inputs[input_index];
        return {w, ~w};
    }

    // Good machine of the capture frame for one word of patterns
    void simulate_good(const uint64_t* word) {
        int bit = 0;
        for (int node : free_inputs) good[node] = {word[bit], ~word[bit]}, bit++;
        for (int node : topological) {
            int k = kind[node];
            if (k == GATE) {
                good[node] = evaluate(node, good, nullptr, nullptr, 0);
            } else if (k == CONST0) {
                good[node] = {0, ALL};
            } else if (k == CONST1) {
                good[node] = {ALL, 0};
            } else if (k == UNKNOWN) {
                good[node] = {0, 0};
            } else if (k == INPUT && capture_value[node] != 'f') {
                good[node] = capture_value[node] == '1' ? Value{ALL, 0} : Value{0, ALL};
            }
        }
    }

    // One fault against the current good values; returns the detecting bits and the observation
    uint64_t propagate(int f, uint64_t valid, int* where) {
        const Fault& fault = faults[f];
        current++;
        int start = fault.node;
        Value value;
        if (fault.type == 0) {
            value = fault.stuck ? Value{ALL, 0} : Value{0, ALL};
        } else {
            Injection inject{fault.pin, ALL, fault.stuck};
            value = evaluate(start, good, nullptr, &inject, 1);
        }
        value.one = (value.one & valid) | (good[start].one & ~valid);
        value.zero = (value.zero & valid) | (good[start].zero & ~valid);
        if (!(value != good[start])) return 0;
        faulty[start] = value;
        stamp[start] = current;
        int low = level[start], high = level[start];
        auto check = [&](int node) -> uint64_t {
            for (int o = observed_at[node]; o >= 0; o = next_observations[o]) {
                const Value& g = good[node];
                const Value& v = faulty[node];
                uint64_t bits = ((g.one & v.zero) | (g.zero & v.one)) & valid;
                if (bits) {
                    *where = o;
                    return bits;
                }
            }
            return 0;
        };
        uint64_t found = check(start);
        if (found) return found;
        auto push_fanout = [&](int node) {
            for (int i = fanout_start[node]; i < fanout_start[node + 1]; i++) {
                int m = fanout[i];
                if (!queued[m]) {
                    queued[m] = 1;
                    buckets[level[m]].push_back(m);
                    high = std::max(high, level[m]);
                }
            }
        };
        push_fanout(start);
        for (int l = low + 1; l <= high; l++) {
            for (size_t i = 0; i < buckets[l].size(); i++) {
                int node = buckets[l][i];
                queued[node] = 0;
                if (found) continue;
                Value v = evaluate(node, good, &faulty, nullptr, 0);
                if (v != good[node]) {
                    faulty[node] = v;
                    stamp[node] = current;
                    found = check(node);
                    if (!found) push_fanout(node);
                }
            }
            buckets[l].clear();
        }
        return found;
    }

    // Fault simulation of pattern words [from, to); drops detected faults, returns the useful bits
    long run(int from, int to, std::vector<uint64_t>* useful) {
        long detected = 0;
        for (int w = from; w < to; w++) {
            const uint64_t* word = &patterns[(size_t)w * pattern_bits];
            long remaining = pattern_count - (long)w * 64;
            uint64_t valid = remaining >= 64 ? ALL : ((uint64_t(1) << remaining) - 1);
            simulate_good(word);
            uint64_t used = 0;
            for (size_t f = 0; f < faults.size(); f++) {
                if (status[f] != UNDETECTED) continue;
                int where = -1;
                uint64_t bits = propagate((int)f, valid, &where);
                if (bits) {
                    int b = __builtin_ctzll(bits);
                    status[f] = DETECTED;
                    first_pattern[f] = (long)w * 64 + b;
                    first_output[f] = where;
                    used |= uint64_t(1) << b;
                    detected++;
                }
            }
            if (useful) useful->push_back(used);
        }
        return detected;
    }

    // Shift frames: flush sequence through the chains, 63 faults to a word beside the good machine
    // in bit 0. Every flop starts unknown.
    long flush(const int* fault_list, int count, const int* scan_in_nodes, int chains, const int* scan_out_obs,
               int cycles, const char* sequence, int sequence_length, char* good_out, int threads) {
        std::vector<int> scan_index(node_count, -1);
        for (int c = 0; c < chains; c++) scan_index[scan_in_nodes[c]] = c;
        int groups = std::max(1, (count + 62) / 63);
        std::atomic<int> next_group(0);
        std::atomic<long> detected(0);
        auto worker = [&]() {
            std::vector<Value> values(node_count), next(states.size());
            std::vector<std::vector<Injection>> inject(node_count);
            for (int g = next_group++; g < groups; g = next_group++) {
                int start = g * 63;
                int group = std::min(63, count - start);
                for (auto& list : inject) list.clear();
                for (int i = 0; i < group; i++) {
                    const Fault& fault = faults[fault_list[start + i]];
                    inject[fault.node].push_back({fault.type == 0 ? -1 : fault.pin, uint64_t(1) << (i + 1), fault.stuck});
                }
                uint64_t alive = 0;
                for (int i = 0; i < group; i++) alive |= uint64_t(1) << (i + 1);
                bool record = g == 0 && good_out;
                for (int s : states) values[s] = {0, 0};
                for (int t = 0; t < cycles && (alive || record); t++) {
                    char bit = sequence[t % sequence_length];
                    for (int node : topological) {
                        int k = kind[node];
                        const std::vector<Injection>& here = inject[node];
                        Value v;
                        if (k == GATE) {
                            v = evaluate(node, values, nullptr, here.data(), (int)here.size());
                        } else {
                            if (k == STATE) {
                                v = values[node];
                            } else if (k == CONST0) {
                                v = {0, ALL};
                            } else if (k == CONST1) {
                                v = {ALL, 0};
                            } else if (k == UNKNOWN) {
                                v = {0, 0};
                            } else if (scan_index[node] >= 0) {
                                v = bit == '1' ? Value{ALL, 0} : Value{0, ALL};
                            } else if (shift_value[node] == '1') {
                                v = {ALL, 0};
                            } else {
                                v = {0, ALL};
                            }
                            for (const Injection& j : here) {
                                if (j.stuck) {
                                    v.one |= j.mask;
                                    v.zero &= ~j.mask;
                                } else {
                                    v.zero |= j.mask;
                                    v.one &= ~j.mask;
                                }
                            }
                        }
                        values[node] = v;
                    }
                    for (int c = 0; c < chains; c++) {
                        const Value& v = values[observe_node[scan_out_obs[c]]];
                        uint64_t g1 = (v.one & 1) ? ALL : 0;
                        uint64_t g0 = (v.zero & 1) ? ALL : 0;
                        if (record) good_out[(size_t)t * chains + c] = g1 ? '1' : (g0 ? '0' : 'X');
                        uint64_t bits = ((g1 & v.zero) | (g0 & v.one)) & alive;
                        while (bits) {
                            int b = __builtin_ctzll(bits);
                            bits &= bits - 1;
                            int f = fault_list[start + b - 1];
                            status[f] = DETECTED;
                            first_pattern[f] = -2 - t;
                            first_output[f] = scan_out_obs[c];
                            alive &= ~(uint64_t(1) << b);
                            detected++;
                        }
                    }
                    for (size_t s = 0; s < states.size(); s++) next[s] = values[next_of_state[s]];
                    for (size_t s = 0; s < states.size(); s++) values[states[s]] = next[s];
                }
            }
        };
        std::vector<std::thread> pool;
        for (int i = 1; i < threads; i++) pool.emplace_back(worker);
        worker();
        for (auto& thread : pool) thread.join();
        return detected;
    }
};

}  // namespace

extern "C" {

void* fs_load(const char* path) {
    Engine* engine = new Engine();
    if (!engine->load(path)) {
        delete engine;
        return nullptr;
    }
    return engine;
}

void fs_free(void* handle) { delete static_cast<Engine*>(handle); }

int fs_pattern_bits(void* handle) { return static_cast<Engine*>(handle)->pattern_bits; }
long fs_pattern_count(void* handle) { return static_cast<Engine*>(handle)->pattern_count; }
int fs_fault_count(void* handle) { return (int)static_cast<Engine*>(handle)->faults.size(); }

void fs_get_status(void* handle, int* status, long* pattern, int* output) {
    Engine* e = static_cast<Engine*>(handle);
    for (size_t f = 0; f < e->faults.size(); f++) {
        status[f] = e->status[f];
        pattern[f] = e->first_pattern[f];
        output[f] = e->first_output[f];
    }
}

void fs_set_status(void* handle, const int* status) {
    Engine* e = static_cast<Engine*>(handle);
    for (size_t f = 0; f < e->faults.size(); f++) {
        e->status[f] = status[f];
        if (status[f] == UNDETECTED) {
            e->first_pattern[f] = -1;
            e->first_output[f] = -1;
        }
    }
}

// Appends patterns, given bit-major (pattern_bits bytes a pattern, 0 or 1)
void fs_add_patterns(void* handle, const unsigned char* bits, long count) {
    Engine* e = static_cast<Engine*>(handle);
    for (long p = 0; p < count; p++) {
        long index = e->pattern_count + p;
        if (index % 64 == 0) e->patterns.resize(e->patterns.size() + e->pattern_bits, 0);
        uint64_t* word = &e->patterns[(size_t)(index / 64) * e->pattern_bits];
        for (int i = 0; i < e->pattern_bits; i++)
            if (bits[(size_t)p * e->pattern_bits + i]) word[i] |= uint64_t(1) << (index % 64);
    }
    e->pattern_count += count;
}

void fs_get_patterns(void* handle, unsigned char* bits) {
    Engine* e = static_cast<Engine*>(handle);
    for (long p = 0; p < e->pattern_count; p++) {
        const uint64_t* word = &e->patterns[(size_t)(p / 64) * e->pattern_bits];
        for (int i = 0; i < e->pattern_bits; i++) bits[(size_t)p * e->pattern_bits + i] = (word[i] >> (p % 64)) & 1;
    }
}

void fs_clear_patterns(void* handle) {
    Engine* e = static_cast<Engine*>(handle);
    e->patterns.clear();
    e->pattern_count = 0;
}

// Fault simulation of the patterns from pattern index `from` on (a multiple of 64); useful gets one
// byte a pattern, 1 where the pattern was the first to detect some fault
long fs_run(void* handle, long from, unsigned char* useful) {
    Engine* e = static_cast<Engine*>(handle);
    std::vector<uint64_t> masks;
    int words = (int)((e->pattern_count + 63) / 64);
    long detected = e->run((int)(from / 64), words, &masks);
    if (useful) {
        for (size_t w = 0; w < masks.size(); w++)
            for (int b = 0; b < 64; b++) {
                long p = (long)(from / 64 + w) * 64 + b;
                if (p < e->pattern_count) useful[p - from] = (masks[w] >> b) & 1;
            }
    }
    return detected;
}

// Random patterns until `patience` words in a row detect fewer than `least` faults, or `limit`
// words; only patterns that first detect a fault are kept
long fs_random(void* handle, unsigned seed, int limit, int patience, int least) {
    Engine* e = static_cast<Engine*>(handle);
    std::mt19937_64 random(seed);
    std::vector<uint64_t> kept;
    long kept_count = 0;
    int idle = 0;
    long total = 0;
    std::vector<uint64_t> saved_patterns = e->patterns;
    long saved_count = e->pattern_count;
    for (int w = 0; w < limit && idle < patience; w++) {
        e->patterns.assign(e->pattern_bits, 0);
        for (int i = 0; i < e->pattern_bits; i++) e->patterns[i] = random();
        e->pattern_count = 64;
        std::vector<uint64_t> masks;
        std::vector<long> before = e->first_pattern;
        long detected = e->run(0, 1, &masks);
        total += detected;
        idle = detected < least ? idle + 1 : 0;
        uint64_t used = masks[0];
        // renumber first patterns to their kept positions
        std::vector<long> position(64, -1);
        for (int b = 0; b < 64; b++) {
            if (!((used >> b) & 1)) continue;
            long index = saved_count + kept_count;
            if (index % 64 == 0) saved_patterns.resize(saved_patterns.size() + e->pattern_bits, 0);
            uint64_t* word = &saved_patterns[(size_t)(index / 64) * e->pattern_bits];
            for (int i = 0; i < e->pattern_bits; i++)
                if ((e->patterns[i] >> b) & 1) word[i] |= uint64_t(1) << (index % 64);
            position[b] = index;
            kept_count++;
        }
        for (size_t f = 0; f < e->faults.size(); f++)
            if (before[f] < 0 && e->first_pattern[f] >= 0 && e->first_pattern[f] < 64)
                e->first_pattern[f] = position[e->first_pattern[f]];
    }
    e->patterns = saved_patterns;
    e->pattern_count = saved_count + kept_count;
    return total;
}

// Good machine values of the observation points for one pattern word: 'X', '0' or '1' per pattern
// and observation, pattern-major
void fs_good(void* handle, long word_index, char* out) {
    Engine* e = static_cast<Engine*>(handle);
    e->simulate_good(&e->patterns[(size_t)word_index * e->pattern_bits]);
    size_t count = e->observe_node.size();
    for (int b = 0; b < 64; b++)
        for (size_t o = 0; o < count; o++) {
            const Value& v = e->good[e->observe_node[o]];
            out[b * count + o] = ((v.one >> b) & 1) ? '1' : (((v.zero >> b) & 1) ? '0' : 'X');
        }
}

// Node values of the capture frame, or of the shift frame, with all pattern bits unknown: constants
// show where the constraints tie logic. One byte a node: '0', '1' or 'X'.
void fs_constants(void* handle, char* out, int shift) {
    Engine* e = static_cast<Engine*>(handle);
    const std::vector<char>& held = shift ? e->shift_value : e->capture_value;
    std::vector<Value>& g = e->good;
    for (int node : e->free_inputs) g[node] = {0, 0};
    for (int node : e->topological) {
        int k = e->kind[node];
        if (k == GATE) g[node] = e->evaluate(node, g, nullptr, nullptr, 0);
        else if (k == CONST0) g[node] = {0, ALL};
        else if (k == CONST1) g[node] = {ALL, 0};
        else if (k == UNKNOWN) g[node] = {0, 0};
        else if (k == INPUT && held[node] != 'f') g[node] = held[node] == '1' ? Value{ALL, 0} : Value{0, ALL};
    }
    for (int n = 0; n < e->node_count; n++) out[n] = (g[n].one & 1) ? '1' : ((g[n].zero & 1) ? '0' : 'X');
}

long fs_flush(void* handle, const int* faults, int count, const int* scan_in_nodes, int chains,
              const int* scan_out_obs, int cycles, const char* sequence, int sequence_length, char* good_out,
              int threads) {
    Engine* e = static_cast<Engine*>(handle);
    return e->flush(faults, count, scan_in_nodes, chains, scan_out_obs, cycles, sequence, sequence_length, good_out,
                    threads);
}

}
