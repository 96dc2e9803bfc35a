#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "fla_model.hpp"

namespace bench {

// TIME BASE
// Times are in femtoseconds. The bunch-crossing period is 24.948 ns instead
// of 24.950 ns (84 ppm fast) so that every clock and bit period in the design
// is a whole number of femtoseconds and nothing drifts against the PLL models.
constexpr uint64_t BC_PERIOD = 24948000;
constexpr uint64_t LANE_UI = BC_PERIOD / 12;            // 480.96 Mb/s
constexpr uint64_t RETURN_UI = BC_PERIOD * 2 / 5;       // 100.2 Mb/s
constexpr uint64_t TRIGGER_UI = BC_PERIOD / 2;          // A and B bits
constexpr uint64_t FRAME_PERIOD = BC_PERIOD * 10;       // 249.5 ns
constexpr uint64_t TAP_DELAY = 25000;
constexpr uint64_t FS_PER_US = 1000000000;

uint64_t mix64(uint64_t value);

// CASE FILE
// One setting per line: a key and its values. '#' starts a comment.
struct Case {
    std::string name;
    std::map<std::string, std::vector<std::string>> settings;
    std::vector<std::vector<std::string>> commands;     // lines starting with "at"
    std::vector<std::vector<std::string>> flash_steps;  // lines starting with "flash"

    bool load(const std::string& path, std::string& error);
    bool has(const std::string& key) const;
    double number(const std::string& key, double fallback, size_t index = 0) const;
    std::string text(const std::string& key, const std::string& fallback) const;
};

// LANE STIMULUS
struct LaneSettings {
    int mode = 0;
    double occupancy = 1.0;             // share of characters inside chunks
    int chunk_min = 40;
    int chunk_max = 40;
    double phase_fs = 0;                // of bit 0
    double drift_fs_per_us = 0;
    double drift_start_us = 0;
    double drift_stop_us = 1e12;
    double fast_drift_fs_per_us = 0;    // from drift_start_us, ahead of drift_fs_per_us
    double fast_drift_fs = 0;           // phase moved at that rate
    double jitter_fs = 0;               // peak, uniform
    bool slow_control = false;
    fla::ErrorSpec errors;
    double error_start_us = 0;
    double error_stop_us = 1e12;
    double error_share = 1;             // share of frames hit, drawn per frame
    double chunk_rate_hz = 0;           // fixed chunk rate per elink, in place of occupancy
    int comma_chunks = 8;               // chunks between forced commas at full occupancy
};

// A chunk as queued for one elink slot, by character index in that slot
struct SentChunk {
    uint64_t start;                     // index of its SOP
    std::vector<uint8_t> bytes;
    uint64_t end() const { return start + bytes.size() + 1; }     // index of its EOP
};

struct Lane {
    int index = 0;
    LaneSettings settings;
    fla::LaneSender sender;
    std::mt19937_64 rng;
    uint64_t jitter_seed = 0;

    std::vector<fla::Bits> clean_frames;    // as encoded, before injected errors
    std::vector<fla::Bits> sent_frames;     // as sent
    std::vector<uint64_t> frame_start;      // send time of each frame's first bit
    uint64_t chunks_sent = 0;

    // Frames sent with an inverted header from a case command
    uint64_t bad_headers_from = UINT64_MAX;
    int bad_headers_left = 0;

    // Characters queued per slot, and per frame the characters each slot
    // has taken from its queue by the end of that frame
    std::array<uint64_t, 4> queued{};
    std::array<double, 4> next_chunk_at{};
    std::array<std::vector<SentChunk>, 4> chunks;
    std::array<std::vector<uint64_t>, 4> taken;
    uint64_t chunk_characters(int slot, uint64_t from, uint64_t to) const;
    size_t chunks_ended(int slot, uint64_t from, uint64_t to) const;
    size_t frame_of_character(int slot, uint64_t index) const;

    void setup(int lane, const LaneSettings& lane_settings, uint64_t seed);
    int value(uint64_t time);               // line level at a time
    double phase(uint64_t time) const;

private:
    int bit(uint64_t index);
    void top_up(int slot);
    void next_frame(uint64_t time);
};

// RETURN LINK DRIVER
struct ReturnDriver {
    struct Item {
        uint8_t byte;
        bool k;
    };
    std::deque<Item> queue;
    std::deque<uint8_t> bits;
    int disparity = -1;
    uint64_t next_bit_time = 0;
    uint64_t phase = 0;
    int level = 0;
    uint8_t next_tag = 1;

    struct Command {
        uint8_t opcode, tag;
        uint16_t address;
        uint32_t data;
        uint64_t time;
    };
    std::vector<Command> commands;
    std::vector<Command> damaged;           // sent with a bad CRC

    void send_command(uint8_t opcode, uint16_t address, uint32_t data, uint64_t time,
                      bool corrupt_crc = false);
    void send_k(uint8_t k);
    void align(uint64_t target);
    int value(uint64_t time);
};

// TRIGGER CHANNEL DRIVER
struct TriggerDriver {
    std::deque<uint8_t> b_bits;             // pending broadcast bits
    std::vector<uint64_t> trigger_bc;       // bunch crossings with A = 1
    uint64_t next_trigger_bc = 0;
    double trigger_rate_hz = 0;
    std::mt19937_64 rng{7};
    uint64_t bc_index = ~uint64_t(0);
    int a_bit = 0, b_bit = 1;

    // Accepts planned by crossing, and the crossing of every broadcast
    // frame's stop bit
    struct Frame {
        uint8_t command;
        bool good;
        uint64_t stop_bc;
    };
    std::set<uint64_t> planned;
    std::vector<Frame> frames;
    std::deque<std::pair<uint64_t, Frame>> frames_due;    // B bits sent when the stop bit goes
    uint64_t b_sent = 0;

    void broadcast(uint8_t command, bool corrupt = false);
    void accepts(int count, int spacing);
    int value(uint64_t time);
};

// OUTPUT LINK RECEIVER
struct OutputReceiver {
    struct Pair {
        uint16_t shift = 0;
        int bits = 0;
        int phase = -1;                     // character boundary, -1 before a comma
        int disparity = -1;
        std::deque<std::pair<uint8_t, bool>> chars;
    };
    std::array<Pair, 16> pairs;
    fla::LinkDecoder decoder;
    std::vector<uint64_t> record_time;      // arrival of each record's header word
    std::vector<std::array<uint8_t, 18>> words;     // 16 bytes, then the K mask low byte first
    uint64_t code_errors = 0;
    uint64_t realignments = 0;
    uint64_t word_count = 0;
    uint64_t first_idle_time = 0;

    void bit(uint16_t levels, uint64_t time);
};

}  // namespace bench
