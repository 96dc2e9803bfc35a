#include "counters.hpp"

#include <algorithm>
#include <cstdio>
#include <functional>

namespace bench {

namespace {

std::string hex(uint32_t value, int digits = 4) {
    char text[16];
    std::snprintf(text, sizeof text, "0x%0*X", digits, value);
    return text;
}

std::string us(uint64_t time) { return std::to_string(double(time) / FS_PER_US).substr(0, 7); }

// Last index whose time is before the limit, or -1
int64_t last_before(const std::vector<uint64_t>& times, uint64_t limit) {
    return int64_t(std::lower_bound(times.begin(), times.end(), limit) - times.begin()) - 1;
}

size_t count_before(const std::vector<uint64_t>& times, uint64_t limit) {
    return size_t(std::count_if(times.begin(), times.end(), [&](uint64_t at) { return at < limit; }));
}

}  // namespace

uint32_t reply_data(const fla::Record& record) {
    const auto& header = record.header;
    return uint32_t(header[8]) | uint32_t(header[9]) << 8 | uint32_t(header[10]) << 16 | uint32_t(header[11]) << 24;
}

// STATISTICS COUNTERS
void MonitorLatency::clock(bool request, bool done) {
    if (request && !request_level) {
        request_level = true;
        cycles = 0;
    }
    if (!request_level)
        return;
    cycles++;
    if (done) {
        reads++;
        longest = std::max(longest, cycles);
        request_level = false;
    }
}

// Frame events take the capture, the FIFO, the RS decoder, the elink
// decoder and the builder before they reach a pre-counter. A frame that
// started this long before a command was sent is certainly counted by its
// reply, and one that starts after the reply arrives is certainly not.
constexpr uint64_t FRAME_EVENT_MARGIN = 3 * FS_PER_US;
// An event record can wait behind a pause before it reaches the link.
constexpr uint64_t RECORD_DELAY_MARGIN = 60 * FS_PER_US;

std::vector<Check> check_statistics(const Case& test, const std::vector<CommandReply>& commands,
                                    const std::array<LaneCounts, 16>& lanes, const MonitorLatency& latency) {
    static const std::array<std::string, 11> row_names = {
        "delivered frames", "frames with a bad header", "corrected symbols", "codewords beyond correction",
        "characters in error", "lock losses", "realignments", "re-centres", "chunks closed", "blocks closed",
        "ring overflows"};
    using Stats = fla::LaneReceiver::Stats;
    static const std::array<std::function<uint64_t(const Stats&)>, 11> field = {
        [](const Stats& s) { return s.frames; },
        [](const Stats& s) { return s.header_errors; },
        [](const Stats& s) { return s.corrected_symbols; },
        [](const Stats& s) { return s.failed_codewords; },
        [](const Stats& s) { return s.character_errors; },
        nullptr,
        nullptr,
        nullptr,
        [](const Stats& s) { return s.chunks_closed; },
        [](const Stats& s) { return s.blocks_closed; },
        nullptr,
    };

    std::vector<Check> checks;
    uint64_t exact_from = uint64_t(test.number("stats_exact_from_us", 1e9) * FS_PER_US);
    std::array<int, 11> reads{}, exact{}, wrong{};
    int not_exact = 0, monitor_commands = 0;

    // Rows that must read zero whatever the model counts
    std::array<bool, 11> zero_row{};
    std::array<int, 11> zero_reads{}, not_zero{};
    if (test.has("stats_zero_rows"))
        for (const auto& value : test.settings.at("stats_zero_rows")) {
            int row = std::stoi(value);
            if (row >= 0 && row < 11)
                zero_row[size_t(row)] = true;
            else
                checks.push_back({false, "stats_zero_rows names a lane row (" + value + ")"});
        }
    bool unmodelled = false;

    for (const auto& command : commands) {
        if (command.address >= 0x0100 && command.address <= 0x01FF)
            monitor_commands++;
        if (command.opcode != 1 || command.address < 0x0100 || command.address > 0x01AF || !command.reply)
            continue;
        int row = (command.address - 0x0100) >> 4, n = command.address & 15;
        const LaneCounts& lane = lanes[size_t(n)];
        uint32_t value = reply_data(*command.reply);
        int status = command.reply->header[4];

        // Window of counts the read may return
        uint64_t low = 0, high = 0;
        std::vector<uint64_t> allowed;
        if (!lane.active) {
            allowed = {0};
        } else if (field[size_t(row)]) {
            if (!lane.modelled) {
                unmodelled = true;
                continue;
            }
            int64_t first = command.sent > FRAME_EVENT_MARGIN
                                ? last_before(lane.frame_start, command.sent - FRAME_EVENT_MARGIN)
                                : -1;
            int64_t last = last_before(lane.frame_start, command.reply_time);
            for (int64_t f = first; f <= last; f++) {
                uint64_t count = f < 0 ? 0
                                       : field[size_t(row)](lane.trail[std::min(size_t(f), lane.trail.size() - 1)]);
                if (allowed.empty() || allowed.back() != count)
                    allowed.push_back(count);
            }
        } else {
            // Lock and overflow events by their records, re-centres by the
            // delay loads while the lane delivers
            std::vector<uint64_t> times;
            if (row == 5)
                times = lane.lost;
            else if (row == 6)
                times = lane.locked;
            else if (row == 10)
                times = lane.overflows;
            else {
                for (uint64_t at : lane.tap_loads) {
                    int64_t lock = last_before(lane.locked, at);
                    if (lock < 0)
                        continue;
                    bool delivering = true;
                    for (uint64_t lost : lane.lost)
                        if (lost > lane.locked[size_t(lock)] && lost < at + 5 * FS_PER_US)
                            delivering = false;
                    if (delivering)
                        times.push_back(at);
                }
            }
            uint64_t from = command.sent > FS_PER_US ? command.sent - FS_PER_US : 0;
            size_t first = count_before(times, from);
            size_t last = count_before(times, command.reply_time + (row == 7 ? 0 : RECORD_DELAY_MARGIN));
            for (size_t count = first; count <= last; count++)
                allowed.push_back(count);
        }
        if (zero_row[size_t(row)]) {
            zero_reads[size_t(row)]++;
            not_zero[size_t(row)] += status != 0 || value != 0;
        }
        low = allowed.front();
        high = allowed.back();
        bool ok = status == 0 && std::find(allowed.begin(), allowed.end(), uint64_t(value)) != allowed.end();
        reads[size_t(row)]++;
        exact[size_t(row)] += low == high;
        wrong[size_t(row)] += !ok;
        if (command.sent >= exact_from && low != high)
            not_exact++;
        std::printf("statistics read at %s us, lane %d row %d (%s): %u, model %s%s\n", us(command.sent).c_str(), n,
                    row, row_names[size_t(row)].c_str(), value,
                    low == high ? std::to_string(low).c_str()
                                : (std::to_string(low) + " to " + std::to_string(high)).c_str(),
                    ok ? "" : status ? "  MISMATCH, status" : "  MISMATCH");
    }

    int total = 0;
    for (int row = 0; row < 11; row++) {
        total += reads[size_t(row)];
        if (reads[size_t(row)] == 0)
            continue;
        checks.push_back({wrong[size_t(row)] == 0,
                          "statistics row " + std::to_string(row) + " (" + row_names[size_t(row)] +
                              ") equal to the model in " + std::to_string(reads[size_t(row)]) + " reads, " +
                              std::to_string(exact[size_t(row)]) + " with one possible value (" +
                              std::to_string(wrong[size_t(row)]) + " differ)"});
    }
    for (int row = 0; row < 11; row++) {
        if (!zero_row[size_t(row)])
            continue;
        checks.push_back({zero_reads[size_t(row)] > 0 && not_zero[size_t(row)] == 0,
                          "statistics row " + std::to_string(row) + " (" + row_names[size_t(row)] + ") reads zero (" +
                              std::to_string(zero_reads[size_t(row)]) + " reads, " +
                              std::to_string(not_zero[size_t(row)]) + " not zero)"});
    }
    checks.push_back({total > 0 && !unmodelled,
                      "statistics counters read (" + std::to_string(total) + ") on lanes the model follows" +
                          (unmodelled ? ", some lane had no model" : "")});
    if (test.has("stats_exact_from_us"))
        checks.push_back({not_exact == 0, "statistics reads from " + test.text("stats_exact_from_us", "") +
                                              " us have one possible value (" + std::to_string(not_exact) +
                                              " do not)"});

    // Read latency against the slot schedule bound
    int bound = int(test.number("monitor_latency_max", 20));
    checks.push_back({latency.found && latency.reads == uint64_t(monitor_commands) && latency.longest <= uint64_t(bound),
                      "monitor commands answered within " + std::to_string(bound) + " core cycles of the request (" +
                          std::to_string(latency.reads) + " of " + std::to_string(monitor_commands) +
                          ", longest " + std::to_string(latency.longest) + ")"});
    return checks;
}

// UPSET COUNTERS
// Column of the global row that an injected upset adds one to, or -1
namespace {

int upset_column(const Injection& upset) {
    auto has = [&](const char* part) { return upset.path.find(part) != std::string::npos; };
    if (upset.ram) {
        if (has(".monitors."))
            return 0;
        if (has("record_fifo"))
            return 5;
        // Lane buffer words pass the merge undecoded, so the transmitter
        // corrects them with the output FIFO words.
        if (has("output_fifo") || has(".buffer."))
            return 4;
        return -1;
    }
    if (has(".monitors."))
        return 15;
    if (has("trigger_decoder") || has("trigger_reset"))
        return 13;
    if (has("supervisor") || has("_reset."))
        return 14;
    if (has("transmitter") || has("return_receiver"))
        return 12;
    if (has(".registers.") || has("record_mux") || has("command_receiver") || has("core_events"))
        return 11;
    if (has("_fifo.fifo."))
        return 10;
    if (has(".merge.") || has("flush_copy"))
        return 9;
    if (has(".engine."))
        return 8;
    if (has(".lanes["))
        return 7;
    return -1;
}

// fla_core ties upset_events to zero, so the FIFO and voter groups of the
// other units count nothing yet.
constexpr uint32_t TIED_COLUMNS = 0x7FF0;

}  // namespace

std::array<uint32_t, 16> predict_upsets(const std::vector<Injection>& injections, std::vector<std::string>& notes) {
    std::array<uint32_t, 16> predicted{};
    for (const auto& upset : injections) {
        int column = upset_column(upset);
        std::string what = upset.path + (upset.ram ? " word " + std::to_string(upset.address) : "") + " bit " +
                           std::to_string(upset.bit);
        if (column < 0) {
            notes.push_back(what + ": no upset counter");
        } else if (TIED_COLUMNS >> column & 1) {
            notes.push_back(what + ": column " + std::to_string(column) + ", input tied to zero");
        } else {
            predicted[size_t(column)]++;
            notes.push_back(what + ": column " + std::to_string(column));
        }
    }
    return predicted;
}

std::vector<Check> check_upsets(const std::vector<CommandReply>& commands, const std::array<uint32_t, 16>& predicted) {
    std::vector<Check> checks;
    std::array<int, 16> read{};
    for (const auto& command : commands) {
        if (command.opcode != 1 || command.address < 0x01F0 || command.address > 0x01FF || !command.reply)
            continue;
        int column = command.address & 15;
        uint32_t value = reply_data(*command.reply);
        read[size_t(column)]++;
        checks.push_back({command.reply->header[4] == 0 && value == predicted[size_t(column)],
                          "upset counter " + std::to_string(column) + " at " + us(command.sent) + " us equal to " +
                              "the prediction " + std::to_string(predicted[size_t(column)]) + " (" +
                              std::to_string(value) + ")"});
    }
    int columns = int(std::count_if(read.begin(), read.end(), [](int count) { return count > 0; }));
    checks.push_back({columns == 16, "every upset counter read (" + std::to_string(columns) + " of 16)"});
    return checks;
}

size_t patch_upset_replies(std::vector<std::array<uint8_t, 18>>& clean, const std::array<uint32_t, 16>& predicted) {
    size_t patched = 0;
    for (auto& word : clean) {
        bool header = (word[16] & 1) && word[0] == fla::K27_7 && word[1] == 0x02 && word[5] == 0x01;
        uint16_t address = uint16_t(word[6] | word[7] << 8);
        if (!header || address < 0x01F0 || address > 0x01FF)
            continue;
        uint32_t value = uint32_t(word[8]) | uint32_t(word[9]) << 8 | uint32_t(word[10]) << 16 |
                         uint32_t(word[11]) << 24;
        value += predicted[size_t(address & 15)];
        for (int k = 0; k < 4; k++)
            word[size_t(8 + k)] = uint8_t(value >> (8 * k));
        patched++;
    }
    return patched;
}

// TRIGGER RECORDS AND REGISTERS
// Crossings are numbered by the driver. The decoder's crossing 0 is found
// from the first record, whose bunch counter and orbit count run from the
// trigger reset while no BCR has come.
std::vector<Check> check_triggers(const Case& test, const TriggerDriver& trigger,
                                  const std::vector<TriggerRecord>& records, const std::vector<CommandReply>& commands,
                                  uint64_t trigger_reset_fall, int trigger_resets,
                                  const std::vector<std::pair<uint64_t, uint64_t>>& pauses) {
    std::vector<Check> checks;
    auto field = [](const fla::Record& record, int at, int bytes) {
        uint32_t value = 0;
        for (int k = 0; k < bytes; k++)
            value |= uint32_t(record.header[size_t(at + k)]) << (8 * k);
        return value;
    };
    checks.push_back({trigger_resets == 1, "trigger model from a single trigger reset (" +
                                               std::to_string(trigger_resets) + ")"});
    checks.push_back({!records.empty() && !trigger.trigger_bc.empty(),
                      "trigger records (" + std::to_string(records.size()) + ") for " +
                          std::to_string(trigger.trigger_bc.size()) + " accepts sent"});
    if (records.empty() || trigger.trigger_bc.empty() || trigger_resets != 1)
        return checks;

    // Crossing 0 of the decoder
    const fla::Record& first = *records[0].record;
    uint32_t first_count = field(first, 4, 4);
    uint64_t first_position = uint64_t(field(first, 10, 4)) * 3564 + field(first, 8, 2);
    bool bcr_before = !trigger.frames.empty() && trigger.frames[0].stop_bc < trigger.trigger_bc[0];
    checks.push_back({first_count == 0 && !bcr_before,
                      "first trigger record has count 0 and no broadcast frame before it (" +
                          std::to_string(first_count) + ")"});
    int64_t origin = int64_t(trigger.trigger_bc[0]) - int64_t(first_position);
    int64_t reset_crossing = int64_t((double(trigger_reset_fall) / double(TRIGGER_UI) + 0.5) / 2);
    int64_t skew = origin - reset_crossing;
    checks.push_back({skew >= -3 && skew <= 3, "decoder crossing 0 within 3 crossings of the trigger reset release (" +
                                                   std::to_string(skew) + ")"});

    // Bunch counter and orbit of every crossing
    uint64_t last_crossing = std::max(trigger.trigger_bc.back(),
                                      trigger.frames.empty() ? 0 : trigger.frames.back().stop_bc) + 4;
    size_t crossings = size_t(int64_t(last_crossing) - origin + 1);
    std::vector<uint8_t> bcr_at(crossings + 4, 0);
    for (const auto& frame : trigger.frames) {
        int64_t stop = int64_t(frame.stop_bc) - origin;
        if (frame.good && (frame.command & 1) && stop >= 64 && size_t(stop + 2) < bcr_at.size())
            bcr_at[size_t(stop + 2)] = 1;
    }
    std::vector<uint32_t> bunch(crossings), orbit(crossings);
    for (size_t n = 1; n < crossings; n++) {
        bunch[n] = bcr_at[n] ? 0 : (bunch[n - 1] + 1) % 3564;
        orbit[n] = orbit[n - 1] + (bunch[n] == 0 ? 1 : 0);
    }

    // Accepts after the A/B decision, each with the counts it carries
    struct Expected {
        uint64_t crossing;
        uint32_t bunch, orbit, bcr, errors;
    };
    std::vector<Expected> expected;
    for (uint64_t at : trigger.trigger_bc) {
        int64_t n = int64_t(at) - origin;
        if (n < 64)
            continue;
        Expected entry{at, bunch[size_t(n)], orbit[size_t(n)], 0, 0};
        for (const auto& frame : trigger.frames)
            if (int64_t(frame.stop_bc) - origin <= n - 2 && int64_t(frame.stop_bc) - origin >= 64) {
                entry.bcr += frame.good && (frame.command & 1);
                entry.errors += !frame.good;
            }
        expected.push_back(entry);
    }

    // Every record against the accept its count names
    bool drops_allowed = test.number("trigger_drops", 0) != 0;
    int wrong = 0, out_of_order = 0, wraps = 0;
    uint32_t previous = 0;
    for (size_t k = 0; k < records.size(); k++) {
        const fla::Record& record = *records[k].record;
        uint32_t count = field(record, 4, 4);
        uint32_t bunch_value = field(record, 8, 2), orbit_value = field(record, 10, 4);
        bool ok = count < expected.size() && bunch_value == expected[count].bunch &&
                  orbit_value == expected[count].orbit && record.header[3] == 0;
        for (int b = 14; b < 16; b++)
            ok = ok && record.header[size_t(b)] == 0;
        if (!ok && wrong++ < 8)
            std::printf("trigger record %zu: count %u bunch %u orbit %u, model %s\n", k, count, bunch_value,
                        orbit_value,
                        count < expected.size()
                            ? (std::to_string(expected[count].bunch) + " " + std::to_string(expected[count].orbit)).c_str()
                            : "has no such accept");
        if (k > 0 && count <= previous)
            out_of_order++;
        if (k > 0 && bunch_value == 0 && count == previous + 1 && count < expected.size() &&
            expected[count].crossing == expected[previous].crossing + 1 &&
            field(*records[k - 1].record, 8, 2) == 3563)
            wraps++;
        previous = count;
    }
    size_t dropped = expected.size() - records.size();
    checks.push_back({wrong == 0 && out_of_order == 0,
                      "trigger records carry the model's count, bunch counter and orbit (" +
                          std::to_string(records.size()) + " records, " + std::to_string(wrong) + " differ, " +
                          std::to_string(out_of_order) + " out of order)"});
    if (drops_allowed)
        checks.push_back({records.size() <= expected.size() && dropped > 0,
                          "accepts dropped while the record FIFO was full (" + std::to_string(dropped) + ")"});
    else
        checks.push_back({records.size() == expected.size(), "a trigger record for every accept (" +
                                                                 std::to_string(records.size()) + " of " +
                                                                 std::to_string(expected.size()) + ")"});
    if (test.has("min_bunch_wraps"))
        checks.push_back({double(wraps) >= test.number("min_bunch_wraps", 1),
                          "bunch counter 3563 followed by 0 in consecutive crossings (" + std::to_string(wraps) + ")"});

    // Registers 0x0005 to 0x000A against the last record before the reply
    int register_reads = 0, register_wrong = 0, unfixed = 0;
    for (const auto& command : commands) {
        if (command.opcode != 1 || command.address < 0x0005 || command.address > 0x000A || !command.reply)
            continue;
        // Fixed only for a command ending 2 us after the last accept, outside a pause
        uint64_t last_accept = 0;
        for (uint64_t at : trigger.trigger_bc)
            if (at * BC_PERIOD < command.sent + 2 * FS_PER_US)
                last_accept = at * BC_PERIOD;
        bool paused = false;
        for (const auto& [from, to] : pauses)
            paused = paused || (command.sent + 2 * FS_PER_US > from && command.sent < to);
        if (command.sent < last_accept + FS_PER_US || paused) {
            unfixed++;
            continue;
        }
        const TriggerRecord* last = nullptr;
        for (const auto& record : records)
            if (record.index < command.reply_record)
                last = &record;
        uint32_t wanted = 0;
        if (last) {
            uint32_t count = field(*last->record, 4, 4);
            const Expected& entry = expected[std::min<size_t>(count, expected.size() - 1)];
            size_t before = size_t(last - records.data());
            switch (command.address) {
            case 0x0005: wanted = count + 1; break;
            case 0x0006: wanted = entry.bunch; break;
            case 0x0007: wanted = entry.orbit; break;
            case 0x0008: wanted = entry.bcr & 0xFFFF; break;
            case 0x0009: wanted = entry.errors & 0xFFFF; break;
            default: wanted = uint32_t(count - before) & 0xFFFF; break;
            }
        }
        uint32_t value = reply_data(*command.reply);
        bool ok = command.reply->header[4] == 0 && value == wanted;
        register_reads++;
        register_wrong += !ok;
        std::printf("trigger register %s read at %s us: %u, expected %u%s\n", hex(command.address).c_str(),
                    us(command.sent).c_str(), value, wanted, ok ? "" : "  MISMATCH");
    }
    if (test.has("min_trigger_reads"))
        checks.push_back({register_wrong == 0 && double(register_reads) >= test.number("min_trigger_reads", 1),
                          "trigger registers 0x0005 to 0x000A equal to the last record (" +
                              std::to_string(register_reads) + " reads, " + std::to_string(register_wrong) +
                              " differ, " + std::to_string(unfixed) + " not fixed by the specification)"});
    return checks;
}

// RETURN-LINK COUNTERS
// The counts of command errors and drops travel with the next command
// passed on, and 0x000B and 0x000C sum them including the read itself.
std::vector<Check> check_return_counters(const Case& test, const std::vector<CommandReply>& commands,
                                         const ReturnDriver& link, const std::vector<size_t>& candidates) {
    std::vector<Check> checks;
    std::vector<size_t> dropped;
    size_t answered_after_drop = 0;
    for (size_t c : candidates) {
        if (!commands[c].reply)
            dropped.push_back(c);
        else if (!dropped.empty())
            answered_after_drop++;
    }
    size_t taken = candidates.size() - dropped.size();
    std::printf("%zu of %zu commands sent back to back while the reply queue was full were answered, %zu dropped\n",
                taken, candidates.size(), dropped.size());
    checks.push_back({answered_after_drop == 0 && double(dropped.size()) >= test.number("min_dropped", 0),
                      "dropped commands follow every answered one of their burst (" + std::to_string(dropped.size()) +
                          " dropped, at least " + test.text("min_dropped", "0") + ", " +
                          std::to_string(answered_after_drop) + " answered after a drop)"});
    uint64_t errors_total = 0, dropped_total = 0;
    size_t next_damaged = 0;
    uint8_t errors = 0, drops = 0, first_tag = 0;
    int replies = 0, wrong = 0, carried = 0;
    for (size_t c = 0; c < commands.size(); c++) {
        const CommandReply& command = commands[c];
        while (next_damaged < link.damaged.size() && link.damaged[next_damaged].time <= command.sent) {
            errors = uint8_t(std::min(255, errors + 1));
            next_damaged++;
        }
        if (std::find(dropped.begin(), dropped.end(), c) != dropped.end()) {
            if (drops == 0)
                first_tag = command.tag;
            drops = uint8_t(std::min(255, drops + 1));
            continue;
        }
        errors_total += errors;
        dropped_total += drops;
        if (command.reply) {
            const auto& header = command.reply->header;
            bool ok = header[12] == drops && header[13] == first_tag && header[14] == errors && header[15] == 0;
            if (command.opcode == 1 && command.address == 0x000B)
                ok = ok && reply_data(*command.reply) == uint32_t(errors_total & 0xFFFF);
            if (command.opcode == 1 && command.address == 0x000C)
                ok = ok && reply_data(*command.reply) == uint32_t(dropped_total & 0xFFFF);
            replies++;
            wrong += !ok;
            carried += drops || errors;
            if (!ok || drops || errors)
                std::printf("reply to tag %d at %s us: dropped %d, first tag %d, errors %d, data %u; expected %d, %d, "
                            "%d (sums %llu and %llu)%s\n",
                            command.tag, us(command.sent).c_str(), header[12], header[13], header[14],
                            reply_data(*command.reply), drops, first_tag, errors,
                            (unsigned long long)errors_total, (unsigned long long)dropped_total,
                            ok ? "" : "  MISMATCH");
        }
        errors = drops = first_tag = 0;
    }
    checks.push_back({wrong == 0 && carried > 0,
                      "reply bytes 12 to 14 and registers 0x000B and 0x000C as the commands sent (" +
                          std::to_string(replies) + " replies, " + std::to_string(carried) + " carrying counts, " +
                          std::to_string(wrong) + " differ)"});
    return checks;
}

}  // namespace bench
