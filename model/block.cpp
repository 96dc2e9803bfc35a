#include "fla_model.hpp"

#include <algorithm>
#include <stdexcept>

namespace fla {

namespace {

constexpr uint16_t BLOCK_MARKER = 0xB10C;
constexpr uint8_t RECORD_BLOCK = 0x01;
constexpr uint8_t RECORD_EVENT = 0x03;
constexpr uint8_t RECORD_SLOW_CONTROL = 0x05;
constexpr uint8_t EVENT_LOCK_LOST = 0x01;
constexpr uint8_t EVENT_LOCKED = 0x02;

uint16_t read16(const std::array<uint8_t, 1024>& bytes, int at)
{
    return uint16_t(bytes[at] | (bytes[at + 1] << 8));
}

}  // namespace

// BLOCK WORDS
std::array<uint64_t, 128> block_to_words(const Block& block)
{
    std::array<uint64_t, 128> words{};
    for (int w = 1; w < 128; w++)
        for (int b = 0; b < 8; b++)
            words[w] |= uint64_t(block.bytes[8 * w + b]) << (8 * b);

    words[0] = uint64_t(block.elink & 0xFF) | uint64_t(block.flags) << 8 |
               uint64_t(block.sequence) << 16 | uint64_t(block.used & 0x7FF) << 32 |
               uint64_t(BLOCK_MARKER) << 48;
    return words;
}

Block block_from_words(const std::array<uint64_t, 128>& words)
{
    Block block;
    for (int w = 0; w < 128; w++)
        for (int b = 0; b < 8; b++)
            block.bytes[8 * w + b] = uint8_t(words[w] >> (8 * b));

    uint64_t header = words[0];
    block.elink = int(header & 0xFF);
    block.flags = uint8_t(header >> 8);
    block.sequence = uint16_t(header >> 16);
    block.used = uint16_t((header >> 32) & 0x7FF);
    return block;
}

// BLOCK PARSING
bool block_parse(const Block& block, std::vector<Subchunk>& subchunks, std::string& error)
{
    subchunks.clear();
    error.clear();

    uint64_t header = block_to_words(block)[0];
    for (int b = 0; b < 8; b++)
        if (block.bytes[b] != uint8_t(header >> (8 * b))) {
            error = "header bytes differ from the header fields";
            return false;
        }
    if (read16(block.bytes, 6) != BLOCK_MARKER) {
        error = "bad marker";
        return false;
    }
    if ((block.flags & 0xF0) != 0 || (block.bytes[5] & 0xF8) != 0) {
        error = "reserved header bits set";
        return false;
    }
    if (block.used < 8 || block.used > 1024) {
        error = "used count " + std::to_string(block.used) + " outside 8..1024";
        return false;
    }
    for (int i = block.used; i < 1024; i++)
        if (block.bytes[i] != 0) {
            error = "nonzero padding at byte " + std::to_string(i);
            return false;
        }

    // trailers, last subchunk first
    int end = block.used;
    while (end > 8) {
        if (end - 2 < 8) {
            error = "trailer overlaps the header at byte " + std::to_string(end - 2);
            return false;
        }
        uint16_t trailer = read16(block.bytes, end - 2);
        int length = trailer & 0x3FF;
        if (trailer & 0x8000) {
            error = "trailer bit 15 set at byte " + std::to_string(end - 2);
            return false;
        }
        if (length > 1014 || end - 2 - length < 8) {
            error = "subchunk length " + std::to_string(length) + " runs past the header";
            return false;
        }
        Subchunk subchunk;
        subchunk.type = (trailer >> 10) & 3;
        subchunk.flags = (trailer >> 12) & 7;
        subchunk.data.assign(block.bytes.begin() + (end - 2 - length),
                             block.bytes.begin() + (end - 2));
        subchunks.push_back(subchunk);
        end -= 2 + length;
    }
    std::reverse(subchunks.begin(), subchunks.end());

    // only the first subchunk may continue a chunk, only the last may be continued
    for (size_t i = 0; i < subchunks.size(); i++) {
        int type = subchunks[i].type;
        bool continues = type == 2 || type == 3;
        bool continued = type == 1 || type == 2;
        if ((continues && i != 0) || (continued && i + 1 != subchunks.size())) {
            error = "subchunk " + std::to_string(i) + " of type " + std::to_string(type) +
                    " in the wrong place";
            return false;
        }
    }
    return true;
}

std::vector<Chunk> chunks_from_blocks(const std::vector<Block>& blocks)
{
    std::vector<Chunk> chunks;
    Chunk open;
    bool is_open = false;
    bool started = false;

    for (const Block& block : blocks) {
        std::vector<Subchunk> subchunks;
        std::string error;
        if (!block_parse(block, subchunks, error))
            throw std::runtime_error("chunks_from_blocks: sequence " +
                                     std::to_string(block.sequence) + ": " + error);
        for (const Subchunk& sub : subchunks) {
            bool starts = sub.type == 0 || sub.type == 1;
            bool ends = sub.type == 0 || sub.type == 3;
            if (starts || !is_open) {
                if (is_open)
                    chunks.push_back(open);
                open = Chunk();
                started = starts;
                is_open = true;
            }
            open.data.insert(open.data.end(), sub.data.begin(), sub.data.end());
            open.flags |= sub.flags;
            if (ends) {
                open.complete = started;
                chunks.push_back(open);
                is_open = false;
            }
        }
    }
    if (is_open)
        chunks.push_back(open);
    return chunks;
}

// OUTPUT LINK
std::array<uint8_t, 16> make_record_header(int type, int body_words)
{
    std::array<uint8_t, 16> header{};
    header[1] = uint8_t(type);
    header[2] = uint8_t(body_words);
    return header;
}

Block record_block(const Record& record)
{
    if (record.type != RECORD_BLOCK || record.body.size() != 1024)
        throw std::invalid_argument("record_block: not a block record");
    std::array<uint64_t, 128> words{};
    for (int i = 0; i < 1024; i++)
        words[i / 8] |= uint64_t(record.body[i]) << (8 * (i % 8));
    return block_from_words(words);
}

Record block_record(const Block& block)
{
    Record record;
    record.type = RECORD_BLOCK;
    record.header = make_record_header(RECORD_BLOCK, 64);
    std::array<uint64_t, 128> words = block_to_words(block);
    for (uint64_t word : words)
        for (int b = 0; b < 8; b++)
            record.body.push_back(uint8_t(word >> (8 * b)));
    return record;
}

Record event_record(int code, int source, const std::array<uint8_t, 11>& detail)
{
    Record record;
    record.type = RECORD_EVENT;
    record.header = make_record_header(RECORD_EVENT, 0);
    record.header[3] = uint8_t(code);
    record.header[4] = uint8_t(source);
    for (int i = 0; i < 11; i++)
        record.header[5 + i] = detail[i];
    return record;
}

Record lane_locked_record(int lane, uint32_t frame_count, const Bits& frame120)
{
    Bits data = frame_decode(frame120).data;
    std::array<uint8_t, 11> detail{};
    for (int b = 0; b < 4; b++)
        detail[b] = uint8_t(frame_count >> (8 * b));
    for (int i = 0; i < 56; i++)
        detail[4 + i / 8] |= uint8_t(data[i] << (7 - i % 8));
    return event_record(EVENT_LOCKED, lane, detail);
}

Record lane_lost_record(int lane, uint32_t frame_count)
{
    std::array<uint8_t, 11> detail{};
    for (int b = 0; b < 4; b++)
        detail[b] = uint8_t(frame_count >> (8 * b));
    return event_record(EVENT_LOCK_LOST, lane, detail);
}

Record slow_control_record(int lane, uint16_t group_count, const std::array<uint8_t, 8>& group)
{
    Record record;
    record.type = RECORD_SLOW_CONTROL;
    record.header = make_record_header(RECORD_SLOW_CONTROL, 0);
    record.header[3] = uint8_t(lane);
    record.header[4] = uint8_t(group_count);
    record.header[5] = uint8_t(group_count >> 8);
    for (int i = 0; i < 8; i++)
        record.header[8 + i] = group[i];
    return record;
}

void record_words(const Record& record, std::vector<std::array<uint8_t, 16>>& words,
                  std::vector<uint16_t>& k_masks)
{
    std::array<uint8_t, 16> word = record.header;
    word[0] = K27_7;
    words.push_back(word);
    k_masks.push_back(0x0001);
    for (size_t at = 0; at + 16 <= record.body.size(); at += 16) {
        std::copy(record.body.begin() + at, record.body.begin() + at + 16, word.begin());
        words.push_back(word);
        k_masks.push_back(0);
    }
}

void LinkDecoder::word(const std::array<uint8_t, 16>& bytes, uint16_t k_mask)
{
    auto fail = [this](const std::string& text) {
        errors.push_back("word " + std::to_string(word_count) + ": " + text);
    };

    bool idle = k_mask == 0xFFFF;
    for (int p = 0; p < 16 && idle; p++)
        idle = bytes[p] == K28_5;
    bool start = k_mask == 0x0001 && bytes[0] == K27_7;

    if (idle) {
        if (body_left > 0) {
            fail("idle inside a record body");
            records.pop_back();
            body_left = 0;
        }
        idle_words++;
        since_idle = 0;
        seen_idle = true;
        word_count++;
        return;
    }

    since_idle++;
    if (seen_idle && since_idle == 257)
        fail("more than 256 words without an idle");

    if (body_left > 0) {
        if (k_mask != 0) {
            fail("control character inside a record body");
            records.pop_back();
            body_left = 0;
        } else {
            records.back().body.insert(records.back().body.end(), bytes.begin(), bytes.end());
            body_left--;
            word_count++;
            return;
        }
    }

    if (!start) {
        fail("word is neither idle nor a record start");
        word_count++;
        return;
    }

    Record record;
    record.header = bytes;
    record.header[0] = 0;
    record.type = bytes[1];
    int expected = record.type == RECORD_BLOCK ? 64 : 0;
    if (record.type < 0x01 || record.type > 0x05)
        fail("unknown record type " + std::to_string(record.type));
    else if (bytes[2] != expected)
        fail("record type " + std::to_string(record.type) + " with " +
             std::to_string(bytes[2]) + " body words");
    body_left = bytes[2];
    records.push_back(record);
    word_count++;
}

}  // namespace fla
