#include <algorithm>
#include <array>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>

#include "Vrs_decoder.h"
#include "Vrs_decoder___024root.h"
#include "rs_golden.hpp"
#include "verilated.h"

#ifdef WITH_MODEL
#include "fla_model.hpp"
#endif

using golden::Word;

namespace {

constexpr int LATENCY = 13;
constexpr int SPACING = 18;

struct Frame {
    uint8_t header = 0x5;
    Word word[2]{};
};

struct Expect {
    uint64_t sent = 0;
    uint16_t tag = 0;
    bool header_ok = true;
    bool uncorrectable = false;
    int corrected = 0;
    uint8_t data[21]{};
    std::vector<std::array<int, 3>> fixes;   // word, place in it (both one-hot) and bits of each corrected symbol
    std::string name;
};

int symbol_codeword(int s) { return s & 1; }
int symbol_position(int s) { return (s & 1) ? 13 - (s - 1) / 2 : 14 - s / 2; }

struct Bench {
    std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    std::unique_ptr<Vrs_decoder> top{new Vrs_decoder{context.get()}};
    std::deque<Expect> pending;
    std::deque<std::pair<uint64_t, std::array<int, 3>>> fixes_seen;
    uint64_t cycle = 0;
    uint64_t last_sent = 0;
    uint16_t next_tag = 1;
    int failures = 0;
    int frames_checked = 0;
    std::map<std::string, int> outcome;
    golden::Oracle oracle[2]{golden::Oracle(15), golden::Oracle(14)};
    std::mt19937_64 rng{12345};

    void fail(const std::string& message) {
        failures++;
        if (failures <= 20) std::printf("FAIL %s\n", message.c_str());
    }

    // One flipped bit in one copy of the step counter, at a chosen cycle.
    uint64_t upset_cycle = 0;
    int upset_copy = 0;
    int upset_bit = 0;
    int upsets_done = 0;

    void inject() {
        CData* copies[3] = {&top->rootp->rs_decoder__DOT__copy_a__DOT__state_reg,
                            &top->rootp->rs_decoder__DOT__copy_b__DOT__state_reg,
                            &top->rootp->rs_decoder__DOT__copy_c__DOT__state_reg};
        *copies[upset_copy] ^= CData(1u << upset_bit);
        upsets_done++;
    }

    void tick() {
        if (upset_cycle && cycle == upset_cycle) {
            inject();
            upset_cycle = 0;
        }
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
        cycle++;
        top->in_valid = 0;
        // The second root of a single error names no symbol.
        if (top->out_fix && top->out_fix_symbol)
            fixes_seen.push_back({cycle, {int(top->out_fix_word), int(top->out_fix_symbol), int(top->out_fix_value)}});
        check_output();
    }

    void check_output() {
        if (!top->out_valid) return;
        if (pending.empty()) {
            fail("out_valid with no frame in flight at cycle " + std::to_string(cycle));
            return;
        }
        Expect want = pending.front();
        pending.pop_front();
        frames_checked++;
        std::string where = want.name + " tag " + std::to_string(want.tag);
        if (cycle - want.sent != LATENCY)
            fail(where + ": latency " + std::to_string(cycle - want.sent));
        if (top->out_tag != want.tag) fail(where + ": tag " + std::to_string(top->out_tag));
        if (bool(top->out_header_ok) != want.header_ok) fail(where + ": header_ok");
        if (bool(top->out_uncorrectable) != want.uncorrectable)
            fail(where + ": uncorrectable " + std::to_string(top->out_uncorrectable));
        if (int(top->out_corrected) != want.corrected)
            fail(where + ": corrected " + std::to_string(top->out_corrected) + " want " +
                 std::to_string(want.corrected));
        // Every corrected symbol, parity included, is named once in steps 9
        // to 12, and nothing else is.
        std::vector<std::array<int, 3>> named;
        while (!fixes_seen.empty() && fixes_seen.front().first <= want.sent + 12) {
            if (fixes_seen.front().first >= want.sent + 9) named.push_back(fixes_seen.front().second);
            fixes_seen.pop_front();
        }
        std::sort(named.begin(), named.end());
        if (named != want.fixes)
            fail(where + ": symbols named (" + std::to_string(named.size()) + ") differ from those corrected (" +
                 std::to_string(want.fixes.size()) + ")");
        for (int s = 0; s < 21; s++) {
            int bit = 83 - 4 * s - 3;
            uint8_t got = 0;
            for (int b = 0; b < 4; b++)
                got |= uint8_t(((top->out_data[(bit + b) / 32] >> ((bit + b) % 32)) & 1) << b);
            if (got != want.data[s]) {
                fail(where + ": symbol " + std::to_string(s) + " is " + std::to_string(got) +
                     " want " + std::to_string(want.data[s]));
                break;
            }
        }
    }

    void reset() {
        top->reset = 1;
        top->in_valid = 0;
        for (int n = 0; n < 4; n++) tick();
        top->reset = 0;
        pending.clear();
        tick();
    }

    // Sends one frame, expected results from the rule as written, and checks
    // that the rule agrees with the bounded-distance oracle.
    void send(const Frame& frame, const std::string& name, int gap = SPACING) {
        while (cycle < last_sent + gap) tick();

        Expect want;
        want.tag = next_tag++;
        want.header_ok = (frame.header == 0x5);
        want.name = name;
        Word fixed[2];
        for (int w = 0; w < 2; w++) {
            Word by_rule = frame.word[w];
            Word by_oracle = frame.word[w];
            golden::Result rule = golden::decode(by_rule, 15 - w);
            golden::Result bound = oracle[w].decode(by_oracle);
            if (rule.uncorrectable != bound.uncorrectable || rule.corrected != bound.corrected ||
                by_rule != by_oracle)
                fail(name + ": rule and oracle disagree on codeword " + std::to_string(w));
            want.uncorrectable |= rule.uncorrectable;
            want.corrected += rule.corrected;
            fixed[w] = rule.uncorrectable ? frame.word[w] : by_rule;
            // Symbol s is the (s + 1) % 5-th of frame word (s + 1) / 5.
            for (int i = 0; !rule.uncorrectable && i < 15 - w; i++) {
                int symbol = w ? 27 - 2 * i : 28 - 2 * i;
                if (frame.word[w][i] != by_rule[i])
                    want.fixes.push_back({1 << (symbol + 1) / 5, 1 << (symbol + 1) % 5, frame.word[w][i] ^ by_rule[i]});
            }
            outcome[rule.uncorrectable ? "uncorrectable" : "corrected " + std::to_string(rule.corrected)]++;
        }
        for (int s = 0; s < 21; s++) want.data[s] = fixed[symbol_codeword(s)][symbol_position(s)];
        std::sort(want.fixes.begin(), want.fixes.end());

        for (int n = 0; n < 4; n++) top->in_frame[n] = 0;
        auto put = [&](int low, uint8_t value) {
            for (int b = 0; b < 4; b++)
                if ((value >> b) & 1) top->in_frame[(low + b) / 32] |= 1u << ((low + b) % 32);
        };
        put(116, frame.header);
        for (int s = 0; s < 29; s++)
            put(115 - 4 * s - 3, frame.word[symbol_codeword(s)][symbol_position(s)]);
        top->in_tag = want.tag;
        top->in_valid = 1;
        want.sent = cycle;
        last_sent = cycle;
        pending.push_back(want);
        tick();

#ifdef WITH_MODEL
        compare_model(frame, want);
#endif
    }

#ifdef WITH_MODEL
    int model_mismatches = 0;
    void compare_model(const Frame& frame, const Expect& want) {
        fla::Bits bits(120, 0);
        for (int b = 0; b < 4; b++) bits[b] = (frame.header >> (3 - b)) & 1;
        for (int s = 0; s < 29; s++) {
            uint8_t value = frame.word[symbol_codeword(s)][symbol_position(s)];
            for (int b = 0; b < 4; b++) bits[4 + 4 * s + b] = (value >> (3 - b)) & 1;
        }
        fla::FrameDecode model = fla::frame_decode(bits);
        bool same = model.header_ok == want.header_ok && model.uncorrectable == want.uncorrectable &&
                    model.corrected == want.corrected && model.data.size() == 84;
        for (int s = 0; same && s < 21; s++)
            for (int b = 0; b < 4; b++)
                if (model.data[4 * s + b] != ((want.data[s] >> (3 - b)) & 1)) same = false;
        if (!same) {
            model_mismatches++;
            if (model_mismatches <= 10)
                std::printf("MODEL MISMATCH %s: model header %d unc %d corr %d, rtl %d %d %d\n",
                            want.name.c_str(), model.header_ok, model.uncorrectable,
                            model.corrected, want.header_ok, want.uncorrectable, want.corrected);
        }
    }
#endif

    void drain() {
        for (int n = 0; n < LATENCY + SPACING; n++) tick();
        if (!pending.empty()) fail(std::to_string(pending.size()) + " frames never came out");
        pending.clear();
    }

    Frame random_frame() {
        Frame frame;
        for (int w = 0; w < 2; w++) {
            Word message{};
            for (int i = 4; i < 15 - w; i++) message[i] = uint8_t(rng() & 15);
            frame.word[w] = golden::encode(message);
        }
        return frame;
    }

    void add_errors(Word& word, int n, int count) {
        std::vector<int> positions;
        for (int i = 0; i < n; i++) positions.push_back(i);
        std::shuffle(positions.begin(), positions.end(), rng);
        for (int k = 0; k < count; k++) word[positions[k]] ^= uint8_t(1 + rng() % 15);
    }
};

// An error in positions 0 to 3 only, with the given syndromes.
struct ParityPatterns {
    std::vector<Word> by_syndrome = std::vector<Word>(65536);
    ParityPatterns() {
        for (int value = 0; value < 65536; value++) {
            Word e{};
            for (int i = 0; i < 4; i++) e[i] = uint8_t((value >> (4 * i)) & 15);
            auto s = golden::syndromes(e);
            by_syndrome[(s[1] << 12) | (s[2] << 8) | (s[3] << 4) | s[4]] = e;
        }
    }
    Word get(int s1, int s2, int s3, int s4) const {
        return by_syndrome[(s1 << 12) | (s2 << 8) | (s3 << 4) | s4];
    }
};

void add_pattern(Word& word, const Word& error) {
    for (int i = 0; i < 15; i++) word[i] ^= error[i];
}

}  // namespace

int main(int argc, char** argv) {
    Bench bench;
    bench.context->commandArgs(argc, argv);
    const golden::Field& f = golden::field();
    ParityPatterns parity;
    bench.reset();

    // CLEAN FRAMES AND HEADERS
    for (int n = 0; n < 2000; n++) {
        Frame frame = bench.random_frame();
        if (n % 7 == 3) frame.header = uint8_t(bench.rng() & 15);
        bench.send(frame, "clean");
    }

    // EVERY SINGLE-SYMBOL ERROR
    for (int w = 0; w < 2; w++)
        for (int position = 0; position < 15 - w; position++)
            for (int value = 1; value < 16; value++) {
                Frame frame = bench.random_frame();
                frame.word[w][position] ^= uint8_t(value);
                if (value % 3 == 0) bench.add_errors(frame.word[1 - w], 15 - (1 - w), 1);
                bench.send(frame, "single");
            }

    // RANDOM DOUBLE ERRORS
    for (int n = 0; n < 20000; n++) {
        Frame frame = bench.random_frame();
        bench.add_errors(frame.word[0], 15, 2);
        bench.add_errors(frame.word[1], 14, int(bench.rng() % 3));
        bench.send(frame, "double");
    }

    // REVIEW FINDING 6
    {
        Frame frame = bench.random_frame();
        frame.word[0][0] ^= f.power(3);
        frame.word[0][1] ^= f.power(5);
        frame.word[0][2] ^= 1;
        auto s = golden::syndromes(frame.word[0]);
        if (s[1] || s[2] || !s[3]) bench.fail("finding 6 pattern does not give S1 = S2 = 0, S3 != 0");
        Word received = frame.word[0];
        golden::Result result = golden::decode(received, 15);
        if (!result.uncorrectable || received != frame.word[0])
            bench.fail("finding 6 pattern not flagged by the golden decoder");
        bench.send(frame, "alpha3 alpha5 1 at 0 1 2");

        // degree 1 with D = 0 failing S4 = L1 S3: S = (1, alpha, alpha^2, 0)
        frame = bench.random_frame();
        add_pattern(frame.word[0], parity.get(1, f.power(1), f.power(2), 0));
        add_pattern(frame.word[1], parity.get(1, f.power(1), f.power(2), 0));
        bench.send(frame, "degree 1, D = 0, Newton j = 4");

        // degree 1 with D != 0 failing j = 2: S = (alpha, 1, 1, 1)
        frame = bench.random_frame();
        add_pattern(frame.word[0], parity.get(f.power(1), 1, 1, 1));
        add_pattern(frame.word[1], parity.get(f.power(1), 1, 1, 1));
        bench.send(frame, "degree 1, D != 0, Newton j = 2");

        // repeated root, L1 = 0
        frame = bench.random_frame();
        add_pattern(frame.word[0], parity.get(0, 1, 0, 1));
        bench.send(frame, "repeated root");

        // root at position 14 of the shortened word, alone and with a second error
        for (int value = 1; value < 16; value++) {
            Word error{};
            error[14] = uint8_t(value);
            auto s = golden::syndromes(error);
            frame = bench.random_frame();
            add_pattern(frame.word[1], parity.get(s[1], s[2], s[3], s[4]));
            bench.send(frame, "root at 14 of codeword 1");
            Word check = frame.word[1];
            if (!golden::decode(check, 14).uncorrectable) bench.fail("root at 14 not flagged by golden");

            error[value % 14] ^= uint8_t(1 + value % 15);
            s = golden::syndromes(error);
            frame = bench.random_frame();
            add_pattern(frame.word[1], parity.get(s[1], s[2], s[3], s[4]));
            bench.send(frame, "roots at 14 and " + std::to_string(value % 14) + " of codeword 1");
        }

        // the same single error is corrected in codeword 0
        frame = bench.random_frame();
        frame.word[0][14] ^= 9;
        bench.send(frame, "root at 14 of codeword 0");
    }

    // RANDOM 3 TO 8 SYMBOL ERRORS
    for (int n = 0; n < 30000; n++) {
        Frame frame = bench.random_frame();
        bench.add_errors(frame.word[0], 15, 3 + int(bench.rng() % 6));
        bench.add_errors(frame.word[1], 14, 3 + int(bench.rng() % 6));
        bench.send(frame, "weight 3 to 8");
    }

    // EVERY SYNDROME, BOTH CODE LENGTHS
    for (int value = 0; value < 65536; value++) {
        Frame frame = bench.random_frame();
        unsigned other = (unsigned(value) * 40503u + 17u) & 0xFFFFu;
        add_pattern(frame.word[0], parity.by_syndrome[value]);
        add_pattern(frame.word[1], parity.by_syndrome[other]);
        bench.send(frame, "syndrome " + std::to_string(value));
    }

    // UPSETS IN ONE CONTROL COPY
    for (int n = 0; n < 3000; n++) {
        Frame frame = bench.random_frame();
        bench.add_errors(frame.word[0], 15, 1 + n % 2);
        bench.add_errors(frame.word[1], 14, n % 3);
        bench.send(frame, "upset copy " + std::to_string(n % 3));
        bench.upset_cycle = bench.cycle + bench.rng() % (SPACING - 1);
        bench.upset_copy = n % 3;
        bench.upset_bit = int(bench.rng() % 4);
    }
    bench.drain();
    if (bench.upsets_done != 3000) bench.fail("upsets injected " + std::to_string(bench.upsets_done));

    // GAPS AND A RESET IN MID-FRAME
    for (int n = 0; n < 200; n++) {
        Frame frame = bench.random_frame();
        bench.add_errors(frame.word[n & 1], 15 - (n & 1), 1 + n % 3);
        bench.send(frame, "gap", SPACING + int(bench.rng() % 30));
    }
    bench.drain();
    bench.send(bench.random_frame(), "cut by reset");
    for (int n = 0; n < 5; n++) bench.tick();
    bench.reset();
    if (bench.top->out_valid) bench.fail("out_valid during reset");
    for (int n = 0; n < 10; n++) {
        Frame frame = bench.random_frame();
        bench.add_errors(frame.word[0], 15, 2);
        bench.send(frame, "after reset");
    }
    bench.drain();

    // RESTART IN MID-FRAME
    // The cut frame never comes out, and the next one must decode whole.
    for (int n = 0; n < 48; n++) {
        int k = 1 + n % 12;
        bench.send(bench.random_frame(), "cut by restart");
        bench.pending.pop_back();
        Frame frame = bench.random_frame();
        bench.add_errors(frame.word[0], 15, 1 + k % 2);
        bench.add_errors(frame.word[1], 14, 1 + k % 3 % 2);
        bench.send(frame, "restart at step " + std::to_string(k), k);
    }
    bench.drain();

    int expected_frames = 2000 + 435 + 20000 + 4 + 30 + 1 + 30000 + 65536 + 3000 + 200 + 10 + 48;
    std::printf("frames checked %d of %d sent\n", bench.frames_checked, expected_frames);
    for (auto& [name, count] : bench.outcome) std::printf("  codewords %-16s %d\n", name.c_str(), count);
    if (bench.frames_checked != expected_frames) bench.fail("frame count");
#ifdef WITH_MODEL
    std::printf("model mismatches %d\n", bench.model_mismatches);
    if (bench.model_mismatches) bench.fail("model disagrees");
#endif
    if (bench.failures) {
        std::printf("FAIL tb_rs_decoder: %d failures\n", bench.failures);
        return 1;
    }
    std::printf("PASS tb_rs_decoder\n");
    return 0;
}
