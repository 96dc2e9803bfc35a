#include <algorithm>
#include <string>

#include "../fla_model.hpp"
#include "check.hpp"
#include "lane_harness.hpp"
#include "reference.hpp"
#include "tests.hpp"

namespace {

std::array<uint8_t, 16> header_bytes(std::initializer_list<std::pair<int, uint8_t>> fields)
{
    std::array<uint8_t, 16> header{};
    for (const auto& field : fields)
        header[field.first] = field.second;
    return header;
}

std::string bytes_text(const std::array<uint8_t, 16>& bytes)
{
    std::string text;
    const char* digits = "0123456789ABCDEF";
    for (uint8_t byte : bytes) {
        text += digits[byte >> 4];
        text += digits[byte & 0xF];
        text += ' ';
    }
    return text;
}

}  // namespace

// RECORD FORMAT

void test_records()
{
    std::mt19937_64 rng(501);

    Check plain("make_record_header puts type and body words in bytes 1 and 2");
    for (int type = 1; type <= 5; ++type) {
        const auto header = fla::make_record_header(type, type == 1 ? 64 : 0);
        const auto want = header_bytes({{1, static_cast<uint8_t>(type)}, {2, static_cast<uint8_t>(type == 1 ? 64 : 0)}});
        plain.expect(header == want, "type ", type, ": ", bytes_text(header));
    }

    Check block("block_record carries the whole block, header word first, in 64 body words");
    Check back("record_block inverts block_record");
    reference::BlockBuilder builder(41);
    for (int length : {300, 1200, 77}) {
        builder.start_chunk();
        for (uint8_t byte : random_bytes(rng, length))
            builder.data(byte);
        builder.end_chunk(0);
    }
    builder.flush();
    for (const auto& want : builder.blocks) {
        std::array<uint64_t, 128> words{};
        for (int w = 0; w < 128; ++w)
            for (int k = 0; k < 8; ++k)
                words[w] |= uint64_t(want.bytes[8 * w + k]) << (8 * k);
        const fla::Block model_block = fla::block_from_words(words);
        const auto record = fla::block_record(model_block);
        const auto header = header_bytes({{1, 0x01}, {2, 64}});
        block.expect(record.type == 1 && record.header == header && record.body.size() == 1024 &&
                         std::equal(record.body.begin(), record.body.end(), want.bytes.begin()),
                     "sequence ", want.sequence, ": type ", record.type, ", header ", bytes_text(record.header),
                     ", body of ", record.body.size(), " bytes");
        const auto rebuilt = fla::record_block(record);
        back.expect(block_image(rebuilt) == want.bytes && rebuilt.used == want.used && rebuilt.elink == want.elink,
                    "sequence ", want.sequence);
    }

    Check slow("slow_control_record: lane, group count and the 8-byte group");
    for (int trial = 0; trial < 50; ++trial) {
        const int lane = draw(rng, 16);
        const uint16_t count = static_cast<uint16_t>(rng());
        std::array<uint8_t, 8> group{};
        for (auto& byte : group)
            byte = static_cast<uint8_t>(rng());
        const auto record = fla::slow_control_record(lane, count, group);
        auto want = header_bytes({{1, 0x05}, {3, static_cast<uint8_t>(lane)}, {4, static_cast<uint8_t>(count)},
                                  {5, static_cast<uint8_t>(count >> 8)}});
        for (int b = 0; b < 8; ++b)
            want[8 + b] = group[b];
        slow.expect(record.type == 5 && record.header == want && record.body.empty(), "lane ", lane, ": ",
                    bytes_text(record.header), ", expected ", bytes_text(want));
    }

    Check event("event_record: code, source and detail bytes");
    for (int code = 1; code <= 6; ++code) {
        std::array<uint8_t, 11> detail{};
        for (auto& byte : detail)
            byte = static_cast<uint8_t>(rng());
        const auto record = fla::event_record(code, 0xFF, detail);
        auto want = header_bytes({{1, 0x03}, {3, static_cast<uint8_t>(code)}, {4, 0xFF}});
        for (int b = 0; b < 11; ++b)
            want[5 + b] = detail[b];
        event.expect(record.type == 3 && record.header == want && record.body.empty(), "code ", code, ": ",
                     bytes_text(record.header));
    }

    Check locked("lane_locked_record: frame count and corrected scrambled d[83:28]");
    for (int trial = 0; trial < 50; ++trial) {
        fla::Bits data(84);
        for (auto& bit : data)
            bit = rng() & 1;
        auto frame = reference::frame_build(data);
        fla::inject_symbol(frame, 0, 14 - static_cast<int>(draw(rng, 4)), 1 + draw(rng, 15));
        const uint32_t count = static_cast<uint32_t>(rng());
        const int lane = draw(rng, 16);
        const auto record = fla::lane_locked_record(lane, count, frame);
        auto want = header_bytes({{1, 0x03}, {3, 0x02}, {4, static_cast<uint8_t>(lane)}});
        for (int b = 0; b < 4; ++b)
            want[5 + b] = static_cast<uint8_t>(count >> (8 * b));
        for (int b = 0; b < 7; ++b)
            for (int bit = 0; bit < 8; ++bit)
                want[9 + b] = static_cast<uint8_t>(want[9 + b] << 1 | data[8 * b + bit]);
        locked.expect(record.type == 3 && record.header == want, "trial ", trial, ": ", bytes_text(record.header),
                      ", expected ", bytes_text(want));
    }

    Check lost("lane_lost_record: frame count of the last delivered frame, rest zero");
    for (int trial = 0; trial < 20; ++trial) {
        const uint32_t count = static_cast<uint32_t>(rng());
        const int lane = draw(rng, 16);
        const auto record = fla::lane_lost_record(lane, count);
        auto want = header_bytes({{1, 0x03}, {3, 0x01}, {4, static_cast<uint8_t>(lane)}});
        for (int b = 0; b < 4; ++b)
            want[5 + b] = static_cast<uint8_t>(count >> (8 * b));
        lost.expect(record.type == 3 && record.header == want && record.body.empty(), "trial ", trial, ": ",
                    bytes_text(record.header), ", expected ", bytes_text(want));
    }

    // LINK WORDS
    Check words("record_words: K27.7 and the header, then the body words");
    Check decode("LinkDecoder rebuilds records sent between idle words");
    fla::LinkDecoder decoder;
    std::array<uint8_t, 16> idle;
    idle.fill(fla::K28_5);
    std::vector<fla::Record> sent;
    decoder.word(idle, 0xFFFF);
    for (const auto& want : builder.blocks) {
        std::array<uint64_t, 128> block_words{};
        for (int w = 0; w < 128; ++w)
            for (int k = 0; k < 8; ++k)
                block_words[w] |= uint64_t(want.bytes[8 * w + k]) << (8 * k);
        sent.push_back(fla::block_record(fla::block_from_words(block_words)));
        std::array<uint8_t, 8> group{};
        for (auto& byte : group)
            byte = static_cast<uint8_t>(rng());
        sent.push_back(fla::slow_control_record(3, want.sequence, group));
    }
    for (const auto& record : sent) {
        std::vector<std::array<uint8_t, 16>> link;
        std::vector<uint16_t> masks;
        fla::record_words(record, link, masks);
        const size_t body_words = record.body.size() / 16;
        bool layout = link.size() == 1 + body_words && masks.size() == link.size() && masks[0] == 0x0001 &&
                      link[0][0] == fla::K27_7;
        for (int b = 1; layout && b < 16; ++b)
            layout = link[0][b] == record.header[b];
        for (size_t w = 0; layout && w < body_words; ++w)
            layout = masks[1 + w] == 0 &&
                     std::equal(link[1 + w].begin(), link[1 + w].end(), record.body.begin() + 16 * w);
        words.expect(layout, "record type ", record.type, ": ", link.size(), " words");
        for (size_t w = 0; w < link.size(); ++w)
            decoder.word(link[w], masks[w]);
        decoder.word(idle, 0xFFFF);
    }
    decode.expect(decoder.errors.empty(), decoder.errors.empty() ? "" : decoder.errors[0]);
    decode.expect(decoder.records.size() == sent.size(), decoder.records.size(), " records, ", sent.size(), " sent");
    for (size_t i = 0; i < sent.size() && i < decoder.records.size(); ++i)
        decode.expect(decoder.records[i].type == sent[i].type && decoder.records[i].header == sent[i].header &&
                          decoder.records[i].body == sent[i].body,
                      "record ", i, " differs");
    decode.expect(decoder.idle_words == sent.size() + 1, decoder.idle_words, " idle words counted");
}

// RING OVERFLOW

void test_ring_overflow()
{
    std::mt19937_64 rng(502);
    LaneHarness harness(4, 2, 802);
    harness.receiver.hold_blocks = true;
    harness.run(20);
    auto& expected = harness.expected[0];

    // four full blocks fill the ring, and the fifth chunk finds no block
    for (int i = 0; i < 4; ++i)
        harness.send_chunk(0, random_bytes(rng, 1012));
    harness.drain(10);
    const auto lost = random_bytes(rng, 100);
    harness.sender.send_chunk(0, lost);
    harness.drain(10);
    harness.receiver.release_block(0);
    harness.run(10);
    expected.mark(reference::block_lost);
    harness.send_chunk(0, random_bytes(rng, 60));
    harness.drain(802 + 40);
    expected.flush();

    check_blocks("ring overflow on elink 16", harness.blocks_of(0), expected.blocks, harness.sent[0]);

    Check event("ring overflow: one overflow event naming the next block");
    const auto& overflows = harness.receiver.overflows;
    event.expect(overflows.size() == 1 && overflows[0].elink == 16 && overflows[0].sequence == 4, overflows.size(),
                 " events, first for elink ", overflows.empty() ? -1 : overflows[0].elink, " sequence ",
                 overflows.empty() ? -1 : overflows[0].sequence);
}
