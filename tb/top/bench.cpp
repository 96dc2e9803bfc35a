#include "bench.hpp"

#include <algorithm>
#include <cmath>
#include <fstream>
#include <sstream>

namespace bench {

uint64_t mix64(uint64_t value) {
    value += 0x9E3779B97F4A7C15ull;
    value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
    value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
    return value ^ (value >> 31);
}

// CASE FILE
bool Case::load(const std::string& path, std::string& error) {
    std::ifstream file(path);
    if (!file) {
        error = "cannot read " + path;
        return false;
    }
    std::string line;
    int number_of_line = 0;
    while (std::getline(file, line)) {
        number_of_line++;
        line = line.substr(0, line.find('#'));
        std::istringstream words(line);
        std::vector<std::string> fields;
        std::string field;
        while (words >> field)
            fields.push_back(field);
        if (fields.empty())
            continue;
        if (fields[0] == "at") {
            if (fields.size() < 3) {
                error = path + ":" + std::to_string(number_of_line) + ": at needs a time and a command";
                return false;
            }
            commands.push_back(fields);
            continue;
        }
        if (fields[0] == "flash") {
            flash_steps.push_back(fields);
            continue;
        }
        std::string key = fields[0];
        fields.erase(fields.begin());
        settings[key] = fields;
    }
    name = path.substr(path.find_last_of('/') + 1);
    name = name.substr(0, name.find('.'));
    return true;
}

bool Case::has(const std::string& key) const { return settings.count(key) != 0; }

double Case::number(const std::string& key, double fallback, size_t index) const {
    auto found = settings.find(key);
    if (found == settings.end() || found->second.empty())
        return fallback;
    const auto& values = found->second;
    return std::stod(values[std::min(index, values.size() - 1)]);
}

std::string Case::text(const std::string& key, const std::string& fallback) const {
    auto found = settings.find(key);
    if (found == settings.end() || found->second.empty())
        return fallback;
    return found->second[0];
}

// LANE STIMULUS
void Lane::setup(int lane, const LaneSettings& lane_settings, uint64_t seed) {
    index = lane;
    settings = lane_settings;
    sender.mode = settings.mode;
    rng.seed(mix64(seed * 131 + lane));
    jitter_seed = mix64(seed ^ (0x1000 + lane));
    int slots = settings.mode == 2 ? 1 : settings.mode == 1 ? 2 : 4;
    for (int slot = 0; slot < slots; slot++)
        sender.bit_offset[slot] = int(rng() % 10);
}

double Lane::phase(uint64_t time) const {
    double us = double(time) / FS_PER_US;
    double drifting = std::clamp(us, settings.drift_start_us, settings.drift_stop_us) - settings.drift_start_us;
    if (settings.fast_drift_fs_per_us == 0)
        return settings.phase_fs + settings.drift_fs_per_us * drifting;
    double fast = std::min(drifting, settings.fast_drift_fs / std::fabs(settings.fast_drift_fs_per_us));
    return settings.phase_fs + settings.fast_drift_fs_per_us * fast + settings.drift_fs_per_us * (drifting - fast);
}

int Lane::value(uint64_t time) {
    double relative = double(time) - phase(time);
    if (relative < 0)
        return 0;
    int64_t bit_index = int64_t(std::floor(relative / LANE_UI));
    double offset = relative - double(bit_index) * LANE_UI;

    // Edge k opens bit k, moved by its own jitter.
    auto jitter = [&](int64_t edge) {
        if (settings.jitter_fs <= 0)
            return 0.0;
        double unit = double(mix64(jitter_seed ^ uint64_t(edge)) >> 11) / double(1ull << 53);
        return settings.jitter_fs * (2 * unit - 1);
    };
    if (offset < jitter(bit_index))
        bit_index--;
    else if (offset >= LANE_UI + jitter(bit_index + 1))
        bit_index++;
    if (bit_index < 0)
        return 0;
    return bit(uint64_t(bit_index));
}

int Lane::bit(uint64_t index) {
    uint64_t frame = index / 120;
    while (sent_frames.size() <= frame)
        next_frame(uint64_t(phase(0) + double(sent_frames.size()) * 120 * LANE_UI));
    return sent_frames[frame][index % 120];
}

void Lane::top_up(int slot) {
    std::uniform_int_distribution<int> length(settings.chunk_min, settings.chunk_max);
    std::uniform_real_distribution<double> unit(0, 1);
    auto idle = [&] {
        sender.send_raw(slot, {fla::K28_5, true});
        queued[size_t(slot)]++;
    };
    while (sender.queue[slot].size() < 64) {
        if (settings.occupancy <= 0 && settings.chunk_rate_hz <= 0) {
            idle();
            continue;
        }
        int bytes = length(rng);
        std::vector<uint8_t> chunk(bytes);
        for (auto& value : chunk)
            value = uint8_t(rng());
        chunks[size_t(slot)].push_back({queued[size_t(slot)], chunk});
        sender.send_chunk(slot, chunk);
        queued[size_t(slot)] += uint64_t(bytes) + 2;
        chunks_sent++;

        // At a fixed chunk rate each chunk starts one period of characters
        // after the one before, and idles fill the rest of the period.
        if (settings.chunk_rate_hz > 0) {
            double per_frame = sender.mode == 2 ? 8 : sender.mode == 1 ? 4 : 2;
            double period = per_frame * double(FS_PER_US) * 1e6 / settings.chunk_rate_hz / double(FRAME_PERIOD);
            next_chunk_at[size_t(slot)] += period;
            while (double(queued[size_t(slot)]) < next_chunk_at[size_t(slot)])
                idle();
            continue;
        }

        // Idles between chunks set the occupancy. At least one comma goes
        // out every comma_chunks chunks so that an elink can align after a
        // relock.
        double idles = (bytes + 2) * (1 - settings.occupancy) / settings.occupancy;
        int count = int(idles) + (unit(rng) < idles - int(idles) ? 1 : 0);
        if (count == 0 && chunks_sent % uint64_t(std::max(settings.comma_chunks, 1)) == 0)
            count = 1;
        for (int i = 0; i < count; i++)
            idle();
    }
}

void Lane::next_frame(uint64_t time) {
    int slots = sender.mode == 2 ? 1 : sender.mode == 1 ? 2 : 4;
    for (int slot = 0; slot < slots; slot++)
        top_up(slot);
    if (settings.slow_control)
        sender.slow_control.push_back(uint8_t(rng() & 15));

    fla::Bits frame = sender.next_frame();
    for (size_t slot = 0; slot < 4; slot++)
        taken[slot].push_back(queued[slot] - sender.queue[slot].size());
    clean_frames.push_back(frame);
    std::uniform_real_distribution<double> unit(0, 1);
    if (settings.errors.model != fla::ErrorModel::none &&
        double(time) >= settings.error_start_us * FS_PER_US && double(time) < settings.error_stop_us * FS_PER_US &&
        (settings.error_share >= 1 || unit(rng) < settings.error_share))
        fla::inject_errors(frame, settings.errors, rng);
    if (bad_headers_left > 0 && time >= bad_headers_from) {
        for (size_t b = 0; b < 4; b++)
            frame[b] ^= 1;
        bad_headers_left--;
    }
    sent_frames.push_back(frame);
    frame_start.push_back(time);
}

// Chunk characters (SOP, data, EOP) among characters from..to-1 of a slot
uint64_t Lane::chunk_characters(int slot, uint64_t from, uint64_t to) const {
    const auto& list = chunks[size_t(slot)];
    auto first = std::lower_bound(list.begin(), list.end(), from,
                                  [](const SentChunk& chunk, uint64_t at) { return chunk.end() < at; });
    uint64_t count = 0;
    for (auto chunk = first; chunk != list.end() && chunk->start < to; ++chunk)
        count += std::min(chunk->end() + 1, to) - std::max(chunk->start, from);
    return count;
}

// Chunks whose EOP is among characters from..to-1 of a slot
size_t Lane::chunks_ended(int slot, uint64_t from, uint64_t to) const {
    const auto& list = chunks[size_t(slot)];
    auto first = std::lower_bound(list.begin(), list.end(), from,
                                  [](const SentChunk& chunk, uint64_t at) { return chunk.end() < at; });
    auto last = std::lower_bound(list.begin(), list.end(), to,
                                 [](const SentChunk& chunk, uint64_t at) { return chunk.end() < at; });
    return size_t(last - first);
}

// First frame by whose end a character of a slot has left the queue
size_t Lane::frame_of_character(int slot, uint64_t index) const {
    const auto& list = taken[size_t(slot)];
    return size_t(std::upper_bound(list.begin(), list.end(), index) - list.begin());
}

// RETURN LINK DRIVER
// XOFF and XON go out after the character on the wire, between command bytes
// if need be, because they act wherever they arrive.
void ReturnDriver::send_k(uint8_t k) { queue.push_front({k, true}); }

void ReturnDriver::send_command(uint8_t opcode, uint16_t address, uint32_t data, uint64_t time,
                                bool corrupt_crc) {
    uint8_t tag = next_tag++;
    uint8_t bytes[9] = {opcode, tag, uint8_t(address), uint8_t(address >> 8), uint8_t(data),
                        uint8_t(data >> 8), uint8_t(data >> 16), uint8_t(data >> 24), 0};
    bytes[8] = fla::crc8(bytes, 8) ^ (corrupt_crc ? 0x01 : 0x00);
    queue.push_back({fla::K27_7, true});
    for (auto value : bytes)
        queue.push_back({value, false});
    if (!corrupt_crc)
        commands.push_back({opcode, tag, address, data, time});
    else
        damaged.push_back({opcode, tag, address, data, time});
}

// Moves the next character boundary to the first bit edge at or after the
// target, modulo a character, by stretching the bit on the line. The receiver
// must be in reset, because the character in flight is spoiled.
void ReturnDriver::align(uint64_t target) {
    const uint64_t character = 10 * RETURN_UI;
    uint64_t boundary = next_bit_time + phase + bits.size() * RETURN_UI;
    uint64_t gap = target >= boundary ? (target - boundary) % character
                                      : (character - (boundary - target) % character) % character;
    phase += (gap + RETURN_UI - 1) / RETURN_UI * RETURN_UI;
}

int ReturnDriver::value(uint64_t time) {
    while (time >= next_bit_time + phase) {
        if (bits.empty()) {
            Item item = queue.empty() ? Item{fla::K28_5, true} : queue.front();
            if (!queue.empty())
                queue.pop_front();
            uint16_t code = fla::enc8b10b(item.byte, item.k, disparity);
            for (int position = 9; position >= 0; position--)
                bits.push_back((code >> position) & 1);
        }
        level = bits.front();
        bits.pop_front();
        next_bit_time += RETURN_UI;
    }
    return level;
}

// TRIGGER CHANNEL DRIVER
void TriggerDriver::broadcast(uint8_t command, bool corrupt) {
    auto d = [&](int position) { return (command >> position) & 1; };
    int check[5] = {
        d(0) ^ d(1) ^ d(2) ^ d(3),
        d(0) ^ d(4) ^ d(5) ^ d(6),
        d(1) ^ d(2) ^ d(4) ^ d(5) ^ d(7),
        d(1) ^ d(3) ^ d(4) ^ d(6) ^ d(7),
        d(0) ^ d(2) ^ d(3) ^ d(5) ^ d(6) ^ d(7),
    };
    b_bits.push_back(0);
    b_bits.push_back(0);
    for (int position = 7; position >= 0; position--)
        b_bits.push_back(uint8_t(d(position)));
    if (corrupt)
        check[0] ^= 1;
    for (int value : check)
        b_bits.push_back(uint8_t(value));
    b_bits.push_back(1);
    frames_due.push_back({b_sent + b_bits.size(), {command, !corrupt, 0}});
}

// Accepts in the crossings after the current one
void TriggerDriver::accepts(int count, int spacing) {
    for (int k = 0; k < count; k++)
        planned.insert(bc_index + 1 + uint64_t(k) * uint64_t(std::max(spacing, 1)));
}

// Bit j is centred on a trigger clock edge: even bits (A) on rising edges,
// odd bits (B) on falling edges.
int TriggerDriver::value(uint64_t time) {
    uint64_t bit_index = (time + TRIGGER_UI / 2) / TRIGGER_UI;
    uint64_t bc = bit_index / 2;
    if (bc != bc_index) {
        bc_index = bc;
        a_bit = 0;
        if (trigger_rate_hz > 0 && bc >= next_trigger_bc) {
            if (next_trigger_bc != 0) {
                a_bit = 1;
                trigger_bc.push_back(bc);
            }
            std::exponential_distribution<double> gap(trigger_rate_hz / 40.08e6);
            next_trigger_bc = bc + 3 + uint64_t(gap(rng));
        }
        if (planned.erase(bc) && !a_bit) {
            a_bit = 1;
            trigger_bc.push_back(bc);
        }
        b_bit = 1;
        if (!b_bits.empty()) {
            b_bit = b_bits.front();
            b_bits.pop_front();
            b_sent++;
            if (!frames_due.empty() && b_sent == frames_due.front().first) {
                frames_due.front().second.stop_bc = bc;
                frames.push_back(frames_due.front().second);
                frames_due.pop_front();
            }
        }
    }
    return (bit_index & 1) ? b_bit : a_bit;
}

// OUTPUT LINK RECEIVER
void OutputReceiver::bit(uint16_t levels, uint64_t time) {
    for (int p = 0; p < 16; p++) {
        Pair& pair = pairs[p];
        pair.shift = uint16_t(((pair.shift << 1) | ((levels >> p) & 1)) & 0x3FF);
        pair.bits++;
        bool comma = (pair.shift >> 3) == 0x1F || (pair.shift >> 3) == 0x60;
        if (comma && pair.bits % 10 != pair.phase) {
            if (pair.phase >= 0)
                realignments++;
            pair.phase = pair.bits % 10;
            pair.disparity = (pair.shift >> 3) == 0x1F ? -1 : 1;
            pair.chars.clear();
        }
        if (pair.phase < 0 || pair.bits % 10 != pair.phase)
            continue;
        fla::Dec8b10b decoded = fla::dec8b10b(pair.shift, pair.disparity);
        if (decoded.code_error || decoded.disparity_error)
            code_errors++;
        pair.chars.push_back({decoded.byte, decoded.k});
    }

    for (;;) {
        for (const auto& pair : pairs)
            if (pair.chars.empty())
                return;
        std::array<uint8_t, 16> bytes{};
        uint16_t k_mask = 0;
        std::array<uint8_t, 18> stored{};
        for (int p = 0; p < 16; p++) {
            bytes[p] = pairs[p].chars.front().first;
            if (pairs[p].chars.front().second)
                k_mask |= uint16_t(1u << p);
            pairs[p].chars.pop_front();
            stored[p] = bytes[p];
        }
        stored[16] = uint8_t(k_mask);
        stored[17] = uint8_t(k_mask >> 8);
        words.push_back(stored);
        if (k_mask == 0xFFFF && first_idle_time == 0)
            first_idle_time = time;
        // The decoder drops a record whose body a control character cuts, and
        // the same word may start the next record, so the dropped record's
        // time is removed here by the decoder's own rule.
        bool open = decoder.body_left > 0;
        decoder.word(bytes, k_mask);
        word_count++;
        if (open && k_mask != 0)
            record_time.pop_back();
        while (record_time.size() < decoder.records.size())
            record_time.push_back(time);
    }
}

}  // namespace bench
