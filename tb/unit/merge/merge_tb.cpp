#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vmerge.h"
#include "Vmerge___024root.h"
#include "verilated.h"

namespace {

constexpr int LANES = 16;
constexpr int SLOTS = 4;
constexpr int ELINKS = LANES * SLOTS;
constexpr int RING = 4;
constexpr int BLOCK_WORDS = 128;
constexpr int FIFO_WORDS = 2048;
constexpr int FRAME_CYCLES = 18;
constexpr int BLOCK_CHARACTERS = 1014;     // one chunk per block, header and trailer around it
constexpr long PAUSE_CYCLES = 3608;        // 50 us at 72.144 MHz
constexpr int RD_PTR_LATENCY = 1;          // builder votes rd_ptr through one register
constexpr int FIFO_POINTER_LATENCY = 4;    // read pointer crossing into the core domain

// GRANT COST
// A block of another slot that closed at least GRANT_LEAD cycles before the
// last read of the block under read, with block space shown for the whole
// block, must be read after at most MAX_GRANT_GAP idle cycles.
constexpr int GRANT_LEAD = 8;
constexpr int MAX_GRANT_GAP = 2;

// PROTOCOL TIMING
// Cycles from the last read of a block to the cycle in which the new rd_ptr
// is first seen on the merge outputs.
constexpr int RELEASE_AFTER_LAST_READ = 1;

// STATE_BITS and GROUP_STATE_BITS of merge_pkg, for flips in one copy
constexpr int GROUPS = 4;
constexpr int ANSWER_BITS = 8;
constexpr int HELD_BITS = LANES + 2 + 1 + 4 + 2 + 2 + 1 + 4 + 2 + 2 + 7 + 1 + 3;
constexpr int STATE_BITS = HELD_BITS + GROUPS * ANSWER_BITS + 3;
constexpr int GROUP_STATE_BITS = ELINKS / GROUPS * 3 + ELINKS / GROUPS + LANES / GROUPS * 5
                                 + LANES / GROUPS + 2 + ANSWER_BITS;

struct Word {
    uint64_t data = 0;
    uint8_t check = 0;
    bool operator==(const Word& other) const { return data == other.data && check == other.check; }
    bool operator!=(const Word& other) const { return !(*this == other); }
};

uint64_t mix(uint64_t value) {
    value += 0x9E3779B97F4A7C15ULL;
    value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ULL;
    value = (value ^ (value >> 27)) * 0x94D049BB133111EBULL;
    return value ^ (value >> 31);
}

// BLOCK CONTENT
// Word 0 is a real header. The rest is a hash of elink, sequence and word so
// that a word from any other block or position is caught.
Word block_word(int elink, uint32_t sequence, int index) {
    Word word;
    uint64_t hash = mix((uint64_t(elink) << 40) ^ (uint64_t(sequence) << 8) ^ uint64_t(index));
    if (index == 0)
        word.data = uint64_t(elink) | (uint64_t(sequence & 0xFFFF) << 16) | (1024ULL << 32)
                    | (0xB10CULL << 48);
    else
        word.data = hash;
    word.check = uint8_t(mix(hash) >> 56);
    return word;
}

Word poison_word(int elink, int index) {
    Word word;
    word.data = 0xDEAD000000000000ULL | (uint64_t(elink) << 8) | uint64_t(index);
    word.check = 0xA5;
    return word;
}

// WIDE PORT ACCESS
uint32_t get_bits(const uint32_t* words, int lsb, int width) {
    uint64_t value = 0;
    for (int bit = 0; bit < width; ++bit)
        value |= uint64_t((words[(lsb + bit) / 32] >> ((lsb + bit) % 32)) & 1) << bit;
    return uint32_t(value);
}

void set_bits(uint32_t* words, int lsb, int width, uint64_t value) {
    for (int bit = 0; bit < width; ++bit) {
        uint32_t mask = 1u << ((lsb + bit) % 32);
        if ((value >> bit) & 1)
            words[(lsb + bit) / 32] |= mask;
        else
            words[(lsb + bit) / 32] &= ~mask;
    }
}

struct Options {
    std::string test = "random";
    uint64_t seed = 1;
    long cycles = 200000;
    long phase = -1;               // pause start after warm-up, negative to sweep
    int phases = 24;
    int flips = 0;
    bool verbose = false;
};

// BUILDER OF ONE ELINK
struct Builder {
    bool present = false;
    int characters_per_frame = 0;  // 2, 4 or 8; 0 closes a block whenever one is free
    int credit = 0;                // in eighteenths of a character
    int characters = 0;            // characters in the open block
    bool open = false;
    uint32_t closed = 0;           // blocks closed since reset, low 3 bits are wr_ptr
    long overflows = 0;
    int worst_held = 0;            // closed plus open blocks, in characters
};

struct Result {
    long errors = 0;
    long blocks_out = 0;
    long overflows = 0;
    long fifo_refused = 0;
    long gaps = 0;                 // gaps measured under backlog
    long flushes = 0;
    long abandoned = 0;            // partial blocks dropped by a flush
    long gap_cycles = 0;
    long worst_gap = 0;
    long grant_checks = 0;         // block ends at which the next block was owed
    long order_checks = 0;         // starts checked against the round robin
    long worst_grant_gap = 0;
    double worst_lane0_blocks = 0;
    uint64_t trace = 1469598103934665603ULL;

    // directed cases
    long grants = 0;
    long reads = 0;
    long read_cycle = -1;          // cycle and address of the last port-B read
    int read_lane = -1;
    uint32_t read_address = 0;
    long block_start = -1;         // cycle of the last word 0 read
};

class Bench {
  public:
    explicit Bench(const Options& options, uint64_t seed) : options_(options), random_(seed) {
        context_ = std::make_unique<VerilatedContext>();
        top_ = std::make_unique<Vmerge>(context_.get());
        for (auto& lane : memory_)
            for (auto& word : lane)
                word = Word{};
        expected_.fill(0);
    }

    Result& result() { return result_; }
    Vmerge& top() { return *top_; }
    long now() const { return now_; }

    // LANE MODES
    void set_mode(int lane, int mode) {
        for (int slot = 0; slot < SLOTS; ++slot) {
            Builder& builder = builders_[lane * SLOTS + slot];
            builder.present = (mode == 0) || (mode == 1 && slot < 2) || (mode == 2 && slot == 0);
            builder.characters_per_frame = 8 >> (mode == 0 ? 2 : mode == 1 ? 1 : 0);
        }
    }

    void set_saturated() {
        for (auto& builder : builders_) {
            builder.present = true;
            builder.characters_per_frame = 0;
        }
    }

    void set_credit(int elink, int credit) { builders_[elink].credit = credit; }
    void set_drain(double words_per_cycle) { drain_rate_ = words_per_cycle; }
    void set_xoff(bool xoff) { xoff_ = xoff; }
    void set_stall(bool stall) { stall_ = stall; }
    void set_traffic(bool traffic) { traffic_ = traffic; }
    void set_flush(bool flush) { flush_ = flush; }

    void reset(int cycles) {
        top_->rst = 1;
        for (int cycle = 0; cycle < cycles; ++cycle)
            step();
        top_->rst = 0;
    }

    // One core cycle: settle, observe and check, clock edge, drive inputs.
    void step() {
        top_->clk = 0;
        top_->eval();
        observe();
        top_->clk = 1;
        top_->eval();
        drive();
        ++now_;
    }

    void run(long cycles) {
        for (long cycle = 0; cycle < cycles && result_.errors < 20; ++cycle)
            step();
    }

    // Stop traffic and run until every closed block has left the merge.
    bool drain(long limit) {
        traffic_ = false;
        xoff_ = false;
        stall_ = false;
        for (long cycle = 0; cycle < limit; ++cycle) {
            step();
            if (idle())
                return true;
        }
        return false;
    }

    bool idle() const {
        for (int elink = 0; elink < ELINKS; ++elink)
            if ((expected_[elink] & 0xFFFF) != (builders_[elink].closed & 0xFFFF))
                return false;
        return fifo_words_ == 0 && !in_block_;
    }

    void flip_state(int copy, int bit);
    void flip_group(int group, int copy, int bit);
    void flip_wr_ptr(int copy, int elink, int bit) { wr_flip_ = {copy, elink, bit}; }

    void error(const char* format, ...) __attribute__((format(printf, 2, 3)));

    uint32_t rd_ptr_voted(int elink) const { return rd_ptr_now_[elink]; }

    // A builder outside the traffic model closes or opens a block of its elink.
    void close_block(int elink) {
        Builder& builder = builders_[elink];
        int block = builder.closed & 3;
        for (int word = BLOCK_WORDS - 1; word >= 0; --word)
            memory_[elink / SLOTS][((elink % SLOTS) << 9) | (block << 7) | word] =
                block_word(elink, builder.closed, word);
        ++builder.closed;
        builder.open = false;
        closes_[elink].push_back(now_);
    }

    void open_block(int elink) {
        Builder& builder = builders_[elink];
        int block = builder.closed & 3;
        for (int word = 0; word < BLOCK_WORDS; ++word)
            memory_[elink / SLOTS][((elink % SLOTS) << 9) | (block << 7) | word] =
                poison_word(elink, word);
        builder.open = true;
    }

  private:
    void observe();
    void drive();
    void check_write(const Word& word);
    void check_order(int lane, int slot);
    void builders_step();
    void fifo_step();
    void end_flush();

    Options options_;
    std::mt19937_64 random_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vmerge> top_;
    long now_ = 0;
    Result result_;

    std::array<std::array<Word, 2048>, LANES> memory_;
    std::array<Word, LANES> output_{};
    std::array<Builder, ELINKS> builders_{};
    std::array<uint32_t, ELINKS> expected_{};       // next sequence per elink at the FIFO
    std::array<uint32_t, ELINKS> rd_ptr_now_{};
    std::array<std::deque<uint32_t>, ELINKS> rd_ptr_seen_{};
    std::array<long, ELINKS> last_read_{};           // cycle of the last read of the oldest block
    std::array<int, 3> wr_flip_{-1, -1, -1};

    // read tracking
    bool reading_ = false;
    int reading_elink_ = 0;
    int reading_block_ = 0;
    int reading_word_ = 0;
    long last_read_cycle_ = -1;

    // grant cost check
    std::array<std::deque<long>, ELINKS> closes_{};  // close cycle of each block not yet started
    long space_low_ = 0;             // last cycle without block space, or in flush or reset
    long owed_from_ = -1;            // last read after which the next read is owed

    // round-robin check
    int last_start_lane_ = -1;       // lane of the last start, -1 after reset
    int slot_round_ = 0;             // model of the slot search start
    bool grant_seen_ = false;        // a grant whose start is still to come
    int grant_lane_from_ = -1;       // last start lane at the grant
    int grant_round_ = 0;
    std::array<uint8_t, LANES> grant_waiting_{};  // slots with a block waiting long enough

    // output FIFO model
    int fifo_words_ = 0;             // written, not yet read
    int fifo_position_ = 0;          // word within the unit on the write side
    long fifo_reserved_total_ = 0;
    bool flush_ = false;
    long flush_cycles_ = 0;          // cycles of_flush has been seen asserted
    std::deque<long> fifo_read_seen_;
    long fifo_read_total_ = 0;
    long fifo_written_total_ = 0;
    std::deque<int> fifo_committed_;  // whole blocks waiting for the transmitter
    double drain_rate_ = 0.95;
    double drain_credit_ = 0;
    int draining_ = 0;
    bool xoff_ = false;
    bool stall_ = false;
    bool traffic_ = true;

    // output check
    bool in_block_ = false;
    int block_elink_ = 0;
    uint32_t block_sequence_ = 0;
    int block_word_ = 0;
    long block_last_write_ = -1;
    long gap_start_ = -1;
};

void Bench::error(const char* format, ...) {
    if (++result_.errors > 20)
        return;
    va_list args;
    va_start(args, format);
    std::printf("ERROR cycle %ld: ", now_);
    std::vprintf(format, args);
    std::printf("\n");
    va_end(args);
}

void Bench::flip_state(int copy, int bit) {
    auto* root = top_->rootp;
    constexpr int width = int(sizeof(root->merge__DOT__copy_a__DOT__state_reg) * 8);
    static_assert(width >= STATE_BITS && width < STATE_BITS + 32, "STATE_BITS out of date");
    uint32_t* words = copy == 0   ? &root->merge__DOT__copy_a__DOT__state_reg[0]
                      : copy == 1 ? &root->merge__DOT__copy_b__DOT__state_reg[0]
                                  : &root->merge__DOT__copy_c__DOT__state_reg[0];
    words[bit / 32] ^= 1u << (bit % 32);
}

void Bench::flip_group(int group, int copy, int bit) {
    auto* root = top_->rootp;
#define GROUP_COPY(g, c) root->merge__DOT__groups__BRA__##g##__KET____DOT__group__DOT__copy_##c##__DOT__state_reg
    constexpr int width = int(sizeof(GROUP_COPY(0, a)) * 8);
    static_assert(width >= GROUP_STATE_BITS && width < GROUP_STATE_BITS + 32,
                  "GROUP_STATE_BITS out of date");
    std::array<std::array<uint32_t*, 3>, GROUPS> copies = {{
        {&GROUP_COPY(0, a)[0], &GROUP_COPY(0, b)[0], &GROUP_COPY(0, c)[0]},
        {&GROUP_COPY(1, a)[0], &GROUP_COPY(1, b)[0], &GROUP_COPY(1, c)[0]},
        {&GROUP_COPY(2, a)[0], &GROUP_COPY(2, b)[0], &GROUP_COPY(2, c)[0]},
        {&GROUP_COPY(3, a)[0], &GROUP_COPY(3, b)[0], &GROUP_COPY(3, c)[0]},
    }};
#undef GROUP_COPY
    copies[group][copy][bit / 32] ^= 1u << (bit % 32);
}

// OBSERVE
// Outputs of the current cycle, before the edge.
void Bench::observe() {
    const bool in_reset = top_->rst;
    const uint32_t enables = top_->b_en;
    const uint32_t address = top_->b_addr;

    // ring pointers from the merge
    for (int elink = 0; elink < ELINKS; ++elink) {
        uint32_t a = get_bits(top_->rd_ptr_a.data(), 3 * elink, 3);
        uint32_t b = get_bits(top_->rd_ptr_b.data(), 3 * elink, 3);
        uint32_t c = get_bits(top_->rd_ptr_c.data(), 3 * elink, 3);
        uint32_t voted = (a & b) | (a & c) | (b & c);
        if (!in_reset && voted != rd_ptr_now_[elink]) {
            if (voted != ((rd_ptr_now_[elink] + 1) & 7))
                error("elink %d rd_ptr jumps from %u to %u", elink, rd_ptr_now_[elink], voted);
            else if (last_read_[elink] < 0)
                error("elink %d rd_ptr advanced before the last read of its block", elink);
            else if (now_ - last_read_[elink] != RELEASE_AFTER_LAST_READ)
                error("elink %d rd_ptr advanced %ld cycles after the last read", elink,
                      now_ - last_read_[elink]);
            last_read_[elink] = -1;
        }
        rd_ptr_now_[elink] = in_reset ? 0 : voted;
    }

    // grant cost
    if (in_reset || !top_->of_block_space || top_->of_flush) {
        space_low_ = now_;
        owed_from_ = -1;
    }
    if (owed_from_ >= 0 && enables == 0 && now_ - owed_from_ - 1 >= MAX_GRANT_GAP) {
        error("no read %d cycles after a block end with another block waiting", MAX_GRANT_GAP + 1);
        owed_from_ = -1;
    }

    // reads
    if (in_reset && (enables != 0 || top_->of_wr_en))
        error("merge moves data during reset");
    flush_cycles_ = top_->of_flush ? flush_cycles_ + 1 : 0;
    if (flush_cycles_ > 1 && enables != 0)
        error("merge reads lane %d in flush cycle %ld", __builtin_ctz(enables), flush_cycles_);
    if (flush_cycles_ > 1)
        reading_ = false;
    if (flush_cycles_ > 0 && top_->of_grant)
        error("grant during flush");
    if (enables & (enables - 1))
        error("b_en %04x has more than one lane", enables);
    if (enables) {
        int lane = __builtin_ctz(enables);
        int slot = (address >> 9) & 3;
        int block = (address >> 7) & 3;
        int word = address & 127;
        int elink = lane * SLOTS + slot;
        const Builder& builder = builders_[elink];
        uint32_t held = (builder.closed - rd_ptr_now_[elink]) & 7;
        if (held == 0 || held > RING)
            error("lane %d slot %d read with %u closed blocks", lane, slot, held);
        else if (block != int(rd_ptr_now_[elink] & 3))
            error("lane %d slot %d reads block %d, oldest closed is %u", lane, slot, block,
                  rd_ptr_now_[elink] & 3);
        if (!reading_) {
            if (word != 0)
                error("block starts at word %d", word);
            if (!closes_[elink].empty())
                closes_[elink].pop_front();
            check_order(lane, slot);
            result_.block_start = now_;
            if (owed_from_ >= 0) {
                long gap = now_ - owed_from_ - 1;
                result_.worst_grant_gap = std::max(result_.worst_grant_gap, gap);
                owed_from_ = -1;
            }
            reading_ = true;
            reading_elink_ = elink;
            reading_block_ = block;
            reading_word_ = 0;
        } else if (elink != reading_elink_ || block != reading_block_ || word != reading_word_ + 1) {
            error("read of lane %d slot %d block %d word %d breaks the block in progress", lane, slot,
                  block, word);
        } else {
            reading_word_ = word;
        }
        if (word == BLOCK_WORDS - 1) {
            reading_ = false;
            last_read_[elink] = now_;
            if (now_ - space_low_ > BLOCK_WORDS) {
                for (int other = 0; other < ELINKS; ++other)
                    if (other != elink && !closes_[other].empty()
                        && closes_[other].front() <= now_ - GRANT_LEAD) {
                        owed_from_ = now_;
                        ++result_.grant_checks;
                        break;
                    }
            }
        }
        last_read_cycle_ = now_;
        ++result_.reads;
        result_.read_cycle = now_;
        result_.read_lane = lane;
        result_.read_address = address;

        // reading_* outputs name the block under read
        if (!top_->reading_valid || top_->reading_lane != lane || top_->reading_slot != slot
            || top_->reading_block != block)
            error("reading outputs do not name lane %d slot %d block %d", lane, slot, block);
    }

    // a grant reserves a block, and only while block_space is shown
    if (top_->of_grant) {
        if (!top_->of_block_space)
            error("grant without of_block_space");
        ++result_.grants;
        fifo_reserved_total_ += BLOCK_WORDS;

        // blocks the arbiter had time to see, except the one under read
        grant_seen_ = true;
        grant_lane_from_ = last_start_lane_;
        grant_round_ = slot_round_;
        grant_waiting_.fill(0);
        for (int elink = 0; elink < ELINKS; ++elink)
            if (!(reading_ && elink == reading_elink_) && !closes_[elink].empty()
                && closes_[elink].front() <= now_ - GRANT_LEAD)
                grant_waiting_[elink / SLOTS] |= uint8_t(1u << (elink % SLOTS));
    }

    // writes into the output FIFO
    if (top_->of_wr_en) {
        Word word;
        word.data = uint64_t(top_->of_wr_data[0]) | (uint64_t(top_->of_wr_data[1]) << 32);
        word.check = uint8_t(top_->of_wr_data[2] & 0xFF);
        check_write(word);
    }

    // trace of every port the rest of the design sees
    auto fold = [this](uint64_t value) {
        result_.trace = (result_.trace ^ value) * 1099511628211ULL;
    };
    fold(enables | (uint64_t(address) << 16) | (uint64_t(top_->of_wr_en) << 32)
         | (uint64_t(top_->of_grant) << 33));
    if (top_->of_wr_en) {
        fold(top_->of_wr_data[0] | (uint64_t(top_->of_wr_data[1]) << 32));
        fold(top_->of_wr_data[2]);
    }
    for (int elink = 0; elink < ELINKS; ++elink)
        fold(rd_ptr_now_[elink]);

    // lane buffer outputs, one cycle after the address, and zero after a
    // cycle without a read
    for (int lane = 0; lane < LANES; ++lane)
        output_[lane] = ((enables >> lane) & 1) ? memory_[lane][address] : Word{};

    if (in_reset) {
        for (auto& builder : builders_)
            builder = Builder{builder.present, builder.characters_per_frame, builder.credit};
        for (auto& lane : memory_)
            for (auto& word : lane)
                word = Word{};
        expected_.fill(0);
        for (auto& seen : rd_ptr_seen_)
            seen.clear();
        last_read_.fill(-1);
        for (auto& closes : closes_)
            closes.clear();
        last_start_lane_ = -1;
        slot_round_ = 0;
        grant_seen_ = false;
        reading_ = false;
        in_block_ = false;
        fifo_words_ = 0;
        fifo_position_ = 0;
        fifo_read_seen_.clear();
        fifo_read_total_ = 0;
        fifo_written_total_ = 0;
        fifo_reserved_total_ = 0;
        fifo_committed_.clear();
        draining_ = 0;
        gap_start_ = -1;
        return;
    }

    builders_step();
    fifo_step();
}

// ROUND ROBIN
// The started lane is the first lane after the last start that had a block
// waiting at the grant, and its slot the first from the slot round on. Only
// blocks waiting for GRANT_LEAD cycles at the grant are counted, because
// later ones may not have reached the answers yet.
void Bench::check_order(int lane, int slot) {
    if (grant_seen_) {
        for (int step = 1; step < LANES; ++step) {
            int other = (grant_lane_from_ + step + LANES) % LANES;
            if (other == lane)
                break;
            if (grant_waiting_[other])
                error("lane %d started after lane %d, but lane %d was waiting", lane,
                      grant_lane_from_, other);
        }
        for (int step = 0; step < SLOTS; ++step) {
            int other = (grant_round_ + step) % SLOTS;
            if (other == slot)
                break;
            if ((grant_waiting_[lane] >> other) & 1)
                error("lane %d slot %d started from slot round %d, but slot %d was waiting", lane,
                      slot, grant_round_, other);
        }
        ++result_.order_checks;
    }
    if (last_start_lane_ >= 0 && lane <= last_start_lane_)
        slot_round_ = (slot_round_ + 1) % SLOTS;
    last_start_lane_ = lane;
    grant_seen_ = false;
}

// OUTPUT CHECK
void Bench::check_write(const Word& word) {
    // words beyond the reservation, or beyond the free space, are lost
    if (fifo_written_total_ + 1 > fifo_reserved_total_)
        error("merge writes a word it never reserved");
    if (fifo_words_ + 1 > FIFO_WORDS) {
        error("merge writes into a full output FIFO");
        ++result_.fifo_refused;
        return;
    }
    ++fifo_words_;
    ++fifo_written_total_;
    fifo_position_ = (fifo_position_ + 1) % BLOCK_WORDS;
    if (fifo_position_ == 0)
        fifo_committed_.push_back(BLOCK_WORDS);

    if (!in_block_) {
        int elink = int(word.data & 0xFF);
        uint32_t sequence = uint32_t((word.data >> 16) & 0xFFFF);
        if (elink >= ELINKS || (word.data >> 48) != 0xB10C) {
            error("block does not start with a header: %016llx", (unsigned long long)word.data);
            return;
        }
        if (sequence != (expected_[elink] & 0xFFFF))
            error("elink %d sends sequence %u, expected %u", elink, sequence,
                  expected_[elink] & 0xFFFF);

        // grant cost, counted only when another block was waiting
        if (gap_start_ >= 0) {
            long gap = now_ - block_last_write_ - 1;
            ++result_.gaps;
            result_.gap_cycles += gap;
            result_.worst_gap = std::max(result_.worst_gap, gap);
        }
        in_block_ = true;
        block_elink_ = elink;
        block_sequence_ = sequence;
        block_word_ = 0;
    }
    if (word != block_word(block_elink_, block_sequence_, block_word_))
        error("elink %d sequence %u word %d is %016llx/%02x", block_elink_, block_sequence_,
              block_word_, (unsigned long long)word.data, word.check);
    if (++block_word_ == BLOCK_WORDS) {
        in_block_ = false;
        expected_[block_elink_] = block_sequence_ + 1;
        ++result_.blocks_out;
        block_last_write_ = now_;

        // is there another closed block that the merge could have started?
        gap_start_ = -1;
        for (int elink = 0; elink < ELINKS; ++elink) {
            uint32_t waiting = (builders_[elink].closed - expected_[elink]) & 0xFFFF;
            uint32_t in_flight = (elink == reading_elink_ && reading_) ? 1 : 0;
            if (waiting > in_flight)
                gap_start_ = now_;
        }
        if (stall_ || xoff_)
            gap_start_ = -1;
    }
}

// BUILDERS
void Bench::builders_step() {
    for (int elink = 0; elink < ELINKS; ++elink) {
        Builder& builder = builders_[elink];
        int lane = elink / SLOTS;
        int slot = elink % SLOTS;

        // rd_ptr as the builder sees it
        rd_ptr_seen_[elink].push_back(rd_ptr_now_[elink]);
        while (int(rd_ptr_seen_[elink].size()) > RD_PTR_LATENCY + 1)
            rd_ptr_seen_[elink].pop_front();
        uint32_t rd_seen = rd_ptr_seen_[elink].front();
        uint32_t used = (builder.closed - rd_seen) & 7;

        if (!builder.present || !traffic_)
            continue;

        // characters arriving this cycle
        int arriving = 0;
        if (builder.characters_per_frame == 0) {
            arriving = BLOCK_CHARACTERS;
        } else {
            builder.credit += builder.characters_per_frame;
            while (builder.credit >= FRAME_CYCLES) {
                builder.credit -= FRAME_CYCLES;
                ++arriving;
            }
        }

        for (int character = 0; character < arriving; ++character) {
            if (!builder.open) {
                if (used >= RING) {
                    if (builder.characters_per_frame != 0) {
                        ++builder.overflows;
                        ++result_.overflows;
                    }
                    break;
                }
                builder.open = true;
                builder.characters = 0;
                int block = builder.closed & 3;
                for (int word = 0; word < BLOCK_WORDS; ++word)
                    memory_[lane][(slot << 9) | (block << 7) | word] = poison_word(elink, word);
            }
            ++builder.characters;
            if (builder.characters == BLOCK_CHARACTERS) {
                int block = builder.closed & 3;
                for (int word = BLOCK_WORDS - 1; word >= 0; --word)
                    memory_[lane][(slot << 9) | (block << 7) | word] =
                        block_word(elink, builder.closed, word);
                ++builder.closed;
                ++used;
                closes_[elink].push_back(now_);
                builder.open = false;
            }
        }

        int held = int(used) * BLOCK_CHARACTERS + (builder.open ? builder.characters : 0);
        builder.worst_held = std::max(builder.worst_held, held);
        if (elink == 0)
            result_.worst_lane0_blocks =
                std::max(result_.worst_lane0_blocks, double(held) / BLOCK_CHARACTERS);
    }
}

// OUTPUT FIFO READ SIDE
void Bench::fifo_step() {
    if (!xoff_ || draining_ > 0) {
        drain_credit_ = std::min(drain_credit_ + drain_rate_, 2.0);
        while (drain_credit_ >= 1.0) {
            if (draining_ == 0 && !fifo_committed_.empty() && !xoff_) {
                draining_ = fifo_committed_.front();
                fifo_committed_.pop_front();
            }
            if (draining_ == 0)
                break;
            --draining_;
            --fifo_words_;
            ++fifo_read_total_;
            drain_credit_ -= 1.0;
        }
        if (draining_ == 0 && fifo_committed_.empty())
            drain_credit_ = std::min(drain_credit_, 1.0);
    }
    fifo_read_seen_.push_back(fifo_read_total_);
    if (int(fifo_read_seen_.size()) > FIFO_POINTER_LATENCY)
        fifo_read_seen_.pop_front();
}

// DRIVE
// Inputs for the next cycle, after the edge.
void Bench::drive() {
    for (int elink = 0; elink < ELINKS; ++elink) {
        uint32_t pointer = builders_[elink].closed & 7;
        for (int copy = 0; copy < 3; ++copy) {
            uint32_t value = pointer;
            if (wr_flip_[0] == copy && wr_flip_[1] == elink)
                value ^= 1u << wr_flip_[2];
            uint32_t* words = copy == 0 ? top_->wr_ptr_a.data()
                              : copy == 1 ? top_->wr_ptr_b.data() : top_->wr_ptr_c.data();
            set_bits(words, 3 * elink, 3, value);
        }
    }
    wr_flip_ = {-1, -1, -1};

    for (int lane = 0; lane < LANES; ++lane) {
        set_bits(top_->b_rdata.data(), 72 * lane, 32, output_[lane].data & 0xFFFFFFFF);
        set_bits(top_->b_rdata.data(), 72 * lane + 32, 32, output_[lane].data >> 32);
        set_bits(top_->b_rdata.data(), 72 * lane + 64, 8, output_[lane].check);
    }

    long read_seen = fifo_read_seen_.empty() ? 0 : fifo_read_seen_.front();
    bool space = fifo_reserved_total_ - read_seen <= FIFO_WORDS - BLOCK_WORDS;
    top_->of_block_space = (space && !stall_ && !flush_ && !top_->rst) ? 1 : 0;
    if (top_->of_flush && !flush_)
        end_flush();
    top_->of_flush = flush_ ? 1 : 0;
}

// The write side discards every word it holds and restarts from zero. A
// partial block at the write port was abandoned and comes again from word 0.
void Bench::end_flush() {
    ++result_.flushes;
    if (in_block_)
        ++result_.abandoned;
    in_block_ = false;
    fifo_words_ = 0;
    fifo_position_ = 0;
    fifo_reserved_total_ = 0;
    fifo_written_total_ = 0;
    fifo_read_total_ = 0;
    fifo_read_seen_.clear();
    fifo_committed_.clear();
    draining_ = 0;
    gap_start_ = -1;
}

}  // namespace

namespace {

// TESTS
Options parse(int argc, char** argv) {
    Options options;
    for (int index = 1; index < argc; ++index) {
        std::string argument = argv[index];
        auto value = [&]() -> std::string {
            if (index + 1 >= argc) {
                std::fprintf(stderr, "%s needs a value\n", argument.c_str());
                std::exit(2);
            }
            return argv[++index];
        };
        if (argument == "--test")
            options.test = value();
        else if (argument == "--seed")
            options.seed = std::stoull(value());
        else if (argument == "--cycles")
            options.cycles = std::stol(value());
        else if (argument == "--phase")
            options.phase = std::stol(value());
        else if (argument == "--phases")
            options.phases = std::stoi(value());
        else if (argument == "--flips")
            options.flips = std::stoi(value());
        else if (argument == "--verbose")
            options.verbose = true;
        else {
            std::fprintf(stderr, "unknown argument %s\n", argument.c_str());
            std::exit(2);
        }
    }
    return options;
}

// Random lane modes and phases, output pauses of up to 50 us, each followed
// by at least the drain time.
void random_traffic(Bench& bench, std::mt19937_64& random) {
    for (int lane = 0; lane < LANES; ++lane)
        bench.set_mode(lane, int(random() % 3));
    for (int elink = 0; elink < ELINKS; ++elink)
        bench.set_credit(elink, int(random() % FRAME_CYCLES));
}

void random_pauses(Bench& bench, std::mt19937_64& random, long cycles) {
    long done = 0;
    while (done < cycles && bench.result().errors == 0) {
        long run = 80000 + long(random() % 60000);
        bench.run(std::min(run, cycles - done));
        done += run;
        if (done >= cycles)
            break;
        long pause = long(random() % PAUSE_CYCLES);
        bool stall = random() & 1;
        (stall ? bench.set_stall(true) : bench.set_xoff(true));
        bench.run(pause);
        bench.set_stall(false);
        bench.set_xoff(false);
        done += pause;
    }
}

bool finish(Bench& bench, const char* name, bool drained, bool pass) {
    Result& result = bench.result();
    if (!drained) {
        std::printf("ERROR %s: closed blocks still waiting at the end\n", name);
        ++result.errors;
    }
    if (result.overflows != 0) {
        std::printf("ERROR %s: %ld ring overflows\n", name, result.overflows);
        ++result.errors;
    }
    pass = pass && result.errors == 0;
    std::printf("%s %s: %ld blocks, idle %u cycles over %u blocks, worst gap %ld, "
                "worst owed grant gap %ld in %ld, %ld starts in order, lane 0 held %.2f blocks\n",
                pass ? "PASS" : "FAIL", name, result.blocks_out, bench.top().idle_cycles,
                bench.top().blocks_merged, result.worst_gap, result.worst_grant_gap,
                result.grant_checks, result.order_checks, result.worst_lane0_blocks);
    return pass;
}

bool test_random(const Options& options) {
    std::mt19937_64 random(options.seed);
    Bench bench(options, options.seed);
    random_traffic(bench, random);
    bench.reset(4);
    random_pauses(bench, random, options.cycles);
    bool drained = bench.drain(200000);
    return finish(bench, "random", drained, true);
}

// Review finding 2: lane 0 one 320 Mb/s elink, lanes 1-15 four 80 Mb/s elinks
// with rings in phase, and a 50 us stall of block_space.
bool finding2_run(const Options& options, long phase, double& worst) {
    Bench bench(options, options.seed);
    bench.set_mode(0, 2);
    for (int lane = 1; lane < LANES; ++lane)
        bench.set_mode(lane, 0);
    bench.set_drain(0.95);
    bench.reset(4);
    bench.run(4 * 9126 + phase);
    bench.set_stall(true);
    bench.run(PAUSE_CYCLES);
    bench.set_stall(false);
    bench.run(60000);
    bool drained = bench.drain(200000);
    worst = bench.result().worst_lane0_blocks;
    char name[64];
    std::snprintf(name, sizeof name, "finding2 phase %ld", phase);
    return finish(bench, name, drained, true);
}

bool test_finding2(const Options& options) {
    bool pass = true;
    double worst = 0;
    long worst_phase = 0;
    std::vector<long> phases;
    if (options.phase >= 0)
        phases.push_back(options.phase);
    else
        for (int index = 0; index < options.phases; ++index)
            phases.push_back(long(index) * 9126 / options.phases);
    for (long phase : phases) {
        double held = 0;
        pass = finding2_run(options, phase, held) && pass;
        if (held > worst) {
            worst = held;
            worst_phase = phase;
        }
    }
    std::printf("%s finding2: worst lane 0 occupancy %.2f of %d blocks at phase %ld\n",
                pass ? "PASS" : "FAIL", worst, RING, worst_phase);
    return pass;
}

// Review finding 11: every ring always holds a block, so each gap between
// blocks is grant cost alone.
bool test_idle(const Options& options) {
    Bench bench(options, options.seed);
    bench.set_saturated();
    bench.set_drain(2.0);
    bench.reset(4);
    bench.run(options.cycles);
    Result& result = bench.result();
    uint32_t idle = bench.top().idle_cycles;
    uint32_t blocks = bench.top().blocks_merged;
    bool pass = result.worst_gap <= 2 && blocks > 0 && idle <= 2 * blocks && result.gaps > 0;
    if (!pass)
        std::printf("ERROR idle: worst gap %ld, %u idle cycles over %u blocks\n", result.worst_gap,
                    idle, blocks);
    double rate = 8.0 * 72.144 * BLOCK_WORDS * result.blocks_out / double(options.cycles);
    std::printf("idle: %.3f idle cycles per block (counter), %.3f measured, %.1f MB/s\n",
                blocks ? double(idle) / blocks : 0.0,
                result.gaps ? double(result.gap_cycles) / result.gaps : 0.0, rate);
    return finish(bench, "idle", bench.drain(400000), pass);
}

// One copy of the arbiter state, or one builder copy of wr_ptr, flipped every
// few cycles in a random run. The ports must match a clean run cycle by cycle.
// The clean run goes first and keeps its trace, because two Verilator models
// with public scopes deadlock when the second is destroyed.
bool test_flip(const Options& options) {
    std::vector<uint64_t> reference;
    {
        std::mt19937_64 random(options.seed);
        Bench clean(options, options.seed);
        random_traffic(clean, random);
        clean.reset(4);
        reference.reserve(options.cycles);
        for (long cycle = 0; cycle < options.cycles; ++cycle) {
            clean.step();
            reference.push_back(clean.result().trace);
        }
        if (clean.result().errors != 0) {
            std::printf("ERROR flip: clean run fails\n");
            return false;
        }
    }

    std::mt19937_64 random(options.seed);
    Bench flipped(options, options.seed);
    random_traffic(flipped, random);
    flipped.reset(4);

    std::mt19937_64 upsets(options.seed * 7919 + 1);
    int flips = options.flips > 0 ? options.flips : 2000;
    long spacing = std::max(3L, options.cycles / flips);
    long state_flips = 0, group_flips = 0, pointer_flips = 0;
    for (long cycle = 0; cycle < options.cycles; ++cycle) {
        if (cycle % spacing == spacing / 2) {
            int kind = int(upsets() % 4);
            if (kind == 0) {
                flipped.flip_state(int(upsets() % 3), int(upsets() % STATE_BITS));
                ++state_flips;
            } else if (kind < 3) {
                flipped.flip_group(int(upsets() % GROUPS), int(upsets() % 3),
                                   int(upsets() % GROUP_STATE_BITS));
                ++group_flips;
            } else {
                flipped.flip_wr_ptr(int(upsets() % 3), int(upsets() % ELINKS), int(upsets() % 3));
                ++pointer_flips;
            }
        }
        flipped.step();
        if (flipped.result().trace != reference[cycle]) {
            std::printf("ERROR flip: ports differ from the clean run at cycle %ld\n", cycle);
            ++flipped.result().errors;
            break;
        }
    }
    bool drained = flipped.drain(200000);
    std::printf("flip: %ld arbiter state flips, %ld group state flips, %ld wr_ptr flips\n",
                state_flips, group_flips, pointer_flips);
    return finish(flipped, "flip", drained, true);
}

// Output-side flushes of 5 to 200 cycles, 10,000 to 30,000 cycles apart, in
// random traffic. Abandoned blocks must come again whole and in sequence.
bool test_flush(const Options& options) {
    std::mt19937_64 random(options.seed);
    Bench bench(options, options.seed);
    random_traffic(bench, random);
    bench.reset(4);
    long done = 0;
    while (done < options.cycles && bench.result().errors == 0) {
        long run = 10000 + long(random() % 20000);
        long flush = 5 + long(random() % 196);
        bench.run(run);
        bench.set_flush(true);
        bench.run(flush);
        bench.set_flush(false);
        done += run + flush;
    }
    bool drained = bench.drain(200000);
    std::printf("flush: %ld flushes, %ld blocks abandoned\n", bench.result().flushes,
                bench.result().abandoned);
    bool pass = bench.result().abandoned > 0;
    if (!pass)
        std::printf("ERROR flush: no block was abandoned\n");
    return finish(bench, "flush", drained, pass);
}

// Core reset in mid-traffic, with a block closing in the first cycle after it.
bool test_reset(const Options& options) {
    std::mt19937_64 random(options.seed);
    Bench bench(options, options.seed);
    bench.set_saturated();
    bench.set_drain(0.95);
    bench.reset(4);
    bool pass = true;
    for (int round = 0; round < 8 && pass; ++round) {
        bench.run(1000 + long(random() % 5000));
        bench.reset(1 + int(random() % 20));
        pass = bench.result().errors == 0;
    }
    bench.run(20000);
    return finish(bench, "reset", bench.drain(400000), pass);
}

// PROTOCOL COUNTEREXAMPLES
// Lane 0 slot 1 closes its only block and the builder opens the next one.
// While the block streams the arbiter must not grant the slot again, since
// its one waiting block is the one in flight. The model closes the block by
// its flush time after a 100-byte chunk; here the builder stand-in steps
// wr_ptr directly, which is all the merge sees of it.
bool test_cex_next_grant(const Options& options) {
    constexpr int elink = 1;
    Bench bench(options, options.seed);
    bench.reset(4);
    bench.run(20);
    bench.close_block(elink);
    bench.open_block(elink);
    bench.run(400);
    Result& result = bench.result();
    if (result.grants != 1)
        bench.error("%ld grants for one waiting block", result.grants);
    if (result.reads != BLOCK_WORDS)
        bench.error("%ld port-B reads for one block", result.reads);
    if (bench.rd_ptr_voted(elink) != 1)
        bench.error("rd_ptr of lane 0 slot 1 is %u after one block", bench.rd_ptr_voted(elink));
    if (result.blocks_out != 1)
        bench.error("%ld blocks written for one waiting block", result.blocks_out);
    return finish(bench, "cex_next_grant", bench.drain(4000), true);
}

// Lane 0 slot 0 closes block 0 and the merge reads it. A stand-in for the
// lane scrubber reads word 127 on port A in the cycle of the read of word 126
// and finds an upset. From the next cycle on it writes the word back in the
// first cycle in which the block is no longer closed in the lane's view,
// which is rd_ptr seen one cycle late. The write-back must come at r + 129 at
// the earliest, r being the read of word 0, and never in the cycle of a read
// of the same word. The write-back keeps the stored data, so only its timing
// is checked; the lane's own scrubber is covered by the builder bench.
bool test_cex_release_early(const Options& options) {
    constexpr int elink = 0;
    constexpr uint32_t target = BLOCK_WORDS - 1;   // slot 0, block 0, word 127
    Bench bench(options, options.seed);
    bench.reset(4);
    bench.run(20);
    bench.close_block(elink);
    bench.open_block(elink);

    uint32_t view = bench.rd_ptr_voted(elink);
    bool scrub_read = false;
    long write_back = -1;
    for (int cycle = 0; cycle < 400 && write_back < 0; ++cycle) {
        long now = bench.now();
        bool closed = ((0 - view) & 3) < ((1 - view) & 7);
        if (scrub_read && !closed)
            write_back = now;
        bench.step();
        Result& result = bench.result();
        if (result.read_cycle == now && result.read_lane == 0 && (result.read_address & 127) == 126)
            scrub_read = true;
        if (write_back == now && result.read_cycle == now && result.read_lane == 0
            && result.read_address == target)
            bench.error("scrub write-back meets the port-B read of word 127");
        view = bench.rd_ptr_voted(elink);
    }
    long start = bench.result().block_start;
    if (write_back < 0)
        bench.error("block 0 never left the closed range");
    else if (write_back - start < BLOCK_WORDS + 1)
        bench.error("write-back possible at r + %ld, before r + 129", write_back - start);
    std::printf("cex_release_early: read of word 0 at r = %ld, write-back at r + %ld\n", start,
                write_back - start);
    bench.run(100);
    if (bench.result().blocks_out != 1)
        bench.error("%ld blocks written for one waiting block", bench.result().blocks_out);
    return finish(bench, "cex_release_early", bench.drain(4000), true);
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Options options = parse(argc, argv);
    bool pass;
    if (options.test == "random")
        pass = test_random(options);
    else if (options.test == "finding2")
        pass = test_finding2(options);
    else if (options.test == "idle")
        pass = test_idle(options);
    else if (options.test == "flip")
        pass = test_flip(options);
    else if (options.test == "reset")
        pass = test_reset(options);
    else if (options.test == "flush")
        pass = test_flush(options);
    else if (options.test == "cex_next_grant")
        pass = test_cex_next_grant(options);
    else if (options.test == "cex_release_early")
        pass = test_cex_release_early(options);
    else {
        std::fprintf(stderr, "unknown test %s\n", options.test.c_str());
        return 2;
    }
    return pass ? 0 : 1;
}
