#include <algorithm>
#include <array>
#include <cstdio>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vbuilder_tb_top.h"
#include "fla_model.hpp"
#include "verilated.h"

namespace {

constexpr int FRAME_CYCLES = 18;

int vote(int a, int b, int c)
{
    return (a & b) | (a & c) | (b & c);
}

// Ports of one lane of the pair.
struct LanePorts {
    CData* frame_valid;
    VlWide<3>* frame_data;
    CData* deliver;
    CData* first;
    CData* uncorrectable;
    CData* lane_lost;
    CData* mode;
    CData* sc_enable;
    CData* lane_index;
    SData* rd_ptr;
    CData* b_en;
    SData* b_addr;
    VlWide<3>* b_rdata;
    SData* wr_ptr_a;
    SData* wr_ptr_b;
    SData* wr_ptr_c;
    CData* overflow_valid;
    CData* overflow_elink;
    SData* overflow_sequence;
    CData* ecc_corrected;
    CData* ecc_uncorrectable;
    CData* sc_valid;
    QData* sc_group;
    SData* sc_count;
    CData* upset_single;
    CData* upset_double;
    CData* queue_collision;
    CData* word_collision;
};

#define LANE_PORTS(prefix)                                                                    \
    LanePorts                                                                                 \
    {                                                                                         \
        &top->prefix##frame_valid, &top->prefix##frame_data, &top->prefix##deliver,           \
            &top->prefix##first, &top->prefix##uncorrectable, &top->prefix##lane_lost,        \
            &top->prefix##mode, &top->prefix##sc_enable, &top->prefix##lane_index,            \
            &top->prefix##rd_ptr, &top->prefix##b_en, &top->prefix##b_addr,                   \
            &top->prefix##b_rdata, &top->prefix##wr_ptr_a, &top->prefix##wr_ptr_b,            \
            &top->prefix##wr_ptr_c, &top->prefix##overflow_valid,                             \
            &top->prefix##overflow_elink, &top->prefix##overflow_sequence,                    \
            &top->prefix##ecc_corrected, &top->prefix##ecc_uncorrectable,                     \
            &top->prefix##sc_valid, &top->prefix##sc_group, &top->prefix##sc_count,           \
            &top->prefix##upset_single, &top->prefix##upset_double,                           \
            &top->prefix##queue_collision, &top->prefix##word_collision                       \
    }

// Cases run with lane 0 held or not as set here, and with the partner at a
// phase taken from the seed.
bool default_held = false;

// Stimulus, merge stand-in and expected results of one lane.
struct Lane {
    LanePorts io;
    std::string name;
    fla::LaneSender sender;
    fla::LaneReceiver receiver;
    bool next_first = true;
    int cut = 0;                           // core cycle of the frame time that the next first frame cuts

    // merge stand-in
    int rd_ptr[4] = {0, 0, 0, 0};
    bool hold[4] = {false, false, false, false};
    int reading = -1;                      // slot being read
    int read_word = 0;                     // next address to issue
    int captured = 0;
    std::array<uint64_t, 128> words{};
    int next_slot = 0;
    std::map<int, std::vector<fla::Block>> blocks;   // per elink, in read order
    std::vector<std::array<uint8_t, 8>> groups;
    std::vector<fla::LaneReceiver::Overflow> overflows;

    // scrubber upsets and the correction events they must cause
    long upsets_single = 0, upsets_double = 0;
    long corrected = 0, uncorrectable = 0;
    long queue_collisions = 0;
    long word_collisions = 0;

    // a cycle at which a held slot is released, and the one buffer address
    // that the merge may read with a corrected upset
    long release_at[4] = {-1, -1, -1, -1};
    int corrected_address = -1;
    long corrected_reads = 0;

    // two steps of one slot one cycle apart
    long last_step[4] = {-9, -9, -9, -9};
    long close_steps = 0;
    long first_close_step = -1;

    std::vector<std::string> errors;
    int group_frames = 0;                  // of the slow-control group, as the model counts

    Lane(const LanePorts& io, const std::string& name) : io(io), name(name) {}

    template <typename Call>
    void models(Call call)
    {
        call(receiver);
    }

    int wr_ptr(int slot) const
    {
        int a = (*io.wr_ptr_a >> (3 * slot)) & 7;
        int b = (*io.wr_ptr_b >> (3 * slot)) & 7;
        int c = (*io.wr_ptr_c >> (3 * slot)) & 7;
        return vote(a, b, c);
    }

    void merge_before_edge(long cycles)
    {
        uint32_t rd = 0;
        for (int s = 0; s < 4; s++)
            rd |= uint32_t(rd_ptr[s]) << (3 * s);
        *io.rd_ptr = SData(rd);
        *io.b_en = 0;
        for (int s = 0; s < 4; s++)
            if (release_at[s] >= 0 && cycles >= release_at[s]) {
                hold[s] = false;
                release_at[s] = -1;
            }
        if (reading < 0) {
            for (int i = 0; i < 4; i++) {
                int s = (next_slot + i) % 4;
                if (!hold[s] && ((wr_ptr(s) - rd_ptr[s]) & 7) != 0) {
                    reading = s;
                    read_word = 0;
                    captured = 0;
                    next_slot = (s + 1) % 4;
                    break;
                }
            }
        }
        if (reading >= 0 && read_word < 128) {
            *io.b_en = 1;
            *io.b_addr = SData((reading << 9) | ((rd_ptr[reading] & 3) << 7) | read_word);
            read_word++;
        }
    }

    void merge_after_edge(bool issued)
    {
        if (issued) {
            const VlWide<3>& data = *io.b_rdata;
            fla::Word72 word;
            word.data = uint64_t(data[0]) | uint64_t(data[1]) << 32;
            word.check = uint8_t(data[2] & 0xFF);
            fla::SecdedResult result = fla::secded_decode(word);
            int address = (reading << 9) | ((rd_ptr[reading] & 3) << 7) | captured;
            if (result.corrected && !result.uncorrectable && address == corrected_address)
                corrected_reads++;
            else if (result.corrected || result.uncorrectable)
                errors.push_back("buffer word " + std::to_string(captured) + " has a SECDED error");
            words[captured++] = result.data;
            if (captured == 128) {
                fla::Block block = fla::block_from_words(words);
                blocks[block.elink].push_back(block);
                rd_ptr[reading] = (rd_ptr[reading] + 1) & 7;
                int released = reading;
                models([&](fla::LaneReceiver& model) { model.release_block(released); });
                reading = -1;
            }
        }
        if (*io.overflow_valid) {
            fla::LaneReceiver::Overflow event;
            event.elink = *io.overflow_elink;
            event.sequence = *io.overflow_sequence;
            overflows.push_back(event);
        }
        upsets_single += *io.upset_single;
        upsets_double += *io.upset_double;
        corrected += *io.ecc_corrected;
        uncorrectable += *io.ecc_uncorrectable;
        if (*io.sc_valid) {
            std::array<uint8_t, 8> group;
            for (int b = 0; b < 8; b++)
                group[b] = uint8_t(*io.sc_group >> (8 * b));
            groups.push_back(group);
        }
    }

    void step(long cycle, int slot)
    {
        if (cycle - last_step[slot] < 2 && close_steps++ == 0)
            first_close_step = cycle;
        last_step[slot] = cycle;
    }

    void drive_frame(const fla::Bits& bits, bool deliver)
    {
        fla::FrameDecode decoded = fla::frame_decode(bits);
        bool first = deliver && next_first;
        *io.frame_valid = 1;
        for (int w = 0; w < 3; w++)
            (*io.frame_data)[w] = 0;
        for (int i = 0; i < 84; i++)
            if (decoded.data[i])
                (*io.frame_data)[(83 - i) / 32] |= 1u << ((83 - i) % 32);
        *io.deliver = deliver;
        *io.first = first;
        *io.uncorrectable = decoded.uncorrectable;
        models([&](fla::LaneReceiver& model) { model.frame(bits, first, deliver, first ? cut : 0); });
        if (first)
            group_frames = 0;
        if (deliver) {
            next_first = false;
            group_frames = receiver.slow_control_enable ? (group_frames + 1) % 16 : 0;
        }
    }

    int slot_total() const { return sender.mode == 2 ? 1 : (sender.mode == 1 ? 2 : 4); }
};

struct Bench {
    std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    std::unique_ptr<Vbuilder_tb_top> top{new Vbuilder_tb_top{context.get()}};
    std::mt19937_64 rng;
    std::string name;
    int failures = 0;
    uint64_t cycles = 0;

    // Lane 0 takes each case's stimulus. Lane 1, the partner, delivers a
    // frame every 18 cycles at its own phase, in another mode, with chunks
    // kept queued until the case finishes.
    Lane lanes[2] = {Lane(LANE_PORTS(), "lane 0"), Lane(LANE_PORTS(partner_), "lane 1")};
    int lane = 5;
    fla::LaneSender& sender = lanes[0].sender;
    fla::LaneReceiver& receiver = lanes[0].receiver;
    int (&rd_ptr)[4] = lanes[0].rd_ptr;
    bool (&hold)[4] = lanes[0].hold;
    long (&release_at)[4] = lanes[0].release_at;
    int& corrected_address = lanes[0].corrected_address;
    long& corrected_reads = lanes[0].corrected_reads;
    long& upsets_single = lanes[0].upsets_single;
    long& upsets_double = lanes[0].upsets_double;
    Lane& partner = lanes[1];
    bool partner_on = false;
    bool partner_traffic = true;
    int partner_phase = 7;
    long partner_frames = 0;
    std::mt19937_64 partner_rng;
    bool lane0_held = false;
    long held_frames[2] = {0, 0};
    int first_held = -1;
    long frame_count[2] = {0, 0};
    long shared_faults[7] = {0, 0, 0, 0, 0, 0, 0};
    long first_shared_fault = -1;

    // write queue depth and the word memory figures of lane 0
    int queue_deepest = 0;

    // protocol cases: a hook run in every cycle before the edge
    std::function<void()> on_cycle;
    // the nearest queued word ahead of a stepped slot's cursor, late trailers
    int word_slack = 31;
    long late_trailers = 0;
    int word_margin = 255;
    int word_wait = 0;

    // Lane 0's frames come every 18 cycles from the end of the idle frames,
    // and are held or not as asked.
    Bench(const std::string& name, uint64_t seed, int mode, int flush, bool held = default_held)
        : rng(seed), name(name + (held ? ", lane 0 held" : "")), partner_phase(int(seed % 18)),
          partner_rng(seed + 7777), lane0_held(held)
    {
        sender.mode = mode;
        for (int s = 0; s < 4; s++)
            sender.bit_offset[s] = int(rng() % 10);
        receiver.lane = lane;
        receiver.mode = mode;
        receiver.flush_frames = flush;
        receiver.hold_blocks = true;
        top->mode = mode;
        top->flush_frames = flush;
        top->lane_index = lane;

        int partner_mode = (mode + 1 + int(seed % 3)) % 4;
        partner.sender.mode = partner_mode;
        for (int s = 0; s < 4; s++)
            partner.sender.bit_offset[s] = int(partner_rng() % 10);
        partner.sender.scrambler.state = uint32_t(partner_rng() & 0x7FFFFF);
        partner.receiver.lane = lane + 1;
        partner.receiver.mode = partner_mode;
        partner.receiver.flush_frames = flush;
        partner.receiver.hold_blocks = true;
        partner.receiver.slow_control_enable = true;
        top->partner_mode = partner_mode;
        top->partner_sc_enable = 1;
        top->partner_lane_index = lane + 1;

        top->reset = 1;
        for (int i = 0; i < 4; i++)
            cycle();
        top->reset = 0;
        // Turn toggles every cycle, so lane 0's arrivals keep one parity.
        // It is held when turn is 1 in its arrival cycle.
        bool turn_at_arrival = ((top->turn != 0) != ((FRAME_CYCLES * 120 + 1) % 2 != 0));
        if (turn_at_arrival != held)
            cycle();
        // initial clear of the ring blocks, then idles to align on
        idle_frames(120);
        partner_on = true;
        for (int f = 0; f < 3; f++)
            frame();
    }

    void fail(const std::string& text)
    {
        if (failures < 20)
            std::printf("%s: FAIL %s\n", name.c_str(), text.c_str());
        failures++;
    }

    int wr_ptr(int slot) { return lanes[0].wr_ptr(slot); }

    // Partner chunks of up to 60 bytes, each after an idle, kept queued on
    // every slot of its mode.
    void partner_frame()
    {
        if (partner_traffic) {
            for (int s = 0; s < partner.slot_total(); s++)
                while (partner.sender.queue[s].size() < 24) {
                    std::vector<uint8_t> data(partner_rng() % 61);
                    for (auto& b : data)
                        b = uint8_t(partner_rng());
                    partner.sender.send_raw(s, {fla::K28_5, true});
                    partner.sender.send_chunk(s, data);
                }
            partner.sender.slow_control.push_back(uint8_t(partner_rng() & 15));
        }
        partner.drive_frame(partner.sender.next_frame(), true);
        partner_frames++;
    }

    void cycle()
    {
        if (partner_on && (cycles + FRAME_CYCLES - partner_phase) % FRAME_CYCLES == 0)
            partner_frame();
        bool arriving[2] = {*lanes[0].io.frame_valid && *lanes[0].io.deliver != 0,
                            *lanes[1].io.frame_valid && *lanes[1].io.deliver != 0};
        bool issued[2];
        for (int j = 0; j < 2; j++) {
            lanes[j].merge_before_edge(long(cycles));
            issued[j] = *lanes[j].io.b_en;
        }
        top->clk = 0;
        top->eval();
        if (on_cycle)
            on_cycle();
        if (!top->reset)
            for (int f = 0; f < 7; f++)
                if ((top->shared_fault >> f) & 1) {
                    if (shared_faults[f]++ == 0 && first_shared_fault < 0)
                        first_shared_fault = long(cycles);
                }
        lanes[0].queue_collisions += top->queue_collision;
        lanes[1].queue_collisions += top->partner_queue_collision;
        lanes[0].word_collisions += top->word_collision;
        lanes[1].word_collisions += top->partner_word_collision;
        queue_deepest = std::max(queue_deepest, int(top->queue_level));
        word_slack = std::min(word_slack, int(top->word_slack));
        late_trailers += top->late_trailer;
        word_margin = std::min(word_margin, int(top->word_margin));
        word_wait = std::max(word_wait, int(top->word_wait));
        context->timeInc(6930);
        top->clk = 1;
        top->eval();
        context->timeInc(6930);
        // A delivered frame that arrives with turn not its lane index is held.
        for (int j = 0; j < 2; j++)
            if (arriving[j]) {
                frame_count[j]++;
                bool is_held = (top->turn != 0) != (j != 0);
                held_frames[j] += is_held;
                if (j == 0 && first_held < 0)
                    first_held = is_held;
            }
        for (int j = 0; j < 2; j++) {
            lanes[j].merge_after_edge(issued[j]);
            if ((top->step_valid >> j) & 1)
                lanes[j].step(long(cycles), (top->char_slot >> (2 * j)) & 3);
        }
        top->frame_valid = 0;
        top->lane_lost = 0;
        top->partner_frame_valid = 0;
        top->partner_lane_lost = 0;
        cycles++;
    }

    // One frame time with a frame.
    void frame(bool deliver = true, const std::function<void(fla::Bits&)>& corrupt = nullptr)
    {
        fla::Bits bits = sender.next_frame();
        if (corrupt)
            corrupt(bits);
        lanes[0].drive_frame(bits, deliver);
        for (int c = 0; c < FRAME_CYCLES; c++)
            cycle();
    }

    // A delivered frame, and the aligner's loss two cycles after it, as
    // after the fourth bad header.
    void frame_then_loss()
    {
        lanes[0].drive_frame(sender.next_frame(), true);
        for (int c = 0; c < FRAME_CYCLES; c++) {
            if (c == 2)
                top->lane_lost = 1;
            cycle();
        }
        lanes[0].models([](fla::LaneReceiver& model) { model.lock_lost(); });
        lanes[0].next_first = true;
        lanes[0].group_frames = 0;
    }

    void idle_frames(int count)
    {
        for (int f = 0; f < count; f++) {
            lanes[0].models([](fla::LaneReceiver& model) { model.tick(); });
            if (!partner_on && partner_frames > 0)
                partner.receiver.tick();
            for (int c = 0; c < FRAME_CYCLES; c++)
                cycle();
        }
    }

    void set_mode(int mode)
    {
        sender.mode = mode;
        lanes[0].models([mode](fla::LaneReceiver& model) { model.set_mode(mode); });
        top->mode = mode;
    }

    void set_slow_control(bool enable)
    {
        lanes[0].models([enable](fla::LaneReceiver& model) { model.slow_control_enable = enable; });
        top->sc_enable = enable;
    }

    void lock_lost()
    {
        top->lane_lost = 1;
        lanes[0].models([](fla::LaneReceiver& model) { model.lock_lost(); });
        cycle();
        for (int c = 1; c < FRAME_CYCLES; c++)
            cycle();
        lanes[0].models([](fla::LaneReceiver& model) { model.tick(); });
        lanes[0].next_first = true;
    }

    // Slots outside the sender's mode keep their characters queued.
    bool queues_empty() const
    {
        int slots = sender.mode == 2 ? 1 : (sender.mode == 1 ? 2 : 4);
        for (int s = 0; s < slots; s++)
            if (!sender.queue[s].empty())
                return false;
        return true;
    }

    void drain()
    {
        while (!queues_empty())
            frame();
        for (int f = 0; f < 4; f++)
            frame();
    }

    // Every open block is flushed and read, the partner's too. The partner
    // then stops, so that its last group is out before the results are read.
    void finish()
    {
        partner_traffic = false;
        for (int s = 0; s < 4; s++)
            hold[s] = false;
        for (int f = 0; f < std::max(receiver.flush_frames, 802) + 20; f++)
            frame();
        partner_on = false;
        idle_frames(20);
    }

    // Differences of the lane's blocks from one model, and the elinks that differ.
    std::vector<std::string> block_differences(Lane& l, const fla::LaneReceiver& model,
                                               std::vector<int>& elinks, size_t& total)
    {
        std::vector<std::string> out;
        std::map<int, std::vector<fla::Block>> expected;
        for (const fla::Block& block : model.closed_blocks)
            expected[block.elink].push_back(block);
        total = 0;
        for (auto& [elink, list] : expected) {
            auto& actual = l.blocks[elink];
            size_t before = out.size();
            total += list.size();
            if (actual.size() != list.size())
                out.push_back("elink " + std::to_string(elink) + ": " +
                              std::to_string(actual.size()) + " blocks, expected " +
                              std::to_string(list.size()));
            for (size_t i = 0; i < list.size() && i < actual.size(); i++) {
                std::array<uint64_t, 128> want = fla::block_to_words(list[i]);
                for (int w = 0; w < 128; w++) {
                    uint64_t got_word = 0;
                    for (int b = 0; b < 8; b++)
                        got_word |= uint64_t(actual[i].bytes[8 * w + b]) << (8 * b);
                    if (got_word != want[w]) {
                        char text[200];
                        std::snprintf(text, sizeof text,
                                      "elink %d block %zu (sequence %u) word %d: %016llx, expected %016llx",
                                      elink, i, unsigned(list[i].sequence), w,
                                      (unsigned long long)got_word, (unsigned long long)want[w]);
                        out.push_back(text);
                        break;
                    }
                }
            }
            if (out.size() != before)
                elinks.push_back(elink);
        }
        for (auto& [elink, list] : l.blocks)
            if (!expected.count(elink) && !list.empty()) {
                out.push_back("elink " + std::to_string(elink) + " has unexpected blocks");
                elinks.push_back(elink);
            }
        return out;
    }

    size_t report_lane(Lane& l)
    {
        std::string who = l.name + ": ";
        for (size_t e = 0; e < l.errors.size() && e < 5; e++)
            fail(who + l.errors[e]);
        size_t total = 0;
        std::vector<int> differ;
        std::vector<std::string> differences = block_differences(l, l.receiver, differ, total);

        for (const std::string& text : differences)
            fail(who + text);
        if (l.groups != l.receiver.slow_control_groups) {
            size_t match = 0;
            while (match < l.groups.size() && match < l.receiver.slow_control_groups.size() &&
                   l.groups[match] == l.receiver.slow_control_groups[match])
                match++;
            fail(who + "slow-control groups: " + std::to_string(l.groups.size()) + ", expected " +
                 std::to_string(l.receiver.slow_control_groups.size()) + ", first " +
                 std::to_string(match) + " equal");
        }
        if (l.overflows.size() != l.receiver.overflows.size()) {
            fail(who + "overflow events: " + std::to_string(l.overflows.size()) + ", expected " +
                 std::to_string(l.receiver.overflows.size()));
        } else {
            for (size_t i = 0; i < l.overflows.size(); i++)
                if (l.overflows[i].elink != l.receiver.overflows[i].elink ||
                    l.overflows[i].sequence != l.receiver.overflows[i].sequence)
                    fail(who + "overflow event " + std::to_string(i) + " differs");
        }
        if (l.corrected != l.upsets_single || l.uncorrectable != l.upsets_double)
            fail(who + "correction events " + std::to_string(l.corrected) + " and " +
                 std::to_string(l.uncorrectable) + ", expected " +
                 std::to_string(l.upsets_single) + " and " + std::to_string(l.upsets_double));
        if (l.queue_collisions != 0)
            fail(who + std::to_string(l.queue_collisions) +
                 " write queue entries written while taken or at the front");
        if (l.word_collisions != 0)
            fail(who + std::to_string(l.word_collisions) +
                 " word memory writes to an entry whose word waits in the queue");
        if (l.close_steps != 0)
            fail(who + std::to_string(l.close_steps) +
                 " steps one cycle after a step of the same slot, first in cycle " +
                 std::to_string(l.first_close_step));
        return total;
    }

    int report()
    {
        size_t total = report_lane(lanes[0]);
        size_t partner_total = report_lane(partner);
        const char* kinds[7] = {"both lanes load", "both lanes search", "both lanes decode",
                                "both lanes write the memories",
                                "a read address meets the write address",
                                "a lane uses the datapath off its parity",
                                "a memory write is not one lane's result"};
        for (int f = 0; f < 7; f++)
            if (shared_faults[f])
                fail(std::string(kinds[f]) + " in " + std::to_string(shared_faults[f]) +
                     " cycles, first " + std::to_string(first_shared_fault));
        if (partner_frames == 0 || partner_total == 0)
            fail("partner delivered no block");
        if (first_held != int(lane0_held))
            fail(std::string("lane 0 ") + (first_held ? "held" : "not held") +
                 " in its first frame");
        std::printf("%s: %s, %zu blocks, %zu groups, %zu overflows, %llu cycles, queue depth %d, "
                    "word slack %d, %ld late trailers, word wait %d, word margin %d; lane 1 in "
                    "mode %d, %zu blocks, %zu groups; held frames %ld and %ld\n",
                    name.c_str(), failures ? "FAIL" : "pass", total, lanes[0].groups.size(),
                    lanes[0].overflows.size(), (unsigned long long)cycles, queue_deepest,
                    word_slack, late_trailers, word_wait, word_margin, partner.sender.mode,
                    partner_total, partner.groups.size(), held_frames[0], held_frames[1]);
        return failures;
    }

    std::vector<uint8_t> bytes(size_t count)
    {
        std::vector<uint8_t> out(count);
        for (auto& b : out)
            b = uint8_t(rng());
        return out;
    }
};

// CASES
int every_length(int mode, uint64_t seed)
{
    Bench bench("lengths mode " + std::to_string(mode), seed, mode, 802);
    int slots = mode == 2 ? 1 : (mode == 1 ? 2 : 4);
    for (int length = 0; length <= 1030; length++) {
        for (int s = 0; s < slots; s++)
            bench.sender.send_chunk(s, bench.bytes(size_t((length + 97 * s) % 1031)));
        while (bench.sender.queue[0].size() > 64)
            bench.frame();
    }
    bench.drain();
    bench.finish();
    return bench.report();
}

int flushed_blocks(uint64_t seed)
{
    Bench bench("flushed blocks and 1013-byte chunk", seed, 0, 900);
    for (int round = 0; round < 3; round++) {
        for (int s = 0; s < 4; s++) {
            int chunks = int(bench.rng() % 20);
            for (int c = 0; c < chunks; c++)
                bench.sender.send_chunk(s, bench.bytes(42));
        }
        bench.drain();
        bench.frame();
        // an open chunk when the flush comes
        bench.sender.send_raw(1, {fla::K28_1, true});
        for (int b = 0; b < 30; b++)
            bench.sender.send_raw(1, {uint8_t(b), false});
        for (int f = 0; f < 950; f++)
            bench.frame();
        bench.sender.send_raw(1, {fla::K28_6, true});
    }
    bench.drain();
    bench.finish();
    bench.sender.send_chunk(2, bench.bytes(1013));
    bench.sender.send_chunk(2, bench.bytes(5));
    bench.drain();
    bench.finish();
    return bench.report();
}

// Every slot opens a block in the same frame with an open chunk, so all four
// flush at the ticks of one frame. The rounds move the rest of the chunk
// across the flush, and in one of them every flush trailer spills into a
// second word, which is the twelve-write burst of the write queue.
int flush_burst(uint64_t seed)
{
    Bench bench("flush burst", seed, 0, 802);
    for (int round = 0; round < 32; round++) {
        for (int s = 0; s < 4; s++) {
            bench.sender.send_raw(s, {fla::K28_1, true});
            for (uint8_t b : bench.bytes(7))
                bench.sender.send_raw(s, {b, false});
        }
        for (int f = 0; f < 780 + round; f++)
            bench.frame();
        for (int s = 0; s < 4; s++) {
            for (uint8_t b : bench.bytes(24))
                bench.sender.send_raw(s, {b, false});
            bench.sender.send_raw(s, {fla::K28_6, true});
        }
        bench.drain();
    }
    bench.finish();
    return bench.report();
}

// Around the flush the mode toggles between 0 and 3 in every second frame, so
// the ticks of that frame restart their elinks while a chunk is open. The
// frame in between carries the commas that realign the elinks and a new
// chunk. In every other round the flush meets a restart, whose truncating
// trailer goes into a fresh block and is written to the word memory by the
// slot's next step. The rounds move the flush trailer across the byte lanes,
// and each ends with every block flushed, so the next one opens its blocks in
// its first frame.
int late_trailers(uint64_t seed)
{
    Bench bench("late trailers", seed, 0, 802);
    int mode = 0;
    for (int round = 0; round < 32; round++) {
        for (int s = 0; s < 4; s++) {
            bench.sender.send_raw(s, {fla::K28_1, true});
            for (uint8_t b : bench.bytes(size_t(3 + round / 2 + 3 * s)))
                bench.sender.send_raw(s, {b, false});
        }
        for (int f = 0; f < 770; f++)
            bench.frame();
        bench.drain();
        for (int f = 0; f < 60; f++) {
            if (f % 2 == round % 2) {
                mode ^= 3;
                bench.set_mode(mode);
            } else {
                for (int s = 0; s < 4; s++) {
                    bench.sender.send_raw(s, {fla::K28_1, true});
                    bench.sender.send_raw(s, {uint8_t(bench.rng()), false});
                }
            }
            bench.frame();
        }
        for (int s = 0; s < 4; s++)
            bench.sender.send_raw(s, {fla::K28_6, true});
        bench.drain();
        // the blocks opened in the window are flushed before the next round
        for (int f = 0; f < 810; f++)
            bench.frame();
    }
    bench.finish();
    if (bench.late_trailers == 0)
        bench.fail("no late trailer written");
    return bench.report();
}

// A lock loss lands in the frame time before the flush of blocks with an open
// chunk, so the restart that the loss brings meets the flush at the same
// tick. The rounds move the loss across the flush, one frame at a time.
int late_lock_loss(uint64_t seed)
{
    Bench bench("late trailer at lock loss", seed, 0, 802);
    for (int round = 0; round < 8; round++) {
        for (int s = 0; s < 4; s++) {
            bench.sender.send_raw(s, {fla::K28_1, true});
            for (uint8_t b : bench.bytes(size_t(5 + s)))
                bench.sender.send_raw(s, {b, false});
        }
        for (int f = 0; f < 796 + round; f++)
            bench.frame();
        bench.lock_lost();
        for (int f = 0; f < 20; f++)
            bench.frame();
        for (int s = 0; s < 4; s++)
            bench.sender.send_chunk(s, bench.bytes(3));
        bench.drain();
        for (int f = 0; f < 810; f++)
            bench.frame();
    }
    bench.finish();
    return bench.report();
}

// Every slot opens a block with an open chunk in one frame of mode 0, and
// the lane goes to mode 2 before the flush, with the scrubber correcting
// upsets. Slot 0 then sends SOP after SOP, two bytes a step, from shortly
// before its flush, so it fills words back to back while all four blocks
// flush in one frame. The rounds move the flush across the byte lanes and the
// word steps. Every other round changes the mode a frame nearer the flush,
// and the one whose change meets the flush gives a late trailer in each slot.
int worst_backlog(uint64_t seed)
{
    Bench bench("worst backlog", seed, 0, 802);
    bench.top->upsets = 1;
    for (int round = 0; round < 16; round++) {
        bench.set_mode(0);
        for (int f = 0; f < 4; f++)
            bench.frame();
        for (int s = 0; s < 4; s++) {
            bench.sender.send_raw(s, {fla::K28_1, true});
            for (uint8_t b : bench.bytes(7))
                bench.sender.send_raw(s, {b, false});
        }
        bench.frame();
        int change = (round % 2) ? 797 + round / 2 : 700;
        for (int f = 1; f < change; f++)
            bench.frame();
        bench.set_mode(2);
        for (int f = change; f < 770; f++)
            bench.frame();
        bench.sender.send_raw(0, {fla::K28_5, true});
        bench.sender.send_raw(0, {fla::K28_1, true});
        for (uint8_t b : bench.bytes(size_t(round / 2)))
            bench.sender.send_raw(0, {b, false});
        for (int n = 0; n < 8 * 60; n++)
            bench.sender.send_raw(0, {fla::K28_1, true});
        bench.sender.send_raw(0, {fla::K28_6, true});
        bench.drain();
        for (int f = 0; f < 810; f++)
            bench.frame();
    }
    bench.finish();
    std::printf("%s: %ld single and %ld double upsets\n", bench.name.c_str(), bench.upsets_single,
                bench.upsets_double);
    return bench.report();
}

int errors(uint64_t seed)
{
    Bench bench("code and RS errors", seed, 1, 1000);
    int bad = 0;
    auto corrupt = [&](fla::Bits& bits) {
        if (bench.rng() % 23 == 0) {
            for (int p = 0; p < 3; p++)
                fla::inject_symbol(bits, 0, 14 - int(bench.rng() % 11), uint8_t(1 + bench.rng() % 15));
            bad++;
        }
    };
    for (int n = 0; n < 400; n++) {
        for (int s = 0; s < 2; s++)
            bench.sender.send_chunk(s, bench.bytes(bench.rng() % 300));
        while (bench.sender.queue[0].size() > 32)
            bench.frame(true, corrupt);
    }
    while (!bench.queues_empty())
        bench.frame(true, corrupt);
    bench.finish();
    std::printf("%s: %d uncorrectable frames\n", bench.name.c_str(), bad);
    return bench.report();
}

int overflow(uint64_t seed)
{
    Bench bench("ring overflow", seed, 2, 802);
    bench.hold[0] = true;
    for (int n = 0; n < 40; n++)
        bench.sender.send_chunk(0, bench.bytes(200 + bench.rng() % 400));
    for (int f = 0; f < 2500; f++)
        bench.frame();
    // release one block at a time with time to clear it
    for (int r = 0; r < 6; r++) {
        if (((bench.wr_ptr(0) - bench.rd_ptr[0]) & 7) == 0)
            break;
        bench.hold[0] = false;
        int before = bench.rd_ptr[0];
        while (bench.rd_ptr[0] == before)
            bench.cycle();
        bench.hold[0] = true;
        // time for the released block to show in the builder's view
        for (int c = bench.cycles % FRAME_CYCLES; c < FRAME_CYCLES; c++)
            bench.cycle();
        bench.idle_frames(2);
        for (int n = 0; n < 6; n++)
            bench.sender.send_chunk(0, bench.bytes(300 + bench.rng() % 400));
        for (int f = 0; f < 600; f++)
            bench.frame();
    }
    bench.drain();
    bench.finish();
    return bench.report();
}

int mode_changes(uint64_t seed)
{
    Bench bench("mode change, lock loss and slow control", seed, 0, 802);
    bench.set_slow_control(true);
    for (int f = 0; f < 200; f++)
        bench.sender.slow_control.push_back(uint8_t(bench.rng() & 15));
    for (int round = 0; round < 6; round++) {
        int slots = bench.sender.mode == 2 ? 1 : (bench.sender.mode == 1 ? 2 : 4);
        for (int s = 0; s < slots; s++)
            bench.sender.send_chunk(s, bench.bytes(300 + bench.rng() % 500));
        for (int f = 0; f < 40; f++)
            bench.frame();
        if (round == 2) {
            bench.lock_lost();
            bench.set_slow_control(round != 4);
        }
        bench.set_mode(int(bench.rng() % 4));
        for (int f = 0; f < 60; f++)
            bench.frame();
        bench.sender.slow_control.push_back(uint8_t(bench.rng() & 15));
    }
    bench.drain();
    bench.finish();
    return bench.report();
}

// Scrub reads come back with single and double upsets while blocks are
// built, so corrected words are written back between builder writes.
int scrub_upsets(uint64_t seed)
{
    Bench bench("scrub upsets", seed, 0, 802);
    bench.top->upsets = 1;
    for (int n = 0; n < 600; n++) {
        for (int s = 0; s < 4; s++)
            bench.sender.send_chunk(s, bench.bytes(bench.rng() % 200));
        while (bench.sender.queue[0].size() > 32)
            bench.frame();
    }
    bench.drain();
    bench.finish();
    std::printf("%s: %ld single and %ld double upsets\n", bench.name.c_str(), bench.upsets_single,
                bench.upsets_double);
    if (bench.upsets_single == 0 || bench.upsets_double == 0)
        bench.fail("no upsets injected");
    return bench.report();
}

int single_chunk(uint64_t seed)
{
    Bench bench("single chunk", seed, 2, 802);
    bench.sender.send_chunk(0, bench.bytes(2000));
    bench.drain();
    bench.finish();
    return bench.report();
}

// The frame that completes a slow-control group is the last before a loss
// on bad headers, and the aligner's loss comes two cycles after it, which is
// the start cycle when the lane is held. Chunks run across the loss on every
// slot, three frames with bad headers follow and the lane locks again.
int loss_after_group(uint64_t seed, bool held)
{
    Bench bench("loss after a group", seed, 0, 802, held);
    bench.set_slow_control(true);
    for (int round = 0; round < 8; round++) {
        for (int f = 0; f < 40; f++)
            bench.sender.slow_control.push_back(uint8_t(bench.rng() & 15));
        for (int s = 0; s < 4; s++)
            bench.sender.send_chunk(s, bench.bytes(100 + bench.rng() % 300));
        for (int f = 0; f < 16 * (round % 2) || bench.lanes[0].group_frames != 15; f++)
            bench.frame();
        size_t groups = bench.receiver.slow_control_groups.size();
        bench.frame_then_loss();
        if (bench.receiver.slow_control_groups.size() != groups + 1)
            bench.fail("setup: the last frame before the loss completes no group");
        for (int f = 0; f < 3; f++)
            bench.frame(false);
        for (int f = 0; f < 6; f++)
            bench.frame();
    }
    bench.drain();
    bench.finish();
    return bench.report();
}

// Chunks are open on all four slots of mode 0 when the lane loses lock on
// bad headers. Delivery starts again after the search with the first frame
// `phase` cycles into the free-running frame time, and a new chunk on every
// slot carries one byte a frame through the flush of the blocks opened
// before the loss, so a block flushed a frame early or late differs. The
// model gets the cut frame time as a tick and the cycle of the cut with the
// first frame, and counts the two frame times as one for a cut in cycles 1
// to 7.
int relock_phase(uint64_t seed, int phase)
{
    Bench bench("relock at cycle " + std::to_string(phase), seed, 0, 802);
    auto sparse = [&](int slot, size_t count) {
        for (uint8_t b : bench.bytes(count)) {
            bench.sender.send_raw(slot, {b, false});
            bench.sender.send_raw(slot, {fla::K28_5, true});
        }
    };
    for (int s = 0; s < 4; s++) {
        bench.sender.send_raw(s, {fla::K28_1, true});
        sparse(s, 20);
    }
    for (int f = 0; f < 12; f++)
        bench.frame();
    bench.frame_then_loss();
    for (int f = 0; f < 3; f++)
        bench.frame(false);
    bench.idle_frames(4);

    if (phase > 0) {
        Lane& lane = bench.lanes[0];
        lane.receiver.tick();
        lane.cut = phase;
        for (int c = 0; c < phase; c++)
            bench.cycle();
    }
    for (int s = 0; s < 4; s++) {
        bench.sender.queue[s].clear();
        bench.sender.send_raw(s, {fla::K28_5, true});
        bench.sender.send_raw(s, {fla::K28_5, true});
        bench.sender.send_raw(s, {fla::K28_1, true});
        sparse(s, 850);
        bench.sender.send_raw(s, {fla::K28_6, true});
    }
    bench.drain();
    bench.finish();
    return bench.report();
}

// PROTOCOL COUNTEREXAMPLES
template <typename Wide>
fla::Word72 word72(const Wide& value)
{
    fla::Word72 word;
    word.data = uint64_t(value[0]) | uint64_t(value[1]) << 32;
    word.check = uint8_t(value[2] & 0xFF);
    return word;
}

bool same(const fla::Word72& a, const fla::Word72& b)
{
    return a.data == b.data && a.check == b.check;
}

// A port-A write must never reach a block that is closed in the lane's view,
// from rd_ptr as driven one cycle earlier up to the voted wr_ptr, and never
// meet a port-B read of the same word.
struct OwnershipCheck {
    Bench& bench;
    int previous[4] = {0, 0, 0, 0};

    void operator()()
    {
        auto& top = *bench.top;
        if (top.port_a_en && top.port_a_we) {
            int address = top.port_a_addr;
            int slot = address >> 9, block = (address >> 7) & 3;
            int view = previous[slot];
            if (((block - view) & 3) < ((bench.wr_ptr(slot) - view) & 7))
                bench.fail("cycle " + std::to_string(bench.cycles) + ": port-A write to word " +
                           std::to_string(address & 127) + " of closed block " +
                           std::to_string(block) + " of slot " + std::to_string(slot));
            if (top.b_en && top.b_addr == address)
                bench.fail("cycle " + std::to_string(bench.cycles) +
                           ": port-A write meets the port-B read of address " +
                           std::to_string(address));
        }
        for (int s = 0; s < 4; s++)
            previous[s] = bench.rd_ptr[s];
    }
};

// Cycles from a scrub read to the write-back of the word it found with an
// upset, in a free block with port A otherwise idle. This is the cycle in
// which a write-back with no hold would go.
long scrub_delay(Bench& bench)
{
    auto& top = *bench.top;
    long read = -1, back = -1;
    int target = -1;
    fla::Word72 stored;
    bench.on_cycle = [&]() {
        long now = long(bench.cycles);
        if (target < 0 && top.port_a_en && !top.port_a_we) {
            target = top.port_a_addr;
            read = now;
            top.inject_read = 1;
            top.inject_address = target;
            top.inject_bit = 17;
            bench.upsets_single++;
        } else if (read >= 0 && now == read + 1) {
            top.inject_read = 0;
            stored = word72(top.port_a_rdata);
        }
        if (read >= 0 && back < 0 && top.port_a_en && top.port_a_we && top.port_a_addr == target) {
            back = now;
            if (!same(word72(top.port_a_wdata), stored))
                bench.fail("write-back of a free word differs from the stored word");
        }
    };
    for (int f = 0; f < 40 && back < 0; f++)
        bench.frame();
    bench.on_cycle = nullptr;
    if (back < 0) {
        bench.fail("no write-back of a scrubbed word in a free block");
        return -1;
    }
    return back - read;
}

// cex_writeback_unheld and cex_writeback_port_b. The header of lane buffer
// slot 0 block 0 is stored with an upset when it is written, and the merge
// holds the closed block until the scrubber has read that header. The merge
// then issues its read of word 0 in the cycle in which an unheld write-back
// would go, as measured on a free word. The write-back must wait while the
// block is closed, the merge must get the header with the upset and correct
// it, and the write-back must come at least two cycles after the read of
// word 127. In the counterexample the scrubber reads the header one cycle
// after its write. The scrubber here reads one word every 176 cycles, so it
// reaches the header a whole pass later, and its read, check and write-back
// take more cycles than the model's, which the measured delay absorbs.
int writeback_hold(const std::string& name, uint64_t seed)
{
    Bench bench(name, seed, 0, 802);
    auto& top = *bench.top;
    for (int s = 0; s < 4; s++)
        bench.hold[s] = true;
    long delay = scrub_delay(bench);
    if (delay < 0)
        return bench.report();

    OwnershipCheck ownership{bench};
    long header = -1, scrub_read = -1, first_read = -1, last_read = -1, write_back = -1;
    fla::Word72 header_word;
    top.inject_write = 1;
    top.inject_address = 0;
    top.inject_bit = 21;
    bench.corrected_address = 0;
    bench.on_cycle = [&]() {
        long now = long(bench.cycles);
        ownership();
        if (header >= 0 && now == header + 1)
            top.inject_write = 0;
        if (top.port_a_en && top.port_a_we && top.port_a_addr == 0) {
            if (header < 0) {
                header = now;
                header_word = word72(top.port_a_wdata);
            } else if (scrub_read >= 0 && write_back < 0) {
                write_back = now;
                if (!same(word72(top.port_a_wdata), header_word))
                    bench.fail("write-back of the header is not the header as written");
            }
        }
        if (top.port_a_en && !top.port_a_we && top.port_a_addr == 0 && header >= 0 &&
            scrub_read < 0) {
            scrub_read = now;
            bench.upsets_single++;
            bench.release_at[0] = now + delay;
        }
        if (top.b_en && top.b_addr == 0 && first_read < 0)
            first_read = now;
        if (top.b_en && top.b_addr == 127)
            last_read = now;
    };

    bench.sender.send_chunk(0, bench.bytes(100));
    for (int f = 0; f < 1000 && header < 0; f++)
        bench.frame();
    for (int f = 0; f < 21000 && scrub_read < 0; f++)
        bench.frame();
    for (int f = 0; f < 40 && write_back < 0; f++)
        bench.frame();

    if (header < 0 || scrub_read < 0) {
        bench.fail("header of slot 0 block 0 not written, or never scrubbed");
    } else {
        if (first_read != scrub_read + delay)
            bench.fail("merge read word 0 " + std::to_string(first_read - scrub_read) +
                       " cycles after the scrub read, not " + std::to_string(delay));
        if (write_back < 0)
            bench.fail("header never written back");
        else if (write_back < last_read + 2)
            bench.fail("header written back " + std::to_string(write_back - last_read) +
                       " cycles after the read of word 127");
        if (bench.corrected_reads != 1)
            bench.fail("merge read the header with an upset " +
                       std::to_string(bench.corrected_reads) + " times, expected once");
    }
    std::printf("%s: header written in cycle %ld, scrub read %ld, merge reads %ld to %ld, "
                "write-back %ld\n",
                name.c_str(), header, scrub_read, first_read, last_read, write_back);
    bench.on_cycle = [&]() { ownership(); };
    bench.finish();
    int failures = bench.report();
    bench.on_cycle = nullptr;
    return failures;
}

// cex_no_cancel. Slot 0 fills blocks 0 to 3 and block 0 a second time, one
// elink at 320 Mb/s. Every scrub read of block 0 during the second fill
// returns the stale word of the first fill with an upset. A builder write of
// such a word while its write-back is pending must cancel the write-back.
// In the counterexample the builder writes the word one cycle after the scrub
// read. Here the builder's writes (zero fill and data) come at fixed points
// of the frame, so the fill is started a frame later in each attempt until a
// builder write falls while a write-back is pending.
int no_cancel(uint64_t seed)
{
    for (int attempt = 0; attempt < 120; attempt++) {
        Bench bench("cex_no_cancel", seed, 2, 802);
        auto& top = *bench.top;
        long delay = scrub_delay(bench);
        if (delay < 0)
            return bench.report();

        struct Scrub {
            long read = -1;
            fla::Word72 stored;
            long builder_write = -1;
        };
        std::map<int, Scrub> pending;
        OwnershipCheck ownership{bench};
        int races = 0, injected = -1;
        long injected_at = -1, race_delay = -1;
        bench.on_cycle = [&]() {
            long now = long(bench.cycles);
            ownership();
            if (injected >= 0 && now == injected_at + 1) {
                top.inject_read = 0;
                pending[injected].stored = word72(top.port_a_rdata);
                injected = -1;
            }
            if (top.port_a_en && !top.port_a_we && (top.port_a_addr >> 7) == 0 &&
                bench.wr_ptr(0) == 4) {
                injected = top.port_a_addr;
                injected_at = now;
                pending[injected] = Scrub{now, {}, -1};
                top.inject_read = 1;
                top.inject_address = injected;
                top.inject_bit = 40;
                bench.upsets_single++;
            }
            if (top.port_a_en && top.port_a_we && pending.count(top.port_a_addr) &&
                pending[top.port_a_addr].read < now - 1) {
                Scrub& scrub = pending[top.port_a_addr];
                fla::Word72 word = word72(top.port_a_wdata);
                if (!same(word, scrub.stored)) {
                    if (scrub.builder_write < 0) {
                        scrub.builder_write = now;
                        races++;
                        race_delay = now - scrub.read;
                    }
                } else if (scrub.builder_write >= 0) {
                    bench.fail("cycle " + std::to_string(now) + ": stale word " +
                               std::to_string(top.port_a_addr) +
                               " written back over the builder's word");
                } else {
                    pending.erase(top.port_a_addr);
                }
            }
        };

        for (int f = 0; f < attempt; f++)
            bench.frame();
        bench.sender.send_chunk(0, bench.bytes(4300));
        for (int f = 0; f < 1000 && bench.wr_ptr(0) != 4; f++)
            bench.frame();
        for (int f = 0; f < 160; f++)
            bench.frame();
        if (races == 0) {
            bench.on_cycle = nullptr;
            continue;
        }

        std::printf("cex_no_cancel: attempt %d, %d builder writes met a pending write-back, "
                    "first %ld cycles after its scrub read (unheld write-back after %ld)\n",
                    attempt, races, race_delay, delay);
        bench.finish();
        int failures = bench.report();
        bench.on_cycle = nullptr;
        return failures;
    }
    std::printf("cex_no_cancel: FAIL no builder write met a pending write-back in 120 attempts\n");
    return 1;
}

int run_cases(const std::string& which, bool lengths)
{
    bool all = which == "all";
    int failures = 0;
    if (all || which == "single")
        failures += single_chunk(5);
    if ((all && lengths) || which == "lengths")
        for (int mode = 0; mode < 3; mode++)
            failures += every_length(mode, 11 + mode);
    if (all || which == "flush")
        failures += flushed_blocks(21);
    if (all || which == "burst")
        failures += flush_burst(71);
    if (all || which == "late")
        failures += late_trailers(81);
    if (all || which == "late_lock")
        failures += late_lock_loss(85);
    if (all || which == "backlog")
        failures += worst_backlog(87);
    if (all || which == "errors")
        failures += errors(31);
    if (all || which == "overflow")
        failures += overflow(41);
    if (all || which == "modes")
        failures += mode_changes(51);
    if (all || which == "scrub")
        failures += scrub_upsets(61);
    if (all || which == "cex_writeback_unheld")
        failures += writeback_hold("cex_writeback_unheld", 81);
    if (all || which == "cex_writeback_port_b")
        failures += writeback_hold("cex_writeback_port_b", 82);
    if (all || which == "cex_no_cancel")
        failures += no_cancel(83);
    if (all || which == "loss_after_group")
        failures += loss_after_group(91, default_held);
    if (all || which == "relock_phase")
        for (int phase = 0; phase < FRAME_CYCLES; phase++)
            failures += relock_phase(93 + phase, phase);
    return failures;
}

}  // namespace

// A case name runs that case, and a second argument "held" runs it with lane
// 0 held. "all" runs every case with lane 0 not held and again held, without
// the long length sweep the second time, and "full" with it.
int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    std::setvbuf(stdout, nullptr, _IONBF, 0);
    std::string which = argc > 1 ? argv[1] : "all";
    int failures = 0;
    if (which == "all" || which == "full") {
        failures += run_cases("all", true);
        default_held = true;
        failures += run_cases("all", which == "full");
    } else {
        default_held = argc > 2 && std::string(argv[2]) == "held";
        failures += run_cases(which, true);
    }
    std::printf("%s\n", failures ? "FAIL" : "PASS");
    return failures ? 1 : 0;
}
