#include <cstdio>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vdecoder_tb_top.h"
#include "fla_model.hpp"
#include "verilated.h"

namespace {

struct DecoderBench {
    std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    std::unique_ptr<Vdecoder_tb_top> top{new Vdecoder_tb_top{context.get()}};
    std::mt19937_64 rng;
    fla::LaneSender sender;
    fla::LaneReceiver receiver;
    std::vector<std::vector<uint8_t>> sent[4];
    std::vector<std::vector<uint8_t>> chunks[4];
    std::vector<uint8_t> open[4];
    bool in_chunk[4] = {false, false, false, false};
    std::vector<std::array<uint8_t, 8>> groups;
    int last_step_cycle[4] = {-9, -9, -9, -9};
    int failures = 0;
    int cycle_count = 0;
    bool first = true;

    DecoderBench(uint64_t seed, int mode) : rng(seed)
    {
        sender.mode = mode;
        receiver.mode = mode;
        receiver.slow_control_enable = true;
        for (int s = 0; s < 4; s++)
            sender.bit_offset[s] = int(rng() % 10);
        // The sender starts from an unknown scrambler state, so the first
        // frame descrambles wrongly in the model and in the decoder alike.
        sender.scrambler.state = uint32_t(rng() & 0x7FFFFF);
        top->mode = mode;
        top->sc_enable = 1;
        top->reset = 1;
        cycle();
        cycle();
        top->reset = 0;
    }

    void cycle()
    {
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
        cycle_count++;
        if (top->step_valid) {
            int s = top->char_slot;
            if (cycle_count - last_step_cycle[s] < 2) {
                std::printf("FAIL two steps of slot %d one cycle apart\n", s);
                failures++;
            }
            last_step_cycle[s] = cycle_count;
        }
        if (top->char_valid) {
            int s = top->char_slot;
            if (top->char_error) {
                std::printf("FAIL code error on slot %d\n", s);
                failures++;
            } else if (top->char_k && top->char_byte == fla::K28_1) {
                in_chunk[s] = true;
                open[s].clear();
            } else if (top->char_k && top->char_byte == fla::K28_6) {
                if (in_chunk[s])
                    chunks[s].push_back(open[s]);
                in_chunk[s] = false;
            } else if (!top->char_k && in_chunk[s]) {
                open[s].push_back(top->char_byte);
            }
        }
        if (top->sc_valid) {
            std::array<uint8_t, 8> group;
            for (int b = 0; b < 8; b++)
                group[b] = uint8_t(top->sc_group >> (8 * b));
            groups.push_back(group);
        }
        top->in_valid = 0;
    }

    void frame()
    {
        fla::Bits bits = sender.next_frame();
        fla::Bits data = fla::frame_decode(bits).data;
        top->in_valid = 1;
        for (int w = 0; w < 3; w++)
            top->in_data[w] = 0;
        for (int i = 0; i < 84; i++)
            if (data[i])
                top->in_data[(83 - i) / 32] |= 1u << ((83 - i) % 32);
        top->in_deliver = 1;
        top->in_first = first;
        receiver.frame(bits, first);
        first = false;
        for (int c = 0; c < 18; c++)
            cycle();
    }

    int run(int chunk_count)
    {
        int slots = sender.mode == 2 ? 1 : (sender.mode == 1 ? 2 : 4);
        for (int f = 0; f < 3; f++)
            frame();
        for (int n = 0; n < chunk_count; n++) {
            sender.slow_control.push_back(uint8_t(rng() & 15));
            for (int s = 0; s < slots; s++) {
                std::vector<uint8_t> bytes(rng() % 40);
                for (auto& b : bytes)
                    b = uint8_t(rng());
                sender.send_chunk(s, bytes);
                sent[s].push_back(bytes);
            }
        }
        for (int f = 0; f < chunk_count * 12 + 50; f++)
            frame();
        for (int s = 0; s < slots; s++)
            if (chunks[s] != sent[s]) {
                std::printf("FAIL slot %d: %zu chunks decoded, %zu sent\n", s, chunks[s].size(),
                            sent[s].size());
                failures++;
            }
        if (groups != receiver.slow_control_groups) {
            std::printf("FAIL %zu slow-control groups, expected %zu\n", groups.size(),
                        receiver.slow_control_groups.size());
            failures++;
        }
        std::printf("decoder mode %d: %s, %zu chunks on slot 0, %zu groups\n", sender.mode,
                    failures ? "FAIL" : "pass", chunks[0].size(), groups.size());
        return failures;
    }
};

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    int failures = 0;
    for (int mode = 0; mode < 4; mode++) {
        DecoderBench bench(100 + mode, mode);
        failures += bench.run(300);
    }
    std::printf("%s\n", failures ? "FAIL" : "PASS");
    return failures ? 1 : 0;
}
