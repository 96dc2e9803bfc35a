// Bit-exact reference model of the link aggregator data path.
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

namespace fla {

// One bit per element, element 0 first on the wire.
using Bits = std::vector<uint8_t>;

// GF(16), p(x) = x^4 + x + 1
uint8_t gf_mul(uint8_t a, uint8_t b);
uint8_t gf_inv(uint8_t a);
uint8_t gf_pow_alpha(int e);

// REED-SOLOMON
// Codeword symbols are indexed by position: cw[i] is the coefficient of x^i,
// n = 15 (codeword 0) or 14 (shortened codeword 1).
std::vector<uint8_t> rs_encode(const std::vector<uint8_t>& data_high_first, int n);

struct RsStatus {
    bool uncorrectable = false;
    int corrected = 0;              // symbols corrected, 0..2
};

RsStatus rs_decode(std::vector<uint8_t>& cw, int n);   // corrects cw in place

// SCRAMBLER, 1 + x^-18 + x^-23 over the data bits
struct Scrambler {
    uint32_t state = 0;             // last 23 transmitted bits, newest in bit 0
    void scramble(Bits& data);      // in place, data[0] first
};

struct Descrambler {
    uint32_t state = 0;             // last 23 received bits, newest in bit 0
    void descramble(Bits& data);
};

// LANE FRAME
struct FrameFields {
    Bits data;                      // 84 scrambled data bits, d[83] first
};

Bits frame_encode(const Bits& scrambled_data84);                // 120 bits, header first

struct FrameDecode {
    bool header_ok = false;
    bool uncorrectable = false;     // either codeword
    int corrected = 0;              // symbols corrected in both codewords
    RsStatus cw[2];
    Bits data;                      // 84 corrected (or raw) scrambled bits
};

FrameDecode frame_decode(const Bits& frame120);

// Symbol view of a frame: sym[0..28] as sent after the header, and the
// mapping to (codeword, position).
std::array<uint8_t, 29> frame_symbols(const Bits& frame120);
void frame_set_symbols(Bits& frame120, const std::array<uint8_t, 29>& sym);
void symbol_location(int j, int& codeword, int& position);
int symbol_index(int codeword, int position);

// ERROR INJECTION
enum class ErrorModel { none, random_bits, burst, symbols };

struct ErrorSpec {
    ErrorModel model = ErrorModel::none;
    double bit_error_rate = 0;      // random_bits
    int burst_length = 0;           // burst, in bits
    double burst_rate = 0;          // bursts per frame
    int symbols_per_codeword = 0;   // symbols: exact count of wrong symbols per codeword
};

// Apply errors to a 120-bit frame; returns number of bits flipped.
int inject_errors(Bits& frame120, const ErrorSpec& spec, std::mt19937_64& rng);

// Flip chosen symbols: value ^= pattern at (codeword, position).
void inject_symbol(Bits& frame120, int codeword, int position, uint8_t pattern);

// 8B/10B
// Code groups are 10-bit integers with bit 9 = a (first sent), bit 0 = j.
struct Code10 {
    uint16_t code;
};

uint16_t enc8b10b(uint8_t byte, bool k, int& running_disparity);   // rd: -1 or +1

struct Dec8b10b {
    uint8_t byte = 0;
    bool k = false;
    bool code_error = false;
    bool disparity_error = false;
};

Dec8b10b dec8b10b(uint16_t code, int& running_disparity);

constexpr uint8_t K28_1 = 0x3C, K28_4 = 0x9C, K28_5 = 0xBC, K28_6 = 0xDC, K27_7 = 0xFB;

// SECDED (72,64)
struct Word72 {
    uint64_t data = 0;
    uint8_t check = 0;              // bits 70:64 in 6:0, overall parity in bit 7
};

Word72 secded_encode(uint64_t data);

struct SecdedResult {
    uint64_t data = 0;
    bool corrected = false;
    bool uncorrectable = false;
};

SecdedResult secded_decode(Word72 word);

uint8_t crc8(const uint8_t* bytes, int count);

// ELINK SENDER (stimulus)
// Serialises characters for one elink slot into the bit stream of a lane.
struct ElinkChar {
    uint8_t byte = 0;
    bool k = false;
};

// LANE SENDER: builds the frame stream of one lane from per-slot character
// queues; idles (K28.5) fill empty character slots.
struct LaneSender {
    int mode = 0;                   // 0: 4 x 80, 1: 2 x 160, 2: 1 x 320
    int bit_offset[4] = {0, 0, 0, 0}; // initial elink bit skew, 0..9
    std::deque<ElinkChar> queue[4];
    std::deque<uint8_t> slow_control; // 4-bit values, one per frame (0 when empty)
    Scrambler scrambler;
    int disparity[4] = {-1, -1, -1, -1};

    void send_chunk(int slot, const std::vector<uint8_t>& bytes);   // SOP, data, EOP
    void send_raw(int slot, ElinkChar c);
    Bits next_frame();              // 120 bits, encoded and scrambled

    std::deque<uint8_t> pending[4]; // serialised bits not yet in a frame
    int active_mode = -1;           // mode of the last frame, -1 before the first
};

// ELINK AND BLOCK RECEIVER (expected results)
struct Block {
    int elink = 0;
    uint16_t sequence = 0;
    uint16_t used = 0;
    uint8_t flags = 0;              // header bits 15:8
    std::array<uint8_t, 1024> bytes{};
};

struct Subchunk {
    std::vector<uint8_t> data;
    int type = 0;                   // 0 whole, 1 first, 2 middle, 3 last
    int flags = 0;                  // trailer bits 14:12 in 2:0
};

// Walks the trailers back from the used byte count; false if the block is
// malformed (marker, used count, lengths).
bool block_parse(const Block& block, std::vector<Subchunk>& subchunks, std::string& error);
Block block_from_words(const std::array<uint64_t, 128>& words);
std::array<uint64_t, 128> block_to_words(const Block& block);

// Chunks rebuilt from a block stream of one elink.
struct Chunk {
    std::vector<uint8_t> data;
    int flags = 0;                  // OR of subchunk flags
    bool complete = false;          // whole, or first..last seen in order
};

// Blocks of one elink in sequence order; throws on a malformed block.
std::vector<Chunk> chunks_from_blocks(const std::vector<Block>& blocks);

// Receives one lane's frames after the aligner has delivered them, as the
// RTL does from the first delivered frame on.
struct LaneReceiver {
    int lane = 0;
    int mode = 0;
    int flush_frames = 4008;
    bool slow_control_enable = false;

    // Blocks age once per frame time. Every call of frame() or tick() is one
    // frame time, so a caller gives one call for each 18 core cycles while
    // the lane delivers nothing, the frame time that a relock cuts included.
    // The first delivered frame after a relock names the core cycle of that
    // frame time in which it arrives (cut). A cut before the last slot's tick
    // (cycles 1 to 7) makes the two frame times one, and that frame then ages
    // no block. A frame that is not delivered updates the descrambler and
    // delivers nothing.
    static constexpr int LAST_TICK_CYCLE = 8;
    void frame(const Bits& frame120, bool first_after_lock);   // one delivered frame
    void frame(const Bits& frame120, bool first_after_lock, bool deliver, int cut = 0);
    void tick();                    // a frame time with no frame
    void lock_lost();
    void set_mode(int mode);

    std::vector<Block> closed_blocks;          // in closing order, all slots
    std::vector<std::array<uint8_t, 8>> slow_control_groups;

    // Ring overflow, off unless hold_blocks is set: closed blocks then stay
    // in the ring of their slot until release_block frees the oldest.
    bool hold_blocks = false;
    void release_block(int slot);
    struct Overflow {
        int elink = 0;
        uint16_t sequence = 0;      // of the next block of the elink
    };
    std::vector<Overflow> overflows;
    // Counts of delivered frames, as the monitors count them per lane.
    struct Stats {
        uint64_t frames = 0, corrected_symbols = 0, uncorrectable_frames = 0;
        uint64_t header_errors = 0;         // header other than 0101
        uint64_t failed_codewords = 0;      // codewords flagged uncorrectable
        uint64_t character_errors = 0;      // code violation or disparity error, aligned elinks
        uint64_t chunks_closed = 0;         // whole or last trailer after an EOP
        uint64_t blocks_closed = 0;
        uint64_t ring_overflows = 0;
    } stats;
    // internal state is the implementation's own
    struct Impl;
    std::shared_ptr<Impl> impl;
    LaneReceiver();
    LaneReceiver(const LaneReceiver& other);               // deep copy
    LaneReceiver& operator=(const LaneReceiver& other);
};

// OUTPUT LINK
struct Record {
    int type = 0;
    std::array<uint8_t, 16> header{};  // byte 0 is the K27.7 position, kept 0
    std::vector<uint8_t> body;         // 1024 bytes for block records
};

// Decodes 16-byte link words (with K flags per byte) into records.
struct LinkDecoder {
    std::vector<Record> records;
    uint64_t idle_words = 0;
    std::vector<std::string> errors;
    void word(const std::array<uint8_t, 16>& bytes, uint16_t k_mask);

    int body_left = 0;              // body words still due
    int since_idle = 0;             // words since the last idle
    bool seen_idle = false;
    uint64_t word_count = 0;
};

std::array<uint8_t, 16> make_record_header(int type, int body_words);
Block record_block(const Record& record);   // block from a block record body

// Expected records, and the link words that carry a record.
Record block_record(const Block& block);
Record event_record(int code, int source, const std::array<uint8_t, 11>& detail = {});
Record lane_locked_record(int lane, uint32_t frame_count, const Bits& frame120);
Record lane_lost_record(int lane, uint32_t frame_count);   // count of the last delivered frame
Record slow_control_record(int lane, uint16_t group_count, const std::array<uint8_t, 8>& group);
void record_words(const Record& record, std::vector<std::array<uint8_t, 16>>& words,
                  std::vector<uint16_t>& k_masks);

}  // namespace fla
