// ----------------------------------------------------------------------------
// butterfly_check.cpp
// Butterfly against a bit-exact reference
// ----------------------------------------------------------------------------

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cinttypes>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <functional>
#include <memory>
#include <string>
#include <thread>
#include <vector>

#include "Vcpd_butterfly.h"
#include "verilated.h"

// ============================================================================
// Reference
// ============================================================================

struct Operands {
    uint32_t a         = 0;
    uint32_t b         = 0;
    uint32_t entry     = 0;
    bool     upper     = false;
    bool     inverse   = false;
    bool     scale     = false;
    bool     conjugate = false;
};

struct Outcome {
    uint32_t result_0  = 0;
    uint32_t result_1  = 0;
    bool     saturated = false;

    bool operator==(const Outcome& other) const {
        return result_0 == other.result_0 && result_1 == other.result_1 && saturated == other.saturated;
    }
};

static int64_t low_half(uint32_t word) { return int16_t(word & 0xFFFF); }
static int64_t high_half(uint32_t word) { return int16_t(word >> 16); }

static uint32_t pack(int64_t real, int64_t imag) {
    return (uint32_t(imag & 0xFFFF) << 16) | uint32_t(real & 0xFFFF);
}

static int64_t sat16(int64_t value, bool& clamped) {
    if (value > 32767) {
        clamped = true;
        return 32767;
    }
    if (value < -32768) {
        clamped = true;
        return -32768;
    }
    return value;
}

static Outcome butterfly(const Operands& in) {
    int64_t a_real = low_half(in.a);
    int64_t a_imag = high_half(in.a);
    int64_t b_real = low_half(in.b);
    int64_t b_imag = high_half(in.b);

    // Entry {S_e, C_e}, unfolded for k of 256 or more
    int64_t cosine = in.upper ? -high_half(in.entry) : low_half(in.entry);
    int64_t sine   = in.upper ? low_half(in.entry) : high_half(in.entry);

    int64_t sum_real  = a_real + b_real;
    int64_t sum_imag  = a_imag + b_imag;
    int64_t diff_real = a_real - b_real;
    int64_t diff_imag = a_imag - b_imag;

    int64_t product_real;
    int64_t product_imag;
    if (in.inverse) {
        product_real = diff_real * cosine - diff_imag * sine;
        product_imag = diff_imag * cosine + diff_real * sine;
    } else {
        product_real = diff_real * cosine + diff_imag * sine;
        product_imag = diff_imag * cosine - diff_real * sine;
    }

    int     s        = in.scale ? 1 : 0;
    int64_t half     = int64_t(1) << (14 + s);
    bool    clamped  = false;
    int64_t x0_real  = sat16((sum_real + s) >> s, clamped);
    int64_t x0_imag  = sat16((sum_imag + s) >> s, clamped);
    int64_t x1_real  = sat16((product_real + half) >> (15 + s), clamped);
    int64_t x1_imag  = sat16((product_imag + half) >> (15 + s), clamped);

    // Conjugate of phase C, clamped again
    if (in.conjugate) {
        x0_imag = sat16(-x0_imag, clamped);
        x1_imag = sat16(-x1_imag, clamped);
    }

    return {pack(x0_real, x0_imag), pack(x1_real, x1_imag), clamped};
}

// ============================================================================
// Reference against the Python model
// ============================================================================

// Each case is a whole transform: the reference butterfly run over the ten
// passes must give the model's output words and its saturation flag.
static int transforms_against_model(const char* path) {
    std::ifstream file(path);
    std::string   keyword;
    long          declared = 0;
    if (!(file >> keyword >> declared) || keyword != "transforms" || declared <= 0) {
        std::printf("cannot read the transform count of %s\n", path);
        return 1;
    }

    long     transforms  = 0;
    long     differing   = 0;
    long     clamping    = 0;
    uint64_t butterflies = 0;
    while (file >> keyword) {
        int      inverse;
        unsigned mask;
        int      conjugate;
        int      model_saturated;
        if (keyword != "transform" || !(file >> inverse >> mask >> conjugate >> model_saturated)) {
            std::printf("unreadable case header in %s\n", path);
            return 1;
        }

        std::vector<uint32_t> table(256);
        std::vector<uint32_t> x(1024);
        std::vector<uint32_t> expected(1024);
        for (auto& word : table) file >> std::hex >> word;
        for (auto& word : x) file >> std::hex >> word;
        for (auto& word : expected) file >> std::hex >> word;
        file >> std::dec;
        if (!file) {
            std::printf("transform %ld of %s is cut short\n", transforms, path);
            return 1;
        }

        bool saturated = false;
        for (int pass = 0; pass < 10; pass++) {
            int span = 512 >> pass;
            for (int j = 0; j < 512; j++) {
                int group = j >> (9 - pass);
                int m     = j & (span - 1);
                int i0    = 2 * group * span + m;
                int i1    = i0 + span;
                int k     = m << pass;

                Operands in;
                in.a         = x[i0];
                in.b         = x[i1];
                in.entry     = table[k % 256];
                in.upper     = k >= 256;
                in.inverse   = inverse != 0;
                in.scale     = (mask >> pass) & 1;
                in.conjugate = conjugate != 0 && pass == 9;

                Outcome out = butterfly(in);
                x[i0]       = out.result_0;
                x[i1]       = out.result_1;
                saturated  |= out.saturated;
                butterflies++;
            }
        }

        if (x != expected || saturated != (model_saturated != 0)) {
            if (differing < 5) std::printf("transform %ld differs from the model\n", transforms);
            differing++;
        }
        clamping += saturated;
        transforms++;
    }

    std::printf("reference against model: %ld transforms (%ld with a clamp), %" PRIu64
                " butterflies, %ld differ\n",
                transforms, clamping, butterflies, differing);
    if (transforms != declared) {
        std::printf("read %ld transforms of the %ld declared\n", transforms, declared);
        return 1;
    }
    return differing == 0 ? 0 : 1;
}

// ============================================================================
// Bench
// ============================================================================

// Results appear on the fourth rising edge, counting the one that takes
// the operands.
constexpr int LATENCY = 4;

struct Tally {
    uint64_t                 compared   = 0;
    uint64_t                 clamped    = 0;
    uint64_t                 mismatches = 0;
    std::vector<std::string> first;
};

class Rng {
public:
    explicit Rng(uint64_t seed) : state(seed) {}

    uint64_t next() {
        uint64_t z = (state += 0x9E3779B97F4A7C15ull);
        z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
        z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
        return z ^ (z >> 31);
    }

    // Random half word, one in eight a corner value
    uint32_t half() {
        static const uint32_t corners[8] = {0x8000, 0x7FFF, 0x8001, 0x0000, 0xFFFF, 0x0001, 0x7FFE, 0xC000};
        uint64_t draw = next();
        if ((draw & 7) == 0) return corners[(draw >> 3) & 7];
        return uint32_t(draw >> 32) & 0xFFFF;
    }

    uint32_t word() { return (half() << 16) | half(); }

    bool bit() { return next() & 1; }

private:
    uint64_t state;
};

static std::string describe(const Operands& in, const Outcome& expected, const Outcome& seen) {
    char text[256];
    std::snprintf(text, sizeof text,
                  "a %08x b %08x entry %08x upper %d inverse %d scale %d conjugate %d: "
                  "expected %08x %08x %d, seen %08x %08x %d",
                  in.a, in.b, in.entry, in.upper, in.inverse, in.scale, in.conjugate,
                  expected.result_0, expected.result_1, expected.saturated,
                  seen.result_0, seen.result_1, seen.saturated);
    return text;
}

class Bench {
public:
    explicit Bench(Tally& tally) : tally(tally), top(new Vcpd_butterfly{&context}) {}

    ~Bench() { top->final(); }

    void cycle(const Operands& in, bool compare) {
        top->clk           = 0;
        top->inverse       = in.inverse;
        top->scale         = in.scale;
        top->conjugate     = in.conjugate;
        top->operand_a     = in.a;
        top->operand_b     = in.b;
        top->twiddle_entry = in.entry;
        top->twiddle_upper = in.upper;
        top->eval();
        top->clk = 1;
        top->eval();

        flight[issued % LATENCY] = {in, compare};
        issued++;
        last = in;
        if (issued >= LATENCY) check(flight[(issued - LATENCY) % LATENCY]);
    }

    // The settings are sampled in stages 1 to 4, so a change must wait until
    // the operands in flight have left. Drain cycles carry random operands
    // under the old settings and are not compared.
    void drain(Rng& rng) {
        for (int i = 0; i < LATENCY - 1; i++) {
            Operands idle = last;
            idle.a        = rng.word();
            idle.b        = rng.word();
            idle.entry    = rng.word();
            idle.upper    = rng.bit();
            cycle(idle, false);
        }
    }

private:
    struct Flight {
        Operands in;
        bool     compare = false;
    };

    void check(const Flight& flight) {
        if (!flight.compare) return;
        Outcome expected = butterfly(flight.in);
        Outcome seen{top->result_0, top->result_1, top->saturated != 0};
        tally.compared++;
        tally.clamped += expected.saturated;
        if (!(expected == seen)) {
            if (tally.first.size() < 5) tally.first.push_back(describe(flight.in, expected, seen));
            tally.mismatches++;
        }
    }

    Tally&                          tally;
    VerilatedContext                context;
    std::unique_ptr<Vcpd_butterfly> top;
    Flight                          flight[LATENCY];
    uint64_t                        issued = 0;
    Operands                        last;
};

// ============================================================================
// Stimulus
// ============================================================================

// A 16-bit operand minus a 16-bit operand gives -65,535 to 65,535, so every
// 17-bit difference is reached but -65,536. The first operand is drawn at
// random from the values that keep the second one in range, which also
// moves the sum through its range.
constexpr int64_t DIFFERENCE_LOW  = -65535;
constexpr int64_t DIFFERENCE_HIGH = 65535;
constexpr int64_t DIFFERENCES     = DIFFERENCE_HIGH - DIFFERENCE_LOW + 1;

static void split_difference(int64_t difference, Rng& rng, int64_t& first, int64_t& second) {
    int64_t low  = difference - 32768 > -32768 ? difference - 32768 : -32768;
    int64_t high = difference + 32767 < 32767 ? difference + 32767 : 32767;
    first        = low + int64_t(rng.next() % uint64_t(high - low + 1));
    second       = first - difference;
}

// A twiddle at the multiplier is a 17-bit value from -32,768 to 32,768, so
// its upper part [16:8] spans -128 to 128, and 128 comes only from 32,768.
// The lower byte is held at a value with its top bit set, except where the
// upper part is 128.
constexpr int UPPER_LOW  = -128;
constexpr int UPPER_HIGH = 128;

static int64_t twiddle_value(int upper_part, int lower_byte) {
    return upper_part == UPPER_HIGH ? 32768 : int64_t(upper_part) * 256 + lower_byte;
}

// Sweep 1: real difference against the upper cosine part
constexpr int     SWEEP_COSINE_LOW = 0xB7;
constexpr int64_t SWEEP_SINE       = 12540;
constexpr int64_t SWEEP_A_IMAG     = -20000;
constexpr int64_t SWEEP_B_IMAG     = 9000;

static Operands cosine_operands(int upper_part, int64_t difference, bool scale, Rng& rng) {
    int64_t cosine = twiddle_value(upper_part, SWEEP_COSINE_LOW);
    int64_t a_real;
    int64_t b_real;
    split_difference(difference, rng, a_real, b_real);

    // 32,768 exists only as the unfolded -S_e, other values take both forms
    Operands in;
    in.upper = cosine == 32768 || ((upper_part + difference) & 1);
    in.a     = pack(a_real, SWEEP_A_IMAG);
    in.b     = pack(b_real, SWEEP_B_IMAG);
    in.entry = in.upper ? pack(SWEEP_SINE, -cosine) : pack(cosine, SWEEP_SINE);
    in.scale = scale;
    return in;
}

// Sweep 2: imaginary difference against the upper sine part. The sine at
// the multiplier reaches 32,768 only when the inverse negates an entry of
// -32,768, and -32,768 only without the inverse.
constexpr int     SWEEP_SINE_LOW = 0xC9;
constexpr int64_t SWEEP_COSINE   = -30274;
constexpr int64_t SWEEP_A_REAL   = 17000;
constexpr int64_t SWEEP_B_REAL   = -4000;

static int sine_upper_high(bool inverse) { return inverse ? UPPER_HIGH : UPPER_HIGH - 1; }

static Operands sine_operands(int upper_part, int64_t difference, bool scale, bool inverse, bool conjugate,
                              Rng& rng) {
    int64_t sine        = twiddle_value(upper_part, SWEEP_SINE_LOW);
    int64_t unfold_sine = inverse ? -sine : sine;
    int64_t a_imag;
    int64_t b_imag;
    split_difference(difference, rng, a_imag, b_imag);

    Operands in;
    in.upper     = (upper_part + difference) & 1;
    in.a         = pack(SWEEP_A_REAL, a_imag);
    in.b         = pack(SWEEP_B_REAL, b_imag);
    in.entry     = in.upper ? pack(unfold_sine, -SWEEP_COSINE) : pack(SWEEP_COSINE, unfold_sine);
    in.inverse   = inverse;
    in.scale     = scale;
    in.conjugate = conjugate;
    return in;
}

// Random passes of 1 to 512 butterflies, each with its own settings
static void random_passes(Bench& bench, Rng& rng, uint64_t results) {
    while (results > 0) {
        bool     inverse   = rng.bit();
        bool     scale     = rng.bit();
        bool     conjugate = rng.bit();
        uint64_t length    = 1 + rng.next() % 512;
        for (; length > 0 && results > 0; length--, results--) {
            Operands in;
            in.a         = rng.word();
            in.b         = rng.word();
            in.entry     = rng.word();
            in.upper     = rng.bit();
            in.inverse   = inverse;
            in.scale     = scale;
            in.conjugate = conjugate;
            bench.cycle(in, true);
        }
        bench.drain(rng);
    }
}

// ============================================================================
// Jobs
// ============================================================================

// Each job runs on a model of its own and ends with a drain, so the jobs
// can be spread over the threads in any order with the same results.
struct Job {
    int                               section;
    std::string                       label;
    uint64_t                          expected;
    std::function<void(Bench&, Rng&)> body;
    Tally                             tally;
    double                            begun  = 0;
    double                            ended  = 0;
};

constexpr int      UPPER_CHUNK    = 16;
constexpr uint64_t SAMPLED_PAIRS  = 1000000;
constexpr uint64_t RANDOM_CHUNK   = 1000000;
constexpr uint64_t RANDOM_RESULTS = 25000000;

static std::string settings_label(bool inverse, bool conjugate, bool scale) {
    return "inverse " + std::to_string(inverse) + " conjugate " + std::to_string(conjugate) + " scale " +
           std::to_string(scale);
}

static std::vector<Job> job_list() {
    std::vector<Job> jobs;

    // Section 1
    for (bool scale : {false, true}) {
        std::string label = "diff_real x cos_high, scale " + std::to_string(scale);
        for (int first = UPPER_LOW; first <= UPPER_HIGH; first += UPPER_CHUNK) {
            int last = std::min(first + UPPER_CHUNK - 1, UPPER_HIGH);
            jobs.push_back({1, label, uint64_t(DIFFERENCES) * (last - first + 1),
                            [=](Bench& bench, Rng& rng) {
                                for (int upper_part = first; upper_part <= last; upper_part++) {
                                    for (int64_t d = DIFFERENCE_LOW; d <= DIFFERENCE_HIGH; d++) {
                                        bench.cycle(cosine_operands(upper_part, d, scale, rng), true);
                                    }
                                }
                                bench.drain(rng);
                            },
                            {}});
        }
    }

    // Section 2, every pair without negation and with both negations
    for (bool negated : {false, true}) {
        for (bool scale : {false, true}) {
            std::string label = "diff_imag x sin_high, " + settings_label(negated, negated, scale);
            int         high  = sine_upper_high(negated);
            for (int first = UPPER_LOW; first <= high; first += UPPER_CHUNK) {
                int last = std::min(first + UPPER_CHUNK - 1, high);
                jobs.push_back({2, label, uint64_t(DIFFERENCES) * (last - first + 1),
                                [=](Bench& bench, Rng& rng) {
                                    for (int upper_part = first; upper_part <= last; upper_part++) {
                                        for (int64_t d = DIFFERENCE_LOW; d <= DIFFERENCE_HIGH; d++) {
                                            bench.cycle(sine_operands(upper_part, d, scale, negated, negated, rng),
                                                        true);
                                        }
                                    }
                                    bench.drain(rng);
                                },
                                {}});
            }
        }
    }

    // Section 2, one negation alone on random pairs
    for (bool inverse : {false, true}) {
        for (bool scale : {false, true}) {
            bool        conjugate = !inverse;
            std::string label     = "diff_imag x sin_high, " + settings_label(inverse, conjugate, scale) + ", random";
            jobs.push_back({2, label, SAMPLED_PAIRS,
                            [=](Bench& bench, Rng& rng) {
                                int span = sine_upper_high(inverse) - UPPER_LOW + 1;
                                for (uint64_t i = 0; i < SAMPLED_PAIRS; i++) {
                                    int     upper_part = UPPER_LOW + int(rng.next() % uint64_t(span));
                                    int64_t d = DIFFERENCE_LOW + int64_t(rng.next() % uint64_t(DIFFERENCES));
                                    bench.cycle(sine_operands(upper_part, d, scale, inverse, conjugate, rng), true);
                                }
                                bench.drain(rng);
                            },
                            {}});
        }
    }

    // Section 3
    for (uint64_t done = 0; done < RANDOM_RESULTS; done += RANDOM_CHUNK) {
        jobs.push_back({3, "random passes, all settings", RANDOM_CHUNK,
                        [](Bench& bench, Rng& rng) { random_passes(bench, rng, RANDOM_CHUNK); }, {}});
    }
    return jobs;
}

int main(int argc, char** argv) {
    uint64_t seed    = 0x6275747465726679ull;
    unsigned threads = 4;
    for (int i = 1; i < argc; i++) {
        if (!std::strcmp(argv[i], "--transforms") && i + 1 < argc) {
            return transforms_against_model(argv[++i]);
        } else if (!std::strcmp(argv[i], "--seed") && i + 1 < argc) {
            seed = std::strtoull(argv[++i], nullptr, 0);
        } else if (!std::strcmp(argv[i], "--threads") && i + 1 < argc) {
            threads = unsigned(std::strtoul(argv[++i], nullptr, 0));
        } else {
            std::printf("unknown argument %s\n", argv[i]);
            return 2;
        }
    }
    if (threads < 1 || threads > 4) {
        std::printf("--threads takes 1 to 4\n");
        return 2;
    }

    // Run
    std::vector<Job>         jobs    = job_list();
    auto                     started = std::chrono::steady_clock::now();
    std::atomic<size_t>      next{0};
    std::vector<std::thread> workers;
    auto since_start = [&]() {
        return std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
    };
    for (unsigned t = 0; t < threads; t++) {
        workers.emplace_back([&]() {
            for (size_t index; (index = next++) < jobs.size();) {
                Job& job  = jobs[index];
                job.begun = since_start();
                Rng   rng(seed ^ (0x9E3779B97F4A7C15ull * (index + 1)));
                Bench bench(job.tally);
                job.body(bench, rng);
                job.ended = since_start();
            }
        });
    }
    for (auto& worker : workers) worker.join();
    double elapsed = since_start();

    // Report, one line for each label
    std::printf("seed 0x%016" PRIx64 ", %u threads, latency %d cycles, %zu jobs\n\n", seed, threads, LATENCY,
                jobs.size());
    std::printf("%-7s  %-62s  %11s  %11s  %10s  %10s\n", "section", "stimulus", "compared", "expected", "clamped",
                "mismatches");
    bool     short_count = false;
    uint64_t mismatches  = 0;
    uint64_t compared    = 0;
    for (int section = 1; section <= 3; section++) {
        Tally    total;
        uint64_t expected = 0;
        double   begun    = elapsed;
        double   ended    = 0;
        double   busy     = 0;
        std::vector<std::string> labels;
        for (const Job& job : jobs) {
            if (job.section == section && std::find(labels.begin(), labels.end(), job.label) == labels.end()) {
                labels.push_back(job.label);
            }
        }
        for (const std::string& label : labels) {
            Tally    sum;
            uint64_t wanted = 0;
            for (const Job& job : jobs) {
                if (job.section != section || job.label != label) continue;
                sum.compared   += job.tally.compared;
                sum.clamped    += job.tally.clamped;
                sum.mismatches += job.tally.mismatches;
                wanted         += job.expected;
                short_count    |= job.tally.compared != job.expected;
                begun           = std::min(begun, job.begun);
                ended           = std::max(ended, job.ended);
                busy           += job.ended - job.begun;
            }
            std::printf("%-7d  %-62s  %11" PRIu64 "  %11" PRIu64 "  %10" PRIu64 "  %10" PRIu64 "\n", section,
                        label.c_str(), sum.compared, wanted, sum.clamped, sum.mismatches);
            total.compared   += sum.compared;
            total.clamped    += sum.clamped;
            total.mismatches += sum.mismatches;
            expected         += wanted;
        }
        std::printf("%-7d  %-62s  %11" PRIu64 "  %11" PRIu64 "  %10" PRIu64 "  %10" PRIu64 "\n", section, "total",
                    total.compared, expected, total.clamped, total.mismatches);
        std::printf("section %d: %" PRIu64 " compared of %" PRIu64 " expected, %" PRIu64
                    " mismatches, %.1f s from first to last job, %.1f thread seconds\n\n",
                    section, total.compared, expected, total.mismatches, ended - begun, busy);
        mismatches += total.mismatches;
        compared   += total.compared;
    }

    int shown = 0;
    for (const Job& job : jobs) {
        for (const std::string& line : job.tally.first) {
            if (shown++ < 10) std::printf("mismatch, %s: %s\n", job.label.c_str(), line.c_str());
        }
    }
    if (short_count) std::printf("a job compared a different number of results than expected\n");

    std::printf("butterfly results: %" PRIu64 " compared, %" PRIu64 " mismatches, %.1f s\n", compared, mismatches,
                elapsed);
    return mismatches == 0 && !short_count ? 0 : 1;
}
