#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <type_traits>
#include <vector>

#include "Vlane_tb_top.h"
#include "verilated.h"
#include "verilated_vpi.h"

namespace {

// TIME BASE
// One unit is a third of a bit period. The capture clock (120.24 MHz) has a
// period of 12 units and the core clock (72.144 MHz) one of 20 units.
constexpr double BIT_NS = 1.0 / 0.48096;
constexpr double UNIT_NS = BIT_NS / 3.0;
constexpr int CAPTURE_PERIOD = 12;
constexpr int CORE_PERIOD = 20;
constexpr int CORE_PHASE = 7;
constexpr int FRAME_BITS = 120;
constexpr int FRAME_UNITS = FRAME_BITS * 3;
constexpr double TAP_NS = 0.025;      // assumed DELAYF step
constexpr int TAP_START = 64;
constexpr int LANES = ACTIVE_LANES;

struct Options {
    std::string test = "random";
    uint64_t seed = 1;
    int seeds = 1;
    long frames = 3000;
    int latency = 13;                 // RS decoder latency, at most 13 by the aligner's contract
    int lanes = LANES;                // lanes in use, the others are disabled
    long budget = 1000;               // frame periods allowed for every lock and relock
    double jitter_ps = 30;
    double jitter_peak_ps = 0;        // uniform jitter instead, peak
    double phase_ps = -1;             // negative: random
    double drift_ps = 0;              // per frame, every lane in use
    long drift_from = 0;              // frame period in which the drift starts
    double fast_drift_ps = 0;         // per frame, ahead of drift_ps
    double fast_span_ps = 0;          // phase moved at fast_drift_ps
    long event_frame = 1500;
    int event_length = 0;
    int upsets = 0;
    double bit_error_rate = 0;        // random errors on the line, from errors_from
    long errors_from = 0;             // frame period
    double centre_limit_ps = 0;       // largest offset from the eye centre, 0 for no check
    long damaged_limit = 0;           // frames allowed to be damaged by sampling
    int level_low = -1;               // FIFO level bounds while searching, -1 for no check
    int level_high = -1;
    std::string plant;
    bool verbose = false;

    // tracking handshake
    bool handshake_coverage = false;  // require every cadence phase at a visit
    std::string loss_kind = "realign";
    std::string loss_at = "all";      // pending, 0 to 4 cycles after the visit, or all
    std::string command = "step";     // command decided on the result the loss meets
    std::string votes;                // injected edge votes on every delivering lane, bursts, pairs or header
    std::string upset_targets = "registers";
};

struct Response {
    long cycle;
    bool header_ok;
    bool uncorrectable;
    int corrected;
    std::vector<uint8_t> data;        // d[83] first, corrected when correctable
    std::vector<std::pair<int, int>> fixes;   // symbol and the bits flipped in it, the first sent at bit 3
};

// A corrected symbol to be named on the fix port, which carries its word of
// the frame and its place in the word, after the header in word 0.
struct Fix {
    long cycle;
    int symbol;
    int value;
};

// Leading and trailing flags expected for a delivered frame from the first
// cycle of its pending, leading at bit 1.
struct FlagsDue {
    long cycle;
    int flags;
    std::string fixes;
};

struct Result {
    long first_lock = -1;             // frame period of the first delivered frame
    long delivered = 0;
    long corrupt = 0;
    long lost = 0;
    long firsts = 0;
    long lock_lost = 0;
    long irregular = 0;
    long tap_mismatch = 0;
    long worst_relock = 0;            // frame periods from a loss to the next first frame
    long recentres = 0;               // loads by the capture side while delivering
    long first_error = -1;            // frame period of the first delivered frame with a sampling error
    long first_step = -1;             // frame period of the first tap move or load while delivering
    long corrupt_first = 0;           // uncorrectable frames before that move or within eight periods of it
    long corrected = 0;
    long header_errors = 0;           // delivered frames whose header alone was hit
    long damaged = 0;                 // delivered frames that decode differently from the line
    double worst_offset_ps = 0;       // from the eye centre, delivered frames from errors_from on
    long judged = 0;                  // frames judged by the search
    long mixed = 0;                   // of them, frames with a word from before the last splice asked for
    long retries = 0;                 // half-bit moves after a pass without lock
    long splice_read = -99;           // most cycles from a request toggle to the read of the first word
                                      // behind it, less three per word of rd_level at the toggle
    int level_low = 99;               // FIFO level while searching
    int level_high = -1;
    long fifo_errors = 0;
    bool locked_at_end = false;
    int final_tap = 0;

    // tracking handshake
    long handshake_errors = 0;
    long results_taken = 0;
    long results_dropped = 0;         // the lane stopped delivering before the visit
    long takes_ignored = 0;           // a take registered in the first cycle of pending
    long commands = 0;                // steps and re-centres sent

    // injected edge votes
    long votes_checked = 0;           // frames whose registered flags were compared
    long votes_wrong = 0;
    long header_votes = 0;            // of them, early votes from a wrong header end on the line
    long pairs[2][2] = {};            // late and early, by the codeword of the symbol holding x
    uint32_t pair_places[2] = {};     // symbol boundaries used, late and early

    // flags of every delivered frame against the reference classification
    long flags_checked = 0;
    long flags_wrong = 0;
    long flags_seen[4] = {};          // none, late, early, noise
    long flags_inconsistent = 0;      // corrected frame differs from the stand-in's data
    long flags_dropped = 0;           // the lane stopped delivering before the frame was pending
};

// BIT ACCESS TO PACKED PORTS
// Narrow ports are plain integers and wide ones word arrays, depending on
// the number of lanes built.
template <typename T>
uint32_t port_word(const T& port, int index) {
    if constexpr (std::is_integral_v<T>) {
        return index < 2 ? static_cast<uint32_t>(static_cast<uint64_t>(port) >> (32 * index)) : 0;
    } else {
        return port[index];
    }
}

template <typename T>
int get_bit(const T& port, int index) {
    return (port_word(port, index / 32) >> (index % 32)) & 1;
}

template <typename T>
void put_bit(T& port, int index, int value) {
    if constexpr (std::is_integral_v<T>) {
        T mask = static_cast<T>(T{1} << index);
        port = value ? static_cast<T>(port | mask) : static_cast<T>(port & ~mask);
    } else {
        uint32_t mask = 1u << (index % 32);
        port[index / 32] = value ? (port[index / 32] | mask) : (port[index / 32] & ~mask);
    }
}

template <typename T>
uint32_t get_field(const T& port, int low, int width) {
    uint32_t value = 0;
    for (int i = 0; i < width; i++) value |= static_cast<uint32_t>(get_bit(port, low + i)) << i;
    return value;
}

// One lane: sender, data phase, DELAYF model and RS stand-in.
class Lane {
  public:
    Lane(const Options& options, uint64_t seed)
        : options_(options), random_(seed), error_random_(seed * 6364136223846793005ULL + 1442695040888963407ULL) {
        std::uniform_real_distribution<double> uniform(0.0, BIT_NS);
        phase_ns_ = options.phase_ps >= 0 ? options.phase_ps / 1000.0 : uniform(random_);
        stream_shift_ = 600 + static_cast<long>(random_() % FRAME_BITS);
        jitter_ = std::normal_distribution<double>(0.0, options.jitter_ps / 1000.0);
        uniform_jitter_ = std::uniform_real_distribution<double>(-options.jitter_peak_ps / 1000.0,
                                                                 options.jitter_peak_ps / 1000.0);
    }

    // IDDRX2F through the DELAYF model, four samples per capture cycle
    int nibble(long capture_cycle) {
        int value = 0;
        for (int j = 0; j < 4; j++) {
            double time = (capture_cycle * CAPTURE_PERIOD + j * 3) * UNIT_NS;
            double phase = phase_at(time);
            double jitter = options_.jitter_peak_ps > 0 ? uniform_jitter_(random_) : jitter_(random_);
            double seen = time - tap_model * TAP_NS - phase + jitter;
            long index = static_cast<long>(std::floor(seen / BIT_NS)) + stream_shift_;
            if (bit_at(index)) value |= 1 << j;
            newest_bit_ = index;
        }
        return value;
    }

    // symbol errors against the recently sent frames
    Response decode(const std::vector<uint8_t>& bits, long& matched, long& nearest, bool& damaged) {
        Response response{};
        response.header_ok = bits[0] == 0 && bits[1] == 1 && bits[2] == 0 && bits[3] == 1;
        int best = 1000;
        int best_words[2] = {99, 99};
        long newest = newest_bit_ / FRAME_BITS;
        for (long frame = newest - 12; frame <= newest; frame++) {
            if (frame < sent_base_ || frame >= sent_base_ + static_cast<long>(sent_.size())) continue;
            const auto& sent = sent_[frame - sent_base_];
            int words[2] = {0, 0};
            for (int symbol = 0; symbol < 29; symbol++) {
                bool differs = false;
                for (int k = 0; k < 4; k++) differs |= bits[4 + 4 * symbol + k] != sent[4 + 4 * symbol + k];
                if (differs) words[symbol & 1]++;
            }
            if (words[0] + words[1] < best) {
                best = words[0] + words[1];
                best_words[0] = words[0];
                best_words[1] = words[1];
                matched = frame;
            }
        }
        response.uncorrectable = best_words[0] > 2 || best_words[1] > 2;
        response.corrected = response.uncorrectable ? 0 : best;
        if (matched >= 0) {
            // Like the decoder, it names the symbols of every codeword it can
            // correct, parity included.
            const auto& sent = sent_[matched - sent_base_];
            for (int symbol = 0; symbol < 29; symbol++) {
                if (best_words[symbol & 1] > 2) continue;
                int value = 0;
                for (int k = 0; k < 4; k++) value |= (bits[4 + 4 * symbol + k] != sent[4 + 4 * symbol + k]) << (3 - k);
                if (value) response.fixes.push_back({symbol, value});
            }
        }

        // A sampling error damages a frame when RS cannot hide it, that is
        // when either the frame as sampled or as sent on the line is beyond
        // correction and the two differ.
        nearest = matched;
        damaged = false;
        if (matched >= 0) {
            const auto& line = line_[matched - sent_base_];
            bool differs = !std::equal(bits.begin(), bits.end(), line.begin());
            damaged = differs && (response.uncorrectable || beyond_correction(line, sent_[matched - sent_base_]));
        }
        if (response.uncorrectable) matched = -1;
        const std::vector<uint8_t>& data = matched >= 0 ? sent_[matched - sent_base_] : bits;
        response.data.assign(data.begin() + 4, data.begin() + 88);
        return response;
    }

    // The header end and the first data bit were both sent wrong.
    bool header_hit(long frame) const {
        if (frame < sent_base_ || frame >= sent_base_ + static_cast<long>(sent_.size())) return false;
        return header_hits_[frame - sent_base_];
    }

    // data phase, drift included
    double phase_at(double time) const {
        // Without a start or a fast part the phase is the plain product, which
        // keeps the samples of the constant drift cases bit for bit.
        if (options_.drift_from == 0 && options_.fast_drift_ps == 0)
            return phase_ns_ + options_.drift_ps / 1000.0 * time / (FRAME_UNITS * UNIT_NS);
        double frames = time / (FRAME_UNITS * UNIT_NS) - options_.drift_from;
        if (frames <= 0) return phase_ns_;
        double fast = std::min(frames, fast_frames(options_));
        return phase_ns_ + (options_.fast_drift_ps * fast + options_.drift_ps * (frames - fast)) / 1000.0;
    }

    static double fast_frames(const Options& options) {
        return options.fast_drift_ps == 0 ? 0 : options.fast_span_ps / std::fabs(options.fast_drift_ps);
    }

    // offset of the sampling point from the eye centre, from the DELAYF model
    double offset_ps(long unit) const {
        double time = unit * UNIT_NS;
        double phase = phase_at(time);
        double inside = std::fmod(-tap_model * TAP_NS - phase, BIT_NS);
        if (inside < 0) inside += BIT_NS;
        return std::fabs(inside - BIT_NS / 2) * 1000.0;
    }

    int tap_model = TAP_START;
    bool move_before = false;
    long last_move_fall = -100;
    long load_from = -1;              // capture cycle from which the capture side's load applies
    long last_load = -100;            // core cycle of that load
    bool delivering = false;
    long last_valid = -1;
    int last_offset = -1;
    std::vector<uint8_t> raw;         // data bits of the presented frame, d[83] first
    std::vector<uint8_t> presented;   // all bits of the presented frame, header first
    std::deque<std::pair<long, int>> votes_due;   // pending cycle and the flags expected, leading at bit 1
    std::deque<FlagsDue> flags_due;
    long matched = -1;                // sent frame of the presented one, -1 when uncorrectable
    int next_boundary = 0;
    long last_delivered = -1;
    long loss_frame = -1;

    // Words are tagged with the number of capture splices before them, so a
    // frame judged by the search can be traced to the requests made before it.
    int slot_splices[16] = {};
    long splices = 0;
    long requests = 0;
    int request_before = 0;
    std::deque<long> read_splices;   // the last six words read, newest last
    long frame_low = 0;
    long frame_high = 0;
    bool searching = false;           // the level is followed from the first judged frame after a restart
    int error_before = 0;
    long last_search_move = -1000;
    long toggle_cycle = -1;           // request toggle whose first word is still to be read
    int toggle_level = 0;
    long delivery_index = -1;         // frames delivered since the last first frame
    long deliveries = 0;              // first frames so far
    std::deque<Response> responses;
    std::deque<Fix> fixes;
    Result result;

  private:
    static bool beyond_correction(const std::vector<uint8_t>& bits, const std::vector<uint8_t>& sent) {
        int words[2] = {0, 0};
        for (int symbol = 0; symbol < 29; symbol++) {
            bool differs = false;
            for (int k = 0; k < 4; k++) differs |= bits[4 + 4 * symbol + k] != sent[4 + 4 * symbol + k];
            if (differs) words[symbol & 1]++;
        }
        return words[0] > 2 || words[1] > 2;
    }

    int bit_at(long index) {
        if (index < 0) return 0;
        long frame = index / FRAME_BITS;
        while (frame >= sent_base_ + static_cast<long>(sent_.size())) append_frame();
        if (frame < sent_base_) return 0;
        return line_[frame - sent_base_][index % FRAME_BITS];
    }

    void append_frame() {
        std::vector<uint8_t> bits(FRAME_BITS);
        bits[0] = 0;
        bits[1] = 1;
        bits[2] = 0;
        bits[3] = 1;
        for (int i = 4; i < FRAME_BITS; i++) bits[i] = random_() & 1;

        // Header votes. An early sample of the edges before and after the
        // header's last bit turns 0, 1, 0, 0 sent at bits 2 to 5 into
        // 0, 0, 1, 0. Every eighth frame sent to a delivering lane is sent
        // with 0, 0 at bits 4 and 5 and put on the line that way. Four bad
        // headers in a row would lose the lock.
        long frame = sent_base_ + static_cast<long>(sent_.size());
        bool hit = options_.votes == "header" && delivering && frame % 8 == 0;
        if (hit) {
            bits[4] = 0;
            bits[5] = 0;
        }
        sent_.push_back(bits);
        header_hits_.push_back(hit);

        // Line errors are drawn from their own generator, so that a case
        // with errors sends the same data and jitter as one without.
        if (options_.bit_error_rate > 0 && frame * FRAME_BITS >= options_.errors_from * FRAME_BITS + stream_shift_)
            for (int i = 0; i < FRAME_BITS; i++)
                if (error_uniform_(error_random_) < options_.bit_error_rate) bits[i] ^= 1;
        if (hit) {
            bits[3] = 0;
            bits[4] = 1;
        }
        line_.push_back(bits);
        while (sent_.size() > 64) {
            sent_.pop_front();
            line_.pop_front();
            header_hits_.pop_front();
            sent_base_++;
        }
    }

    const Options& options_;
    std::mt19937_64 random_;
    std::mt19937_64 error_random_;
    std::uniform_real_distribution<double> error_uniform_{0.0, 1.0};
    std::normal_distribution<double> jitter_;
    std::uniform_real_distribution<double> uniform_jitter_;
    double phase_ns_ = 0;
    long stream_shift_ = 600;
    std::deque<std::vector<uint8_t>> sent_;
    std::deque<std::vector<uint8_t>> line_;   // as sent, with the line errors
    std::deque<bool> header_hits_;
    long sent_base_ = 0;
    long newest_bit_ = 0;
};

// UPSET TARGETS
// Every triplicated register of the lane front end and of the engine, as
// hierarchical names. A flip goes into one copy, or into two for the
// planted double upset.
struct Target {
    vpiHandle copies[3];
    int width;
};

// TRACKING HANDSHAKE
// The frame result of a delivering lane from the first cycle of pending (j)
// to the engine's decision in the cycle after its visit (v).
struct HandshakeLane {
    bool open = false;
    long j = -1;
    long v = -1;
    bool decided = false;
    bool registered = false;          // pending and delivering as the engine took them at v
    long last_j = -1000;
    std::deque<long> expected;        // cycles in which delivered frames become pending
    bool delivering_before = false;
    int down_before = 0;
    bool clear_next = false;          // planted lane that clears pending on the take it must ignore
};

// A loss of lane 0 timed against the visit that takes the result on which
// the engine decides a command.
struct LossPlan {
    int at = 0;                       // cycles after v, or -1 for the cycle before v
    int stage = 0;                    // waiting, voting, committed, unreachable
    bool down = false;                // direction of the votes
    int steps_needed = 0;             // plain steps before the command under test
    int steps = 0;
    int votes = 0;
    long resume = 0;                  // delivery index from which votes count again
    int tries = 0;
    long final_index = -1;
    long bad_from = -1;               // delivery indices with a bad header
    long bad_to = -1;
    long j = -1;
    long v = -1;
    long loss = -1;
    // observed
    bool decided = false;
    int command = 0;                  // down bits 1 to 3 in v + 2
    bool applied = false;
    bool moved = false;
    bool entry_checked = false;
    bool entry_clear = false;
    bool move_before = false;
    bool request_before = false;
    std::string error;
};

class Bench {
  public:
    Bench(const Options& options, uint64_t seed, bool inject)
        : options_(options), inject_(inject), upset_random_(seed * 7919 + 3) {
        context_ = std::make_unique<VerilatedContext>();
        top_ = std::make_unique<Vlane_tb_top>(context_.get(), "TOP");
        for (int k = 0; k < LANES; k++) lanes_.push_back(std::make_unique<Lane>(options, seed * 131 + k));
        handshake_.resize(LANES);
        if (inject_ && options.upset_targets == "memory") find_memory_targets();
        else if (inject_) find_targets();
        if (options.plant == "take_any") find_plant_targets();
    }

    std::vector<Result> run();
    uint64_t trace = 1469598103934665603ULL;
    long all_delivering = -1;         // frame period when every lane in use first delivered

    // tracking handshake
    uint32_t visit_phases = 0;        // cadence cycles seen at visits of delivering lanes
    uint32_t result_waits = 0;        // v - j of the results taken
    LossPlan plan;
    long memory_flips = 0;
    long memory_outvoted = 0;         // reads at a visit that met a flipped copy

  private:
    void find_targets();
    void flip_one_copy();

    // tracking handshake
    void find_plant_targets();
    void plant_take_any();
    void sample_handshake(long core_cycle);
    void follow_loss(long core_cycle);
    void shape_response(int k, Response& response, long core_cycle);
    void expect_flags(int k, const std::vector<uint8_t>& sampled, const Response& response, long core_cycle);
    void apply_loss_inputs(long core_cycle);
    void find_memory_targets();
    void flip_memory_copy();
    void check_memory_reads();
    std::vector<HandshakeLane> handshake_;
    std::vector<Target> plant_targets_;
    vpiHandle entry_words_[LANES][3][2] = {};
    vpiHandle entry_outputs_[3][2] = {};
    int entry_width_ = 0;
    bool memory_upsets_ = false;
    std::vector<bool> memory_flipped_;

    void mix(uint64_t value) {
        trace ^= value;
        trace *= 1099511628211ULL;
    }

    const Options& options_;
    bool inject_;
    std::mt19937_64 upset_random_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vlane_tb_top> top_;
    std::vector<std::unique_ptr<Lane>> lanes_;
    std::vector<Target> targets_;
};

void Bench::find_targets() {
    auto add = [&](const std::string& base, const char* a, const char* b, const char* c,
                   const char* reg = ".state_reg") {
        Target target{};
        const char* names[3] = {a, b, c};
        for (int i = 0; i < 3; i++) {
            std::string name = base + names[i] + reg;
            target.copies[i] = vpi_handle_by_name(const_cast<char*>(name.c_str()), nullptr);
            if (!target.copies[i]) {
                std::fprintf(stderr, "upset target %s not found\n", name.c_str());
                std::exit(2);
            }
        }
        target.width = vpi_get(vpiSize, target.copies[0]);
        targets_.push_back(target);
    };
    for (int k = 0; k < options_.lanes; k++) {
        std::string lane = "TOP.lane_tb_top.lane[" + std::to_string(k) + "].";
        add(lane + "align.", "copy_a", "copy_b", "copy_c");
        add(lane + "capture.", "copy_a", "copy_b", "copy_c");
        add(lane + "fifo.", "write_copy_a", "write_copy_b", "write_copy_c");
        add(lane + "fifo.", "read_copy_a", "read_copy_b", "read_copy_c");
        add(lane + "fifo.crossing.", "first_a", "first_b", "first_c", "");
    }
    // the engine takes as many upsets as one lane's aligner
    add("TOP.lane_tb_top.engine.", "copy_a", "copy_b", "copy_c");
}

void Bench::flip_one_copy() {
    if (memory_upsets_) {
        flip_memory_copy();
        return;
    }
    int count = static_cast<int>(targets_.size());
    int choice = upset_random_() % (count + options_.lanes - 1);
    const Target& target = targets_[choice >= count ? count - 1 : choice];
    int copy = upset_random_() % 3;
    int bit = upset_random_() % target.width;
    int copies = options_.plant == "double" ? 2 : 1;
    for (int i = 0; i < copies; i++) {
        vpiHandle handle = target.copies[(copy + i) % 3];
        s_vpi_value value;
        value.format = vpiVectorVal;
        vpi_get_value(handle, &value);
        std::vector<s_vpi_vecval> words(value.value.vector, value.value.vector + (target.width + 31) / 32);
        words[bit / 32].aval ^= 1u << (bit % 32);
        value.value.vector = words.data();
        vpi_put_value(handle, &value, nullptr, vpiNoDelay);
    }
}

// PLANTED LANE
// A lane that clears pending on every take, also on the one it must ignore
// in the first cycle of pending. The bench clears pending in all three copies
// one cycle after such a take, as that lane would.
void Bench::find_plant_targets() {
    for (int k = 0; k < options_.lanes; k++) {
        Target target{};
        const char* names[3] = {"copy_a", "copy_b", "copy_c"};
        for (int i = 0; i < 3; i++) {
            std::string name = "TOP.lane_tb_top.lane[" + std::to_string(k) + "].align." + names[i] + ".state_reg";
            target.copies[i] = vpi_handle_by_name(const_cast<char*>(name.c_str()), nullptr);
            if (!target.copies[i]) {
                std::fprintf(stderr, "plant target %s not found\n", name.c_str());
                std::exit(3);
            }
        }
        target.width = vpi_get(vpiSize, target.copies[0]);
        plant_targets_.push_back(target);
    }
}

void Bench::plant_take_any() {
    if (plant_targets_.empty()) return;
    Vlane_tb_top& top = *top_;
    std::vector<int> cleared;
    int bit = static_cast<int>(top.pending_bit);
    for (int k = 0; k < options_.lanes; k++) {
        HandshakeLane& lane = handshake_[k];
        if (!lane.clear_next) continue;
        lane.clear_next = false;
        if (!get_bit(top.track_pending, k)) continue;
        if (bit < 0 || bit >= plant_targets_[k].width) {
            std::fprintf(stderr, "pending bit %d outside the aligner copy\n", bit);
            std::exit(3);
        }
        for (vpiHandle handle : plant_targets_[k].copies) {
            s_vpi_value value;
            value.format = vpiVectorVal;
            vpi_get_value(handle, &value);
            std::vector<s_vpi_vecval> words(value.value.vector, value.value.vector + (plant_targets_[k].width + 31) / 32);
            words[bit / 32].aval &= ~(1u << (bit % 32));
            value.value.vector = words.data();
            vpi_put_value(handle, &value, nullptr, vpiNoDelay);
        }
        cleared.push_back(k);
    }
    if (cleared.empty()) return;
    top.eval();
    // A plant that missed the pending bit must not count as caught.
    for (int k : cleared) {
        if (get_bit(top.track_pending, k)) {
            std::fprintf(stderr, "planted clear of pending did not reach lane %d\n", k);
            std::exit(3);
        }
    }
}

// HANDSHAKE MONITOR
// Every delivered frame sets pending in the cycle its votes are complete,
// every pending is decided exactly once, in the cycle after the first visit
// at or after it, and nothing is decided or commanded without one.
void Bench::sample_handshake(long core_cycle) {
    Vlane_tb_top& top = *top_;
    const long c = core_cycle;
    const int visit = static_cast<int>(top.track_visit);
    const bool decide = top.track_decide;
    const int decided = static_cast<int>(top.track_decided);
    for (int k = 0; k < options_.lanes; k++) {
        HandshakeLane& lane = handshake_[k];
        Result& result = lanes_[k]->result;
        const bool pending = get_bit(top.track_pending, k);
        const bool fresh = get_bit(top.track_fresh, k);
        const bool delivering = get_bit(top.delivering, k);
        const int down = static_cast<int>(get_field(top.track_down, 4 * k, 4));
        auto error = [&](const char* what) {
            result.handshake_errors++;
            if (result.handshake_errors <= 5)
                std::printf("  lane %d cycle %ld: %s (j %ld, v %ld)\n", k, c, what, lane.j, lane.v);
        };

        // results due from delivered frames
        if (get_bit(top.frame_deliver, k)) lane.expected.push_back(c + options_.latency + 6);
        if (fresh) {
            if (lane.expected.empty() || lane.expected.front() != c) error("pending without a delivered frame");
            if (!lane.expected.empty() && lane.expected.front() == c) lane.expected.pop_front();
        }
        while (!lane.expected.empty() && lane.expected.front() <= c) {
            // a lane that delivered until the cycle before must set pending
            if (lane.delivering_before) error("delivered frame without pending");
            lane.expected.pop_front();
        }

        // the decision in the cycle after the visit
        if (decide && decided == k) {
            if (!lane.open || lane.decided || lane.v != c - 1) error("decision without a result");
            else if (c < lane.j + 1 || c > lane.j + 16) error("decision out of bounds");
            else {
                lane.decided = true;
                result.results_taken++;
                result_waits |= 1u << (lane.v - lane.j);
            }
        }
        if (lane.open && lane.v == c - 1 && !lane.decided) {
            if (lane.registered) error("pending result not decided");
            else if (lane.delivering_before) error("pending cleared before its visit");
            else result.results_dropped++;
            lane.open = false;
        }
        if (lane.open && lane.decided && c == lane.v + 2) {
            if (pending && !fresh) error("pending held after its decision");
            if (down & 0x6) result.commands++;
            lane.open = false;
        }

        // commands reach a lane only two cycles after a visit with a decision
        if ((down & 0xE) && delivering && !(lane.decided && c == lane.v + 2)) error("command without a decision");

        // a new result
        if (fresh) {
            if (lane.open) error("result set over an undecided one");
            if (c - lane.last_j < 18) error("results closer than 18 cycles");
            lane.open = true;
            lane.j = c;
            lane.v = -1;
            lane.decided = false;
            lane.last_j = c;
            if (lane.down_before & 1) {
                result.takes_ignored++;
                if (options_.plant == "take_any") lane.clear_next = true;
            }
        }

        // flags of a frame given an edge vote
        auto& due = lanes_[k]->votes_due;
        while (!due.empty() && due.front().first < c) due.pop_front();
        if (fresh && !due.empty() && due.front().first == c) {
            int flags = get_bit(top.track_leading, k) << 1 | get_bit(top.track_trailing, k);
            result.votes_checked++;
            if (flags != due.front().second) {
                result.votes_wrong++;
                if (result.votes_wrong <= 5)
                    std::printf("  lane %d cycle %ld: %s registered as leading %d trailing %d\n", k, c,
                                due.front().second == 3 ? "noise" : due.front().second == 2 ? "early vote" : "late vote",
                                flags >> 1, flags & 1);
            }
            due.pop_front();
        }

        // flags of every delivered frame
        auto& expected = lanes_[k]->flags_due;
        while (!expected.empty() && expected.front().cycle < c) {
            result.flags_dropped++;
            expected.pop_front();
        }
        if (fresh) {
            int flags = get_bit(top.track_leading, k) << 1 | get_bit(top.track_trailing, k);
            bool known = !expected.empty() && expected.front().cycle == c;
            result.flags_checked++;
            if (known) result.flags_seen[expected.front().flags]++;
            if (!known || flags != expected.front().flags) {
                result.flags_wrong++;
                if (result.flags_wrong <= 5) {
                    if (known)
                        std::printf("  lane %d cycle %ld: flags leading %d trailing %d, reference %d %d, fixes%s\n", k,
                                    c, flags >> 1, flags & 1, expected.front().flags >> 1, expected.front().flags & 1,
                                    expected.front().fixes.c_str());
                    else
                        std::printf("  lane %d cycle %ld: flags without a delivered frame\n", k, c);
                }
            }
            if (known) expected.pop_front();
        }

        if (lane.open && lane.v < 0 && visit == k) {
            lane.v = c;
            lane.registered = pending && delivering;
        }
        if (visit == k && delivering) {
            visit_phases |= 1u << get_field(top.align_cycle, 5 * k, 5);
        }
        lane.delivering_before = delivering;
        lane.down_before = down;
    }
    if (options_.test == "handshake_loss") follow_loss(c);
    if (memory_upsets_) check_memory_reads();
}

// LOSS TIMED INTO THE HANDSHAKE
// Lane 0 gets lone edge votes from the RS stand-in until the engine's tally
// is one short of a step. The vote that completes it is put on the frame
// whose result is visited at the wanted distance from the loss. For a
// re-centre the lane first steps to the end of the tap range.
void Bench::shape_response(int k, Response& response, long core_cycle) {
    Lane& lane = *lanes_[k];
    const long n = lane.delivery_index;
    const long pending_at = core_cycle + options_.latency + 6;
    auto vote = [&](bool early) {
        // Only a frame that RS did not correct is given a vote, so that it
        // carries exactly one wrong bit.
        if (response.uncorrectable || response.corrected || !std::equal(lane.raw.begin(), lane.raw.end(), response.data.begin()))
            return false;
        // d[83] is index 0, and index x holds d[83 - x] for d[81:44]. The
        // aligner does not class the first and the last bit of a word, so
        // neither is chosen.
        for (int x = 2; x < 40; x++) {
            bool before = lane.raw[x - 1] != lane.raw[x];   // differs from the bit sent before it
            bool after = lane.raw[x + 1] != lane.raw[x];    // differs from the bit sent after it
            if ((4 + x) % 20 == 0 || (4 + x) % 20 == 19) continue;
            if ((early && after && !before) || (!early && before && !after)) {
                response.data[x] ^= 1;
                response.corrected = 1;
                response.fixes.push_back({x / 4, 8 >> (x % 4)});
                lane.votes_due.push_back({pending_at, early ? 2 : 1});
                return true;
            }
        }
        return false;
    };

    // A steady error, a wrong bit equal to both its neighbours, is a sign of
    // noise.
    auto steady = [&]() {
        if (response.uncorrectable || response.corrected || !std::equal(lane.raw.begin(), lane.raw.end(), response.data.begin()))
            return false;
        for (int x = 2; x < 40; x++) {
            if ((4 + x) % 20 == 0 || (4 + x) % 20 == 19) continue;
            if (lane.raw[x - 1] == lane.raw[x] || lane.raw[x + 1] == lane.raw[x]) continue;
            response.data[x] ^= 1;
            response.corrected = 1;
            response.fixes.push_back({x / 4, 8 >> (x % 4)});
            lane.votes_due.push_back({pending_at, 3});
            return true;
        }
        return false;
    };

    // An edge sampled early at two transitions in a row turns a, !a, a, a
    // sent at x - 1 to x + 2 into a, a, !a, a, and late it turns !a, !a, a, !a
    // into !a, a, !a, !a. x is the last bit of a symbol and x + 1 the first of
    // the next in the same word, and RS corrects both. Only x + 1 votes when
    // early, and only x when late.
    auto pair = [&](bool early) {
        if (response.uncorrectable || response.corrected) return false;
        const std::vector<uint8_t>& bits = lane.presented;
        // Boundary i follows place i % 4 of word i / 4. The one after the
        // header is left out, since RS does not correct the header.
        for (int tried = 0; tried < 23; tried++) {
            int boundary = 1 + (lane.next_boundary + tried) % 23;
            int word = boundary / 4;
            int x = 20 * word + 4 * (boundary % 4) + 3;
            if (bits[x + 1] == bits[x]) continue;
            bool outer_equal = bits[x - 1] == bits[x] && bits[x + 2] == bits[x];
            bool outer_differ = bits[x - 1] != bits[x] && bits[x + 2] != bits[x];
            if (early ? !outer_equal : !outer_differ) continue;

            // planted: the bit without a vote is not named, so the other one
            // is classed against it as sampled
            int symbol = 5 * word + boundary % 4 - 1;
            bool planted = options_.plant == "pair_half";
            if (!planted || !early) response.fixes.push_back({symbol, 1});
            if (!planted || early) response.fixes.push_back({symbol + 1, 8});
            for (int b = x; b <= x + 1; b++)
                if (b >= 4 && b < 88) response.data[b - 4] ^= 1;
            response.corrected = 2;
            lane.votes_due.push_back({pending_at, early ? 2 : 1});
            lane.result.pairs[early][symbol & 1]++;
            lane.result.pair_places[early] |= 1u << boundary;
            lane.next_boundary = boundary % 23;
            return true;
        }
        return false;
    };

    if (options_.votes == "bursts") {
        long place = n % 80;
        if (place < 20) vote(false);
        else if (place >= 40 && place < 60) vote(true);
    } else if (options_.votes == "pairs") {
        long place = n % 80;
        if (place < 20) pair(false);
        else if (place >= 40 && place < 60) pair(true);
    } else if (options_.votes == "header") {
        // The header end is known to be 1, so a frame whose only correction
        // is its first data bit, sent wrong with the header end, is a lone
        // early vote. A late vote four frames after each keeps the engine's
        // tally near zero, and a sign of noise every 128 frames keeps the
        // link from counting as calm, so the tap stays where it is.
        bool lone = !response.uncorrectable && response.fixes.size() == 1 && response.fixes[0] == std::make_pair(0, 8);
        if (lane.matched >= 0 && lane.header_hit(lane.matched) && lone) {
            lane.votes_due.push_back({pending_at, 2});
            lane.result.header_votes++;
        }
        if (lane.matched >= 0 && lane.matched % 8 == 4) vote(false);
        if (lane.matched >= 0 && lane.matched % 128 == 2) steady();
    }
    if (options_.test != "handshake_loss" || k != 0) return;

    LossPlan& p = plan;
    if (lane.deliveries > 1) return;
    if (n >= p.bad_from && n <= p.bad_to) response.header_ok = false;
    if (p.stage == 2 && n == p.final_index && options_.loss_kind == "header" && !vote(p.down))
        p.error += "final-vote-missing ";
    if (p.stage == 0) {
        int tap = static_cast<int>(get_field(top_->tap, 0, 7));
        if (options_.command == "recentre") {
            p.down = tap < 64;
            p.steps_needed = p.down ? std::max(0, (tap - 15 + 7) / 8) : std::max(0, (112 - tap + 7) / 8);
        } else {
            p.down = tap >= 64;
            p.steps_needed = 0;
        }
        p.resume = 2;
        p.stage = 1;
    }
    if (p.stage != 1 || n < p.resume) return;
    if (p.votes < 9) {
        if (vote(p.down)) p.votes++;
        return;
    }
    if (p.steps < p.steps_needed) {
        if (vote(p.down)) {
            p.steps++;
            p.votes = 0;
            p.resume = n + 8;       // past the seven results of TRACK_SETTLE
        }
        return;
    }

    // The result of a frame presented in cycle N is pending from N + latency + 6.
    const bool header = options_.loss_kind == "header";
    const long ahead = header ? 2 : 0;
    const long frame_cycle = core_cycle + 18 * ahead;
    const long j = frame_cycle + options_.latency + 6;
    const int visit_at_j = static_cast<int>((top_->track_visit + (j - core_cycle)) % 16);
    const int wait = (16 - visit_at_j) % 16;
    bool fits;
    long loss;
    if (header) {
        // the fourth bad header is the frame after the one decided
        loss = j + 13;
        fits = p.at < 0 ? wait > 13 : wait == 13 - p.at;
    } else {
        loss = p.at < 0 ? j + wait - 1 : j + wait + p.at;
        fits = p.at >= 0 || wait >= 1;
    }
    if (!fits) {
        if (++p.tries > 16) p.stage = 3;   // the lane's phase never gives that wait
        return;
    }
    if (header) {
        p.bad_from = n;
        p.bad_to = n + 3;
        response.header_ok = false;
        p.final_index = n + 2;
    } else {
        if (!vote(p.down)) {
            ++p.tries;
            return;
        }
        p.final_index = n;
    }
    p.j = j;
    p.v = j + wait;
    // planted: the loss comes a cycle later than the case asks
    p.loss = options_.plant == "late_loss" && !header ? loss + 1 : loss;
    p.stage = 2;
}

// REFERENCE EDGE VOTES
// Every bit named on the fix port is classed by its neighbours in the
// corrected frame, in which the header is known. The first and the last bit
// of a word are left out, and an uncorrectable frame has no votes.
void Bench::expect_flags(int k, const std::vector<uint8_t>& sampled, const Response& response, long core_cycle) {
    Lane& lane = *lanes_[k];
    std::vector<uint8_t> corrected = sampled;
    corrected[0] = 0;
    corrected[1] = 1;
    corrected[2] = 0;
    corrected[3] = 1;
    std::string names;
    for (auto [symbol, value] : response.fixes) {
        for (int b = 0; b < 4; b++)
            if ((value >> (3 - b)) & 1) corrected[4 + 4 * symbol + b] ^= 1;
        names += " " + std::to_string(symbol) + ":" + std::to_string(value);
    }

    int flags = 0;
    if (!response.uncorrectable) {
        for (auto [symbol, value] : response.fixes) {
            for (int b = 0; b < 4; b++) {
                int place = 4 + 4 * symbol + b;
                if (!((value >> (3 - b)) & 1) || place % 20 == 0 || place % 20 == 19) continue;
                if (corrected[place] == corrected[place + 1]) flags |= 2;
                if (corrected[place] == corrected[place - 1]) flags |= 1;
            }
        }
        // The fixes must give the data that the stand-in delivers. The
        // planted cases name fewer bits than they flip.
        if (options_.plant.empty() && !std::equal(response.data.begin(), response.data.end(), corrected.begin() + 4))
            lane.result.flags_inconsistent++;
    }
    lane.flags_due.push_back({core_cycle + options_.latency + 6, flags, names});
}

void Bench::apply_loss_inputs(long core_cycle) {
    if (options_.test != "handshake_loss" || plan.stage != 2) return;
    Vlane_tb_top& top = *top_;
    // Inputs set before an edge act on the cycle that the edge ends.
    if (options_.loss_kind == "realign" && core_cycle == plan.loss) top.realign = top.realign | 1u;
    if (options_.loss_kind == "disable" && core_cycle >= plan.loss && core_cycle < plan.loss + 40 * 18)
        top.lane_disable = top.lane_disable | 1u;
}

void Bench::follow_loss(long c) {
    Vlane_tb_top& top = *top_;
    LossPlan& p = plan;
    if (p.stage != 2) return;
    const bool delivering = get_bit(top.delivering, 0);
    if (c == p.j && !get_bit(top.track_fresh, 0)) p.error += "result-not-at-j ";
    if (c == p.v && top.track_visit != 0) p.error += "visit-not-at-v ";
    if (c == p.loss && !delivering) p.error += "lost-early ";
    if (c == p.loss + 1 && delivering) p.error += "not-lost ";
    if (c == p.v + 1 && top.track_decide && top.track_decided == 0) p.decided = true;
    if (c == p.v + 2) p.command = static_cast<int>(get_field(top.track_down, 0, 4)) >> 1;
    if (c == p.v + 4) {
        int count = static_cast<int>(get_field(top.align_count, 0, 7));
        int loading = static_cast<int>(get_field(top.align_loading, 0, 4));
        p.applied = count == 8 || loading == 10;
    }
    bool move = get_bit(top.delay_move, 0);
    bool request = get_bit(top.align_request, 0);
    if (c > p.v + 3 && c <= p.v + 60 && ((move && !p.move_before) || request != p.request_before)) p.moved = true;
    p.move_before = move;
    p.request_before = request;
    if (!p.entry_checked && c >= p.loss + 34 && top.track_visit == 1) {
        p.entry_checked = true;
        p.entry_clear = top.track_entry == 0 && !delivering;
    }
}

// UPSETS IN THE ENGINE'S ENTRY MEMORY
// A flip goes into one copy of the entry of a delivering lane, or into two
// for the planted double upset. Each copy is a pair of DP16KD, entry k at
// word k, bits 0 to 17 in the first block and the rest in the second.
void Bench::find_memory_targets() {
    const char* names[3] = {"track_copy_a", "track_copy_b", "track_copy_c"};
    for (int i = 0; i < 3; i++) {
        for (int column = 0; column < 2; column++) {
            std::string block = std::string("TOP.lane_tb_top.engine.") + names[i] + ".columns[" +
                                std::to_string(column) + "].block.";
            vpiHandle memory = vpi_handle_by_name(const_cast<char*>((block + "memory").c_str()), nullptr);
            vpiHandle out = vpi_handle_by_name(const_cast<char*>((block + "out_b").c_str()), nullptr);
            if (!memory || !out) {
                std::fprintf(stderr, "upset target %s not found\n", block.c_str());
                std::exit(3);
            }
            entry_outputs_[i][column] = out;
            for (int k = 0; k < LANES; k++) {
                vpiHandle word = vpi_handle_by_index(memory, k);
                if (!word) {
                    std::fprintf(stderr, "entry %d of %s not found\n", k, block.c_str());
                    std::exit(3);
                }
                entry_words_[k][i][column] = word;
            }
        }
    }
    vpiHandle entry = vpi_handle_by_name(const_cast<char*>("TOP.lane_tb_top.track_entry"), nullptr);
    if (!entry) {
        std::fprintf(stderr, "track_entry not found\n");
        std::exit(3);
    }
    entry_width_ = vpi_get(vpiSize, entry);
    if (entry_width_ <= 18 || entry_width_ > 36) {
        std::fprintf(stderr, "entry of %d bits does not fill two blocks\n", entry_width_);
        std::exit(3);
    }
    memory_upsets_ = true;
    memory_flipped_.assign(LANES, false);
}

void Bench::flip_memory_copy() {
    // An entry is rewritten in the cycle after its visit, and read for the
    // next visit 13 cycles later, so a second flip before that read would be
    // a double upset.
    std::vector<int> delivering;
    for (int k = 0; k < options_.lanes; k++)
        if (lanes_[k]->delivering && !memory_flipped_[k]) delivering.push_back(k);
    if (delivering.empty()) return;
    int k = delivering[upset_random_() % delivering.size()];
    int copy = upset_random_() % 3;
    int bit = upset_random_() % entry_width_;
    int copies = options_.plant == "double" ? 2 : 1;
    for (int i = 0; i < copies; i++) {
        vpiHandle handle = entry_words_[k][(copy + i) % 3][bit / 18];
        s_vpi_value value;
        value.format = vpiVectorVal;
        vpi_get_value(handle, &value);
        s_vpi_vecval word = value.value.vector[0];
        word.aval ^= 1u << (bit % 18);
        value.value.vector = &word;
        vpi_put_value(handle, &value, nullptr, vpiNoDelay);
    }
    top_->eval();
    memory_flips++;
    memory_flipped_[k] = true;
}

// A flip counts as outvoted when the block outputs at the visit of its lane,
// which hold the entry read for that visit, differ between the copies.
void Bench::check_memory_reads() {
    int k = static_cast<int>(top_->track_visit);
    if (k >= options_.lanes || !memory_flipped_[k]) return;
    uint64_t words[3];
    for (int i = 0; i < 3; i++) {
        words[i] = 0;
        for (int column = 0; column < 2; column++) {
            s_vpi_value value;
            value.format = vpiVectorVal;
            vpi_get_value(entry_outputs_[i][column], &value);
            words[i] |= static_cast<uint64_t>(value.value.vector[0].aval & 0x3FFFFu) << (18 * column);
        }
        words[i] &= (1ull << entry_width_) - 1;
    }
    if (words[0] != words[1] || words[1] != words[2]) memory_outvoted++;
    memory_flipped_[k] = false;
}

std::vector<Result> Bench::run() {
    Vlane_tb_top& top = *top_;
    const int active = options_.lanes;
    const long end_unit = options_.frames * FRAME_UNITS;
    const long event_unit = options_.event_frame * FRAME_UNITS;
    const long event_units = static_cast<long>(options_.event_length) * FRAME_UNITS / 6;
    const std::string& test = options_.test;
    long capture_cycle = 0;
    long core_cycle = 0;
    uint32_t disabled = 0;
    for (int k = active; k < LANES; k++) disabled |= 1u << k;

    top.capture_reset = (1u << LANES) - 1;
    top.core_reset = 1;
    top.lane_disable = disabled;
    top.realign = 0;
    top.plant_drop = options_.plant == "slip_drop";
    top.eval();

    for (long unit = 0; unit < end_unit; unit++) {
        bool in_event = unit >= event_unit && unit < event_unit + event_units;
        if (unit == event_unit && options_.event_length > 0)
            for (int k = 0; k < active; k++)
                if (lanes_[k]->loss_frame < 0) lanes_[k]->loss_frame = options_.event_frame;

        // capture clock
        bool capture_stopped = test == "underflow" && in_event;
        if (unit % CAPTURE_PERIOD == 0 && !capture_stopped) {
            // A load by the capture side reaches the samples of the second
            // capture cycle after it, through the IDDRX2F register.
            uint64_t nibbles = 0;
            for (int k = 0; k < active; k++) {
                Lane& lane = *lanes_[k];
                if (lane.load_from >= 0 && capture_cycle >= lane.load_from) {
                    lane.tap_model = TAP_START;
                    lane.load_from = -1;
                    lane.last_load = core_cycle;
                }
                nibbles |= static_cast<uint64_t>(lane.nibble(capture_cycle)) << (4 * k);
            }
            top.iddr_q = nibbles;
            bool reset_event = test == "capture_reset" && in_event;
            top.capture_reset = (capture_cycle < 4 || reset_event) ? (1u << LANES) - 1 : 0;
            top.capture_clk = 1;
            top.eval();
            for (int k = 0; k < active; k++) {
                Lane& lane = *lanes_[k];
                if ((top.write_step >> k) & 1) lane.slot_splices[get_field(top.write_slot, 4 * k, 4)] = lane.splices;
                if ((top.splice >> k) & 1) lane.splices++;
                if ((top.capture_loadn >> k) & 1) continue;
                lane.load_from = capture_cycle + 2;
                if (lane.delivering) lane.result.recentres++;
                if (lane.delivering && lane.result.first_step < 0) lane.result.first_step = unit / FRAME_UNITS;
            }
            capture_cycle++;
        } else if (unit % CAPTURE_PERIOD == CAPTURE_PERIOD / 2) {
            top.capture_clk = 0;
            top.eval();
        }

        // core clock, stopped to overflow the FIFO
        bool core_stopped = test == "overflow" && in_event;
        if (unit % CORE_PERIOD == CORE_PHASE && !core_stopped) {
            top.core_reset = core_cycle < 4 || (test == "core_reset" && in_event);
            bool realign = test == "realign" && unit >= event_unit && unit < event_unit + CORE_PERIOD;
            top.realign = realign ? (1u << active) - 1 : 0;
            top.lane_disable = disabled | ((test == "disable" && in_event) ? 1u : 0u);
            apply_loss_inputs(core_cycle);
            top.core_clk = 1;
            top.eval();
            core_cycle++;
            plant_take_any();

            if (inject_ && options_.upsets > 0 && core_cycle > 8 &&
                upset_random_() % (static_cast<uint64_t>(options_.frames) * 18 / options_.upsets) == 0) {
                flip_one_copy();
            }

            // RS stand-in answers after a fixed latency
            uint32_t rs_valid = 0, rs_header_ok = 0, rs_uncorrectable = 0, rs_fix = 0;
            uint64_t rs_corrected = 0, rs_fix_value = 0;
            for (int i = 0; i < 6 * LANES; i++) put_bit(top.rs_fix_word, i, 0);
            for (int i = 0; i < 5 * LANES; i++) put_bit(top.rs_fix_symbol, i, 0);
            for (int k = 0; k < active; k++) {
                auto& responses = lanes_[k]->responses;
                if (!responses.empty() && responses.front().cycle == core_cycle) {
                    const Response& response = responses.front();
                    rs_valid |= 1u << k;
                    rs_header_ok |= static_cast<uint32_t>(response.header_ok) << k;
                    rs_uncorrectable |= static_cast<uint32_t>(response.uncorrectable) << k;
                    rs_corrected |= static_cast<uint64_t>(response.corrected) << (3 * k);
                    responses.pop_front();
                }
                auto& fixes = lanes_[k]->fixes;
                while (!fixes.empty() && fixes.front().cycle < core_cycle) fixes.pop_front();
                if (!fixes.empty() && fixes.front().cycle == core_cycle) {
                    const Fix& fix = fixes.front();
                    rs_fix |= 1u << k;
                    put_bit(top.rs_fix_word, 6 * k + (fix.symbol + 1) / 5, 1);
                    put_bit(top.rs_fix_symbol, 5 * k + (fix.symbol + 1) % 5, 1);
                    rs_fix_value |= static_cast<uint64_t>(fix.value) << (4 * k);
                    fixes.pop_front();
                }
            }
            top.rs_valid = rs_valid;
            top.rs_header_ok = rs_header_ok;
            top.rs_uncorrectable = rs_uncorrectable;
            top.rs_corrected = rs_corrected;
            top.rs_fix = rs_fix;
            top.rs_fix_value = rs_fix_value;
            top.eval();

            bool every = true;
            for (int k = 0; k < active; k++) {
                Lane& lane = *lanes_[k];
                Result& result = lane.result;
                int loadn = (top.delay_loadn >> k) & 1;
                int move = (top.delay_move >> k) & 1;
                int direction = (top.delay_direction >> k) & 1;
                int delivering = (top.delivering >> k) & 1;
                int tap = static_cast<int>(get_field(top.tap, 7 * k, 7));
                every = every && delivering;
                lane.delivering = delivering;

                // DELAYF model
                if (!loadn) lane.tap_model = TAP_START;
                if (lane.move_before && !move) {
                    bool later = !direction;
                    if (options_.plant == "direction") later = !later;
                    lane.tap_model += later ? 1 : -1;
                    lane.tap_model = std::clamp(lane.tap_model, 0, 127);
                    lane.last_move_fall = core_cycle;
                }
                if (move && !lane.move_before && delivering && result.first_step < 0)
                    result.first_step = unit / FRAME_UNITS;
                lane.move_before = move;

                int frame_valid = (top.frame_valid >> k) & 1;
                int frame_deliver = (top.frame_deliver >> k) & 1;
                int frame_first = (top.frame_first >> k) & 1;
                int lock_lost = (top.lock_lost >> k) & 1;
                uint32_t frame_count = get_field(top.frame_count, 32 * k, 32);
                mix(frame_valid | frame_deliver << 1 | frame_first << 2 | delivering << 3 |
                    ((top.locked >> k) & 1) << 4 | lock_lost << 5 | move << 6 | direction << 7 | loadn << 8 |
                    ((top.rd_error >> k) & 1) << 9 | static_cast<uint64_t>(tap) << 10 |
                    static_cast<uint64_t>(get_field(top.offset, 7 * k, 7)) << 17 |
                    static_cast<uint64_t>(get_field(top.relock_count, 8 * k, 8)) << 24 |
                    static_cast<uint64_t>(frame_count) << 32);
                if (lock_lost) {
                    result.lock_lost++;
                    if (lane.loss_frame < 0) lane.loss_frame = unit / FRAME_UNITS;
                }

                // A frame judged by the search must be read whole after the
                // last splice asked for before its judgement. A capture reset
                // may lose a request, so the capture reset case is not checked.
                int request = (top.recentre >> k) & 1;
                if (request != lane.request_before) {
                    lane.requests++;
                    lane.toggle_cycle = core_cycle;
                    lane.toggle_level = static_cast<int>(get_field(top.rd_level, 5 * k, 5));
                }
                lane.request_before = request;
                if (frame_valid) {
                    lane.frame_low = *std::min_element(lane.read_splices.begin(), lane.read_splices.end());
                    lane.frame_high = *std::max_element(lane.read_splices.begin(), lane.read_splices.end());
                }
                if ((top.judging >> k) & 1) {
                    result.judged++;
                    bool whole = lane.frame_low == lane.requests && lane.frame_high == lane.requests;
                    if (!whole && test != "capture_reset") {
                        result.mixed++;
                        if (options_.verbose)
                            std::printf("  lane %d judged a frame of words after %ld to %ld splices, %ld asked for, "
                                        "period %ld\n", k, lane.frame_low, lane.frame_high, lane.requests,
                                        unit / FRAME_UNITS);
                    }
                    lane.searching = true;
                }
                if (move && !((top.locked >> k) & 1)) {
                    if (core_cycle - lane.last_search_move > 100) result.retries++;
                    lane.last_search_move = core_cycle;
                }
                if (lane.searching && !((top.locked >> k) & 1) && !((top.rd_error >> k) & 1)) {
                    int level = static_cast<int>(get_field(top.rd_level, 5 * k, 5));
                    result.level_low = std::min(result.level_low, level);
                    result.level_high = std::max(result.level_high, level);
                }
                if ((top.locked >> k) & 1) lane.searching = false;
                int error = (top.rd_error >> k) & 1;
                if (error && !lane.error_before && result.judged > 0) {
                    result.fifo_errors++;
                    lane.searching = false;
                }
                lane.error_before = error;
                if ((top.read_step >> k) & 1) {
                    bool empty = get_field(top.rd_level, 5 * k, 5) == 0;
                    long word = empty ? -1 : lane.slot_splices[get_field(top.read_slot, 4 * k, 4)];
                    lane.read_splices.push_back(word);
                    if (lane.toggle_cycle >= 0 && word == lane.requests) {
                        long delay = core_cycle - lane.toggle_cycle - 3L * lane.toggle_level;
                        result.splice_read = std::max(result.splice_read, delay);
                        lane.toggle_cycle = -1;
                    }
                    if (lane.read_splices.size() > 6) lane.read_splices.pop_front();
                }

                if (!frame_valid) continue;

                // A step of the search offset stretches one frame period to 21
                // cycles, and every other period has 18.
                int offset = static_cast<int>(get_field(top.offset, 7 * k, 7));
                long spacing = core_cycle - lane.last_valid;
                bool stretched = spacing == 21 && offset != lane.last_offset && !delivering;
                if (lane.last_valid >= 0 && spacing != 18 && !stretched) result.irregular++;
                lane.last_valid = core_cycle;
                lane.last_offset = offset;
                // The aligner counts a load by the capture side nine cycles
                // after its request, some cycles after the load itself.
                if (core_cycle - lane.last_move_fall > 4 && core_cycle - lane.last_load > 8 && tap != lane.tap_model)
                    result.tap_mismatch++;

                std::vector<uint8_t> bits(FRAME_BITS);
                for (int b = 0; b < FRAME_BITS; b++) {
                    bits[b] = get_bit(top.frame, 120 * k + 119 - b);
                    if (b < 64) mix(bits[b]);
                }
                long matched = -1;
                long nearest = -1;
                bool damaged = false;
                const std::vector<uint8_t> sampled = bits;
                bool planted = k == 0 && frame_deliver && result.delivered == 500;
                if (options_.plant == "corrupt" && planted) {
                    bits[40] ^= 1;
                    bits[48] ^= 1;
                    bits[56] ^= 1;
                }
                bool dropped = options_.plant == "drop" && planted;
                Response response = lane.decode(bits, matched, nearest, damaged);
                lane.matched = matched;
                lane.raw.assign(bits.begin() + 4, bits.begin() + 88);
                lane.presented = bits;
                response.cycle = core_cycle + options_.latency;
                if (frame_first) {
                    lane.delivery_index = 0;
                    lane.deliveries++;
                }
                else if (frame_deliver) lane.delivery_index++;
                if (frame_deliver) {
                    shape_response(k, response, core_cycle);
                    expect_flags(k, sampled, response, core_cycle);
                }

                // The decoder names the roots of codeword 0 in the fourth and
                // third cycles before its result, and those of codeword 1 in
                // the two cycles after them. A shorter latency moves them up
                // to the cycle after the frame, at most three cycles past the
                // result.
                long first_fix = std::max(core_cycle + 1, response.cycle - 4);
                int named[2] = {0, 0};
                for (auto [symbol, value] : response.fixes) {
                    int codeword = symbol & 1;
                    lane.fixes.push_back({first_fix + 2 * codeword + named[codeword]++, symbol, value});
                }
                std::sort(lane.fixes.begin(), lane.fixes.end(), [](const Fix& a, const Fix& b) { return a.cycle < b.cycle; });
                lane.responses.push_back(response);

                if (dropped) result.delivered++;
                if (frame_deliver && !dropped) {
                    long now = unit / FRAME_UNITS;
                    result.delivered++;
                    result.corrected += response.corrected;
                    if (!response.header_ok) result.header_errors++;
                    bool sampling_error = response.corrected || response.uncorrectable || !response.header_ok;
                    if (sampling_error && result.first_error < 0) result.first_error = now;
                    if (damaged) {
                        result.damaged++;
                        if (options_.verbose)
                            std::printf("  lane %d damaged frame at period %ld, tap %d\n", k, now, tap);
                    }
                    if (now >= options_.errors_from)
                        result.worst_offset_ps = std::max(result.worst_offset_ps, lane.offset_ps(unit));
                    if (response.uncorrectable) {
                        result.corrupt++;
                        if (result.first_step < 0 || now < result.first_step + 8) result.corrupt_first++;
                        if (options_.verbose)
                            std::printf("  lane %d uncorrectable frame at period %ld, tap %d\n", k, now, tap);
                    }
                    if (frame_first) {
                        result.firsts++;
                        if (result.first_lock < 0) result.first_lock = now;
                        if (lane.loss_frame >= 0 && now - lane.loss_frame > result.worst_relock)
                            result.worst_relock = now - lane.loss_frame;
                        lane.loss_frame = -1;
                        if (options_.verbose)
                            std::printf("  lane %d first frame at period %ld, tap %d offset %u count %u\n", k, now, tap,
                                        get_field(top.offset, 7 * k, 7), frame_count);
                    } else if (lane.last_delivered >= 0 && matched != lane.last_delivered + 1) {
                        // with line errors a frame beyond correction is still placed by its nearest match
                        if (options_.bit_error_rate == 0 || nearest != lane.last_delivered + 1) result.lost++;
                    }
                    if (matched >= 0) lane.last_delivered = matched;
                    else if (options_.bit_error_rate > 0 && nearest >= 0) lane.last_delivered = nearest;
                }
            }
            sample_handshake(core_cycle);
            if (every && all_delivering < 0) all_delivering = unit / FRAME_UNITS;
            if (std::getenv("LANE_TB_DEBUG") && core_cycle % 18 == 0) {
                auto read = [](const char* name) {
                    vpiHandle handle = vpi_handle_by_name(const_cast<char*>(name), nullptr);
                    s_vpi_value value;
                    value.format = vpiHexStrVal;
                    vpi_get_value(handle, &value);
                    return std::string(value.value.str);
                };
                std::printf("frame %ld lane0 %s engine %s tap %d model %d\n", unit / FRAME_UNITS,
                            read("TOP.lane_tb_top.lane[0].align.copy_a.state_reg").c_str(),
                            read("TOP.lane_tb_top.engine.copy_a.state_reg").c_str(),
                            static_cast<int>(get_field(top.tap, 0, 7)), lanes_[0]->tap_model);
            }
        } else if (unit % CORE_PERIOD == (CORE_PHASE + CORE_PERIOD / 2) % CORE_PERIOD) {
            top.core_clk = 0;
            top.eval();
        }
    }

    std::vector<Result> results;
    for (int k = 0; k < active; k++) {
        Lane& lane = *lanes_[k];
        if (lane.loss_frame >= 0) {
            long open = end_unit / FRAME_UNITS - lane.loss_frame;
            if (open > lane.result.worst_relock) lane.result.worst_relock = open;
        }
        lane.result.locked_at_end = (top.delivering >> k) & 1;
        lane.result.final_tap = static_cast<int>(get_field(top.tap, 7 * k, 7));
        results.push_back(lane.result);
    }
    top.final();
    return results;
}

bool judge(const Options& options, uint64_t seed, int lane, const Result& result) {
    bool pass = true;
    std::string why;
    auto fail = [&](const char* reason) {
        pass = false;
        why += reason;
        why += " ";
    };
    // A search case has no eye and is judged by its FIFO level alone.
    const bool search = options.test == "search";
    if (!search && (result.first_lock < 0 || result.first_lock > options.budget)) fail("no-lock-in-budget");
    // Line errors leave frames beyond correction by themselves, so only those
    // that sampling made worse count then.
    if (options.bit_error_rate == 0 && result.corrupt) fail("corrupt");
    if (result.damaged > options.damaged_limit) fail("damaged");
    if (options.bit_error_rate > 0 && (result.lock_lost || result.firsts != 1)) fail("lock-lost");
    if (options.centre_limit_ps > 0 && result.worst_offset_ps > options.centre_limit_ps) fail("off-centre");
    if (result.lost) fail("lost");
    if (result.handshake_errors) fail("handshake");
    if (result.tap_mismatch) fail("tap-mismatch");
    if (result.votes_wrong) fail("votes");
    if (!options.votes.empty() && result.votes_checked == 0) fail("no-votes-checked");
    if (options.votes == "header" && result.header_votes == 0) fail("no-header-votes");
    if (result.flags_wrong) fail("flags");
    if (result.flags_inconsistent) fail("reference-data");
    if (result.delivered > 100 && result.flags_checked == 0) fail("no-flags-checked");
    // both directions, each with x in either codeword
    if (options.votes == "pairs" &&
        std::min({result.pairs[0][0], result.pairs[0][1], result.pairs[1][0], result.pairs[1][1]}) == 0)
        fail("pairs-not-covered");
    if (!search && !result.locked_at_end) fail("not-locked-at-end");
    if (result.mixed) fail("judged-mixed-frame");
    if (options.level_low >= 0 && (result.level_low < options.level_low || result.level_high > options.level_high))
        fail("fifo-level");
    if (search && result.fifo_errors) fail("fifo-error");
    if (result.worst_relock > options.budget) fail("relock-over-budget");
    const std::string& test = options.test;
    bool disturbed = test == "underflow" || test == "overflow" || test == "capture_reset" || test == "core_reset" ||
                     test == "realign" || (test == "disable" && lane == 0);
    if (!disturbed && result.irregular) fail("irregular-frame-valid");
    // A core reset clears the aligner itself, so no loss pulse comes out of it.
    if (disturbed && test != "core_reset" && result.lock_lost == 0) fail("no-lock-loss");
    if (disturbed && result.firsts < 2) fail("no-relock");
    // A drift of more than one bit period re-centres the lane without a loss.
    if (test == "drift" && options.lanes == 1 && result.recentres == 0) fail("no-recentre");
    if ((test == "drift" || test == "approach") && (result.lock_lost || result.firsts != 1)) fail("realigned");
    // An approach case must meet its first edge at the slow drift, and the
    // run must go on past the first step it takes there.
    if (test == "approach") {
        double slow_from = options.drift_from + Lane::fast_frames(options);
        if (result.first_step < 0) fail("edge-not-reached");
        else if (result.first_step > options.frames - 200) fail("approach-cut-short");
        if ((result.first_error >= 0 && result.first_error < slow_from) ||
            (result.first_step >= 0 && result.first_step < slow_from))
            fail("edge-before-slow-drift");
    }
    if (options.verbose || !pass || options.lanes == 1)
        std::printf("%s seed=%llu lane=%d lock=%ld delivered=%ld corrupt=%ld lost=%ld firsts=%ld lock_lost=%ld "
                    "worst_relock=%ld recentres=%ld corrected=%ld header_errors=%ld damaged=%ld offset=%.0f "
                    "irregular=%ld tap=%d judged=%ld mixed=%ld retries=%ld level=%d..%d splice_read=%ld+3L "
                    "first_error=%ld first_step=%ld corrupt_first=%ld %s%s\n",
                    test.c_str(), static_cast<unsigned long long>(seed), lane, result.first_lock, result.delivered,
                    result.corrupt, result.lost, result.firsts, result.lock_lost, result.worst_relock,
                    result.recentres, result.corrected, result.header_errors, result.damaged, result.worst_offset_ps,
                    result.irregular, result.final_tap, result.judged, result.mixed, result.retries,
                    result.level_low, result.level_high, result.splice_read, result.first_error, result.first_step,
                    result.corrupt_first, pass ? "PASS" : "FAIL ", why.c_str());
    if (options.votes == "bursts" && (options.verbose || !pass || options.lanes == 1))
        std::printf("  votes lane %d: checked=%ld wrong=%ld\n", lane, result.votes_checked, result.votes_wrong);
    if (options.votes == "header" && (options.verbose || !pass || options.lanes == 1))
        std::printf("  votes lane %d: checked=%ld wrong=%ld header=%ld\n", lane, result.votes_checked,
                    result.votes_wrong, result.header_votes);
    if (options.votes == "pairs" && (options.verbose || !pass || options.lanes == 1))
        std::printf("  votes lane %d: checked=%ld wrong=%ld late_pairs=%ld+%ld early_pairs=%ld+%ld (x in codeword 0+1) "
                    "boundaries=%d+%d of 23\n",
                    lane, result.votes_checked, result.votes_wrong, result.pairs[0][0], result.pairs[0][1],
                    result.pairs[1][0], result.pairs[1][1], __builtin_popcount(result.pair_places[0]),
                    __builtin_popcount(result.pair_places[1]));
    if (options.verbose || !pass || options.lanes == 1)
        std::printf("  flags lane %d: checked=%ld wrong=%ld none=%ld late=%ld early=%ld noise=%ld dropped=%ld "
                    "inconsistent=%ld\n",
                    lane, result.flags_checked, result.flags_wrong, result.flags_seen[0], result.flags_seen[1],
                    result.flags_seen[2], result.flags_seen[3], result.flags_dropped, result.flags_inconsistent);
    return pass;
}

// HANDSHAKE SUMMARY
// The monitor runs in every case. A case that asks for coverage must also
// have visited delivering lanes at all 18 cadence cycles, taken results
// after every wait of 0 to 15 cycles and ignored a take in the first cycle
// of pending.
bool handshake_report(const Options& options, const Bench& bench, const std::vector<Result>& results) {
    long taken = 0, dropped = 0, ignored = 0, errors = 0, commands = 0;
    bool idle_monitor = false;
    for (int lane = 0; lane < options.lanes; lane++) {
        const Result& result = results[lane];
        taken += result.results_taken;
        dropped += result.results_dropped;
        ignored += result.takes_ignored;
        errors += result.handshake_errors;
        commands += result.commands;
        if (result.delivered > 100 && result.results_taken == 0) idle_monitor = true;
    }
    int phases = __builtin_popcount(bench.visit_phases);
    int waits = __builtin_popcount(bench.result_waits);
    bool pass = errors == 0 && !idle_monitor;
    if (options.handshake_coverage && (phases < 18 || waits < 16 || ignored == 0)) pass = false;
    if (options.handshake_coverage || !pass || options.verbose)
        std::printf("  handshake: taken=%ld dropped=%ld ignored_takes=%ld commands=%ld errors=%ld phases=%d/18 "
                    "waits=%d/16%s %s\n",
                    taken, dropped, ignored, commands, errors, phases, waits, idle_monitor ? " no-results-taken" : "",
                    pass ? "PASS" : "FAIL");
    return pass;
}

// LOSS CASES
// One run per timing and seed. A timing that the phase of a seed's lane
// cannot give is skipped for that seed, but every timing must be reached by
// one of the seeds.
int run_handshake_loss(const Options& options) {
    std::vector<int> timings;
    if (options.loss_at == "all") timings = {-1, 0, 1, 2, 3, 4};
    else timings = {options.loss_at == "pending" ? -1 : std::stoi(options.loss_at)};
    std::vector<int> reached(timings.size(), 0);
    int failures = 0;
    int runs = 0;
    long flags_checked = 0;
    long flags_wrong = 0;
    for (int index = 0; index < options.seeds; index++) {
        uint64_t seed = options.seed + index;
        for (size_t t = 0; t < timings.size(); t++) {
            const int at = timings[t];
            auto bench = std::make_unique<Bench>(options, seed, false);
            bench->plan.at = at;
            std::vector<Result> results = bench->run();
            runs++;
            flags_checked += results[0].flags_checked;
            flags_wrong += results[0].flags_wrong;
            const LossPlan& p = bench->plan;
            std::string name = at < 0 ? "pending" : "v+" + std::to_string(at);
            if (p.stage == 3) {
                Options plain = options;
                plain.test = "random";
                bool pass = judge(plain, seed, 0, results[0]) && handshake_report(plain, *bench, results);
                std::printf("  %s %s at %s seed=%llu: wait not given by this lane's phase %s\n", options.loss_kind.c_str(),
                            options.command.c_str(), name.c_str(), static_cast<unsigned long long>(seed),
                            pass ? "PASS" : "FAIL");
                if (!pass) failures++;
                continue;
            }
            std::string why = p.error;
            if (p.stage != 2) why += "never-armed ";
            reached[t]++;
            const bool decision = at >= 0;
            const bool applied = at == 4;
            const int command = options.command == "recentre" ? (1 | (p.down ? 0 : 4)) : (2 | (p.down ? 4 : 0));
            if (decision != p.decided) why += decision ? "no-decision " : "decision ";
            if (decision && p.command != command) why += "wrong-command ";
            if (!decision && p.command != 0) why += "command ";
            if (applied != p.applied) why += applied ? "not-applied " : "applied ";
            if (!applied && p.moved) why += "moved-after-loss ";
            if (!p.entry_checked || !p.entry_clear) why += "entry-not-cleared ";
            Options disturbed = options;
            disturbed.test = "realign";
            bool pass = judge(disturbed, seed, 0, results[0]) && handshake_report(disturbed, *bench, results);
            pass = pass && why.empty();
            std::printf("  %s %s at %s seed=%llu: j=%ld v=%ld loss=%ld steps=%d decided=%d command=%d applied=%d "
                        "moved=%d entry_clear=%d %s%s\n",
                        options.loss_kind.c_str(), options.command.c_str(), name.c_str(),
                        static_cast<unsigned long long>(seed), p.j, p.v, p.loss, p.steps, p.decided, p.command,
                        p.applied, p.moved, p.entry_clear, pass ? "PASS" : "FAIL ", why.c_str());
            if (!pass) failures++;
        }
    }
    for (size_t t = 0; t < timings.size(); t++) {
        if (reached[t]) continue;
        std::printf("  timing %d never reached\n", timings[t]);
        failures++;
    }
    std::printf("handshake_loss %s %s: %d of %d runs failed, flags checked %ld wrong %ld\n",
                options.loss_kind.c_str(), options.command.c_str(), failures, runs, flags_checked, flags_wrong);
    return failures ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; i++) {
        std::string key = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) {
                std::fprintf(stderr, "missing value for %s\n", key.c_str());
                std::exit(2);
            }
            return argv[++i];
        };
        if (key == "--test") options.test = value();
        else if (key == "--seed") options.seed = std::stoull(value());
        else if (key == "--seeds") options.seeds = std::stoi(value());
        else if (key == "--frames") options.frames = std::stol(value());
        else if (key == "--latency") options.latency = std::stoi(value());
        else if (key == "--lanes") options.lanes = std::stoi(value());
        else if (key == "--budget") options.budget = std::stol(value());
        else if (key == "--jitter") options.jitter_ps = std::stod(value());
        else if (key == "--jitter-peak") options.jitter_peak_ps = std::stod(value());
        else if (key == "--phase") options.phase_ps = std::stod(value());
        else if (key == "--drift") options.drift_ps = std::stod(value());
        else if (key == "--drift-from") options.drift_from = std::stol(value());
        else if (key == "--fast-drift") options.fast_drift_ps = std::stod(value());
        else if (key == "--fast-span") options.fast_span_ps = std::stod(value());
        else if (key == "--event-frame") options.event_frame = std::stol(value());
        else if (key == "--event-length") options.event_length = std::stoi(value());
        else if (key == "--upsets") options.upsets = std::stoi(value());
        else if (key == "--ber") options.bit_error_rate = std::stod(value());
        else if (key == "--errors-from") options.errors_from = std::stol(value());
        else if (key == "--centre-limit") options.centre_limit_ps = std::stod(value());
        else if (key == "--damaged-limit") options.damaged_limit = std::stol(value());
        else if (key == "--level-low") options.level_low = std::stoi(value());
        else if (key == "--level-high") options.level_high = std::stoi(value());
        else if (key == "--plant") options.plant = value();
        else if (key == "--verbose") options.verbose = true;
        else if (key == "--handshake-coverage") options.handshake_coverage = true;
        else if (key == "--loss-kind") options.loss_kind = value();
        else if (key == "--loss-at") options.loss_at = value();
        else if (key == "--command") options.command = value();
        else if (key == "--votes") options.votes = value();
        else if (key == "--upset-targets") options.upset_targets = value();
        else {
            std::fprintf(stderr, "unknown option %s\n", key.c_str());
            return 2;
        }
    }
    if (options.latency < 1 || options.latency > 13) {
        std::fprintf(stderr, "the aligner takes RS results 1 to 13 cycles after the frame\n");
        return 2;
    }
    if (options.lanes < 1 || options.lanes > LANES) {
        std::fprintf(stderr, "this bench has %d lanes\n", LANES);
        return 2;
    }
    // A plant the bench does not know would run clean and pass as missed,
    // but a misspelt one in a normal list would pass unnoticed.
    const std::vector<std::string> plants = {"", "corrupt", "drop", "direction", "double", "take_any", "late_loss", "slip_drop",
                                             "pair_half"};
    if (std::find(plants.begin(), plants.end(), options.plant) == plants.end()) {
        std::fprintf(stderr, "unknown plant %s\n", options.plant.c_str());
        return 2;
    }
    if (options.votes != "" && options.votes != "bursts" && options.votes != "pairs" && options.votes != "header") {
        std::fprintf(stderr, "unknown votes %s\n", options.votes.c_str());
        return 2;
    }
    if (options.test == "handshake_loss") return run_handshake_loss(options);

    int failures = 0;
    long worst_lock = 0;
    long worst_relock = 0;
    long worst_all = 0;
    long flags_checked = 0;
    long flags_wrong = 0;
    for (int k = 0; k < options.seeds; k++) {
        uint64_t seed = options.seed + k;
        auto bench = std::make_unique<Bench>(options, seed, false);
        std::vector<Result> results = bench->run();
        bool pass = true;
        long slowest = 0, relock = 0, relocks = 0, corrected = 0, header_errors = 0;
        for (int lane = 0; lane < options.lanes; lane++) {
            const Result& result = results[lane];
            pass = judge(options, seed, lane, result) && pass;
            slowest = std::max(slowest, result.first_lock);
            relock = std::max(relock, result.worst_relock);
            relocks += result.firsts - 1;
            corrected += result.corrected;
            header_errors += result.header_errors;
            flags_checked += result.flags_checked;
            flags_wrong += result.flags_wrong;
        }
        if (!handshake_report(options, *bench, results)) pass = false;
        if (!pass) failures++;
        worst_lock = std::max(worst_lock, slowest);
        worst_relock = std::max(worst_relock, relock);
        long all_delivering = bench->all_delivering;
        worst_all = std::max(worst_all, all_delivering);
        if (options.lanes > 1)
            std::printf("%s seed=%llu lanes=%d slowest_lock=%ld all_delivering=%ld worst_relock=%ld relocks=%ld "
                        "corrected=%ld header_errors=%ld %s\n",
                        options.test.c_str(), static_cast<unsigned long long>(seed), options.lanes, slowest,
                        all_delivering, relock, relocks, corrected, header_errors, pass ? "PASS" : "FAIL");
        uint64_t clean_trace = bench->trace;
        // Only one model may exist at a time, because the upset run finds its
        // registers by name.
        bench.reset();
        if (options.upsets > 0) {
            auto flipped = std::make_unique<Bench>(options, seed, true);
            flipped->run();
            bool same = flipped->trace == clean_trace;
            std::printf("  upsets=%d trace %s\n", options.upsets, same ? "identical" : "DIFFERS");
            if (!same) failures++;
            if (options.upset_targets == "memory") {
                // a case in which no flip met a read shows nothing
                std::printf("  memory flips=%ld outvoted at a visit=%ld\n", flipped->memory_flips,
                            flipped->memory_outvoted);
                if (flipped->memory_outvoted == 0) failures++;
            }
        }
    }
    std::printf("%s: %d of %d runs failed, slowest first lock %ld frames, worst relock %ld, all lanes %ld, "
                "flags checked %ld wrong %ld\n",
                options.test.c_str(), failures, options.seeds, worst_lock, worst_relock, worst_all, flags_checked,
                flags_wrong);
    return failures ? 1 : 0;
}
