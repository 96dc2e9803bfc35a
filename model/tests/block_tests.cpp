#include <algorithm>
#include <array>
#include <functional>
#include <string>

#include "../fla_model.hpp"
#include "check.hpp"
#include "lane_harness.hpp"
#include "reference.hpp"
#include "tests.hpp"

namespace {

constexpr int flush_floor = 802;     // smallest flush time, in frames
constexpr int warm_up = 20;          // idle frames for the elinks to find their commas

std::vector<reference::ParsedSubchunk> walk(const fla::Block& block)
{
    std::vector<reference::ParsedSubchunk> subchunks;
    std::string error;
    reference::parse_block(block_image(block), subchunks, error);
    return subchunks;
}

fla::Block to_model(const reference::ExpectedBlock& want)
{
    std::array<uint64_t, 128> words{};
    for (int w = 0; w < 128; ++w)
        for (int k = 0; k < 8; ++k)
            words[w] |= uint64_t(want.bytes[8 * w + k]) << (8 * k);
    return fla::block_from_words(words);
}

}  // namespace

// BLOCK_PARSE ON KNOWN BLOCKS

void test_block_parse()
{
    std::mt19937_64 rng(301);
    reference::BlockBuilder builder(17);
    std::vector<std::vector<uint8_t>> chunks;
    for (int length : {0, 1, 40, 1013, 700, 900, 2100, 5, 1012, 3})
        chunks.push_back(random_bytes(rng, length));
    for (const auto& chunk : chunks) {
        builder.start_chunk();
        for (uint8_t byte : chunk)
            builder.data(byte);
        builder.end_chunk(0);
    }
    builder.flush();

    Check words("block_from_words and block_to_words follow the word layout");
    Check parse("block_parse on blocks built by the rules");
    for (const auto& want : builder.blocks) {
        const fla::Block block = to_model(want);
        words.expect(block.elink == want.elink && block.sequence == want.sequence && block.used == want.used &&
                         block.flags == want.flags,
                     "sequence ", want.sequence, ": elink ", block.elink, " sequence ", block.sequence, " used ",
                     block.used, " flags ", hex(block.flags));
        const auto round = fla::block_to_words(block);
        for (int w = 0; w < 128; ++w) {
            uint64_t expected = 0;
            for (int k = 0; k < 8; ++k)
                expected |= uint64_t(want.bytes[8 * w + k]) << (8 * k);
            if (!words.expect(round[w] == expected, "sequence ", want.sequence, " word ", w, " is ", hex(round[w]),
                              ", expected ", hex(expected)))
                break;
        }

        std::vector<fla::Subchunk> subchunks;
        std::string error;
        const bool accepted = fla::block_parse(block, subchunks, error);
        std::vector<reference::ParsedSubchunk> walked;
        std::string walk_error;
        reference::parse_block(want.bytes, walked, walk_error);
        bool same = accepted && subchunks.size() == walked.size();
        for (size_t i = 0; same && i < walked.size(); ++i)
            same = subchunks[i].data == walked[i].data && subchunks[i].type == walked[i].type &&
                   subchunks[i].flags == walked[i].flags;
        parse.expect(same, "sequence ", want.sequence, ": block_parse ",
                     accepted ? "gives " + std::to_string(subchunks.size()) : "rejects (" + error + ")", ", ",
                     walked.size(), " subchunks expected");
    }

    // malformed blocks, from one chunk of 40 bytes (used 50)
    Check reject("block_parse rejects a bad marker, used count or subchunk length");
    reference::BlockBuilder small(17);
    small.start_chunk();
    for (uint8_t byte : random_bytes(rng, 40))
        small.data(byte);
    small.end_chunk(0);
    small.flush();
    const auto sample = small.blocks.at(0);
    auto set_used = [](reference::ExpectedBlock& block, int used) {
        block.bytes[4] = static_cast<uint8_t>(used & 0xFF);
        block.bytes[5] = static_cast<uint8_t>(used >> 8);
    };
    auto set_length = [](reference::ExpectedBlock& block, int length) {
        block.bytes[48] = static_cast<uint8_t>(length & 0xFF);
        block.bytes[49] = static_cast<uint8_t>((block.bytes[49] & 0xFC) | (length >> 8));
    };
    struct Damage {
        const char* what;
        std::function<void(reference::ExpectedBlock&)> apply;
    };
    const Damage damages[] = {
        {"marker 0xB00C", [](reference::ExpectedBlock& block) { block.bytes[7] = 0xB0; }},
        {"marker 0xB10D", [](reference::ExpectedBlock& block) { block.bytes[6] = 0x0D; }},
        {"used count 0", [&](reference::ExpectedBlock& block) { set_used(block, 0); }},
        {"used count 7", [&](reference::ExpectedBlock& block) { set_used(block, 7); }},
        {"used count 1025", [&](reference::ExpectedBlock& block) { set_used(block, 1025); }},
        {"subchunk length 41 of 40", [&](reference::ExpectedBlock& block) { set_length(block, 41); }},
        {"subchunk length 39 of 40", [&](reference::ExpectedBlock& block) { set_length(block, 39); }},
        {"subchunk length 1014 in a 50-byte block", [&](reference::ExpectedBlock& block) { set_length(block, 1014); }},
    };
    std::vector<fla::Subchunk> subchunks;
    std::string error;
    reject.expect(fla::block_parse(to_model(sample), subchunks, error), "the undamaged block is rejected: ", error);
    for (const auto& damage : damages) {
        reference::ExpectedBlock bad = sample;
        damage.apply(bad);
        reject.expect(!fla::block_parse(to_model(bad), subchunks, error), damage.what, " accepted");
    }
}

// EVERY CHUNK LENGTH FROM 0 TO 1030

void test_block_sweep()
{
    std::mt19937_64 rng(302);
    LaneHarness harness(3, 2, 4008);
    harness.run(warm_up);

    for (int length = 0; length <= 1030; ++length) {
        harness.send_chunk(0, random_bytes(rng, length));
        while (harness.sender.queue[0].size() > 4000)
            harness.run(1);
    }
    harness.drain(20);
    const size_t before_flush = harness.receiver.closed_blocks.size();
    harness.run(4008 + 20);
    harness.expected[0].flush();

    check_blocks("sweep 0..1030 bytes on elink 12", harness.blocks_of(0), harness.expected[0].blocks, harness.sent[0]);

    Check others("sweep: every closed block belongs to elink 12");
    for (const auto& block : harness.receiver.closed_blocks)
        others.expect(block.elink == 12, "block for elink ", block.elink);

    Check crossing("sweep: chunks cross block ends");
    int split = 0;
    for (const auto& block : harness.blocks_of(0))
        for (const auto& subchunk : walk(block))
            split += subchunk.type != reference::subchunk_whole;
    crossing.expect(split > 100, "only ", split, " first, middle or last subchunks");

    Check timer("sweep: only the last, partial block waits for the flush timer");
    timer.expect(before_flush + 1 == harness.receiver.closed_blocks.size(), before_flush, " blocks before the flush time, ",
                 harness.receiver.closed_blocks.size(), " after");
}

// FLUSHED BLOCKS

void test_block_flush()
{
    std::mt19937_64 rng(303);

    // twenty 42-byte chunks, flushed with 136 bytes of padding
    {
        LaneHarness harness(1, 0, flush_floor);
        harness.run(warm_up);
        const long sent_at = harness.frames;
        for (int i = 0; i < 20; ++i)
            harness.send_chunk(2, random_bytes(rng, 42));
        harness.drain(0);
        const long waited = harness.run_until_blocks(1, 2 * flush_floor);
        const long closed_at = harness.frames;
        harness.run(10);
        harness.expected[2].flush();
        check_blocks("flush of twenty 42-byte chunks", harness.blocks_of(2), harness.expected[2].blocks,
                     harness.sent[2]);

        Check used("flush of twenty 42-byte chunks: used 888, flag 8 set");
        const auto blocks = harness.blocks_of(2);
        used.expect(blocks.size() == 1 && blocks[0].used == 888 && (blocks[0].flags & reference::block_flushed),
                    blocks.size(), " blocks, first used ", blocks.empty() ? 0 : blocks[0].used);

        Check timing("flushed block closes when its age reaches the flush time");
        const long age = closed_at - sent_at;
        timing.expect(waited >= 0 && age >= flush_floor && age <= flush_floor + 4, "closed ", age,
                      " frames after the first byte was queued, flush time ", flush_floor);
    }

    // one short chunk on each elink of a lane in mode 0
    {
        LaneHarness harness(9, 0, flush_floor);
        const int offsets[4] = {0, 3, 7, 9};
        for (int slot = 0; slot < 4; ++slot)
            harness.sender.bit_offset[slot] = offsets[slot];
        harness.run(warm_up);
        for (int slot = 0; slot < 4; ++slot)
            harness.send_chunk(slot, random_bytes(rng, 5 + 17 * slot));
        harness.drain(flush_floor + 40);
        for (int slot = 0; slot < 4; ++slot) {
            harness.expected[slot].flush();
            check_blocks("flush of a short chunk on elink " + std::to_string(harness.elink(slot)),
                         harness.blocks_of(slot), harness.expected[slot].blocks, harness.sent[slot]);
        }
    }

    // the timer closes an open subchunk first, and the chunk goes on
    {
        LaneHarness harness(6, 2, flush_floor);
        harness.run(warm_up);
        const auto head = random_bytes(rng, 30);
        const auto tail = random_bytes(rng, 40);
        auto& expected = harness.expected[0];

        harness.sender.send_raw(0, fla::ElinkChar{fla::K28_1, true});
        expected.start_chunk();
        for (uint8_t byte : head) {
            harness.sender.send_raw(0, fla::ElinkChar{byte, false});
            expected.data(byte);
        }
        harness.drain(flush_floor + 40);
        expected.flush();

        for (uint8_t byte : tail) {
            harness.sender.send_raw(0, fla::ElinkChar{byte, false});
            expected.data(byte);
        }
        harness.sender.send_raw(0, fla::ElinkChar{fla::K28_6, true});
        expected.end_chunk(0);
        harness.drain(flush_floor + 40);
        expected.flush();

        auto whole = head;
        whole.insert(whole.end(), tail.begin(), tail.end());
        check_blocks("flush in the middle of a chunk", harness.blocks_of(0), expected.blocks, {whole});
    }
}

// BLOCK ENDS

void test_block_boundaries()
{
    std::mt19937_64 rng(304);

    struct Case {
        const char* name;
        std::vector<int> lengths;
    };
    const Case cases[] = {
        {"1013-byte chunk in an empty block", {1013}},
        {"1012-byte chunk in an empty block", {1012}},
        {"1011-byte chunk then an empty chunk", {1011, 0}},
        {"1014-byte chunk fills a block exactly", {1014}},
        {"2028-byte chunk fills two blocks exactly", {2028}},
        {"chunk ending one byte before a block end", {500, 511, 100}},
        {"empty chunk after a filled block", {1014, 0, 0}},
    };
    for (const auto& test : cases) {
        LaneHarness harness(7, 2, flush_floor);
        harness.run(warm_up);
        for (int length : test.lengths)
            harness.send_chunk(0, random_bytes(rng, length));
        harness.drain(10);
        const size_t before_flush = harness.receiver.closed_blocks.size();
        const size_t expected_before_flush = harness.expected[0].blocks.size();
        harness.run(flush_floor + 40);
        harness.expected[0].flush();
        check_blocks(test.name, harness.blocks_of(0), harness.expected[0].blocks, harness.sent[0]);

        Check early(std::string(test.name) + ": full blocks close without waiting for the timer");
        early.expect(before_flush == expected_before_flush, before_flush, " blocks closed before the flush time, ",
                     expected_before_flush, " expected");
    }

    // the two cases named in the block format, checked field by field
    {
        LaneHarness harness(7, 2, flush_floor);
        harness.run(warm_up);
        harness.send_chunk(0, random_bytes(rng, 1013));
        harness.drain(10);
        const auto blocks = harness.blocks_of(0);
        Check padding("1013-byte chunk: used 1023, byte 1023 is padding, closed at once");
        padding.expect(blocks.size() == 1 && blocks[0].used == 1023 && blocks[0].bytes[1023] == 0 &&
                           !(blocks[0].flags & reference::block_flushed),
                       blocks.size(), " blocks, used ", blocks.empty() ? 0 : blocks[0].used);
    }
    {
        LaneHarness harness(7, 2, flush_floor);
        harness.run(warm_up);
        harness.send_chunk(0, random_bytes(rng, 1014));
        harness.drain(flush_floor + 40);
        const auto blocks = harness.blocks_of(0);
        Check zero("chunk filling a block exactly ends with a last subchunk of length zero");
        const bool two = blocks.size() == 2;
        const auto first = two ? walk(blocks[0]) : std::vector<reference::ParsedSubchunk>{};
        const auto second = two ? walk(blocks[1]) : std::vector<reference::ParsedSubchunk>{};
        zero.expect(two && blocks[0].used == 1024 && first.size() == 1 && first[0].type == reference::subchunk_first &&
                        first[0].data.size() == 1014 && blocks[1].used == 10 && second.size() == 1 &&
                        second[0].type == reference::subchunk_last && second[0].data.empty(),
                    blocks.size(), " blocks");
    }
}

// ELINKS OF EVERY LANE MODE

void test_block_elinks_per_mode()
{
    std::mt19937_64 rng(305);
    struct Setup {
        int lane;
        int mode;
        int offsets[4];
    };
    const Setup setups[] = {{9, 0, {0, 3, 7, 9}}, {14, 1, {5, 1, 0, 0}}, {0, 2, {4, 0, 0, 0}}, {15, 0, {9, 9, 9, 9}},
                            {15, 3, {2, 6, 1, 8}}};
    for (const auto& setup : setups) {
        // mode 3 is reserved and must act as mode 0
        LaneHarness harness(setup.lane, setup.mode, 4008);
        if (setup.mode == 3)
            harness.sender.mode = 0;
        for (int slot = 0; slot < 4; ++slot)
            harness.sender.bit_offset[slot] = setup.offsets[slot];
        harness.run(warm_up);
        for (int round = 0; round < 24; ++round)
            for (int slot = 0; slot < harness.slots(); ++slot)
                harness.send_chunk(slot, random_bytes(rng, draw(rng, 1100)));
        harness.drain(4008 + 40);

        Check foreign("lane " + std::to_string(setup.lane) + " mode " + std::to_string(setup.mode) +
                      ": blocks name only this lane's elinks");
        for (const auto& block : harness.receiver.closed_blocks)
            foreign.expect(block.elink >= 4 * setup.lane && block.elink < 4 * setup.lane + harness.slots(),
                           "block for elink ", block.elink);
        for (int slot = 0; slot < harness.slots(); ++slot) {
            harness.expected[slot].flush();
            check_blocks("lane " + std::to_string(setup.lane) + " mode " + std::to_string(setup.mode) + " elink " +
                             std::to_string(harness.elink(slot)),
                         harness.blocks_of(slot), harness.expected[slot].blocks, harness.sent[slot]);
        }
    }
}

// ERROR FLAGS

void test_block_error_flags()
{
    std::mt19937_64 rng(306);

    // an uncorrectable frame inside a chunk, its data bits intact
    {
        LaneHarness harness(2, 2, flush_floor);
        harness.run(warm_up);
        auto& expected = harness.expected[0];
        std::vector<std::vector<uint8_t>> chunks;
        for (int i = 0; i < 3; ++i) {
            chunks.push_back(random_bytes(rng, i == 1 ? 300 : 100));
            harness.sender.send_chunk(0, chunks.back());
            expected.start_chunk();
            for (uint8_t byte : chunks.back())
                expected.data(byte);
            expected.end_chunk(i == 1 ? reference::trailer_rs_error : 0);
            harness.sent[0].push_back(chunks.back());
            if (i == 1) {
                harness.run(16);
                harness.corrupt = [](fla::Bits& frame) {
                    fla::inject_symbol(frame, 0, 0, reference::gf_alpha(3));
                    fla::inject_symbol(frame, 0, 1, reference::gf_alpha(5));
                    fla::inject_symbol(frame, 0, 2, 1);
                };
                harness.run(1);
                harness.corrupt = nullptr;
            }
            harness.drain(10);
        }
        harness.run(flush_floor + 40);
        expected.flush();
        check_blocks("uncorrectable frame inside a chunk", harness.blocks_of(0), expected.blocks, harness.sent[0], {},
                     {0, reference::trailer_rs_error, 0});

        Check stats("uncorrectable frame counted once in the lane statistics");
        stats.expect(harness.receiver.stats.uncorrectable_frames == 1 &&
                         harness.receiver.stats.frames == static_cast<uint64_t>(harness.frames) &&
                         harness.receiver.stats.corrected_symbols == 0,
                     "frames ", harness.receiver.stats.frames, " of ", harness.frames, ", uncorrectable ",
                     harness.receiver.stats.uncorrectable_frames, ", corrected ",
                     harness.receiver.stats.corrected_symbols);
    }

    // correctable errors on every frame change nothing but the statistics
    {
        LaneHarness harness(11, 1, 4008);
        uint64_t injected = 0;
        harness.corrupt = [&rng, &injected](fla::Bits& frame) {
            for (int codeword = 0; codeword < 2; ++codeword) {
                const int count = draw(rng, 3);
                const int first = draw(rng, codeword ? 14 : 15);
                int second = draw(rng, codeword ? 13 : 14);
                second += second >= first;
                fla::inject_symbol(frame, codeword, first, count > 0 ? 1 + draw(rng, 15) : 0);
                fla::inject_symbol(frame, codeword, second, count > 1 ? 1 + draw(rng, 15) : 0);
                injected += count;
            }
        };
        harness.run(warm_up);
        for (int round = 0; round < 10; ++round)
            for (int slot = 0; slot < 2; ++slot)
                harness.send_chunk(slot, random_bytes(rng, draw(rng, 1500)));
        harness.drain(4008 + 40);
        for (int slot = 0; slot < 2; ++slot) {
            harness.expected[slot].flush();
            check_blocks("one or two symbol errors per codeword, elink " + std::to_string(harness.elink(slot)),
                         harness.blocks_of(slot), harness.expected[slot].blocks, harness.sent[slot]);
        }
        Check stats("corrected symbols counted in the lane statistics");
        stats.expect(harness.receiver.stats.corrected_symbols == injected &&
                         harness.receiver.stats.uncorrectable_frames == 0,
                     "corrected ", harness.receiver.stats.corrected_symbols, " of ", injected, ", uncorrectable ",
                     harness.receiver.stats.uncorrectable_frames);
    }

    // lock loss truncates the open chunk, and the next block reports the realignment
    {
        LaneHarness harness(5, 2, flush_floor);
        harness.run(warm_up);
        auto& expected = harness.expected[0];
        harness.send_chunk(0, random_bytes(rng, 1012));
        harness.drain(10);

        const auto cut = random_bytes(rng, 50);
        harness.sender.send_raw(0, fla::ElinkChar{fla::K28_1, true});
        expected.start_chunk();
        for (uint8_t byte : cut) {
            harness.sender.send_raw(0, fla::ElinkChar{byte, false});
            expected.data(byte);
        }
        harness.drain(10);
        harness.receiver.lock_lost();
        harness.next_first = true;
        expected.end_chunk(reference::trailer_truncated);
        expected.mark(reference::block_lane_realigned);
        harness.sent[0].push_back(cut);
        harness.run(10);
        harness.send_chunk(0, random_bytes(rng, 60));
        harness.drain(flush_floor + 40);
        expected.flush();
        check_blocks("lock loss inside a chunk", harness.blocks_of(0), expected.blocks, harness.sent[0],
                     {{0, reference::block_lane_realigned | reference::block_elink_realigned},
                      {1, reference::block_elink_realigned}},
                     {0, reference::trailer_truncated, 0});
    }
}

// CHUNK FRAMING

void test_block_framing()
{
    std::mt19937_64 rng(307);
    struct Piece {
        bool k;
        uint8_t value;   // a K character, or a count of random data bytes
    };
    struct Case {
        const char* name;
        std::vector<Piece> pieces;
        std::vector<int> chunk_flags;
    };
    const Case cases[] = {
        {"chunk cut by a new SOP",
         {{true, fla::K28_1}, {false, 30}, {true, fla::K28_1}, {false, 40}, {true, fla::K28_6}},
         {reference::trailer_truncated, 0}},
        {"stray K characters inside a chunk",
         {{true, fla::K28_1}, {false, 10}, {true, fla::K28_4}, {false, 10}, {true, fla::K27_7}, {false, 5},
          {true, fla::K28_6}},
         {reference::trailer_code_error}},
        {"data outside a chunk",
         {{false, 20}, {true, fla::K28_1}, {false, 12}, {true, fla::K28_6}, {false, 25}, {true, fla::K28_1},
          {false, 7}, {true, fla::K28_6}, {false, 3}},
         {0, 0}},
    };
    for (const auto& test : cases) {
        LaneHarness harness(8, 2, flush_floor);
        harness.run(warm_up);
        auto& expected = harness.expected[0];
        bool in_chunk = false;
        size_t chunk = 0;
        for (const auto& piece : test.pieces) {
            if (!piece.k) {
                const auto bytes = random_bytes(rng, piece.value);
                for (uint8_t byte : bytes) {
                    harness.sender.send_raw(0, fla::ElinkChar{byte, false});
                    if (in_chunk)
                        expected.data(byte);
                }
                if (in_chunk)
                    harness.sent[0].back().insert(harness.sent[0].back().end(), bytes.begin(), bytes.end());
                continue;
            }
            harness.sender.send_raw(0, fla::ElinkChar{piece.value, true});
            if (piece.value == fla::K28_1) {
                if (in_chunk)
                    expected.end_chunk(test.chunk_flags.at(chunk++));
                expected.start_chunk();
                harness.sent[0].emplace_back();
                in_chunk = true;
            } else if (piece.value == fla::K28_6) {
                expected.end_chunk(test.chunk_flags.at(chunk++));
                in_chunk = false;
            }
        }
        harness.drain(flush_floor + 40);
        expected.flush();
        check_blocks(test.name, harness.blocks_of(0), expected.blocks, harness.sent[0], {}, test.chunk_flags);
    }
}

// AGE ACROSS A RELOCK

// Frame times are numbered from the frame that queued a short chunk on each
// slot. A run without a loss gives the number of the frame time in which
// each slot's block is flushed. In a run with a loss, the last delivered frame
// is frame time `last`, and the first frame after the relock arrives
// 18 * whole + cut core cycles after it. The free-running frame times of the
// gap start every 18 cycles after the last frame, and the first frame starts
// one more unless it cuts the last of them in cycles 1 to 7. Every block must
// close in the frame time of the same number as without the loss.
void test_block_relock_age()
{
    constexpr int lane = 4;
    auto start = [](LaneHarness& harness) {
        std::mt19937_64 rng(308);
        harness.run(warm_up);
        for (int slot = 0; slot < 4; ++slot)
            harness.send_chunk(slot, random_bytes(rng, 6 + 5 * slot));
    };
    auto note = [](const LaneHarness& harness, long time, std::array<long, 4>& closed) {
        for (int slot = 0; slot < 4; ++slot)
            if (closed[slot] < 0 && !harness.blocks_of(slot).empty())
                closed[slot] = time;
    };

    // reference without a loss
    std::array<long, 4> flush_time{-1, -1, -1, -1};
    {
        LaneHarness harness(lane, 0, flush_floor);
        start(harness);
        for (long time = 1; time <= flush_floor + 40; ++time) {
            harness.run(1);
            note(harness, time, flush_time);
        }
    }
    long earliest = flush_floor + 40;
    long latest = 0;
    Check reference_run("relock age: every slot flushes its block in a run without a loss");
    for (int slot = 0; slot < 4; ++slot) {
        reference_run.expect(flush_time[slot] > flush_floor - 10 && flush_time[slot] <= flush_floor + 10, "slot ", slot,
                             " closed in frame time ", flush_time[slot], ", flush time ", flush_floor);
        earliest = std::min(earliest, flush_time[slot]);
        latest = std::max(latest, flush_time[slot]);
    }
    if (latest == 0)
        return;

    Check aligned("relock age: first frame where a frame time would start");
    Check merged("relock age: first frame cuts a frame time in cycles 1 to 7");
    Check counted("relock age: first frame cuts a frame time in cycles 8 to 17");
    for (int whole : {1, 3}) {
        for (int cut = 0; cut < 18; ++cut) {
            Check& check = cut == 0 ? aligned : cut < 8 ? merged : counted;
            const int gap_calls = cut == 0 ? whole - 1 : whole;
            const int first_starts = cut >= 1 && cut <= 7 ? 0 : 1;

            // land the earliest flush from the last gap frame time to three frames later
            for (int landing = 0; landing < 4; ++landing) {
                const long last = earliest - whole - landing;
                LaneHarness harness(lane, 0, flush_floor);
                start(harness);
                std::array<long, 4> closed{-1, -1, -1, -1};
                long time = 0;
                while (time < last) {
                    harness.run(1);
                    note(harness, ++time, closed);
                }

                harness.receiver.lock_lost();
                for (int call = 0; call < gap_calls; ++call) {
                    if (call + 1 < gap_calls)
                        harness.receiver.tick();
                    else
                        harness.receiver.frame(harness.sender.next_frame(), false, false);
                    note(harness, ++time, closed);
                }

                harness.receiver.frame(harness.sender.next_frame(), true, true, cut);
                harness.next_first = false;
                time += first_starts;
                note(harness, time, closed);
                while (time < latest + 5) {
                    harness.run(1);
                    note(harness, ++time, closed);
                }

                for (int slot = 0; slot < 4; ++slot) {
                    const auto blocks = harness.blocks_of(slot);
                    check.expect(closed[slot] == flush_time[slot] && blocks.size() == 1 &&
                                     (blocks[0].flags & reference::block_flushed),
                                 "first frame ", whole, " frame times and ", cut, " cycles after the last, flush ",
                                 landing, " frame times after the gap: slot ", slot, " closed in frame time ",
                                 closed[slot], ", the rule gives ", flush_time[slot], " (", blocks.size(),
                                 " blocks)");
                }
            }
        }
    }
}
