#include <array>
#include <cstdio>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <tuple>
#include <type_traits>
#include <vector>

#include "Vdecoder_tb_top.h"
#include "fla_model.hpp"
#include "verilated.h"

namespace {

constexpr int FRAME_CYCLES = 18;
constexpr long RESET_CYCLES = 4;

// PACKED PORTS
// Lane j of a port of width w sits at bits w*j and up.
template <typename T>
uint64_t field(const T& value, int low, int width)
{
    uint64_t out = 0;
    if constexpr (std::is_integral_v<T>) {
        out = uint64_t(value) >> low;
    } else {
        for (int b = 0; b < width; b++)
            out |= uint64_t((value[(low + b) / 32] >> ((low + b) % 32)) & 1) << b;
    }
    return width >= 64 ? out : out & ((uint64_t(1) << width) - 1);
}

template <typename T>
void set_field(T& value, int low, int width, uint64_t x)
{
    if constexpr (std::is_integral_v<T>) {
        uint64_t mask = ((width >= 64) ? ~uint64_t(0) : ((uint64_t(1) << width) - 1)) << low;
        value = T((uint64_t(value) & ~mask) | ((x << low) & mask));
    } else {
        for (int b = 0; b < width; b++) {
            uint32_t bit = 1u << ((low + b) % 32);
            if ((x >> b) & 1)
                value[(low + b) / 32] |= bit;
            else
                value[(low + b) / 32] &= ~bit;
        }
    }
}

// STEP OUTPUTS
// Fields are compared only where their valid bit says they are driven.
struct Step {
    bool step = false, tick = false, restart = false, lane_realigned = false;
    bool slot_realigned = false, character = false, k = false, error = false, rs_bad = false;
    bool group_valid = false;
    int slot = 0, byte = 0, count = 0;
    uint64_t group = 0;

    bool empty() const { return !step && !group_valid; }

    bool operator==(const Step& o) const
    {
        if (step != o.step || group_valid != o.group_valid)
            return false;
        if (step && std::tie(slot, tick, restart, lane_realigned, slot_realigned, character) !=
                        std::tie(o.slot, o.tick, o.restart, o.lane_realigned, o.slot_realigned,
                                 o.character))
            return false;
        if (step && character &&
            std::tie(byte, k, error, rs_bad) != std::tie(o.byte, o.k, o.error, o.rs_bad))
            return false;
        if (group_valid && std::tie(group, count) != std::tie(o.group, o.count))
            return false;
        return true;
    }

    std::string text() const
    {
        if (empty())
            return "nothing";
        char out[160];
        std::snprintf(out, sizeof out, "%s slot %d%s%s%s%s%s%s", step ? "step" : "no step", slot,
                      tick ? " tick" : "", restart ? " restart" : "",
                      lane_realigned ? " lane realigned" : "",
                      slot_realigned ? " slot realigned" : "", character ? " character" : "",
                      group_valid ? " group" : "");
        return out;
    }
};

// STIMULUS
// Inputs of one lane by cycle. A frame is driven for one cycle, a loss
// pulse for one cycle, and mode and sc_enable hold from their cycle on.
struct Event {
    bool frame = false;
    fla::Bits data;
    bool deliver = false, first = false, uncorrectable = false;
    bool loss = false;
    int mode = -1;
    int sc_enable = -1;
};

using Schedule = std::map<long, Event>;

int slot_count(int mode)
{
    return mode == 2 ? 1 : (mode == 1 ? 2 : 4);
}

// Frames of one lane from the sender, with the chunks and groups they must give.
struct Source {
    std::mt19937_64 rng;
    fla::LaneSender sender;
    fla::LaneReceiver receiver;
    Schedule events;
    std::vector<std::vector<uint8_t>> expected[4];
    bool next_first = true;
    long last_frame = -1;
    int delivered = 0;

    Source(uint64_t seed, int mode) : rng(seed)
    {
        sender.mode = mode;
        receiver.mode = mode;
        receiver.slow_control_enable = true;
        for (int s = 0; s < 4; s++)
            sender.bit_offset[s] = int(rng() % 10);
        // The sender starts from an unknown scrambler state, so the first
        // frame descrambles wrongly in the model and in the decoder alike.
        sender.scrambler.state = uint32_t(rng() & 0x7FFFFF);
        events[0].mode = mode;
        events[0].sc_enable = 1;
    }

    std::vector<uint8_t> bytes(size_t count)
    {
        std::vector<uint8_t> out(count);
        for (auto& b : out)
            b = uint8_t(rng());
        return out;
    }

    void chunk(int slot, const std::vector<uint8_t>& data)
    {
        sender.send_chunk(slot, data);
        expected[slot].push_back(data);
    }

    // A chunk on every slot of the mode and a slow-control nibble.
    void traffic(size_t longest)
    {
        sender.slow_control.push_back(uint8_t(rng() & 15));
        for (int s = 0; s < slot_count(sender.mode); s++)
            chunk(s, bytes(rng() % (longest + 1)));
    }

    bool queues_empty() const
    {
        for (int s = 0; s < slot_count(sender.mode); s++)
            if (!sender.queue[s].empty())
                return false;
        return true;
    }

    void frame(long cycle, bool deliver = true)
    {
        fla::Bits bits = sender.next_frame();
        Event& event = events[cycle];
        event.frame = true;
        event.data = fla::frame_decode(bits).data;
        event.deliver = deliver;
        event.first = deliver && next_first;
        receiver.frame(bits, event.first, deliver);
        if (deliver) {
            next_first = false;
            delivered++;
        }
        last_frame = cycle;
    }

    void loss(long cycle)
    {
        events[cycle].loss = true;
        receiver.lock_lost();
        next_first = true;
    }

    void set_mode(long cycle, int mode)
    {
        sender.mode = mode;
        receiver.set_mode(mode);
        events[cycle].mode = mode;
    }

    // Delivered frames every 18 cycles from start, count of them.
    long frames(long start, int count)
    {
        for (int f = 0; f < count; f++)
            frame(start + FRAME_CYCLES * f);
        return start + FRAME_CYCLES * count;
    }

    // Frames until the queues are empty, then four more.
    long drain(long start)
    {
        long at = start;
        while (!queues_empty()) {
            frame(at);
            at += FRAME_CYCLES;
        }
        return frames(at, 4);
    }
};

// RUN
struct Trace {
    std::vector<Step> lane[2];      // outputs that reflect cycle i
    std::vector<uint8_t> turn;      // turn in cycle i
    long faults[7] = {0, 0, 0, 0, 0, 0, 0};
    long first_fault[7] = {-1, -1, -1, -1, -1, -1, -1};
};

constexpr int FAULT_KINDS = 7;
const char* FAULT_NAMES[FAULT_KINDS] = {
    "both lanes load", "both lanes search", "both lanes decode", "both lanes write the memories",
    "a read address meets the write address", "a lane uses the datapath off its parity",
    "a memory write is not the result of one lane in its own entries"};

Trace run(const Schedule* lane0, const Schedule* lane1, long cycles)
{
    std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    std::unique_ptr<Vdecoder_tb_top> top{new Vdecoder_tb_top{context.get()}};
    const Schedule* lanes[2] = {lane0, lane1};
    Trace trace;
    for (long c = 0; c < cycles; c++) {
        top->reset = c < RESET_CYCLES;
        top->in_valid = 0;
        top->lane_lost = 0;
        for (int j = 0; j < 2; j++) {
            if (!lanes[j])
                continue;
            auto found = lanes[j]->find(c);
            if (found == lanes[j]->end())
                continue;
            const Event& e = found->second;
            if (e.frame) {
                set_field(top->in_valid, j, 1, 1);
                for (int i = 0; i < 84; i++)
                    set_field(top->in_data, 84 * j + 83 - i, 1, e.data[i]);
                set_field(top->in_deliver, j, 1, e.deliver);
                set_field(top->in_first, j, 1, e.first);
                set_field(top->in_uncorrectable, j, 1, e.uncorrectable);
            }
            if (e.loss)
                set_field(top->lane_lost, j, 1, 1);
            if (e.mode >= 0)
                set_field(top->mode, 2 * j, 2, e.mode);
            if (e.sc_enable >= 0)
                set_field(top->sc_enable, j, 1, e.sc_enable);
        }
        top->clk = 0;
        top->eval();
        trace.turn.push_back(top->turn);
        for (int f = 0; f < FAULT_KINDS; f++)
            if (!top->reset && ((top->shared_fault >> f) & 1)) {
                if (trace.faults[f]++ == 0)
                    trace.first_fault[f] = c;
            }
        top->clk = 1;
        top->eval();
        for (int j = 0; j < 2; j++) {
            Step s;
            s.step = field(top->step_valid, j, 1);
            s.slot = int(field(top->char_slot, 2 * j, 2));
            s.tick = field(top->frame_tick, j, 1);
            s.restart = field(top->slot_restart, j, 1);
            s.lane_realigned = field(top->lane_realigned, j, 1);
            s.slot_realigned = field(top->slot_realigned, j, 1);
            s.character = field(top->char_valid, j, 1);
            s.byte = int(field(top->char_byte, 8 * j, 8));
            s.k = field(top->char_k, j, 1);
            s.error = field(top->char_error, j, 1);
            s.rs_bad = field(top->char_rs_bad, j, 1);
            s.group_valid = field(top->sc_valid, j, 1);
            s.group = field(top->sc_group, 64 * j, 64);
            s.count = int(field(top->sc_count, 16 * j, 16));
            trace.lane[j].push_back(s);
        }
    }
    return trace;
}

// The lane whose frame arrives in cycle c + 1 waits a cycle unless turn
// equals its index then.
bool held(const Trace& trace, int lane, long frame_cycle)
{
    return trace.turn[frame_cycle + 1] != lane;
}

// CHECKS
struct Report {
    std::string name;
    int failures = 0;

    void fail(const std::string& text)
    {
        if (failures < 12)
            std::printf("%s: FAIL %s\n", name.c_str(), text.c_str());
        failures++;
    }
};

// Chunks, groups, step spacing and realignment after a restart, against the
// lane's own model.
void check_lane(Report& report, const Trace& trace, int position, const Source& source,
                const std::string& lane_name)
{
    std::vector<std::vector<uint8_t>> chunks[4];
    std::vector<uint8_t> open[4];
    bool in_chunk[4] = {false, false, false, false};
    long last_step[4] = {-9, -9, -9, -9};
    bool realign_due[4] = {false, false, false, false};
    std::vector<std::array<uint8_t, 8>> groups;
    const std::vector<Step>& steps = trace.lane[position];
    for (long c = 0; c < long(steps.size()); c++) {
        const Step& s = steps[c];
        if (s.group_valid) {
            std::array<uint8_t, 8> group;
            for (int b = 0; b < 8; b++)
                group[b] = uint8_t(s.group >> (8 * b));
            groups.push_back(group);
        }
        if (!s.step)
            continue;
        int slot = s.slot;
        if (c - last_step[slot] < 2)
            report.fail(lane_name + ": two steps of slot " + std::to_string(slot) +
                        " one cycle apart, cycle " + std::to_string(c));
        last_step[slot] = c;
        // After a restart a slot is stale and must search before it decodes.
        if (s.restart)
            realign_due[slot] = true;
        if (s.slot_realigned)
            realign_due[slot] = false;
        if (s.character && realign_due[slot])
            report.fail(lane_name + ": slot " + std::to_string(slot) +
                        " decodes after a restart without a search, cycle " + std::to_string(c));
        if (!s.character)
            continue;
        if (s.error) {
            report.fail(lane_name + ": code error on slot " + std::to_string(slot) + ", cycle " +
                        std::to_string(c));
        } else if (s.k && s.byte == fla::K28_1) {
            in_chunk[slot] = true;
            open[slot].clear();
        } else if (s.k && s.byte == fla::K28_6) {
            if (in_chunk[slot])
                chunks[slot].push_back(open[slot]);
            in_chunk[slot] = false;
        } else if (!s.k && in_chunk[slot]) {
            open[slot].push_back(uint8_t(s.byte));
        }
    }
    for (int s = 0; s < 4; s++)
        if (chunks[s] != source.expected[s]) {
            size_t match = 0;
            while (match < chunks[s].size() && match < source.expected[s].size() &&
                   chunks[s][match] == source.expected[s][match])
                match++;
            report.fail(lane_name + " slot " + std::to_string(s) + ": " +
                        std::to_string(chunks[s].size()) + " chunks decoded, " +
                        std::to_string(source.expected[s].size()) + " sent, first " +
                        std::to_string(match) + " equal");
        }
    if (groups != source.receiver.slow_control_groups)
        report.fail(lane_name + ": " + std::to_string(groups.size()) +
                    " slow-control groups, expected " +
                    std::to_string(source.receiver.slow_control_groups.size()));
}

void check_shared(Report& report, const Trace& trace)
{
    for (int f = 0; f < FAULT_KINDS; f++)
        if (trace.faults[f])
            report.fail(std::string(FAULT_NAMES[f]) + " in " + std::to_string(trace.faults[f]) +
                        " cycles, first " + std::to_string(trace.first_fault[f]));
}

// Cycles in which a lane must run one cycle behind its one-lane run: a
// delivered frame held in cycle a + 1 starts in a + 2, and the result of its
// step 7 comes in a + 20, the first cycle of the next frame time.
std::vector<uint8_t> behind(const Trace& trace, int lane, const Schedule& events)
{
    std::vector<uint8_t> late(trace.lane[lane].size(), 0);
    for (const auto& [cycle, event] : events)
        if (event.frame && event.deliver && held(trace, lane, cycle))
            for (long c = cycle + 2; c <= cycle + 20 && c < long(late.size()); c++)
                late[c] = 1;
    return late;
}

// Outputs of one lane against its one-lane run, one cycle late where late
// is set. After such a stretch the frame times without frames may stay late
// or return to the one-lane timing, once, in a cycle where the one-lane run
// has nothing that the return would skip.
void compare(Report& report, const std::vector<Step>& got, const std::vector<Step>& want,
             const std::vector<uint8_t>& late, const std::string& what)
{
    long mismatches = 0;
    bool behind_now = false;
    std::vector<long> reference(got.size(), -1);
    for (long c = 0; c < long(got.size()) && c < long(want.size()); c++) {
        bool ok;
        if (late[c]) {
            behind_now = true;
            ok = got[c] == want[c - 1];
        } else if (behind_now) {
            ok = got[c] == want[c - 1];
            if (!ok && want[c - 1].empty() && got[c] == want[c]) {
                behind_now = false;
                ok = true;
            }
        } else {
            ok = got[c] == want[c];
        }
        reference[c] = behind_now ? c - 1 : c;
        if (!ok && mismatches++ == 0) {
            report.fail(what + ": cycle " + std::to_string(c) + " gives " + got[c].text() +
                        ", the one-lane run " + want[reference[c]].text());
            for (long d = std::max(0L, c - 4); d < c + 3 && d < long(got.size()); d++) {
                long e = d <= c ? reference[d] : reference[c] + (d - c);
                std::printf("  cycle %ld%s: %s | %s\n", d, e < d ? " (late)" : "",
                            got[d].text().c_str(),
                            e < long(want.size()) ? want[e].text().c_str() : "");
            }
        }
    }
    if (mismatches > 1)
        report.fail(what + ": " + std::to_string(mismatches) + " cycles differ");
}

// The lane position in which none of the lane's delivered frames is held.
int own_position(Report& report, const Trace& trace, int lane, const Schedule& events)
{
    int count[2] = {0, 0};
    for (const auto& [cycle, event] : events)
        if (event.frame && event.deliver)
            count[held(trace, lane, cycle)]++;
    if (count[0] && count[1])
        report.fail("setup: lane " + std::to_string(lane) + " changes parity, no one-lane run");
    return count[1] ? 1 - lane : lane;
}

long steps_of(const Trace& trace, int lane)
{
    long count = 0;
    for (const Step& s : trace.lane[lane])
        count += s.step;
    return count;
}

// CASES
// Both lanes deliver, each in its own mode, with lane 1's frames a few
// cycles after lane 0's.
int pair_modes(int mode0, int mode1, int offset, int chunk_count, uint64_t seed)
{
    Report report{"pair modes " + std::to_string(mode0) + " and " + std::to_string(mode1) +
                  ", offset " + std::to_string(offset)};
    Source source[2] = {Source(seed, mode0), Source(seed + 1000, mode1)};
    long end = 0;
    for (int j = 0; j < 2; j++) {
        Source& s = source[j];
        long at = s.frames(RESET_CYCLES + 40 + (j ? offset : 0), 3);
        for (int n = 0; n < chunk_count; n++) {
            s.traffic(40);
            at = s.frames(at, 12);
        }
        end = std::max(end, s.drain(at));
    }
    Trace trace = run(&source[0].events, &source[1].events, end + 40);
    check_shared(report, trace);
    for (int j = 0; j < 2; j++)
        check_lane(report, trace, j, source[j], "lane " + std::to_string(j));
    std::printf("%s: %s, %ld and %ld steps, %zu and %zu groups\n", report.name.c_str(),
                report.failures ? "FAIL" : "pass", steps_of(trace, 0), steps_of(trace, 1),
                source[0].receiver.slow_control_groups.size(),
                source[1].receiver.slow_control_groups.size());
    return report.failures;
}

// PHASE SWEEP
// Lane 0's frames start at base, lane 1's at base + offset, after the free
// running frame times from reset, so the first frame of each lane meets its
// free-running frame time in every cycle over the bases. Each lane is
// compared in every cycle with a run of its own frames alone, in the lane
// position that takes them on their own parity, one cycle late where the
// pair holds the lane.
struct Sweep {
    int frame_count;
    std::map<std::tuple<int, long, int>, Trace> references;
    int held_count[2] = {0, 0};
    int runs = 0;

    Source make(int lane, long start, int mode)
    {
        Source s(900 + 17 * lane, mode);
        long at = s.frames(start, 3);
        for (int n = 0; n < frame_count / 12; n++) {
            s.traffic(40);
            at = s.frames(at, 12);
        }
        s.drain(at);
        return s;
    }

    int one(long base, int offset, int mode0, int mode1, long cycles)
    {
        Report report{"sweep base " + std::to_string(base) + " offset " + std::to_string(offset)};
        long start[2] = {RESET_CYCLES + 36 + base, RESET_CYCLES + 36 + base + offset};
        int modes[2] = {mode0, mode1};
        Source source[2] = {make(0, start[0], mode0), make(1, start[1], mode1)};
        Trace trace = run(&source[0].events, &source[1].events, cycles);
        runs++;
        check_shared(report, trace);
        for (int j = 0; j < 2; j++) {
            std::string lane = "lane " + std::to_string(j);
            check_lane(report, trace, j, source[j], lane);
            bool is_held = held(trace, j, start[j]);
            held_count[j] += is_held;
            int position = own_position(report, trace, j, source[j].events);
            auto key = std::make_tuple(j * 4 + modes[j], start[j], position);
            if (!references.count(key)) {
                references[key] = run(position ? nullptr : &source[j].events,
                                      position ? &source[j].events : nullptr, cycles);
                if (own_position(report, references[key], position, source[j].events) !=
                    position)
                    report.fail(lane + ": one-lane run in position " + std::to_string(position) +
                                " is held too");
            }
            compare(report, trace.lane[j], references[key].lane[position],
                    behind(trace, j, source[j].events),
                    lane + (is_held ? " (held)" : " (not held)"));
        }
        if (report.failures)
            std::printf("%s: FAIL\n", report.name.c_str());
        return report.failures;
    }
};

int phase_sweep(int base_count, int frame_count)
{
    Sweep sweep{frame_count};
    int failures = 0;
    long cycles = RESET_CYCLES + 36 + 40 + FRAME_CYCLES * (frame_count + 80);
    for (int base = 0; base < base_count; base++)
        for (int offset = 0; offset < FRAME_CYCLES; offset++) {
            int mode0 = (base + offset) % 4;
            int mode1 = (mode0 + 1 + offset % 3) % 4;
            failures += sweep.one(base, offset, mode0, mode1, cycles);
        }
    std::printf("phase sweep: %s, %d runs, lane 0 held in %d, lane 1 held in %d, %zu one-lane "
                "runs\n",
                failures ? "FAIL" : "pass", sweep.runs, sweep.held_count[0], sweep.held_count[1],
                sweep.references.size());
    if (sweep.held_count[1] == 0 || sweep.held_count[1] == sweep.runs) {
        std::printf("phase sweep: FAIL lane 1 never or always held\n");
        failures++;
    }
    return failures;
}

// LANE 1 LOSES LOCK
// Lane 0 delivers throughout. In each round lane 1 loses lock in a cycle of
// lane 0's frame time, searches with frames 21 cycles apart that are not
// delivered, and locks again at the other parity. Lane 0 must not see any
// of it. With disable set, lane 1 gets no frame after its first loss.
int partner_loss(int mode1, bool disable, uint64_t seed)
{
    int mode0 = (mode1 + 1) % 4;
    Report report{std::string(disable ? "lane 1 disabled" : "lane 1 relocks") + ", modes " +
                  std::to_string(mode0) + " and " + std::to_string(mode1)};
    Source lane0(seed, mode0), lane1(seed + 1, mode1);
    long start0 = RESET_CYCLES + 40;
    int rounds = disable ? 1 : FRAME_CYCLES;

    long at1 = lane1.frames(start0 + 5, 3);
    bool parity[2] = {false, false};
    parity[(start0 + 5) % 2] = true;
    for (int round = 0; round < rounds; round++) {
        lane1.traffic(30);
        at1 = lane1.drain(at1);
        // The loss falls in cycle `round` of lane 0's frame times, two
        // cycles or more after lane 1's last delivered frame.
        long last = lane1.last_frame;
        long loss = last + 2 + ((round - (last + 2 - start0)) % FRAME_CYCLES + FRAME_CYCLES) %
                                   FRAME_CYCLES;
        lane1.loss(loss);
        if (disable)
            break;
        // An odd count of 21-cycle periods moves the frames to the other parity.
        long search = std::max(last + FRAME_CYCLES, loss + 1);
        int periods = 5 + int(lane1.rng() % 4);
        if ((search + 21 * periods) % 2 == last % 2)
            periods++;
        for (int p = 0; p < periods; p++)
            lane1.frame(search + 21 * p, false);
        long relock = search + 21 * periods;
        parity[relock % 2] = true;
        at1 = lane1.frames(relock, 3);
    }
    long end1 = disable ? lane1.last_frame + FRAME_CYCLES : at1;

    long at0 = lane0.frames(start0, 3);
    while (at0 < end1 + 10 * FRAME_CYCLES) {
        lane0.traffic(40);
        at0 = lane0.frames(at0, 12);
    }
    at0 = lane0.drain(at0);
    long cycles = at0 + 40;

    Trace pair = run(&lane0.events, &lane1.events, cycles);
    Trace alone = run(&lane0.events, nullptr, cycles);
    check_shared(report, pair);
    check_lane(report, pair, 0, lane0, "lane 0");
    check_lane(report, pair, 1, lane1, "lane 1");
    compare(report, pair.lane[0], alone.lane[0], std::vector<uint8_t>(cycles, 0),
            "lane 0 beside lane 1");
    if (!disable && !(parity[0] && parity[1]))
        report.fail("lane 1 relocked at one parity only");
    std::printf("%s: %s, %d rounds, %ld and %ld steps\n", report.name.c_str(),
                report.failures ? "FAIL" : "pass", rounds, steps_of(pair, 0), steps_of(pair, 1));
    return report.failures;
}

// Lane j's outputs against a run of its frames alone in the lane position
// that takes them on their own parity, one cycle late where the pair holds
// the lane. The lane keeps its parity for the run.
void compare_alone(Report& report, const Trace& trace, int lane, const Source& source,
                   long cycles)
{
    int position = own_position(report, trace, lane, source.events);
    Trace alone = run(position ? nullptr : &source.events, position ? &source.events : nullptr,
                      cycles);
    if (own_position(report, alone, position, source.events) != position)
        report.fail("setup: the one-lane run holds the lane");
    compare(report, trace.lane[lane], alone.lane[position], behind(trace, lane, source.events),
            "lane " + std::to_string(lane) + (position != lane ? " (held)" : " (not held)"));
}

// First frame cycle from base on at which the lane is held, or not.
long frame_cycle(int lane, long base, bool want_held)
{
    static Trace probe = run(nullptr, nullptr, 400);
    long at = base;
    while (held(probe, lane, at) != want_held)
        at++;
    return at;
}

// LOSS AFTER A HELD FRAME
// On the lane under test a chunk ends on every slot in the last delivered
// frame, which also completes a slow-control group, and the aligner pulses
// the loss two cycles after that frame, in its held start cycle. Three
// frames with bad headers follow, then the search and a relock at the same
// parity. The chunks and the group must come out, and the lane must match
// its one-lane run.
int loss_while_held(int lane, bool is_held, uint64_t seed)
{
    Report report{"loss after a frame, lane " + std::to_string(lane) +
                  (is_held ? " held" : " not held")};
    int other = 1 - lane;
    Source source[2] = {Source(seed, 0), Source(seed + 1, 3)};
    if (lane == 1)
        std::swap(source[0], source[1]);
    Source& test = source[lane];
    Source& partner = source[other];
    // Characters then fill the frame exactly, two a slot in mode 0.
    for (int s = 0; s < 4; s++)
        test.sender.bit_offset[s] = 0;
    long start = RESET_CYCLES + 40;
    long first = frame_cycle(lane, start + 7, is_held);
    long at = test.frames(first, 3);
    int rounds = 3;
    for (int round = 0; round < rounds; round++) {
        for (int f = 0; f < 48; f++)
            test.sender.slow_control.push_back(uint8_t(test.rng() & 15));
        int last = 16 * (1 + round % 2);      // delivered frames since lock
        int bytes = 2 * (5 + round) - 2;      // the chunk fills frames exactly
        while (test.delivered < last - (5 + round)) {
            if (test.delivered == 4)
                test.traffic(4);
            test.frame(at);
            at += FRAME_CYCLES;
        }
        if (!test.queues_empty())
            report.fail("setup: traffic still queued before the last chunks");
        for (int s = 0; s < 4; s++)
            test.chunk(s, test.bytes(size_t(bytes)));
        size_t groups = test.receiver.slow_control_groups.size();
        while (test.delivered < last) {
            if (test.delivered == last - 1)
                groups = test.receiver.slow_control_groups.size();
            test.frame(at);
            at += FRAME_CYCLES;
        }
        if (test.receiver.slow_control_groups.size() != groups + 1 || !test.queues_empty() ||
            !test.sender.pending[0].empty())
            report.fail("setup: the last frame does not complete the group and the chunks");
        test.loss(test.last_frame + 2);
        for (int f = 0; f < 3; f++) {
            test.frame(at, false);
            at += FRAME_CYCLES;
        }
        // An even count of 21-cycle periods keeps the parity.
        for (int p = 0; p < 6; p++)
            test.frame(at + 21 * p, false);
        at += 21 * 6;
        test.delivered = 0;
        at = test.frames(at, 3);
    }
    at = test.drain(at);

    long at0 = partner.frames(start, 3);
    while (at0 < at) {
        partner.traffic(40);
        at0 = partner.frames(at0, 12);
    }
    at0 = partner.drain(at0);
    long cycles = std::max(at, at0) + 40;

    Trace trace = run(&source[0].events, &source[1].events, cycles);
    check_shared(report, trace);
    check_lane(report, trace, lane, test, "lane under test");
    check_lane(report, trace, other, partner, "partner");
    if (held(trace, lane, first) != is_held)
        report.fail("setup: the lane is not held as intended");
    compare_alone(report, trace, lane, test, cycles);
    compare_alone(report, trace, other, partner, cycles);
    std::printf("%s: %s, %d rounds, %zu groups\n", report.name.c_str(),
                report.failures ? "FAIL" : "pass", rounds,
                test.receiver.slow_control_groups.size());
    return report.failures;
}

// STALE SLOTS AFTER A RESTART IN MODE 2
// The lane changes to mode 2 with seven data characters queued, so slot 0
// finds its comma in character 7 of the frame. Its result falls in the
// start cycle of the next frame, which changes the mode again. Every slot
// must then search before it decodes.
int stale_after_mode_two(int lane, bool is_held, uint64_t seed)
{
    Report report{"mode 2 comma in character 7, lane " + std::to_string(lane) +
                  (is_held ? " held" : " not held")};
    int other = 1 - lane;
    Source source[2] = {Source(seed, 0), Source(seed + 1, 1)};
    if (lane == 1)
        std::swap(source[0], source[1]);
    Source& test = source[lane];
    Source& partner = source[other];
    long start = RESET_CYCLES + 40;
    long first = frame_cycle(lane, start + 5, is_held);
    long at = test.frames(first, 3);
    std::vector<long> comma_frames;
    const int next_modes[3] = {0, 1, 3};
    for (int round = 0; round < 6; round++) {
        test.set_mode(at, 0);
        at = test.frames(at, 3);
        test.traffic(30);
        at = test.drain(at);
        test.set_mode(at, 2);
        for (int c = 0; c < 7; c++)
            test.sender.send_raw(0, {uint8_t(test.rng() & 0x7F), false});
        comma_frames.push_back(at);
        test.frame(at);
        at += FRAME_CYCLES;
        test.set_mode(at, next_modes[round % 3]);
        at = test.frames(at, 3);
        test.traffic(30);
        at = test.drain(at);
    }

    long at0 = partner.frames(start, 3);
    while (at0 < at) {
        partner.traffic(40);
        at0 = partner.frames(at0, 12);
    }
    at0 = partner.drain(at0);
    long cycles = std::max(at, at0) + 40;

    Trace trace = run(&source[0].events, &source[1].events, cycles);
    check_shared(report, trace);
    check_lane(report, trace, lane, test, "lane under test");
    check_lane(report, trace, other, partner, "partner");
    // Slot 0 realigns once in each comma frame, with the result of step 7
    // in the cycle after the next frame's start.
    for (long frame : comma_frames) {
        long start_cycle = frame + 1 + (is_held ? 1 : 0);
        int realigned = 0;
        long when = -1;
        for (long c = start_cycle; c < start_cycle + FRAME_CYCLES + 2; c++)
            if (trace.lane[lane][c].step && trace.lane[lane][c].slot_realigned) {
                realigned++;
                when = c - start_cycle;
            }
        if (realigned != 1 || when != FRAME_CYCLES)
            report.fail("setup: slot 0 realigns " + std::to_string(realigned) +
                        " times in the comma frame, last " + std::to_string(when) +
                        " cycles after its start");
    }
    compare_alone(report, trace, lane, test, cycles);
    compare_alone(report, trace, other, partner, cycles);
    std::printf("%s: %s, %zu comma frames\n", report.name.c_str(),
                report.failures ? "FAIL" : "pass", comma_frames.size());
    return report.failures;
}

}  // namespace

// A case name runs that case. "all" runs every case, and "full" the same with
// more chunks in the pair cases and more frames in the sweep.
int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    std::setvbuf(stdout, nullptr, _IONBF, 0);
    std::string which = argc > 1 ? argv[1] : "all";
    bool full = which == "full";
    bool all = which == "all" || full;
    int failures = 0;
    if (all || which == "modes")
        for (int mode = 0; mode < 4; mode++)
            failures += pair_modes(mode, (mode + 1 + mode / 2) % 4, 3 + 4 * mode, full ? 300 : 120,
                                   100 + mode);
    if (all || which == "sweep")
        failures += phase_sweep(FRAME_CYCLES, full ? 120 : 48);
    if (all || which == "relock")
        for (int mode = 0; mode < 4; mode++)
            failures += partner_loss(mode, false, 300 + mode);
    if (all || which == "disabled")
        for (int mode = 0; mode < 4; mode++)
            failures += partner_loss(mode, true, 310 + mode);
    if (all || which == "loss_held")
        for (int lane = 0; lane < 2; lane++)
            for (int is_held = 0; is_held < 2; is_held++)
                failures += loss_while_held(lane, is_held, 400 + 2 * lane + is_held);
    if (all || which == "stale")
        for (int lane = 0; lane < 2; lane++)
            for (int is_held = 0; is_held < 2; is_held++)
                failures += stale_after_mode_two(lane, is_held, 500 + 2 * lane + is_held);
    std::printf("%s\n", failures ? "FAIL" : "PASS");
    return failures ? 1 : 0;
}
