#include "fla_model.hpp"

#include <algorithm>
#include <stdexcept>

namespace fla {

namespace {

constexpr uint16_t COMMA_NEGATIVE = 0x0FA;     // K28.5 sent at negative disparity
constexpr uint16_t COMMA_POSITIVE = 0x305;
constexpr int TYPE_WHOLE = 0, TYPE_FIRST = 1, TYPE_MIDDLE = 2, TYPE_LAST = 3;
constexpr int FLUSH_FLOOR = 802;

int slot_count(int mode)
{
    return mode == 1 ? 2 : (mode == 2 ? 1 : 4);
}

int effective_mode(int mode)
{
    return (mode & 3) == 3 ? 0 : (mode & 3);
}

void check_slot(int slot)
{
    if (slot < 0 || slot > 3)
        throw std::out_of_range("elink slot outside 0..3");
}

}  // namespace

// LANE SENDER
void LaneSender::send_raw(int slot, ElinkChar c)
{
    check_slot(slot);
    if (c.k) {
        int rd = -1;
        enc8b10b(c.byte, true, rd);
    }
    queue[slot].push_back(c);
}

void LaneSender::send_chunk(int slot, const std::vector<uint8_t>& bytes)
{
    check_slot(slot);
    queue[slot].push_back({K28_1, true});
    for (uint8_t byte : bytes)
        queue[slot].push_back({byte, false});
    queue[slot].push_back({K28_6, true});
}

Bits LaneSender::next_frame()
{
    int current = effective_mode(mode);

    // The bit skew is the tail of a K28.5 that left the disparity negative.
    if (active_mode < 0) {
        for (int s = 0; s < 4; s++) {
            int skew = bit_offset[s];
            if (skew < 0 || skew > 9)
                throw std::out_of_range("elink bit offset outside 0..9");
            for (int b = skew - 1; b >= 0; b--)
                pending[s].push_back((COMMA_POSITIVE >> b) & 1);
        }
    } else if (active_mode != current) {
        for (auto& bits : pending)
            bits.clear();
    }
    active_mode = current;

    Bits data(84, 0);
    uint8_t nibble = 0;
    if (!slow_control.empty()) {
        nibble = slow_control.front() & 15;
        slow_control.pop_front();
    }
    for (int b = 0; b < 4; b++)
        data[b] = (nibble >> (3 - b)) & 1;

    int width = 80 / slot_count(current);
    for (int s = 0; s < slot_count(current); s++) {
        while (int(pending[s].size()) < width) {
            ElinkChar c{K28_5, true};
            if (!queue[s].empty()) {
                c = queue[s].front();
                queue[s].pop_front();
            }
            uint16_t code = enc8b10b(c.byte, c.k, disparity[s]);
            for (int b = 9; b >= 0; b--)
                pending[s].push_back((code >> b) & 1);
        }
        for (int i = 0; i < width; i++) {
            data[4 + width * s + i] = pending[s].front();
            pending[s].pop_front();
        }
    }

    scrambler.scramble(data);
    return frame_encode(data);
}

// LANE RECEIVER
namespace {

struct Slot {
    // elink alignment
    std::deque<uint8_t> bits;
    bool aligned = false;
    int disparity = -1;
    int violations = 0;

    // chunk and subchunk
    bool in_chunk = false;
    bool continued = false;
    int length = 0;
    bool code_error = false;
    bool rs_bad = false;

    // block
    bool block_open = false;
    Block block;
    int age = 0;
    uint16_t sequence = 0;
    bool lane_realigned = false;
    bool elink_realigned = false;

    // ring
    int held = 0;
    bool dropping = false;
    bool lost = false;
};

}  // namespace

struct LaneReceiver::Impl {
    LaneReceiver* owner = nullptr;
    Slot slots[4];
    Descrambler descrambler;
    int active_mode = -1;
    int group_frames = 0;
    bool lost = false;             // lock lost, elinks restart after the next ageing
    std::array<uint8_t, 8> group{};

    void age_blocks();
    void apply_mode();
    void relock();
    void drop_elinks();
    void slow_control(const Bits& data);
    void elink(int s, const Bits& data, int first, int width, bool rs_bad);
    void character(int s, uint16_t code, bool rs_bad);

    void write_byte(int s, uint8_t byte);
    void write_trailer(int s, int type, bool truncated);
    void end_chunk(int s, bool truncated);
    void split_chunk(int s);
    void open_block(int s);
    bool block_available(int s);
    void close_block(int s, bool flushed);
};

void LaneReceiver::Impl::open_block(int s)
{
    Slot& slot = slots[s];
    slot.block = Block();
    slot.block.elink = 4 * owner->lane + s;
    slot.block.used = 8;
    slot.block_open = true;
    slot.age = 0;
}

// With the ring full the open chunk is lost and the elink drops characters.
bool LaneReceiver::Impl::block_available(int s)
{
    Slot& slot = slots[s];
    if (slot.block_open || slot.held < 4)
        return true;
    slot.dropping = true;
    slot.lost = true;
    slot.in_chunk = false;
    slot.continued = false;
    slot.length = 0;
    slot.code_error = false;
    slot.rs_bad = false;
    owner->stats.ring_overflows++;
    LaneReceiver::Overflow event;
    event.elink = 4 * owner->lane + s;
    event.sequence = slot.sequence;
    owner->overflows.push_back(event);
    return false;
}

void LaneReceiver::Impl::close_block(int s, bool flushed)
{
    Slot& slot = slots[s];
    Block& block = slot.block;
    block.sequence = slot.sequence++;
    block.flags = uint8_t((flushed ? 0x01 : 0) | (slot.lost ? 0x02 : 0) |
                          (slot.lane_realigned ? 0x04 : 0) | (slot.elink_realigned ? 0x08 : 0));
    uint64_t header = block_to_words(block)[0];
    for (int b = 0; b < 8; b++)
        block.bytes[b] = uint8_t(header >> (8 * b));

    owner->closed_blocks.push_back(block);
    owner->stats.blocks_closed++;
    slot.block_open = false;
    slot.lane_realigned = false;
    slot.elink_realigned = false;
    slot.lost = false;
    if (owner->hold_blocks)
        slot.held++;
}

void LaneReceiver::Impl::write_trailer(int s, int type, bool truncated)
{
    Slot& slot = slots[s];
    if (!slot.block_open)
        open_block(s);
    uint16_t trailer = uint16_t(slot.length | type << 10 | (slot.code_error ? 1 << 12 : 0) |
                                (slot.rs_bad ? 1 << 13 : 0) | (truncated ? 1 << 14 : 0));
    Block& block = slot.block;
    block.bytes[block.used] = uint8_t(trailer);
    block.bytes[block.used + 1] = uint8_t(trailer >> 8);
    block.used += 2;
    slot.length = 0;
    slot.code_error = false;
    slot.rs_bad = false;
}

// The chunk goes on in the next block.
void LaneReceiver::Impl::split_chunk(int s)
{
    Slot& slot = slots[s];
    write_trailer(s, slot.continued ? TYPE_MIDDLE : TYPE_FIRST, false);
    slot.continued = true;
}

void LaneReceiver::Impl::end_chunk(int s, bool truncated)
{
    Slot& slot = slots[s];
    if (!block_available(s))
        return;
    if (!truncated)
        owner->stats.chunks_closed++;
    write_trailer(s, slot.continued ? TYPE_LAST : TYPE_WHOLE, truncated);
    slot.in_chunk = false;
    slot.continued = false;
    if (1024 - slot.block.used < 3)
        close_block(s, false);
}

void LaneReceiver::Impl::write_byte(int s, uint8_t byte)
{
    Slot& slot = slots[s];
    if (!block_available(s))
        return;
    if (!slot.block_open)
        open_block(s);
    slot.block.bytes[slot.block.used++] = byte;
    slot.length++;
    if (1024 - slot.block.used == 2) {
        split_chunk(s);
        close_block(s, false);
    }
}

void LaneReceiver::Impl::age_blocks()
{
    int limit = std::max(owner->flush_frames, FLUSH_FLOOR);
    for (int s = 0; s < 4; s++) {
        Slot& slot = slots[s];
        if (!slot.block_open || ++slot.age < limit)
            continue;
        if (slot.in_chunk)
            split_chunk(s);
        close_block(s, true);
    }
}

// Truncate open chunks and restart every elink from an empty bit history.
void LaneReceiver::Impl::drop_elinks()
{
    for (int s = 0; s < 4; s++) {
        Slot& slot = slots[s];
        if (slot.in_chunk)
            end_chunk(s, true);
        slot.bits.clear();
        slot.aligned = false;
        slot.disparity = -1;
        slot.violations = 0;
    }
}

void LaneReceiver::Impl::apply_mode()
{
    if (active_mode < 0)
        active_mode = owner->mode & 3;
    if ((owner->mode & 3) == active_mode)
        return;
    drop_elinks();
    active_mode = owner->mode & 3;
}

void LaneReceiver::Impl::relock()
{
    drop_elinks();
    for (auto& slot : slots)
        slot.lane_realigned = true;
    group_frames = 0;
}

void LaneReceiver::Impl::slow_control(const Bits& data)
{
    if (!owner->slow_control_enable) {
        group_frames = 0;
        return;
    }
    uint8_t nibble = uint8_t(data[0] << 3 | data[1] << 2 | data[2] << 1 | data[3]);
    if (group_frames == 0)
        group.fill(0);
    group[group_frames / 2] |= (group_frames % 2 == 0) ? nibble << 4 : nibble;
    if (++group_frames == 16) {
        owner->slow_control_groups.push_back(group);
        group_frames = 0;
    }
}

void LaneReceiver::Impl::character(int s, uint16_t code, bool rs_bad)
{
    Slot& slot = slots[s];
    Dec8b10b c = dec8b10b(code, slot.disparity);
    slot.violations = c.code_error ? slot.violations + 1 : 0;
    bool error = c.code_error || c.disparity_error;
    if (error)
        owner->stats.character_errors++;
    bool start = !error && c.k && c.byte == K28_1;
    if (slot.dropping && start && slot.held < 4)
        slot.dropping = false;
    if (slot.in_chunk && rs_bad)
        slot.rs_bad = true;

    if (!slot.dropping) {
        if (error) {
            if (slot.in_chunk)
                slot.code_error = true;
        } else if (start) {
            if (slot.in_chunk)
                end_chunk(s, true);
            slot.in_chunk = !slot.dropping;
            slot.rs_bad = rs_bad;
        } else if (c.k && c.byte == K28_6) {
            if (slot.in_chunk)
                end_chunk(s, false);
        } else if (c.k) {
            if (slot.in_chunk && c.byte != K28_5)
                slot.code_error = true;
        } else if (slot.in_chunk) {
            write_byte(s, c.byte);
        }
    }

    if (slot.violations == 4) {
        if (slot.in_chunk)
            end_chunk(s, true);
        slot.aligned = false;
        slot.violations = 0;
    }
}

// Characters belong to the frame that carries their last bit.
void LaneReceiver::Impl::elink(int s, const Bits& data, int first, int width, bool rs_bad)
{
    Slot& slot = slots[s];
    for (int i = 0; i < width; i++)
        slot.bits.push_back(data[first + i]);

    while (true) {
        if (!slot.aligned) {
            bool found = false;
            size_t start = 0;
            uint16_t code = 0;
            for (; start + 10 <= slot.bits.size(); start++) {
                code = 0;
                for (int b = 0; b < 10; b++)
                    code = uint16_t(code << 1 | slot.bits[start + b]);
                if (code == COMMA_NEGATIVE || code == COMMA_POSITIVE) {
                    found = true;
                    break;
                }
            }
            if (!found) {
                size_t keep = std::min<size_t>(slot.bits.size(), 9);
                slot.bits.erase(slot.bits.begin(), slot.bits.end() - keep);
                return;
            }
            slot.bits.erase(slot.bits.begin(), slot.bits.begin() + start + 10);
            slot.aligned = true;
            slot.violations = 0;
            slot.disparity = code == COMMA_NEGATIVE ? +1 : -1;
            slot.elink_realigned = true;
        }

        while (slot.aligned && slot.bits.size() >= 10) {
            uint16_t code = 0;
            for (int b = 0; b < 10; b++)
                code = uint16_t(code << 1 | slot.bits[b]);
            slot.bits.erase(slot.bits.begin(), slot.bits.begin() + 10);
            character(s, code, rs_bad);
        }
        if (slot.aligned)
            return;
    }
}

LaneReceiver::LaneReceiver() : impl(std::make_shared<Impl>())
{
    impl->owner = this;
}

LaneReceiver::LaneReceiver(const LaneReceiver& other)
    : lane(other.lane), mode(other.mode), flush_frames(other.flush_frames),
      slow_control_enable(other.slow_control_enable), closed_blocks(other.closed_blocks),
      slow_control_groups(other.slow_control_groups), hold_blocks(other.hold_blocks),
      overflows(other.overflows), stats(other.stats),
      impl(std::make_shared<Impl>(*other.impl))
{
    impl->owner = this;
}

LaneReceiver& LaneReceiver::operator=(const LaneReceiver& other)
{
    if (this != &other) {
        lane = other.lane;
        mode = other.mode;
        flush_frames = other.flush_frames;
        slow_control_enable = other.slow_control_enable;
        closed_blocks = other.closed_blocks;
        slow_control_groups = other.slow_control_groups;
        hold_blocks = other.hold_blocks;
        overflows = other.overflows;
        stats = other.stats;
        impl = std::make_shared<Impl>(*other.impl);
        impl->owner = this;
    }
    return *this;
}

void LaneReceiver::release_block(int slot)
{
    check_slot(slot);
    if (impl->slots[slot].held > 0)
        impl->slots[slot].held--;
}

void LaneReceiver::set_mode(int new_mode)
{
    mode = new_mode;
}

void LaneReceiver::tick()
{
    impl->age_blocks();
    if (impl->lost)
        impl->drop_elinks();
    impl->lost = false;
    impl->apply_mode();
}

void LaneReceiver::lock_lost()
{
    impl->lost = true;
    impl->group_frames = 0;
}

void LaneReceiver::frame(const Bits& frame120, bool first_after_lock)
{
    frame(frame120, first_after_lock, true);
}

void LaneReceiver::frame(const Bits& frame120, bool first_after_lock, bool deliver, int cut)
{
    bool merged = deliver && first_after_lock && cut > 0 && cut < LAST_TICK_CYCLE;
    if (!merged)
        impl->age_blocks();
    if (impl->lost)
        impl->drop_elinks();
    impl->lost = false;
    impl->apply_mode();

    FrameDecode decoded = frame_decode(frame120);
    Bits data = decoded.data;
    impl->descrambler.descramble(data);
    if (!deliver)
        return;

    stats.frames++;
    stats.corrected_symbols += uint64_t(decoded.corrected);
    if (decoded.uncorrectable)
        stats.uncorrectable_frames++;
    if (!decoded.header_ok)
        stats.header_errors++;
    stats.failed_codewords += uint64_t(decoded.cw[0].uncorrectable) + uint64_t(decoded.cw[1].uncorrectable);

    if (first_after_lock)
        impl->relock();
    impl->slow_control(data);

    int current = effective_mode(impl->active_mode);
    int width = 80 / slot_count(current);
    for (int s = 0; s < slot_count(current); s++)
        impl->elink(s, data, 4 + width * s, width, decoded.uncorrectable);
}

}  // namespace fla
