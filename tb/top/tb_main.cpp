#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <memory>
#include <set>
#include <sstream>

#include "Vfla_top.h"
#include "bench.hpp"
#include "flash.hpp"
#include "counters.hpp"
#include "verilated.h"
#include "verilated_vpi.h"

using namespace bench;

// DELAY LINE HOOKS
namespace {
std::vector<std::string> delay_paths;
std::vector<int> delay_lane;            // lane feeding each DELAYF, -1 unknown
int probe_lane = -1;
bool probing = true;
std::array<int, 16> lane_tap{};
std::array<std::vector<uint64_t>, 16> tap_loads;    // times of jumps by more than one tap
std::array<std::vector<uint64_t>, 16> tap_moves;    // times of single tap moves
uint64_t sim_time = 0;
}  // namespace

extern "C" int fla_sim_delayf_register(const char* path) {
    delay_paths.push_back(path);
    delay_lane.push_back(-1);
    return int(delay_paths.size() - 1);
}

extern "C" int fla_sim_delayf_probe(int id, int value) {
    if (!probing)
        return 0;
    if (value && probe_lane >= 0)
        delay_lane[size_t(id)] = probe_lane;
    return 1;
}

extern "C" void fla_sim_delayf_tap(int id, int tap) {
    int lane = delay_lane[size_t(id)];
    if (lane < 0)
        return;
    if (std::abs(tap - lane_tap[size_t(lane)]) > 1)
        tap_loads[size_t(lane)].push_back(sim_time);
    else if (tap != lane_tap[size_t(lane)])
        tap_moves[size_t(lane)].push_back(sim_time);
    lane_tap[size_t(lane)] = tap;
}

namespace {

struct Failure {
    int count = 0;
    int checks = 0;
    std::vector<std::string> failed;
    void check(bool condition, const std::string& what) {
        checks++;
        if (!condition) {
            count++;
            failed.push_back(what);
            std::printf("FAIL %s\n", what.c_str());
        } else {
            std::printf("ok   %s\n", what.c_str());
        }
    }
};

struct LockEvent {
    int code;                   // 1 lost, 2 locked
    uint64_t time;
    uint32_t frame_count;
    uint64_t data;              // scrambled d[83:28]
    size_t record = 0;
};

// Frames before a loss that may carry sampling errors beyond correction
constexpr size_t LOSS_WINDOW_FRAMES = 16;

struct ExpectedBlock {
    fla::Block block;
    size_t closed_at;           // sent frame index
};

uint64_t frame_field(const fla::Bits& frame) {
    uint64_t value = 0;
    for (int position = 4; position < 60; position++)
        value = (value << 1) | frame[size_t(position)];
    return value;
}

bool same_block(const fla::Block& a, const fla::Block& b) {
    return a.elink == b.elink && a.sequence == b.sequence && a.used == b.used &&
           a.flags == b.flags && a.bytes == b.bytes;
}

// Paths are given from fla_top down. Verilator puts the model name in front.
vpiHandle find_signal(const std::string& path) {
    std::string full = "TOP." + path;
    return vpi_handle_by_name(const_cast<PLI_BYTE8*>(full.c_str()), nullptr);
}

uint64_t read_signal(vpiHandle handle) {
    s_vpi_value value;
    value.format = vpiVectorVal;
    vpi_get_value(handle, &value);
    return uint64_t(value.value.vector[0].aval) |
           (vpi_get(vpiSize, handle) > 32 ? uint64_t(value.value.vector[1].aval) << 32 : 0);
}

// Every 32-bit word of a wide vector, bit 0 first
std::vector<uint32_t> read_wide(vpiHandle handle) {
    s_vpi_value value;
    value.format = vpiVectorVal;
    vpi_get_value(handle, &value);
    std::vector<uint32_t> words(size_t((vpi_get(vpiSize, handle) + 31) / 32));
    for (size_t i = 0; i < words.size(); i++)
        words[i] = uint32_t(value.value.vector[i].aval);
    return words;
}

uint32_t field(const std::vector<uint32_t>& words, int low, int width) {
    uint64_t pair = words[size_t(low / 32)];
    if (size_t(low / 32) + 1 < words.size())
        pair |= uint64_t(words[size_t(low / 32) + 1]) << 32;
    return uint32_t(pair >> (low % 32)) & ((1u << width) - 1);
}

bool flip_signal_bit(vpiHandle handle, int bit) {
    int size = vpi_get(vpiSize, handle);
    if (bit < 0 || bit >= size)
        return false;
    s_vpi_value value;
    value.format = vpiVectorVal;
    vpi_get_value(handle, &value);
    std::vector<s_vpi_vecval> words(size_t((size + 31) / 32));
    for (size_t i = 0; i < words.size(); i++)
        words[i] = value.value.vector[i];
    words[size_t(bit / 32)].aval ^= 1u << (bit % 32);
    value.value.vector = words.data();
    vpi_put_value(handle, &value, nullptr, vpiNoDelay);
    return true;
}

}  // namespace

int main(int argc, char** argv) {
    std::string case_path, save_path, expect_path;
    bool list_signals = false;
    for (int i = 1; i < argc; i++) {
        std::string argument = argv[i];
        if (argument == "--save" && i + 1 < argc)
            save_path = argv[++i];
        else if (argument == "--expect" && i + 1 < argc)
            expect_path = argv[++i];
        else if (argument == "--list")
            list_signals = true;
        else if (argument[0] != '+' && argument[0] != '-')
            case_path = argument;
    }
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    if (case_path.empty()) {
        std::fprintf(stderr, "usage: %s CASE [--save WORDS] [--expect WORDS] [--list]\n", argv[0]);
        return 2;
    }
    Case test;
    std::string error;
    if (!test.load(case_path, error)) {
        std::fprintf(stderr, "%s\n", error.c_str());
        std::printf("0 passed, 1 failed\n");
        return 1;
    }
    Failure failure;
    bool faulted = false;

    // COUNTER CHECKS
    // A lane in stop_us is driven low from that time, so that it loses lock
    // and its statistics stand still for the final reads.
    std::array<uint64_t, 16> stop_time{};
    for (int n = 0; n < 16; n++)
        stop_time[size_t(n)] = uint64_t(test.number("stop_us", 1e9, size_t(n)) * FS_PER_US);
    std::vector<Injection> injections;
    std::vector<size_t> dropped_commands;
    MonitorLatency monitor_latency;
    vpiHandle monitor_request = nullptr, monitor_done = nullptr, monitor_clock = nullptr;
    uint64_t monitor_last_clock = 0;

    // SETTINGS
    uint64_t seed = uint64_t(test.number("seed", 1));
    uint64_t end_time = uint64_t(test.number("time_us", 200) * FS_PER_US);
    int flush_frames = int(test.number("flush_frames", 4008));
    double tail_us = test.number("tail_us", 80);
    std::mt19937_64 rng(mix64(seed));

    // Lanes outside the mask stay low with no transition. They must never
    // lock and their elinks must stay silent.
    uint32_t active_lanes = uint32_t(std::stoul(test.text("active_lanes", "0xFFFF"), nullptr, 0)) & 0xFFFF;
    auto active = [&](int lane) { return (active_lanes >> lane & 1) != 0; };
    uint16_t swapped_pairs = uint16_t(std::stoul(test.text("swap_polarity", "0"), nullptr, 0));

    std::array<Lane, 16> lanes;
    for (int n = 0; n < 16; n++) {
        LaneSettings lane_settings;
        lane_settings.mode = int(test.number("modes", 0, size_t(n)));
        lane_settings.occupancy = test.number("occupancy", 0.5, size_t(n));
        lane_settings.chunk_min = int(test.number("chunk", 40, 0));
        lane_settings.chunk_max = int(test.number("chunk", 40, 1));
        lane_settings.phase_fs = double(rng() % LANE_UI);
        lane_settings.jitter_fs = test.number("jitter_ps", 0) * 1000;
        lane_settings.drift_fs_per_us = test.number("drift_ps_per_us", 0, size_t(n)) * 1000;
        lane_settings.drift_start_us = test.number("drift_start_us", 0);
        lane_settings.drift_stop_us = test.number("drift_stop_us", 1e12);
        lane_settings.fast_drift_fs_per_us = test.number("fast_drift_ps_per_us", 0, size_t(n)) * 1000;
        lane_settings.fast_drift_fs = test.number("fast_drift_ps", 0) * 1000;
        lane_settings.slow_control = test.number("slow_control", 0, size_t(n)) != 0;
        lane_settings.chunk_rate_hz = test.number("chunk_rate_hz", 0);
        lane_settings.comma_chunks = int(test.number("comma_chunks", 8));
        // errors_N replaces errors for lane N
        std::string errors_key = "errors_" + std::to_string(n);
        if (!test.has(errors_key))
            errors_key = "errors";
        if (test.has(errors_key) && (int(test.number("error_lanes", 0xFFFF)) >> n & 1)) {
            std::string model = test.text(errors_key, "none");
            if (model == "symbols") {
                lane_settings.errors.model = fla::ErrorModel::symbols;
                lane_settings.errors.symbols_per_codeword = int(test.number(errors_key, 1, 1));
                if (test.settings[errors_key].size() > 2)
                    lane_settings.error_share = test.number(errors_key, 1, 2);
            } else if (model == "random_bits") {
                lane_settings.errors.model = fla::ErrorModel::random_bits;
                lane_settings.errors.bit_error_rate = test.number(errors_key, 0, 1);
            } else if (model == "burst") {
                lane_settings.errors.model = fla::ErrorModel::burst;
                lane_settings.errors.burst_length = int(test.number(errors_key, 1, 1));
                lane_settings.errors.burst_rate = test.number(errors_key, 0, 2);
            } else {
                failure.check(false, "known error model " + model);
            }
            lane_settings.error_start_us = test.number("error_start_us", 0, size_t(n));
            lane_settings.error_stop_us = test.number("error_stop_us", 1e12, size_t(n));
        }
        lanes[size_t(n)].setup(n, lane_settings, seed);
    }

    ReturnDriver return_link;
    return_link.phase = rng() % RETURN_UI;
    TriggerDriver trigger;
    trigger.trigger_rate_hz = test.number("trigger_rate_hz", 0);

    // Lane configuration and flush time go out once the output link shows
    // its first idle word. The return receiver is held in reset until then
    // and drops anything sent earlier. Their replies must come back before
    // any lane locks, so that no lane delivers under the reset configuration.
    std::vector<std::pair<uint16_t, uint32_t>> configuration;
    for (int n = 0; n < 16; n++) {
        int config = lanes[size_t(n)].settings.mode | (lanes[size_t(n)].settings.slow_control ? 4 : 0);
        if (config != 0 && active(n))
            configuration.push_back({uint16_t(0x10 + n), uint32_t(config)});
    }
    if (flush_frames != 4008)
        configuration.push_back({3, uint32_t(flush_frames)});
    uint64_t config_delay = uint64_t(test.number("config_delay_us", 2) * FS_PER_US);
    uint64_t config_at = uint64_t(test.number("config_at_us", 0) * FS_PER_US);
    bool config_sent = configuration.empty();
    std::vector<size_t> config_commands;

    struct Scheduled {
        uint64_t time;
        std::vector<std::string> fields;
    };
    std::vector<Scheduled> schedule;
    for (const auto& command : test.commands)
        schedule.push_back({uint64_t(std::stod(command[1]) * FS_PER_US), command});
    std::stable_sort(schedule.begin(), schedule.end(),
                     [](const Scheduled& a, const Scheduled& b) { return a.time < b.time; });
    size_t next_command = 0;

    // MODEL
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->debug(0);
    auto top = std::make_unique<Vfla_top>(context.get(), "TOP");
    top->bc_clk = 0;
    top->lane = 0;
    top->trigger_in = 0;
    top->return_in = 0;
    top->flash_miso = 1;
    top->reset_n = 0;
    top->eval();

    // Walk a one through the lane pins to learn which DELAYF each feeds.
    for (int n = 0; n < 16; n++) {
        probe_lane = n;
        top->lane = uint16_t(1u << n);
        top->eval();
        top->lane = 0;
        top->eval();
    }
    probing = false;
    probe_lane = -1;
    std::array<int, 16> delays_per_lane{};
    for (size_t id = 0; id < delay_lane.size(); id++)
        if (delay_lane[id] >= 0)
            delays_per_lane[size_t(delay_lane[id])]++;
    bool delays_found = true;
    for (int n = 0; n < 16; n++)
        delays_found = delays_found && delays_per_lane[size_t(n)] == 1;
    failure.check(delays_found, "every lane pin feeds exactly one DELAYF (" +
                                    std::to_string(delay_paths.size()) + " found)");

    // A tap is reported only when it changes, so the starting value
    // (DEL_VALUE) is read here.
    for (size_t id = 0; id < delay_paths.size(); id++) {
        std::string path = delay_paths[id] + ".tap";
        vpiHandle handle = vpi_handle_by_name(const_cast<PLI_BYTE8*>(path.c_str()), nullptr);
        if (handle && delay_lane[id] >= 0)
            lane_tap[size_t(delay_lane[id])] = int(read_signal(handle));
    }

    if (list_signals) {
        vpiHandle modules = vpi_iterate(vpiModule, nullptr);
        std::vector<vpiHandle> pending;
        while (vpiHandle module = modules ? vpi_scan(modules) : nullptr)
            pending.push_back(module);
        while (!pending.empty()) {
            vpiHandle module = pending.back();
            pending.pop_back();
            std::string name = vpi_get_str(vpiFullName, module);
            const char* definition = vpi_get_str(vpiDefName, module);
            bool block_ram = definition && std::string(definition) == "DP16KD";
            if (name.find("copy_") != std::string::npos || block_ram) {
                for (int kind : {vpiReg, vpiMemory}) {
                    vpiHandle items = vpi_iterate(kind, module);
                    while (vpiHandle item = items ? vpi_scan(items) : nullptr) {
                        std::string path = vpi_get_str(vpiFullName, item);
                        if (path.rfind("TOP.", 0) == 0)
                            path = path.substr(4);
                        std::printf("%s %d\n", path.c_str(), vpi_get(vpiSize, item));
                    }
                }
            }
            // Generate blocks (lanes[n], columns[k]) are scopes, not modules.
            vpiHandle children = vpi_iterate(vpiInternalScope, module);
            while (vpiHandle child = children ? vpi_scan(children) : nullptr)
                pending.push_back(child);
        }
        return 0;
    }

    // PROBES
    vpiHandle merge_write = nullptr, merge_clock = nullptr;
    if (test.has("probe_merge")) {
        merge_write = find_signal(test.settings["probe_merge"][0]);
        merge_clock = find_signal(test.settings["probe_merge"].at(1));
        failure.check(merge_write && merge_clock, "merge write enable and clock found");
    }
    double merge_from = test.number("merge_window_us", 0, 0) * FS_PER_US;
    double merge_to = test.number("merge_window_us", 0, 1) * FS_PER_US;
    uint64_t merge_last_clock = 0, merge_run = 0, merge_gap = 0, merge_blocks = 0;
    uint64_t merge_gap_total = 0, merge_gap_max = 0;
    bool merge_in_block = false;

    // RATE WINDOW
    // Link words, records and the merge counters are taken at both ends of
    // the window, and the stimulus gives the characters sent in it.
    double rate_from = test.number("rate_window_us", 0, 0) * FS_PER_US;
    double rate_to = test.number("rate_window_us", 0, 1) * FS_PER_US;
    bool rate_window = test.has("rate_window_us") && rate_to > rate_from;
    struct Snapshot {
        bool taken = false;
        uint64_t time = 0, words = 0, idle = 0, merge_idle = 0, merge_blocks = 0;
        size_t records = 0;
    };
    std::array<Snapshot, 2> rate_snapshot;
    vpiHandle merge_idle_counter = find_signal("fla_top.core.merge_idle_cycles");
    vpiHandle merge_block_counter = find_signal("fla_top.core.merge_blocks");
    if (rate_window)
        failure.check(merge_idle_counter && merge_block_counter, "merge idle and block counters found");

    // RING FILL
    // Closed blocks held per elink slot (wr_ptr - rd_ptr of copy A), sampled
    // every 250 ns
    vpiHandle ring_write = find_signal("fla_top.core.wr_ptr_a");
    vpiHandle ring_read = find_signal("fla_top.core.rd_ptr_a");
    bool ring_check = test.number("ring_fill", 0) != 0;
    if (ring_check)
        failure.check(ring_write && ring_read, "ring pointers found");
    ring_check = ring_check && ring_write && ring_read;
    std::array<int, 64> ring_max{};
    std::array<uint64_t, 64> ring_max_time{};
    uint64_t next_ring_sample = 0;

    // PAUSE AT AN ARBITER PHASE
    // pause_after_grant LANE US [DELAY_US] sends XOFF when the merge starts
    // to read a block of that lane, after the delay.
    vpiHandle reading_valid = find_signal("fla_top.core.reading_valid");
    vpiHandle reading_lane = find_signal("fla_top.core.reading_lane");
    vpiHandle reading_slot = find_signal("fla_top.core.reading_slot");
    vpiHandle reading_block = find_signal("fla_top.core.reading_block");
    vpiHandle core_clock = find_signal("fla_top.clk_core");
    int grant_lane = -1;
    uint64_t grant_pause = 0, grant_delay = 0, grant_xoff_at = UINT64_MAX, grant_last_clock = 0;
    uint64_t grant_last_read = ~uint64_t(0);
    std::vector<std::pair<uint64_t, int>> grant_pauses;     // XOFF time and lane

    // REGULAR READS
    // read_every_us PERIOD ADDRESS sends a read each period once the
    // configuration has gone out, until tail_us before the end.
    double read_period = test.number("read_every_us", 0, 0) * FS_PER_US;
    uint16_t read_address = uint16_t(test.has("read_every_us") ? std::stoul(test.settings["read_every_us"].at(1), nullptr, 0) : 0);
    uint64_t next_read = 0;
    size_t regular_reads = 0;

    // SECDED CORRECTIONS AT THE TRANSMITTER
    // Every word of both FIFOs is decoded once there, so a flipped word that
    // was live shows as exactly one pulse.
    vpiHandle tx_corrected = nullptr, tx_uncorrectable = nullptr, tx_clock = nullptr;
    uint64_t tx_last_clock = 0, corrected_words = 0, uncorrectable_words = 0;
    if (test.number("check_statistics", 0) != 0) {
        monitor_request = find_signal("fla_top.core.monitor_request");
        monitor_done = find_signal("fla_top.core.monitor_done");
        monitor_clock = find_signal("fla_top.clk_core");
        monitor_latency.found = monitor_request && monitor_done && monitor_clock;
        failure.check(monitor_latency.found, "monitor request, done and core clock found");
        if (!monitor_latency.found)
            monitor_clock = nullptr;
    }
    if (test.has("ecc_corrected") || test.has("ecc_uncorrectable")) {
        tx_corrected = find_signal("fla_top.core.tx_corrected");
        tx_uncorrectable = find_signal("fla_top.core.tx_uncorrectable");
        tx_clock = find_signal("fla_top.core.clk_out");
        failure.check(tx_corrected && tx_uncorrectable && tx_clock, "transmitter SECDED flags and clock found");
        if (!tx_corrected || !tx_uncorrectable)
            tx_clock = nullptr;
    }

    // ALIGNER TAP AGAINST DELAYF
    // Sampled once a microsecond. A sample counts only when the aligner's
    // tap has not moved since the one before, so that a move in flight is
    // not taken for a difference.
    std::array<vpiHandle, 16> aligner_tap{};
    std::array<int, 16> aligner_last{}, delay_last{}, tap_differences{}, tap_samples{}, tap_first_difference{};
    aligner_last.fill(-1);
    tap_first_difference.fill(-1);
    uint64_t next_tap_sample = FS_PER_US;
    std::string aligner_tap_path = test.text("aligner_tap", "fla_top.core.lanes[%d].slice.align.tap");
    bool aligner_taps_found = true;
    for (int n = 0; n < 16; n++) {
        char path[256];
        std::snprintf(path, sizeof path, aligner_tap_path.c_str(), n);
        aligner_tap[size_t(n)] = find_signal(path);
        aligner_taps_found = aligner_taps_found && aligner_tap[size_t(n)];
    }
    failure.check(aligner_taps_found, "aligner tap of every lane found (" + aligner_tap_path + ")");

    // TRACE
    // Signals printed whenever they change on a rising edge of the trace
    // clock, inside the trace window
    std::vector<std::pair<std::string, vpiHandle>> traced;
    std::vector<uint64_t> traced_value;
    vpiHandle trace_clock = nullptr;
    uint64_t trace_last_clock = 0;
    double trace_from = test.number("trace_window_us", 0, 0) * FS_PER_US;
    double trace_to = test.number("trace_window_us", 1e12, 1) * FS_PER_US;
    if (test.has("trace")) {
        trace_clock = find_signal(test.text("trace_clock", "fla_top.clk_core"));
        bool found = trace_clock != nullptr;
        for (const auto& path : test.settings["trace"]) {
            vpiHandle handle = find_signal(path);
            found = found && handle;
            if (handle)
                traced.push_back({path, handle});
        }
        traced_value.assign(traced.size(), ~uint64_t(0));
        failure.check(found, "traced signals and their clock found");
    }

    // CAPTURE CHECK
    // Reads the gearbox outputs of every lane, which checks the pins, the
    // delay taps and the edge clocks without relying on the fabric.
    bool capture_check = test.number("capture_check", 0) != 0;
    vpiHandle capture_word = nullptr;
    std::array<vpiHandle, 2> capture_clock{};
    std::array<uint64_t, 2> capture_last{};
    std::array<std::vector<uint8_t>, 16> captured;
    std::array<std::vector<uint64_t>, 16> captured_time;
    std::array<std::vector<uint8_t>, 16> captured_tap;
    if (capture_check) {
        capture_word = find_signal(test.text("capture_word", "fla_top.lane_q"));
        capture_clock[0] = find_signal(test.text("capture_left", "fla_top.sclk_left"));
        capture_clock[1] = find_signal(test.text("capture_right", "fla_top.sclk_right"));
        failure.check(capture_word && capture_clock[0] && capture_clock[1], "lane gearbox outputs and clocks found");
        capture_check = capture_word && capture_clock[0] && capture_clock[1];
    }

    // DOMAIN RESETS
    // Every domain reset is watched for the checks after the run. A case can
    // hold the reset synchroniser of one domain alone (domain_reset), with an
    // optional register access timed to the end of that reset.
    const std::array<std::string, 5> domain_names = {"left", "right", "core", "output", "trigger"};
    const std::array<std::string, 5> domain_syncs = {"left_reset", "right_reset", "core_reset", "out_reset",
                                                     "trigger_reset"};
    const std::array<std::string, 5> domain_signals = {"core.rst_left", "core.rst_right", "rst_core", "core.rst_out",
                                                       "rst_trigger"};
    enum { LEFT, RIGHT, CORE, OUTPUT, TRIGGER };
    struct Interval {
        uint64_t rise, fall;
    };
    std::array<vpiHandle, 5> domain_reset{};
    std::array<std::array<vpiHandle, 3>, 5> domain_stages{};
    std::array<std::vector<Interval>, 5> domain_intervals;
    std::array<uint64_t, 5> domain_level{};
    bool resets_found = true;
    for (int domain = 0; domain < 5; domain++) {
        domain_reset[size_t(domain)] = find_signal("fla_top." + domain_signals[size_t(domain)]);
        resets_found = resets_found && domain_reset[size_t(domain)];
        for (int copy = 0; copy < 3; copy++) {
            std::string path = "fla_top." + domain_syncs[size_t(domain)] + ".copy_" + char('a' + copy) + ".stages";
            domain_stages[size_t(domain)][size_t(copy)] = find_signal(path);
            resets_found = resets_found && domain_stages[size_t(domain)][size_t(copy)];
        }
    }
    failure.check(resets_found, "domain resets and their synchroniser stages found");
    vpiHandle command_toggle = find_signal("fla_top.core.cmd_toggle");
    vpiHandle command_valid = find_signal("fla_top.core.cmd_valid");
    failure.check(command_toggle && command_valid, "command toggle and command valid found");

    int hold_domain = -1;
    uint64_t hold_until = 0;
    bool hold_for_toggle = false;
    uint64_t hold_toggle = 0;
    struct Access {
        int domain;
        size_t command;                     // index into return_link.commands
        uint64_t reset_start;
    };
    std::vector<Access> accesses;
    std::vector<std::string> pending_access;    // sent when the output reset ends
    uint64_t pending_delay = 0;                 // after that end, from delay_ns
    std::vector<std::string> delayed_access;
    uint64_t delayed_at = UINT64_MAX, delayed_reset_start = 0, delayed_reset_end = 0;
    // An access may end in "delay_ns N", which sends it N ns after rst_out
    // falls, and "host_char_bits K", which moves the host's character
    // boundary to K bit times after rst_core falls, while the output domain
    // is still in reset.
    int align_bits = -1;
    auto access_option = [&](std::vector<std::string>& access, const std::string& name) {
        double value = -1;
        auto found = std::find(access.begin(), access.end(), name);
        if (found != access.end()) {
            failure.check(found + 1 != access.end(), name + " followed by a value");
            if (found + 1 != access.end())
                value = std::stod(*(found + 1));
            access.erase(found, found + std::min<ptrdiff_t>(2, access.end() - found));
        }
        return value;
    };
    auto access_delay = [&](std::vector<std::string>& access) {
        align_bits = int(access_option(access, "host_char_bits"));
        return uint64_t(std::max(0.0, access_option(access, "delay_ns")) * 1000000);
    };
    std::map<size_t, uint32_t> read_values;     // reads whose reply must carry a given value
    std::set<size_t> must_reply, must_lose;
    std::vector<uint64_t> board_resets, clock_stops, clock_returns;
    std::vector<uint64_t> late_clocks, late_clock_returns;     // board resets with the clock away

    // Board reset in mid-run: the registers return to their reset values, so
    // the configuration is sent again once the link shows idle words.
    bool reconfigure = false;
    uint64_t reconfigure_idle = 0, reconfigure_at = 0;
    std::vector<std::pair<uint64_t, std::vector<size_t>>> reconfigurations;

    // Output link faults are excused from the start of a reset that stops the
    // output domain until 2 us after it ends.
    uint64_t excuse_until = 0;
    bool excusing = false;
    uint64_t excused_code = 0, excused_realign = 0, mark_code = 0, mark_realign = 0;
    size_t excused_framing = 0, mark_framing = 0;
    std::vector<Interval> excused_windows;
    uint64_t awaiting_output = 0;           // board reset or clock stop until the output reset after it ends
    std::vector<uint64_t> command_valid_rises;
    uint64_t command_valid_level = 0;

    // SAMPLED STREAM
    // The words that each lane's capture writes into its elastic FIFO are
    // kept for the whole run, so that the model gets every delivered frame as
    // the lane sampled it, re-centres included.
    std::array<vpiHandle, 2> sampled_clock{find_signal("fla_top.sclk_left"), find_signal("fla_top.sclk_right")};
    std::array<uint64_t, 2> sampled_last{};
    std::array<vpiHandle, 16> sampled_enable{}, sampled_word{};
    std::array<std::vector<uint32_t>, 16> sampled_words;
    std::array<std::vector<uint64_t>, 16> sampled_times;
    bool sampled_found = sampled_clock[0] && sampled_clock[1];
    for (int n = 0; n < 16; n++) {
        std::string path = "fla_top.core.lanes[" + std::to_string(n) + "].slice.capture.";
        sampled_enable[size_t(n)] = find_signal(path + "wr_en");
        sampled_word[size_t(n)] = find_signal(path + "wr_word");
        sampled_found = sampled_found && sampled_enable[size_t(n)] && sampled_word[size_t(n)];
    }
    failure.check(sampled_found, "lane capture words and clocks found for the sampled frames");

    // FRAME SPACING
    // The elink decoder's history queue needs every delivered frame time to
    // reach cycle 15 before the next frame, and while a lane delivers its
    // frames come exactly frame_spacing core cycles apart (18).
    // Relock gaps run from arrival to arrival (frame_arrived), because a
    // frame that arrives in the other parity of its lane pair starts a cycle
    // late while the frame times after it keep the grid of its arrival.
    struct Relock {
        uint64_t gap, time;                     // cycles from the last delivered frame, and when
        bool last_held, first_held;
    };
    struct Spacing {
        vpiHandle valid = nullptr, arrived = nullptr, deliver = nullptr, first = nullptr;
        uint64_t last_frame = 0, last_delivered = 0, last_arrival = 0;
        bool seen = false, delivered_last = false, seen_delivered = false, seen_arrival = false, last_held = false;
        uint64_t delivered = 0, spaced = 0, short_frames = 0, wrong_spacing = 0;
        std::string first_error;
        std::vector<Relock> relocks;
    };
    std::array<Spacing, 16> spacing;
    uint64_t frame_spacing = uint64_t(test.number("frame_spacing", 18));
    uint64_t frame_reach = uint64_t(test.number("frame_reach", 15));
    // The gate-level run turns this off, because the netlist keeps no decoder inputs.
    bool spacing_check = test.number("check_frame_spacing", 1) != 0;
    vpiHandle spacing_clock = spacing_check ? find_signal("fla_top.clk_core") : nullptr;
    uint64_t spacing_last_clock = 0, core_cycle = 0;
    bool spacing_found = spacing_clock != nullptr;
    for (int n = 0; n < 16 && spacing_check; n++) {
        std::string path = "fla_top.core.lanes[" + std::to_string(n) + "].slice.decoder.";
        spacing[size_t(n)].valid = find_signal(path + "frame_valid");
        spacing[size_t(n)].arrived = find_signal(path + "frame_arrived");
        spacing[size_t(n)].deliver = find_signal(path + "deliver");
        spacing[size_t(n)].first = find_signal(path + "first");
        spacing_found = spacing_found && spacing[size_t(n)].valid && spacing[size_t(n)].arrived &&
                        spacing[size_t(n)].deliver && spacing[size_t(n)].first;
    }
    if (spacing_check)
        failure.check(spacing_found, "elink decoder frame inputs and core clock found");
    else
        std::printf("frame spacing check not run (check_frame_spacing 0)\n");

    // FLUSH TIME CHANGES
    // With flush_changes set, every change of the registered flush limit is
    // passed to the model from the first delivered frame of each lane whose
    // frame time starts after it. The builder takes the limit at each slot's
    // tick (cycles 3 to 8 of the frame time), so a change that lands among
    // the ticks may reach the slots of one frame differently, and the run
    // prints where each change landed.
    struct FlushChange {
        uint64_t cycle, time;
        int frames;
        std::array<uint64_t, 16> delivered_before;
        std::array<uint64_t, 16> offset;
    };
    std::vector<FlushChange> flush_changes;
    bool follow_flush = test.number("flush_changes", 0) != 0;
    vpiHandle flush_limit = find_signal("fla_top.core.flush_limit_less_one");
    uint64_t flush_limit_last = UINT64_MAX;
    if (follow_flush)
        failure.check(flush_limit != nullptr, "registered flush limit found");

    // FLASH
    // The flash model sits on the pins only in cases with flash steps. SCK is
    // taken from the USRMCLK model, as the pin would carry it.
    bool flash_attached = !test.flash_steps.empty();
    FlashModel flash;
    FlashHost host;
    vpiHandle flash_clock = nullptr, flash_request = nullptr, flash_opcode = nullptr,
              flash_address = nullptr, flash_data = nullptr;
    uint64_t flash_start = uint64_t(test.number("flash_start_us", 20) * FS_PER_US);
    bool idle_check_early = test.number("flash_idle_check_early", 0) != 0;
    uint64_t core_clock_last = 0, taken_request = 0, taken_opcode = 0, taken_address = 0, taken_data = 0;
    uint64_t idle_edges = 0, idle_edges_selected = 0, idle_violations = 0, idle_first_violation = 0;
    size_t flash_cuts = 0;
    bool flash_select_before = false, flash_pins_before = false;
    if (flash_attached) {
        flash.init(mix64(seed ^ 0xF1A5));
        flash.program_fs = uint64_t(test.number("flash_program_us", 1) * FS_PER_US);
        flash.sector_fs = uint64_t(test.number("flash_sector_us", 45) * FS_PER_US);
        flash.block_fs = uint64_t(test.number("flash_block_us", 150) * FS_PER_US);
        flash.output_delay_fs = uint64_t(test.number("flash_output_ns", 8) * 1000000);
        flash.corrupt_read = int64_t(test.number("flash_corrupt_read", -1));
        flash.corrupt_program = int64_t(test.number("flash_corrupt_program", -1));
        flash.status_idle = test.number("flash_status_idle", 0) != 0;
        host.flash = &flash;
        host.seed = uint64_t(test.number("flash_seed", double(seed)));
        host.steps = test.flash_steps;
        for (const auto& step : host.steps)
            flash_cuts += step.size() > 1 && step[1] == "cut";
        flash_clock = find_signal("fla_top.flash_clock.mclk");
        core_clock = find_signal("fla_top.clk_core");
        flash_request = find_signal("fla_top.core.flash_request");
        flash_opcode = find_signal("fla_top.core.cmd_opcode");
        flash_address = find_signal("fla_top.core.cmd_address");
        flash_data = find_signal("fla_top.core.cmd_data");
        failure.check(flash_clock && core_clock && flash_request && flash_opcode && flash_address && flash_data,
                      "flash clock pin, core clock and flash command port found");
        if (!(flash_clock && core_clock && flash_request && flash_opcode && flash_address && flash_data))
            flash_attached = false;
    }

    // RUN
    OutputReceiver output;
    uint64_t next_bc_edge = BC_PERIOD / 2;
    uint64_t bc_stopped_until = 0;
    uint64_t reset_until = uint64_t(test.number("reset_us", 1) * FS_PER_US);
    int last_out_clock = 0;
    int pause_elink = -1;
    uint64_t pause_armed_from = 0, pause_length = 0, xon_time = UINT64_MAX;
    uint64_t xoff_time = 0;
    std::vector<std::pair<uint64_t, uint64_t>> pauses;     // XOFF and XON times
    size_t records_seen = 0;
    uint64_t time = 0;
    host.io.send = [&](uint8_t opcode, uint16_t address, uint32_t data) {
        uint8_t tag = return_link.next_tag;
        return_link.send_command(opcode, address, data, time);
        return tag;
    };
    host.io.core_reset = [&](double us) {
        failure.check(hold_domain < 0, "core reset of a flash cut while no other reset is held");
        if (hold_domain < 0) {
            hold_domain = CORE;
            hold_until = time + uint64_t(us * FS_PER_US);
            hold_for_toggle = false;
        }
    };
    host.io.core_in_reset = [&] { return domain_level[CORE] != 0; };
    auto wall_start = std::chrono::steady_clock::now();
    uint64_t progress_step = uint64_t(test.number("progress_us", 100) * FS_PER_US);
    uint64_t next_progress = progress_step;

    while (time < end_time) {
        uint64_t next = end_time;
        if (top->eventsPending())
            next = std::min<uint64_t>(next, top->nextTimeSlot());
        next = std::min(next, next_bc_edge);
        if (next_command < schedule.size())
            next = std::min(next, std::max(time + 1, schedule[next_command].time));
        if (xon_time != UINT64_MAX)
            next = std::min(next, std::max(time + 1, xon_time));
        if (grant_xoff_at != UINT64_MAX)
            next = std::min(next, std::max(time + 1, grant_xoff_at));
        if (hold_domain >= 0 && hold_until > time)
            next = std::min(next, hold_until);
        if (flash_attached && flash.miso_time != UINT64_MAX)
            next = std::min(next, std::max(time + 1, flash.miso_time));
        if (delayed_at != UINT64_MAX)
            next = std::min(next, std::max(time + 1, delayed_at));
        time = std::max(next, time + 1);
        context->time(time);
        sim_time = time;

        if (time >= next_progress) {
            double wall_now = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
            std::printf("at %.0f us, %.0f s wall\n", double(time) / FS_PER_US, wall_now);
            next_progress += progress_step;
        }

        // Clock, reset and scheduled commands
        if (time >= next_bc_edge) {
            if (time >= bc_stopped_until)
                top->bc_clk = !top->bc_clk;
            else
                top->bc_clk = 0;
            next_bc_edge += BC_PERIOD / 2;
        }
        top->reset_n = time >= reset_until;
        bool link_up = output.first_idle_time && time >= output.first_idle_time + config_delay;
        if (!config_sent && (config_at ? time >= config_at : link_up)) {
            for (const auto& [address, data] : configuration) {
                config_commands.push_back(return_link.commands.size());
                return_link.send_command(2, address, data, time);
            }
            config_sent = true;
        }
        while (next_command < schedule.size() && schedule[next_command].time <= time) {
            const auto& fields = schedule[next_command++].fields;
            const std::string& verb = fields[2];
            auto argument = [&](size_t index) { return std::stoll(fields.at(index), nullptr, 0); };
            if (verb == "write")
                return_link.send_command(2, uint16_t(argument(3)), uint32_t(argument(4)), time);
            else if (verb == "read") {
                if (fields.size() > 4)
                    read_values[return_link.commands.size()] = uint32_t(argument(4));
                return_link.send_command(1, uint16_t(argument(3)), 0, time);
            }
            else if (verb == "bad_crc")
                return_link.send_command(1, uint16_t(argument(3)), 0, time, true);
            else if (verb == "xoff") {
                return_link.send_k(fla::K28_4);
                xoff_time = time;
            } else if (verb == "xon")
                return_link.send_k(fla::K28_6);
            else if (verb == "pause") {
                return_link.send_k(fla::K28_4);
                xoff_time = time;
                xon_time = time + uint64_t(std::stod(fields.at(3)) * FS_PER_US);
            } else if (verb == "pause_after_block") {
                pause_elink = int(argument(3));
                pause_length = uint64_t(std::stod(fields.at(4)) * FS_PER_US);
                pause_armed_from = output.decoder.records.size();
            } else if (verb == "pause_after_grant") {
                grant_lane = int(argument(3));
                grant_pause = uint64_t(std::stod(fields.at(4)) * FS_PER_US);
                grant_delay = fields.size() > 5 ? uint64_t(std::stod(fields.at(5)) * FS_PER_US) : 0;
                grant_last_read = ~uint64_t(0);
                failure.check(reading_valid && reading_lane && reading_slot && reading_block && core_clock,
                              "merge read state and core clock found");
            } else if (verb == "reset") {
                reset_until = time + uint64_t(std::stod(fields.at(3)) * FS_PER_US);
                board_resets.push_back(time);
                reconfigure = !configuration.empty();
                reconfigure_idle = reconfigure_at = 0;
                pending_access.assign(fields.begin() + std::min<size_t>(4, fields.size()), fields.end());
                // The bc clock stops with reset_n and returns clock_after_us after its release.
                double clock_after = access_option(pending_access, "clock_after_us");
                if (clock_after >= 0) {
                    bc_stopped_until = reset_until + uint64_t(clock_after * FS_PER_US);
                    late_clocks.push_back(time);
                    late_clock_returns.push_back(bc_stopped_until);
                }
                pending_delay = access_delay(pending_access);
                awaiting_output = time;
            } else if (verb == "clock_stop") {
                bc_stopped_until = time + uint64_t(std::stod(fields.at(3)) * FS_PER_US);
                clock_stops.push_back(time);
                clock_returns.push_back(bc_stopped_until);
                pending_access.assign(fields.begin() + std::min<size_t>(4, fields.size()), fields.end());
                pending_delay = access_delay(pending_access);
                awaiting_output = time;
            } else if (verb == "domain_reset") {
                // The three synchroniser copies are held at 3 until the hold
                // ends. With an access to the core side, the command is sent at
                // once and the hold lasts until its toggle has moved, so that
                // the toggle crosses in the first core cycles after the reset.
                // An output-domain access starts when rst_out falls.
                auto found = std::find(domain_names.begin(), domain_names.end(), fields.at(3));
                failure.check(found != domain_names.end() && hold_domain < 0,
                              "domain_reset of a known domain, one at a time (" + fields.at(3) + ")");
                if (found != domain_names.end() && hold_domain < 0) {
                    hold_domain = int(found - domain_names.begin());
                    hold_until = time + uint64_t(std::stod(fields.at(4)) * FS_PER_US);
                    hold_for_toggle = false;
                    std::vector<std::string> access(fields.begin() + std::min<size_t>(5, fields.size()), fields.end());
                    uint64_t delay = access_delay(access);
                    if (!access.empty() && hold_domain == OUTPUT) {
                        pending_access = access;
                        pending_delay = delay;
                        if (hold_until >= time + 3 * FS_PER_US / 2) {
                            must_lose.insert(return_link.commands.size());
                            return_link.send_command(1, 0, 0, time);
                        }
                    } else if (!access.empty()) {
                        uint16_t address = uint16_t(std::stoll(access.at(1), nullptr, 0));
                        uint32_t data = access[0] == "write" ? uint32_t(std::stoll(access.at(2), nullptr, 0)) : 0;
                        must_reply.insert(return_link.commands.size());
                        accesses.push_back({hold_domain, return_link.commands.size(), time});
                        return_link.send_command(access[0] == "write" ? 2 : 1, address, data, time);
                        hold_for_toggle = true;
                        hold_toggle = read_signal(command_toggle);
                    }
                }
            } else if (verb == "bad_headers") {
                Lane& lane = lanes.at(size_t(argument(3)));
                lane.bad_headers_from = time;
                lane.bad_headers_left = int(argument(4));
            } else if (verb == "accepts")
                trigger.accepts(int(argument(3)), fields.size() > 4 ? int(argument(4)) : 1);
            else if (verb == "broadcast")
                trigger.broadcast(uint8_t(argument(3)));
            else if (verb == "bad_broadcast")
                trigger.broadcast(uint8_t(fields.size() > 3 ? argument(3) : 1), true);
            else if (verb == "read_or_drop") {
                dropped_commands.push_back(return_link.commands.size());
                return_link.send_command(1, uint16_t(argument(3)), 0, time);
            } else if (verb == "bcr")
                trigger.broadcast(1);
            else if (verb == "set") {
                // Drives a register from the case file, for example all three
                // copies of a domain reset synchroniser for a reset of that
                // domain alone.
                vpiHandle handle = find_signal(fields.at(3));
                failure.check(handle != nullptr, "signal " + fields.at(3) + " found");
                if (handle) {
                    s_vpi_value value;
                    value.format = vpiIntVal;
                    value.value.integer = int(argument(4));
                    vpi_put_value(handle, &value, nullptr, vpiNoDelay);
                }
            } else if (verb == "flip" || verb == "flip_ram") {
                std::string path = fields.at(3);
                int bit = int(argument(verb == "flip" ? 4 : 5));
                vpiHandle handle = find_signal(path);
                if (handle && verb == "flip_ram")
                    handle = vpi_handle_by_index(handle, int(argument(4)));
                bool done = handle && flip_signal_bit(handle, bit);
                injections.push_back({verb == "flip_ram", path, verb == "flip_ram" ? argument(4) : -1, bit});
                failure.check(done, "fault injected into " + path + " bit " + std::to_string(bit));
                faulted = true;
            } else {
                failure.check(false, "known command " + verb);
            }
        }
        if (delayed_at != UINT64_MAX && time >= delayed_at) {
            uint16_t address = uint16_t(std::stoll(delayed_access.at(1), nullptr, 0));
            uint32_t data = delayed_access[0] == "write" ? uint32_t(std::stoll(delayed_access.at(2), nullptr, 0)) : 0;
            must_reply.insert(return_link.commands.size());
            accesses.push_back({OUTPUT, return_link.commands.size(), delayed_reset_start});
            std::printf("access sent at %.3f us, %.0f ns after the output reset from %.3f us ended\n",
                        double(time) / FS_PER_US, double(time - delayed_reset_end) / 1e6,
                        double(delayed_reset_start) / FS_PER_US);
            return_link.send_command(delayed_access[0] == "write" ? 2 : 1, address, data, time);
            delayed_at = UINT64_MAX;
        }

        // Reads stop tail_us before the end, so that every one is answered.
        if (read_period > 0 && config_sent && double(time) + tail_us * FS_PER_US < double(end_time)) {
            if (next_read == 0)
                next_read = time + uint64_t(read_period);
            if (time >= next_read) {
                return_link.send_command(1, read_address, 0, time);
                regular_reads++;
                next_read += uint64_t(read_period);
            }
        }
        if (grant_xoff_at != UINT64_MAX && time >= grant_xoff_at) {
            return_link.send_k(fla::K28_4);
            xoff_time = time;
            xon_time = time + grant_pause;
            grant_pauses.push_back({time, grant_lane});
            grant_xoff_at = UINT64_MAX;
            grant_lane = -1;
        }
        if (xon_time != UINT64_MAX && time >= xon_time) {
            return_link.send_k(fla::K28_6);
            pauses.push_back({xoff_time, time});
            xon_time = UINT64_MAX;
        }

        // Domain reset held from the case
        if (hold_domain >= 0) {
            if (hold_for_toggle && read_signal(command_toggle) != hold_toggle)
                hold_for_toggle = false;
            if (hold_for_toggle && time > hold_until + 20 * FS_PER_US) {
                failure.check(false, "command toggle moved within 20 us of the " + domain_names[size_t(hold_domain)] +
                                         " reset hold");
                hold_for_toggle = false;
            }
            // A synchroniser copy holds its domain in reset while its stages are zero
            if (time < hold_until || hold_for_toggle) {
                for (vpiHandle stages : domain_stages[size_t(hold_domain)]) {
                    s_vpi_value value;
                    value.format = vpiIntVal;
                    value.value.integer = 0;
                    vpi_put_value(stages, &value, nullptr, vpiNoDelay);
                }
            } else {
                hold_domain = -1;
            }
        }

        // Configuration again after a board reset
        if (reconfigure && !domain_intervals[OUTPUT].empty() && domain_intervals[OUTPUT].back().fall &&
            domain_intervals[OUTPUT].back().rise >= board_resets.back()) {
            if (!reconfigure_idle)
                reconfigure_idle = output.decoder.idle_words + 1;
            else if (!reconfigure_at && output.decoder.idle_words >= reconfigure_idle)
                reconfigure_at = time + config_delay;
            else if (reconfigure_at && time >= reconfigure_at) {
                std::vector<size_t> sent;
                for (const auto& [address, data] : configuration) {
                    sent.push_back(return_link.commands.size());
                    return_link.send_command(2, address, data, time);
                }
                reconfigurations.push_back({time, sent});
                reconfigure = false;
            }
        }

        // Pins
        uint16_t levels = 0;
        for (int n = 0; n < 16; n++) {
            if (!active(n))
                continue;
            uint64_t delay = uint64_t(lane_tap[size_t(n)]) * TAP_DELAY;
            uint64_t seen = time > delay ? time - delay : 0;
            int level = lanes[size_t(n)].value(seen);
            levels |= uint16_t((time < stop_time[size_t(n)] ? level : 0) << n);
        }
        levels ^= swapped_pairs & uint16_t(active_lanes);
        top->lane = levels;
        top->return_in = return_link.value(time);
        top->trigger_in = trigger.value(time);
        if (flash_attached) {
            if (time >= flash.miso_time) {
                flash.miso = flash.miso_next;
                flash.miso_time = UINT64_MAX;
            }
            top->flash_miso = uint8_t(flash.miso);
        }

        top->eval();
        uint64_t core_reset_before = domain_level[CORE];

        // Domain reset edges
        for (int domain = 0; domain < 5 && resets_found; domain++) {
            uint64_t level = read_signal(domain_reset[size_t(domain)]);
            if (level == domain_level[size_t(domain)])
                continue;
            domain_level[size_t(domain)] = level;
            auto& intervals = domain_intervals[size_t(domain)];
            if (level)
                intervals.push_back({time, 0});
            else if (!intervals.empty())
                intervals.back().fall = time;
            if (domain == OUTPUT && !level && awaiting_output && intervals.back().rise >= awaiting_output)
                awaiting_output = 0;
            if (domain == CORE && !level && align_bits >= 0 && domain_level[OUTPUT]) {
                return_link.align(time + uint64_t(align_bits) * RETURN_UI);
                std::printf("host character boundary moved to %d bits after the core reset ended at %.3f us\n",
                            align_bits, double(time) / FS_PER_US);
                align_bits = -1;
            }
            if (domain == OUTPUT && !level && !pending_access.empty() && pending_delay > 0) {
                delayed_access = pending_access;
                delayed_at = time + pending_delay;
                delayed_reset_start = intervals.back().rise;
                delayed_reset_end = time;
                pending_access.clear();
            } else if (domain == OUTPUT && !level && !pending_access.empty()) {
                const auto& access = pending_access;
                uint16_t address = uint16_t(std::stoll(access.at(1), nullptr, 0));
                uint32_t data = access[0] == "write" ? uint32_t(std::stoll(access.at(2), nullptr, 0)) : 0;
                must_reply.insert(return_link.commands.size());
                accesses.push_back({OUTPUT, return_link.commands.size(), intervals.back().rise});
                std::printf("access sent at %.3f us, as the output reset from %.3f us ends\n", double(time) / FS_PER_US,
                            double(intervals.back().rise) / FS_PER_US);
                return_link.send_command(access[0] == "write" ? 2 : 1, address, data, time);
                pending_access.clear();
            }
        }

        // Flash pins, and the pins idle from every edge that takes a core
        // reset or an abort command
        if (flash_attached) {
            bool sck = read_signal(flash_clock) & 1;
            flash.pins(time, top->flash_cs_n, sck, top->flash_mosi);
            flash.settle(time);
            uint64_t clock = read_signal(core_clock) & 1;
            if (clock && !core_clock_last) {
                auto abort_command = [&] {
                    return taken_request && taken_opcode == 2 && (taken_address & 0xF) == 2 && (taken_data & 0xFF) == 0;
                };
                bool taken = core_reset_before || abort_command();
                uint64_t request = read_signal(flash_request) & 1;
                uint64_t opcode = read_signal(flash_opcode), address = read_signal(flash_address);
                uint64_t data = read_signal(flash_data);
                // The planted check looks at the pins as they were before the edge.
                bool active = idle_check_early ? flash_pins_before : !top->flash_cs_n || sck || top->flash_mosi;
                if (taken) {
                    idle_edges++;
                    idle_edges_selected += flash_select_before ? 1 : 0;
                    if (active && idle_violations++ == 0)
                        idle_first_violation = time;
                }
                taken_request = request, taken_opcode = opcode, taken_address = address, taken_data = data;
                flash_select_before = !top->flash_cs_n;
            }
            core_clock_last = clock;
            flash_pins_before = !top->flash_cs_n || sck || top->flash_mosi;
            if (!host.started && time >= flash_start)
                host.begin();
            host.tick(time);
        }

        if (command_valid) {
            uint64_t valid = read_signal(command_valid);
            if (valid && !command_valid_level)
                command_valid_rises.push_back(time);
            command_valid_level = valid;
        }

        // Excused output link faults
        bool output_started = !domain_intervals[OUTPUT].empty() && domain_intervals[OUTPUT][0].fall;
        bool output_disturbed = output_started && (domain_level[OUTPUT] || awaiting_output ||
                                                   hold_domain == OUTPUT);
        if (output_disturbed)
            excuse_until = time + 2 * FS_PER_US;
        if (!excusing && time < excuse_until) {
            excusing = true;
            mark_code = output.code_errors;
            mark_realign = output.realignments;
            mark_framing = output.decoder.errors.size();
            excused_windows.push_back({time, 0});
        } else if (excusing && time >= excuse_until) {
            excusing = false;
            excused_code += output.code_errors - mark_code;
            excused_realign += output.realignments - mark_realign;
            excused_framing += output.decoder.errors.size() - mark_framing;
            excused_windows.back().fall = time;
        }

        // Output link
        if (top->out_clock != last_out_clock) {
            last_out_clock = top->out_clock;
            output.bit(top->out_data, time);
        }

        // Pause at a chosen arbiter phase: right after a block of the elink
        // went out, so that its lane waits a whole round plus the pause. The
        // decoder adds a record at its header, so one still taking its body
        // waits.
        size_t records_complete = output.decoder.records.size() - (output.decoder.body_left > 0 ? 1 : 0);
        while (records_seen < records_complete) {
            const fla::Record& record = output.decoder.records[records_seen++];
            if (flash_attached && record.type == 2)
                host.reply(record.header[3], record.header[4],
                           uint32_t(record.header[8]) | uint32_t(record.header[9]) << 8 |
                               uint32_t(record.header[10]) << 16 | uint32_t(record.header[11]) << 24,
                           time);
            if (pause_elink >= 0 && records_seen > pause_armed_from && record.type == 1 &&
                record.body.size() >= 8 && record.body[0] == pause_elink) {
                return_link.send_k(fla::K28_4);
                xoff_time = time;
                xon_time = time + pause_length;
                pause_elink = -1;
            }
        }

        // Gearbox words on each side's capture clock
        if (capture_check) {
            for (int side = 0; side < 2; side++) {
                uint64_t clock = read_signal(capture_clock[size_t(side)]);
                if (clock && !capture_last[size_t(side)]) {
                    uint64_t word = read_signal(capture_word);
                    for (int n = 8 * side; n < 8 * side + 8; n++)
                        for (int position = 0; position < 4; position++) {
                            captured[size_t(n)].push_back(uint8_t((word >> (4 * n + position)) & 1));
                            captured_time[size_t(n)].push_back(time);
                            captured_tap[size_t(n)].push_back(uint8_t(lane_tap[size_t(n)]));
                        }
                }
                capture_last[size_t(side)] = clock;
            }
        }

        if (sampled_found) {
            for (size_t side = 0; side < 2; side++) {
                uint64_t clock = read_signal(sampled_clock[side]);
                if (clock && !sampled_last[side]) {
                    for (size_t n = 8 * side; n < 8 * side + 8; n++) {
                        if (!active(int(n)) || !read_signal(sampled_enable[n]))
                            continue;
                        sampled_words[n].push_back(uint32_t(read_signal(sampled_word[n])));
                        sampled_times[n].push_back(time);
                    }
                }
                sampled_last[side] = clock;
            }
        }

        if (spacing_found) {
            uint64_t clock = read_signal(spacing_clock) & 1;
            if (clock && !spacing_last_clock) {
                core_cycle++;
                for (int n = 0; n < 16; n++) {
                    Spacing& lane = spacing[size_t(n)];
                    if (domain_level[CORE]) {
                        lane.seen = lane.delivered_last = lane.seen_delivered = lane.seen_arrival = false;
                        continue;
                    }
                    bool valid = read_signal(lane.valid) & 1;
                    bool deliver = read_signal(lane.deliver) & 1, first = read_signal(lane.first) & 1;
                    if ((read_signal(lane.arrived) & 1) && deliver) {
                        if (first && lane.seen_arrival)
                            lane.relocks.push_back({core_cycle - lane.last_arrival, time, lane.last_held, !valid});
                        lane.seen_arrival = true;
                        lane.last_arrival = core_cycle;
                        lane.last_held = !valid;
                    }
                    if (!valid)
                        continue;
                    char where[160];
                    if (lane.seen_delivered && core_cycle - lane.last_delivered <= frame_reach) {
                        if (lane.short_frames++ == 0 && lane.first_error.empty()) {
                            std::snprintf(where, sizeof where, "frame %llu cycles after a delivered one at %.3f us",
                                          (unsigned long long)(core_cycle - lane.last_delivered), double(time) / FS_PER_US);
                            lane.first_error = where;
                        }
                    }
                    if (deliver && !first) {
                        uint64_t gap = lane.seen ? core_cycle - lane.last_frame : 0;
                        if (!lane.delivered_last || gap != frame_spacing) {
                            if (lane.wrong_spacing++ == 0 && lane.first_error.empty()) {
                                std::snprintf(where, sizeof where, "delivered frame %llu cycles after %s frame at %.3f us",
                                              (unsigned long long)gap, lane.delivered_last ? "a delivered" : "an undelivered",
                                              double(time) / FS_PER_US);
                                lane.first_error = where;
                            }
                        } else {
                            lane.spaced++;
                        }
                    }
                    lane.delivered += deliver;
                    lane.seen = true;
                    lane.last_frame = core_cycle;
                    lane.delivered_last = deliver;
                    if (deliver) {
                        lane.seen_delivered = true;
                        lane.last_delivered = core_cycle;
                    }
                }
                if (follow_flush && flush_limit) {
                    uint64_t limit = read_signal(flush_limit);
                    if (limit != flush_limit_last) {
                        FlushChange change{core_cycle, time, int(limit) + 1, {}, {}};
                        for (int n = 0; n < 16; n++) {
                            const Spacing& lane = spacing[size_t(n)];
                            change.delivered_before[size_t(n)] = lane.delivered;
                            change.offset[size_t(n)] = lane.seen_delivered ? core_cycle - lane.last_delivered : UINT64_MAX;
                        }
                        flush_changes.push_back(change);
                        flush_limit_last = limit;
                    }
                }
            }
            spacing_last_clock = clock;
        }

        if (aligner_taps_found && time >= next_tap_sample) {
            next_tap_sample += FS_PER_US;
            // The aligner reloads the delay only after a core reset ends.
            if (domain_level[CORE] && output_started)
                aligner_last.fill(-1);
            for (int n = 0; n < 16 && !(domain_level[CORE] && output_started); n++) {
                // Both taps must be steady, because the aligner counts a
                // load by the capture side some cycles after it happened.
                int tap = int(read_signal(aligner_tap[size_t(n)]));
                if (tap == aligner_last[size_t(n)] && lane_tap[size_t(n)] == delay_last[size_t(n)]) {
                    tap_samples[size_t(n)]++;
                    if (tap != lane_tap[size_t(n)]) {
                        if (tap_differences[size_t(n)]++ == 0)
                            tap_first_difference[size_t(n)] = int(time / FS_PER_US);
                    }
                }
                aligner_last[size_t(n)] = tap;
                delay_last[size_t(n)] = lane_tap[size_t(n)];
            }
        }

        if (trace_clock) {
            uint64_t clock = read_signal(trace_clock);
            if (clock && !trace_last_clock && time >= trace_from && time < trace_to) {
                for (size_t i = 0; i < traced.size(); i++) {
                    uint64_t value = read_signal(traced[i].second);
                    if (value != traced_value[i])
                        std::printf("trace %.4f %s 0x%llx\n", double(time) / FS_PER_US, traced[i].first.c_str(),
                                    (unsigned long long)value);
                    traced_value[i] = value;
                }
            }
            trace_last_clock = clock;
        }

        if (monitor_clock) {
            uint64_t clock = read_signal(monitor_clock);
            if (clock && !monitor_last_clock)
                monitor_latency.clock(read_signal(monitor_request) & 1, read_signal(monitor_done) & 1);
            monitor_last_clock = clock;
        }

        if (tx_clock) {
            uint64_t clock = read_signal(tx_clock);
            if (clock && !tx_last_clock) {
                corrected_words += read_signal(tx_corrected) & 1;
                uncorrectable_words += read_signal(tx_uncorrectable) & 1;
            }
            tx_last_clock = clock;
        }

        // Merge write enable, sampled on the core clock
        if (merge_write) {
            uint64_t clock = read_signal(merge_clock);
            if (clock && !merge_last_clock && time >= merge_from && time < merge_to) {
                if (read_signal(merge_write)) {
                    if (!merge_in_block && merge_blocks > 0) {
                        merge_gap_total += merge_gap;
                        merge_gap_max = std::max(merge_gap_max, merge_gap);
                    }
                    merge_in_block = true;
                    if (++merge_run == 128) {
                        merge_blocks++;
                        merge_run = 0;
                        merge_in_block = false;
                        merge_gap = 0;
                    }
                } else if (!merge_in_block) {
                    merge_gap++;
                }
            }
            merge_last_clock = clock;
        }

        // Start of a block read of the lane named by pause_after_grant
        if (grant_lane >= 0 && grant_xoff_at == UINT64_MAX && core_clock && reading_valid) {
            uint64_t clock = read_signal(core_clock);
            if (clock && !grant_last_clock) {
                uint64_t state = read_signal(reading_valid) ? 1 | read_signal(reading_lane) << 1 |
                                                                  read_signal(reading_slot) << 5 |
                                                                  read_signal(reading_block) << 7
                                                            : 0;
                if (state != grant_last_read && (state & 1) && int(state >> 1 & 15) == grant_lane &&
                    grant_last_read != ~uint64_t(0))
                    grant_xoff_at = time + grant_delay;
                grant_last_read = state;
            }
            grant_last_clock = clock;
        }

        for (int end = 0; end < 2 && rate_window; end++) {
            Snapshot& snapshot = rate_snapshot[size_t(end)];
            if (snapshot.taken || double(time) < (end ? rate_to : rate_from))
                continue;
            snapshot = {true, time, output.word_count, output.decoder.idle_words,
                        merge_idle_counter ? read_signal(merge_idle_counter) : 0,
                        merge_block_counter ? read_signal(merge_block_counter) : 0,
                        output.decoder.records.size()};
        }

        if (ring_check && time >= next_ring_sample) {
            next_ring_sample = time + FS_PER_US / 4;
            std::vector<uint32_t> written = read_wide(ring_write), read = read_wide(ring_read);
            for (int slot = 0; slot < 64; slot++) {
                int held = int((field(written, 3 * slot, 3) - field(read, 3 * slot, 3)) & 7);
                if (held > ring_max[size_t(slot)]) {
                    ring_max[size_t(slot)] = held;
                    ring_max_time[size_t(slot)] = time;
                }
            }
        }
    }
    top->final();
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    double simulated_us = double(time) / FS_PER_US;
    std::printf("simulated %.1f us in %.1f s wall, %.2f us/s\n", simulated_us, wall, simulated_us / wall);

    for (const auto& path : test.settings["report"]) {
        vpiHandle handle = find_signal(path);
        if (handle)
            std::printf("%s = 0x%llx\n", path.c_str(), (unsigned long long)read_signal(handle));
        else
            std::printf("%s not found\n", path.c_str());
    }

    // RECORDS
    const auto& records = output.decoder.records;
    std::array<std::vector<LockEvent>, 16> lock_events;
    std::array<LaneCounts, 16> lane_counts;
    std::array<std::vector<fla::Block>, 64> actual_blocks;
    std::array<std::vector<size_t>, 64> actual_block_record;
    struct GroupOut {
        std::array<uint8_t, 8> group;
        uint16_t count;
        size_t record;
    };
    std::array<std::vector<GroupOut>, 16> actual_groups;
    std::vector<std::pair<int, uint64_t>> clock_event_list;
    std::vector<std::pair<uint32_t, uint64_t>> trigger_list;
    uint64_t flushed_total = 0;
    std::vector<const fla::Record*> replies;
    std::vector<size_t> reply_record;
    size_t first_lock_record = SIZE_MAX;
    int overflow_events = 0, flushed_events = 0, clock_events = 0, trigger_records = 0;
    bool trigger_counts_consecutive = true;
    for (size_t i = 0; i < records.size(); i++) {
        const fla::Record& record = records[i];
        const auto& header = record.header;
        if (record.type == 1) {
            // A block record that a clock stop or an output reset cuts is
            // completed by the decoder with whatever the pins carry until the
            // link restarts, so it is left out, as a block lost to the reset.
            uint64_t record_end = output.record_time[i] + 65 * BC_PERIOD;
            bool cut = std::any_of(excused_windows.begin(), excused_windows.end(), [&](const Interval& window) {
                return output.record_time[i] < (window.fall ? window.fall : end_time) && record_end > window.rise;
            });
            if (cut) {
                std::printf("block record %zu from %.2f us cut by the output link disturbance, left out\n", i,
                            double(output.record_time[i]) / FS_PER_US);
                continue;
            }
            // The run can end inside a block record.
            if (record.body.size() != 1024) {
                failure.check(i + 1 == records.size(), "block record " + std::to_string(i) + " complete (" +
                                                           std::to_string(record.body.size()) + " bytes)");
                continue;
            }
            fla::Block block = fla::record_block(record);
            if (block.elink >= 0 && block.elink < 64) {
                actual_blocks[size_t(block.elink)].push_back(block);
                actual_block_record[size_t(block.elink)].push_back(i);
            }
        } else if (record.type == 2) {
            replies.push_back(&record);
            reply_record.push_back(i);
        } else if (record.type == 3) {
            int code = header[3], source = header[4];
            if ((code == 1 || code == 2) && source < 16) {
                LockEvent event{code, output.record_time[i], 0, 0, i};
                for (int k = 0; k < 4; k++)
                    event.frame_count |= uint32_t(header[size_t(5 + k)]) << (8 * k);
                for (int k = 9; k < 16; k++)
                    event.data = (event.data << 8) | header[size_t(k)];
                lock_events[size_t(source)].push_back(event);
                if (code == 2)
                    first_lock_record = std::min(first_lock_record, i);
            } else if (code == 5) {
                overflow_events++;
            } else if (code == 6) {
                flushed_events++;
                flushed_total += uint64_t(header[5]) | uint64_t(header[6]) << 8;
            } else if (code == 3 || code == 4) {
                clock_events++;
                clock_event_list.push_back({code, output.record_time[i]});
            }
        } else if (record.type == 4) {
            uint32_t count = uint32_t(header[4]) | uint32_t(header[5]) << 8 | uint32_t(header[6]) << 16 |
                             uint32_t(header[7]) << 24;
            trigger_list.push_back({count, output.record_time[i]});
            trigger_records++;
        } else if (record.type == 5 && header[3] < 16) {
            std::array<uint8_t, 8> group{};
            std::copy(header.begin() + 8, header.begin() + 16, group.begin());
            actual_groups[header[3]].push_back({group, uint16_t(header[4] | header[5] << 8), i});
        }
    }

    // Planted losses, to see that the comparisons catch them
    if (test.has("plant_drop_block")) {
        size_t elink = size_t(test.number("plant_drop_block", 0, 0)), index = size_t(test.number("plant_drop_block", 0, 1));
        bool dropped = elink < 64 && index < actual_blocks[elink].size();
        if (dropped) {
            actual_blocks[elink].erase(actual_blocks[elink].begin() + ptrdiff_t(index));
            actual_block_record[elink].erase(actual_block_record[elink].begin() + ptrdiff_t(index));
        }
        std::printf("planted: block %zu of elink %zu %s\n", index, elink, dropped ? "dropped" : "not found");
    }
    if (test.has("plant_drop_group")) {
        size_t lane = size_t(test.number("plant_drop_group", 0, 0)), index = size_t(test.number("plant_drop_group", 0, 1));
        bool dropped = lane < 16 && index < actual_groups[lane].size();
        if (dropped)
            actual_groups[lane].erase(actual_groups[lane].begin() + ptrdiff_t(index));
        std::printf("planted: slow-control group %zu of lane %zu %s\n", index, lane, dropped ? "dropped" : "not found");
    }
    std::printf("link words %llu, records %zu, idle words %llu, first idle at %.2f us\n",
                (unsigned long long)output.word_count, records.size(),
                (unsigned long long)output.decoder.idle_words, double(output.first_idle_time) / FS_PER_US);
    failure.check(output.word_count > 0, "output link carries words");
    if (excusing) {
        excused_code += output.code_errors - mark_code;
        excused_realign += output.realignments - mark_realign;
        excused_framing += output.decoder.errors.size() - mark_framing;
        excused_windows.back().fall = time;
    }
    for (const auto& window : excused_windows)
        std::printf("output link disturbed by a reset from %.2f to %.2f us\n", double(window.rise) / FS_PER_US,
                    double(window.fall) / FS_PER_US);
    if (!excused_windows.empty())
        std::printf("excused in those windows: %llu code errors, %llu realignments, %zu framing errors\n",
                    (unsigned long long)excused_code, (unsigned long long)excused_realign, excused_framing);
    uint64_t code_errors = output.code_errors - excused_code, realignments = output.realignments - excused_realign;
    failure.check(code_errors == 0 && realignments == 0,
                  "output link free of code errors and realignments (" + std::to_string(code_errors) + ", " +
                      std::to_string(realignments) + ")");
    size_t framing_errors = output.decoder.errors.size() - excused_framing;
    failure.check(framing_errors == 0,
                  "link decoder found no framing errors" +
                      (output.decoder.errors.empty() ? std::string() : ": " + output.decoder.errors[0]) +
                      (excused_framing ? " (" + std::to_string(excused_framing) + " excused)" : ""));

    // FRAME SPACING
    for (int n = 0; n < 16 && spacing_found; n++) {
        const Spacing& lane = spacing[size_t(n)];
        if (lane.delivered == 0)
            continue;
        std::printf("lane %d: %llu frames delivered at the elink decoder, %llu of them %llu cycles after the one before\n",
                    n, (unsigned long long)lane.delivered, (unsigned long long)lane.spaced,
                    (unsigned long long)frame_spacing);
        if (!lane.relocks.empty()) {
            std::printf("lane %d: first frames after a relock, cycles from the arrival of the last delivered frame "
                        "(modulo 18):", n);
            for (const Relock& relock : lane.relocks)
                std::printf(" %llu (%llu%s%s)", (unsigned long long)relock.gap, (unsigned long long)(relock.gap % 18),
                            relock.last_held ? ", last held" : "", relock.first_held ? ", first held" : "");
            std::printf("\n");
        }
        failure.check(lane.short_frames == 0 && lane.wrong_spacing == 0,
                      "lane " + std::to_string(n) + " delivered frames " + std::to_string(frame_spacing) +
                          " cycles apart at the elink decoder, each reaching cycle " + std::to_string(frame_reach) + " (" +
                          std::to_string(lane.wrong_spacing) + " spaced otherwise, " +
                          std::to_string(lane.short_frames) + " cut short" +
                          (lane.first_error.empty() ? std::string() : ", first " + lane.first_error) + ")");
    }
    for (const auto& change : flush_changes) {
        std::printf("flush time %d from %.3f us (core cycle %llu), cycles since the last delivered frame:", change.frames,
                    double(change.time) / FS_PER_US, (unsigned long long)change.cycle);
        for (int n = 0; n < 16; n++)
            if (change.offset[size_t(n)] != UINT64_MAX)
                std::printf(" lane %d %llu", n, (unsigned long long)change.offset[size_t(n)]);
        std::printf("\n");
    }

    // CAPTURED BITS
    // The aligner moves the delay taps all through the run (search retry, eye
    // scan, tracking), so the bits are compared per stretch of constant tap.
    // A stretch is checked when its sampling point, delay included, is more
    // than the peak jitter plus 50 ps from a data edge. The first 64 bits of a
    // stretch are skipped because the gearbox still holds bits of the old tap.
    if (capture_check) {
        uint64_t lanes_checked = 0;
        for (int n = 0; n < 16; n++) {
            if (!active(n))
                continue;
            Lane& lane = lanes[size_t(n)];
            const auto& bits = captured[size_t(n)];
            const auto& taps = captured_tap[size_t(n)];
            size_t errors = 0, compared = 0, stretches = 0, skipped = 0;
            size_t begin = 0;
            while (begin < bits.size()) {
                size_t end = begin;
                while (end < bits.size() && taps[end] == taps[begin])
                    end++;
                size_t start = begin + 64;
                double delay = double(taps[begin]) * TAP_DELAY;
                double sample = std::fmod(-lane.phase(0) - delay + 1e9 * LANE_UI, double(LANE_UI));
                double margin = std::min(sample, double(LANE_UI) - sample) - lane.settings.jitter_fs;
                begin = end;
                if (end < start + 2400 || lane.settings.drift_fs_per_us != 0 || lane.settings.fast_drift_fs_per_us != 0)
                    continue;
                if (margin <= 50000) {
                    skipped++;
                    continue;
                }
                int64_t estimate = int64_t((double(captured_time[size_t(n)][start]) - lane.phase(0) - delay) / LANE_UI);
                int64_t best_offset = 0;
                size_t best_errors = SIZE_MAX;
                for (int64_t offset = estimate - 48; offset <= estimate + 8; offset++) {
                    size_t count = 0;
                    for (size_t i = 0; i < 480; i++) {
                        int64_t index = offset + int64_t(i);
                        int sent = index < 0 ? 0 : lane.sent_frames[size_t(index / 120)][size_t(index % 120)];
                        count += bits[start + i] != sent;
                    }
                    if (count < best_errors)
                        best_errors = count, best_offset = offset;
                }
                for (size_t i = start; i < end; i++) {
                    int64_t index = best_offset + int64_t(i - start);
                    if (index < 0 || size_t(index / 120) >= lane.sent_frames.size())
                        break;
                    errors += bits[i] != lane.sent_frames[size_t(index / 120)][size_t(index % 120)];
                    compared++;
                }
                stretches++;
            }
            std::printf("lane %d: %zu bit errors in %zu over %zu stretches of constant tap, %zu near an edge\n", n,
                        errors, compared, stretches, skipped);
            if (stretches == 0)
                continue;
            lanes_checked++;
            failure.check(errors == 0, "lane " + std::to_string(n) + " captured without error away from the edges");
        }
        failure.check(lanes_checked > 0, "capture compared on at least one lane");
    }

    if (aligner_taps_found && test.number("check_taps", 1) != 0) {
        for (int n = 0; n < 16; n++) {
            if (!active(n))
                continue;
            failure.check(tap_differences[size_t(n)] == 0,
                          "lane " + std::to_string(n) + " aligner tap equal to the DELAYF tap (" +
                              std::to_string(tap_differences[size_t(n)]) + " of " +
                              std::to_string(tap_samples[size_t(n)]) + " samples differ, first at " +
                              std::to_string(tap_first_difference[size_t(n)]) + " us, at the end " +
                              std::to_string(aligner_last[size_t(n)]) + " and " +
                              std::to_string(lane_tap[size_t(n)]) + ")");
        }
    }

    // REPLIES
    // Replies are matched to commands by tag. A command whose reply can be
    // flushed by a reset of the core or output domain, or that arrives while
    // the link restarts, may go without one. Every other command gets its
    // reply, in command order.
    auto first_fall_after = [&](int domain, uint64_t at) {
        for (const auto& interval : domain_intervals[size_t(domain)])
            if (interval.rise >= at && interval.fall)
                return interval.fall;
        return end_time;
    };
    std::vector<Interval> reply_risk;
    for (int domain : {CORE, OUTPUT})
        for (size_t k = 1; k < domain_intervals[size_t(domain)].size(); k++) {
            const auto& interval = domain_intervals[size_t(domain)][k];
            reply_risk.push_back({interval.rise, (interval.fall ? interval.fall : end_time) + 3 * FS_PER_US});
        }
    for (uint64_t at : board_resets)
        if (at > 0)
            reply_risk.push_back({at, first_fall_after(OUTPUT, at) + 3 * FS_PER_US});
    for (uint64_t at : clock_stops)
        reply_risk.push_back({at, first_fall_after(OUTPUT, at) + 3 * FS_PER_US});
    auto may_lose = [&](size_t index) {
        if (must_lose.count(index))
            return true;
        if (std::count(dropped_commands.begin(), dropped_commands.end(), index))
            return true;
        if (must_reply.count(index))
            return false;
        uint64_t sent = return_link.commands[index].time;
        for (const auto& risk : reply_risk)
            if (sent < risk.fall && sent + 6 * FS_PER_US > risk.rise)
                return true;
        return false;
    };

    std::map<uint16_t, uint32_t> reset_values = {{0, 0x464C4131}, {1, 1}, {2, 0}, {3, 4008}, {4, 0}};
    for (int n = 0; n < 16; n++)
        reset_values[uint16_t(0x10 + n)] = 0;
    std::map<uint16_t, uint32_t> shadow = reset_values;
    std::set<uint16_t> unknown;
    std::vector<size_t> command_reply(return_link.commands.size(), SIZE_MAX);
    bool replies_match = true;
    size_t next_reply_command = 0, lost_replies = 0;
    uint64_t previous_sent = 0;
    auto apply_board_resets = [&](uint64_t until) {
        for (uint64_t at : board_resets)
            if (at > 0 && at > previous_sent && at <= until) {
                shadow = reset_values;
                unknown.clear();
            }
        previous_sent = until;
    };
    for (size_t i = 0; i < replies.size(); i++) {
        const auto& header = replies[i]->header;
        size_t c = next_reply_command;
        while (c < return_link.commands.size() && return_link.commands[c].tag != header[3])
            c++;
        if (c == return_link.commands.size()) {
            std::printf("reply %zu: tag %d matches no command still due\n", i, header[3]);
            replies_match = false;
            break;
        }
        for (; next_reply_command < c; next_reply_command++) {
            const auto& skipped = return_link.commands[next_reply_command];
            apply_board_resets(skipped.time);
            if (!may_lose(next_reply_command)) {
                std::printf("command %zu (tag %d, address 0x%04x) got no reply\n", next_reply_command, skipped.tag,
                            skipped.address);
                replies_match = false;
            } else {
                lost_replies++;
                if (skipped.opcode == 2)
                    unknown.insert(skipped.address);
            }
        }
        next_reply_command = c + 1;
        command_reply[c] = reply_record[i];
        const auto& command = return_link.commands[c];
        apply_board_resets(command.time);
        uint16_t address = uint16_t(header[6] | header[7] << 8);
        uint32_t data = uint32_t(header[8]) | uint32_t(header[9]) << 8 | uint32_t(header[10]) << 16 |
                        uint32_t(header[11]) << 24;
        bool ok = header[3] == command.tag && header[5] == command.opcode && address == command.address;
        if (must_lose.count(c)) {
            std::printf("command %zu sent during an output reset got a reply\n", c);
            ok = false;
        }
        auto value = read_values.find(c);
        if (value != read_values.end() && (header[4] != 0 || data != value->second)) {
            std::printf("reply %zu: read of 0x%04x returned 0x%08x status %d, expected 0x%08x\n", i,
                        command.address, data, header[4], value->second);
            ok = false;
        }
        uint16_t a = command.address;
        bool mapped = a <= 0x0C || (a >= 0x10 && a <= 0x4F) || (a >= 0x100 && a <= 0x1AF) || (a >= 0x1F0 && a <= 0x203);
        if (!mapped)
            ok = ok && header[4] == 1;
        auto known = shadow.find(command.address);
        if (known != shadow.end()) {
            bool writable = command.address >= 2;
            if (command.opcode == 2 && writable) {
                uint32_t stored = command.data;
                if (command.address >= 0x10)
                    stored &= 0xF;
                known->second = stored;
                unknown.erase(command.address);
                ok = ok && header[4] == 0 && data == command.data;
            } else if (command.opcode == 2) {
                ok = ok && header[4] == 3;
            } else {
                ok = ok && header[4] == 0 && (unknown.count(command.address) || data == known->second);
            }
        }
        if (!ok) {
            std::printf("reply %zu: tag %d status %d opcode %d address 0x%04x data 0x%08x\n", i, header[3],
                        header[4], header[5], address, data);
            replies_match = false;
        }
    }
    for (; next_reply_command < return_link.commands.size(); next_reply_command++) {
        const auto& skipped = return_link.commands[next_reply_command];
        if (!may_lose(next_reply_command)) {
            std::printf("command %zu (tag %d, address 0x%04x) got no reply\n", next_reply_command, skipped.tag,
                        skipped.address);
            replies_match = false;
        } else {
            lost_replies++;
        }
    }
    if (lost_replies)
        std::printf("%zu commands without a reply, each sent into a reset window or with read_or_drop\n",
                    lost_replies);
    failure.check(replies_match, "one reply per command, in order, with the expected data (" +
                                     std::to_string(replies.size()) + " of " +
                                     std::to_string(return_link.commands.size()) + ")");
    bool configured = config_sent;
    for (size_t command : config_commands)
        configured = configured && command_reply[command] < first_lock_record;
    failure.check(configured, "configuration replies (" + std::to_string(config_commands.size()) +
                                  ") came back before the first lane locked");
    for (const auto& [sent, commands] : reconfigurations) {
        size_t first_lock_after = SIZE_MAX;
        for (const auto& events : lock_events)
            for (const auto& event : events)
                if (event.code == 2 && event.time > sent)
                    first_lock_after = std::min(first_lock_after, event.record);
        bool again = true;
        for (size_t command : commands)
            again = again && command_reply[command] < first_lock_after;
        failure.check(again, "configuration sent again at " + std::to_string(int(double(sent) / FS_PER_US)) +
                                 " us came back before the first lane locked after the board reset");
    }
    failure.check(reconfigurations.size() == size_t(std::count_if(board_resets.begin(), board_resets.end(),
                                                                  [](uint64_t at) { return at > 0; })) ||
                      configuration.empty(),
                  "configuration sent again after every board reset");

    // ACCESSES AFTER DOMAIN RESETS
    for (const auto& access : accesses) {
        const auto& command = return_link.commands[access.command];
        uint64_t reset_end = first_fall_after(access.domain, access.reset_start);
        auto taken = std::lower_bound(command_valid_rises.begin(), command_valid_rises.end(), command.time);
        double after = taken == command_valid_rises.end() ? -1 : (double(*taken) - double(reset_end)) / 1e6;
        std::printf("access after the %s reset from %.3f to %.3f us: tag %d sent at %.3f us, cmd_valid %.2f ns "
                    "after the reset ended, %s\n",
                    domain_names[size_t(access.domain)].c_str(), double(access.reset_start) / FS_PER_US,
                    double(reset_end) / FS_PER_US, command.tag, double(command.time) / FS_PER_US, after,
                    command_reply[access.command] != SIZE_MAX ? "answered" : "no reply");
    }

    // Every stop of the bc clock, also those inside a board reset
    std::vector<uint64_t> absences = clock_stops, absence_ends = clock_returns;
    absences.insert(absences.end(), late_clocks.begin(), late_clocks.end());
    absence_ends.insert(absence_ends.end(), late_clock_returns.begin(), late_clock_returns.end());

    // EXPECTED BLOCKS
    // Each lane's model starts at the first delivered frame that the locked
    // event names, with the frame before it passed undelivered to seed the
    // descrambler.
    double tail_frames = tail_us * FS_PER_US / double(FRAME_PERIOD);
    std::set<int> expect_relock, expect_recentre, expect_tracking;
    for (const auto& value : test.settings["expect_relock"])
        expect_relock.insert(std::stoi(value));
    for (const auto& value : test.settings["expect_recentre"])
        expect_recentre.insert(std::stoi(value));
    for (const auto& value : test.settings["expect_tracking"])
        expect_tracking.insert(std::stoi(value));
    double tracking_from_us = test.number("tracking_from_us", 0);
    int max_align_frames = int(test.number("max_align_frames", 1000));
    int max_startup_frames = int(test.number("max_startup_frames", 40080));
    bool relock_after_reset = test.number("relock_after_reset", 1) != 0;
    uint64_t compared_blocks = 0, compared_bytes = 0, compared_flushed = 0, missing_tail = 0;
    uint64_t padded_flushed = 0, padded_1023 = 0, split_ends = 0;
    std::set<size_t> split_lengths;        // chunks out in more than one block
    double latency_sum = 0, latency_max = -1e9;
    uint64_t latency_count = 0;
    int latency_elink = -1;
    bool check_chunks = test.number("check_chunks", 0) != 0;
    uint64_t chunks_compared = 0, chunks_due = 0, chunks_open = 0;
    int chunk_elinks = 0;
    uint64_t groups_compared = 0;
    std::array<uint64_t, 3> codewords{};   // corrected with one symbol, with two, uncorrectable
    uint64_t miscorrected_frames = 0, rs_flagged = 0;

    // Core resets split every lane into epochs. An epoch starts at the lane's
    // first locked event after the reset and holds its records up to the
    // next such event. Each epoch has a model of its own, because the core
    // discards open blocks and restarts the sequence numbers. An epoch cut by
    // a core reset need only show a prefix of its model's blocks, since blocks
    // still in the rings or the output FIFO are dropped without an event.
    auto overlaps_core = [&](uint64_t from, uint64_t to) {
        for (size_t k = 1; k < domain_intervals[CORE].size(); k++) {
            const auto& interval = domain_intervals[CORE][k];
            if (interval.rise < to && (interval.fall ? interval.fall : end_time) > from)
                return true;
        }
        return false;
    };
    std::vector<uint64_t> core_resets, output_flushes;
    std::array<std::vector<uint64_t>, 2> capture_resets;
    for (size_t k = 1; k < domain_intervals[CORE].size(); k++)
        core_resets.push_back(domain_intervals[CORE][k].rise);
    for (size_t k = 1; k < domain_intervals[OUTPUT].size(); k++) {
        const auto& interval = domain_intervals[OUTPUT][k];
        if (!overlaps_core(interval.rise - FS_PER_US, (interval.fall ? interval.fall : end_time) + FS_PER_US))
            output_flushes.push_back(interval.rise);
    }
    for (int side = 0; side < 2; side++)
        for (size_t k = 1; k < domain_intervals[size_t(side)].size(); k++) {
            const auto& interval = domain_intervals[size_t(side)][k];
            if (!overlaps_core(interval.rise - FS_PER_US, (interval.fall ? interval.fall : end_time) + FS_PER_US))
                capture_resets[size_t(side)].push_back(interval.rise);
        }
    for (int domain = 0; domain < 5; domain++)
        for (size_t k = 1; k < domain_intervals[size_t(domain)].size(); k++)
            std::printf("%s reset from %.3f to %.3f us\n", domain_signals[size_t(domain)].c_str(),
                        double(domain_intervals[size_t(domain)][k].rise) / FS_PER_US,
                        double(domain_intervals[size_t(domain)][k].fall) / FS_PER_US);
    uint64_t flush_skipped = 0;

    bool relock_phase_noted = false;
    for (int n = 0; n < 16; n++) {
        Lane& lane = lanes[size_t(n)];
        const auto& lane_events = lock_events[size_t(n)];
        if (!active(n)) {
            const auto& events = lane_events;
            size_t blocks = 0;
            for (int slot = 0; slot < 4; slot++)
                blocks += actual_blocks[size_t(4 * n + slot)].size();
            failure.check(events.empty() && blocks == 0, "idle lane " + std::to_string(n) + " silent (" +
                                                             std::to_string(events.size()) + " lock events, " +
                                                             std::to_string(blocks) + " blocks)");
            continue;
        }

        // Epochs between core resets
        struct Epoch {
            size_t begin_record, end_record, end_frame;
            uint64_t start_time, end_time;
        };
        std::vector<Epoch> epochs = {{0, SIZE_MAX, lane.sent_frames.size(), 0, UINT64_MAX}};
        for (uint64_t reset : core_resets) {
            auto relock = std::find_if(lane_events.begin(), lane_events.end(),
                                       [&](const LockEvent& e) { return e.code == 2 && e.time > reset; });
            epochs.back().end_time = reset;
            epochs.back().end_frame =
                size_t(std::lower_bound(lane.frame_start.begin(), lane.frame_start.end(), reset) - lane.frame_start.begin());
            bool relocked = relock != lane_events.end();
            if (relock_after_reset || relocked)
                failure.check(relocked, "lane " + std::to_string(n) + " locked again after the core reset at " +
                                            std::to_string(int(double(reset) / FS_PER_US)) + " us");
            if (!relocked)
                break;
            epochs.back().end_record = relock->record;
            epochs.push_back({relock->record, SIZE_MAX, lane.sent_frames.size(), reset, UINT64_MAX});
        }

        for (size_t epoch = 0; epoch < epochs.size(); epoch++) {
        const Epoch& span = epochs[epoch];
        // The last epoch runs to the end, unless a reset cut it and the lane
        // had not relocked by the end (relock_after_reset 0).
        bool last_epoch = span.end_time == UINT64_MAX;
        size_t end_frame = span.end_frame;
        std::string where = epochs.size() > 1 ? " in epoch " + std::to_string(epoch) : "";
        std::vector<LockEvent> events;
        for (const auto& event : lane_events)
            if (event.record >= span.begin_record && event.record < span.end_record)
                events.push_back(event);
        std::array<std::vector<fla::Block>, 4> epoch_blocks;
        std::array<std::vector<uint64_t>, 4> epoch_block_time;
        for (int slot = 0; slot < 4; slot++) {
            const auto& blocks = actual_blocks[size_t(4 * n + slot)];
            const auto& at = actual_block_record[size_t(4 * n + slot)];
            for (size_t i = 0; i < blocks.size(); i++)
                if (at[i] >= span.begin_record && at[i] < span.end_record) {
                    epoch_blocks[size_t(slot)].push_back(blocks[i]);
                    epoch_block_time[size_t(slot)].push_back(output.record_time[at[i]]);
                }
        }
        int locks = 0, losses = 0;
        for (const auto& event : events)
            (event.code == 2 ? locks : losses)++;
        if (events.empty() && !last_epoch)
            continue;
        int stopped = !events.empty() && stop_time[size_t(n)] > events[0].time && stop_time[size_t(n)] < end_time &&
                      stop_time[size_t(n)] < span.end_time;

        // Events of one source leave in the order they happened, so the lane's
        // events take turns from a locked one on, and their frame counts
        // rise: a lost event names the last frame delivered since the locked
        // one, and the next locked event a later frame. The lane ends locked
        // unless it was stopped or a core reset cut the epoch.
        if (!events.empty()) {
            bool in_turn = events[0].code == 2;
            std::string order;
            for (size_t k = 0; k < events.size(); k++) {
                if (k > 0) {
                    const LockEvent& before = events[k - 1];
                    in_turn = in_turn && events[k].code != before.code &&
                              (events[k].code == 1 ? events[k].frame_count >= before.frame_count
                                                   : events[k].frame_count > before.frame_count);
                }
                char text[80];
                std::snprintf(text, sizeof text, "%s%s %u at %.1f us", k ? ", " : "",
                              events[k].code == 2 ? "locked" : "lost", events[k].frame_count,
                              double(events[k].time) / FS_PER_US);
                order += text;
            }
            if (last_epoch && !stopped)
                in_turn = in_turn && events.back().code == 2;
            failure.check(in_turn, "lane " + std::to_string(n) + " events in the order they happened (" + order + ")" +
                                       where);
        }

        // A capture reset of the lane's side after it locked costs one loss
        // and one relock.
        int relocks = 0;
        uint64_t locked_at = events.empty() ? UINT64_MAX : events[0].time;
        for (uint64_t reset : capture_resets[n < 8 ? 0 : 1])
            relocks += reset > locked_at && reset < span.end_time;
        if (expect_relock.count(n)) {
            failure.check(losses >= 1 && locks >= 2, "lane " + std::to_string(n) + " reports a relock (" +
                                                         std::to_string(losses) + " lost, " +
                                                         std::to_string(locks) + " locked)" + where);
        } else if (relocks == 0) {
            failure.check(locks == 1 && losses == stopped,
                          "lane " + std::to_string(n) + " locked once and kept lock" +
                              (stopped ? std::string(" until its stop") : std::string()) + " (" +
                                                         std::to_string(losses) + " lost, " +
                                                         std::to_string(locks) + " locked)" + where);
        } else {
            failure.check(locks == 1 + relocks && losses == relocks,
                          "lane " + std::to_string(n) + " lost lock and relocked once per capture reset (" +
                              std::to_string(relocks) + " resets, " + std::to_string(losses) + " lost, " +
                              std::to_string(locks) + " locked)" + where);
        }
        if (locks == 0)
            continue;

        // Frame index of each locked event
        std::vector<size_t> first_frame;
        for (const auto& event : events) {
            if (event.code != 2)
                continue;
            size_t found = SIZE_MAX;
            for (size_t index = lane.clean_frames.size(); index-- > 0;) {
                if (frame_field(lane.clean_frames[index]) == event.data) {
                    found = index;
                    break;
                }
            }
            failure.check(found != SIZE_MAX, "lane " + std::to_string(n) + " first delivered frame found in the sent stream");
            if (found == SIZE_MAX)
                break;
            first_frame.push_back(found);
        }
        if (first_frame.empty() || first_frame.size() != size_t(locks))
            continue;
        if (follow_flush)
            failure.check(epoch == 0 && first_frame.size() == 1,
                          "lane " + std::to_string(n) + " locked once, as flush_changes needs");
        if (epoch > 0)
            std::printf("lane %d epoch %zu from the core reset at %.2f us: first delivered frame %zu sent at %.2f us\n",
                        n, epoch, double(span.start_time) / FS_PER_US, first_frame[0],
                        double(lane.frame_start[first_frame[0]]) / FS_PER_US);
        const LockEvent& first_lock = *std::find_if(events.begin(), events.end(),
                                                    [](const LockEvent& e) { return e.code == 2; });

        // A re-centre loads the delay while the lane delivers.
        if (expect_recentre.count(n)) {
            size_t loads = size_t(std::count_if(tap_loads[size_t(n)].begin(), tap_loads[size_t(n)].end(),
                                                [&](uint64_t at) { return at > first_lock.time; }));
            failure.check(loads > 0, "lane " + std::to_string(n) + " re-centred after its first lock (" +
                                         std::to_string(loads) + " loads of the delay)");
        }

        // The first tracking step or re-centre after the first lock shows
        // that the drift has brought the lane to an edge, and when.
        if (expect_tracking.count(n)) {
            uint64_t first_move = UINT64_MAX;
            for (const auto* times : {&tap_moves[size_t(n)], &tap_loads[size_t(n)]})
                for (uint64_t at : *times)
                    if (at > first_lock.time)
                        first_move = std::min(first_move, at);
            bool moved = first_move != UINT64_MAX;
            failure.check(moved && double(first_move) >= tracking_from_us * FS_PER_US,
                          "lane " + std::to_string(n) + " tracked its first edge from " +
                              test.text("tracking_from_us", "0") + " us on (" +
                              (moved ? "first move at " + std::to_string(int(double(first_move) / FS_PER_US)) + " us"
                                     : std::string("no move")) +
                              ")");
        }

        // Every lane starts up together and the alignment engine scans them
        // one after another, so the first lock is held to the board bound.
        // Only a lane realigning alone is held to the lane bound (below).
        failure.check(first_lock.frame_count <= uint32_t(max_startup_frames),
                      "lane " + std::to_string(n) + " aligned within " + std::to_string(max_startup_frames) +
                          " frames of " +
                          (epoch == 0 ? std::string("start-up")
                                      : "the core reset at " + std::to_string(int(double(span.start_time) / FS_PER_US)) +
                                            " us") +
                          " (frame count " + std::to_string(first_lock.frame_count) + ", first delivered frame " +
                          std::to_string(first_frame[0]) + ")");

        // The board must deliver again within 10 ms of the clock's return.
        for (size_t k = 0; k < absences.size(); k++) {
            bool first_after = span.start_time >= absences[k] &&
                               (epoch == 0 || epochs[epoch - 1].start_time < absences[k]);
            if (!first_after)
                continue;
            double after = (double(lane.frame_start[first_frame[0]]) - double(absence_ends[k])) / FS_PER_US;
            failure.check(after <= 10000, "lane " + std::to_string(n) + " delivers within 10 ms of the clock return at " +
                                              std::to_string(int(double(absence_ends[k]) / FS_PER_US)) + " us (" +
                                              std::to_string(int(after)) + " us)");
        }

        // SAMPLED FRAMES
        // The model is fed what the lane sampled, because frames delivered
        // on the data edge before a loss carry sampling errors. Each delivery
        // is found in the sampled stream at its first frame, and from there
        // the aligner cuts a frame every 120 bits.
        const auto& words = sampled_words[size_t(n)];
        const auto& word_times = sampled_times[size_t(n)];
        int64_t samples = int64_t(words.size()) * 20;
        auto sample = [&](int64_t index) {
            return uint8_t((words[size_t(index / 20)] >> (19 - int(index % 20))) & 1);
        };
        std::vector<int64_t> sample_base;       // bit index of frame 0 in each delivery
        for (size_t f : first_frame) {
            int64_t estimate = 20 * int64_t(std::lower_bound(word_times.begin(), word_times.end(),
                                                             lane.frame_start[f]) - word_times.begin());
            int64_t best = INT64_MIN;
            size_t best_errors = SIZE_MAX;
            for (int64_t start = estimate - 40; start <= estimate + 80; start++) {
                if (start < 0 || start + 480 > samples || f + 4 > lane.sent_frames.size())
                    continue;
                size_t errors = 0;
                for (int64_t i = 0; i < 480 && errors < best_errors; i++)
                    errors += sample(start + i) != lane.sent_frames[f + size_t(i / 120)][size_t(i % 120)];
                if (errors < best_errors)
                    best_errors = errors, best = start;
            }
            failure.check(best_errors == 0, "lane " + std::to_string(n) + " first delivered frame " +
                                                std::to_string(f) + " found in the sampled stream");
            sample_base.push_back(best == INT64_MIN ? best : best - 120 * int64_t(f));
        }
        auto sampled_frame = [&](size_t index, size_t delivery) -> fla::Bits {
            int64_t base = sample_base[std::min(delivery, sample_base.size() - 1)];
            int64_t start = base == INT64_MIN ? -1 : base + 120 * int64_t(index);
            if (start < 0 || start + 120 > samples)
                return lane.sent_frames[index];
            fla::Bits frame(120);
            for (int64_t i = 0; i < 120; i++)
                frame[size_t(i)] = sample(start + i);
            return frame;
        };

        // Relock gaps of this epoch, one per first frame after the first
        std::vector<uint64_t> relock_gaps;
        for (const auto& relock : spacing[size_t(n)].relocks)
            if (relock.time >= span.start_time && relock.time < span.end_time)
                relock_gaps.push_back(relock.gap);
        if (spacing_found && (first_frame.size() > 1 || !relock_gaps.empty())) {
            failure.check(relock_gaps.size() + 1 == first_frame.size(),
                          "lane " + std::to_string(n) + " relock gaps measured at the elink decoder for every relock (" +
                              std::to_string(relock_gaps.size()) + " gaps, " + std::to_string(first_frame.size() - 1) +
                              " relocks)" + where);
            if (relock_gaps.size() + 1 != first_frame.size())
                relock_gaps.clear();
        } else if (first_frame.size() > 1 && !relock_phase_noted) {
            std::printf("relock phase not measured, the model takes one frame time per sent frame of a relock\n");
            relock_phase_noted = true;
        }

        // Build the expectation, trying each possible last delivered frame
        // before a lock loss.
        auto build = [&](const std::vector<size_t>& last_frames, std::vector<ExpectedBlock>& expected,
                         std::vector<std::array<uint8_t, 8>>& groups, std::vector<size_t>& group_frames,
                         std::vector<fla::LaneReceiver::Stats>* trail = nullptr) {
            fla::LaneReceiver receiver;
            group_frames.clear();
            receiver.lane = n;
            receiver.mode = lane.settings.mode;
            receiver.set_mode(lane.settings.mode);
            receiver.flush_frames = flush_frames;
            receiver.slow_control_enable = lane.settings.slow_control;
            // Flush time changes by sent frame index. A change seen in the
            // first three cycles of a frame time reaches that frame's ticks.
            std::vector<std::pair<size_t, int>> flush_from;
            for (const auto& change : flush_changes) {
                uint64_t before = change.delivered_before[size_t(n)];
                if (before > 0 && change.offset[size_t(n)] < 3)
                    before--;
                flush_from.push_back({first_frame[0] + size_t(before), change.frames});
            }
            size_t segment = 0;
            size_t stop = segment < last_frames.size() ? last_frames[segment] : end_frame;
            size_t index = first_frame[0];
            if (index > 0)
                receiver.frame(sampled_frame(index - 1, 0), false, false);
            bool first = true;
            int cut = 0;

            // Blocks also close by age while the lane is not delivering.
            size_t collected = receiver.closed_blocks.size();
            auto collect = [&](size_t at) {
                for (; collected < receiver.closed_blocks.size(); collected++)
                    expected.push_back({receiver.closed_blocks[collected], at});
                while (group_frames.size() < receiver.slow_control_groups.size())
                    group_frames.push_back(at);
                if (trail) {
                    if (trail->size() <= at)
                        trail->resize(at + 1);
                    (*trail)[at] = receiver.stats;
                }
            };
            while (index < end_frame) {
                if (index == stop) {
                    receiver.lock_lost();
                    segment++;
                    size_t next = segment < first_frame.size() ? first_frame[segment] : end_frame;
                    if (next >= end_frame) {
                        for (; index + 1 < next; index++) {
                            receiver.tick();
                            collect(index);
                        }
                        break;
                    }

                    // One call per frame time the decoder ran through, the
                    // last with the frame before the first for the
                    // descrambler. Sent frames count them where the gap was
                    // not measured.
                    size_t calls = next > index ? next - index : 0;
                    cut = 0;
                    if (segment <= relock_gaps.size()) {
                        calls = size_t((relock_gaps[segment - 1] - 1) / 18);
                        cut = int(relock_gaps[segment - 1] % 18);
                    }
                    for (size_t call = 0; call < calls; call++) {
                        if (call + 1 < calls)
                            receiver.tick();
                        else
                            receiver.frame(sampled_frame(next - 1, segment), false, false);
                        collect(std::min(index + call, next - 1));
                    }
                    index = std::max(index, next);
                    stop = segment < last_frames.size() ? last_frames[segment] : end_frame;
                    first = true;
                    continue;
                }
                for (const auto& [from, frames] : flush_from)
                    if (index == from)
                        receiver.flush_frames = frames;
                receiver.frame(sampled_frame(index, segment), first, true, first ? cut : 0);
                first = false;
                collect(index);
                index++;
            }
            groups = receiver.slow_control_groups;
        };

        // Blocks lost to an output FIFO flush are skipped when the reset fell
        // between the blocks out on either side and the block had closed
        // before it.
        auto flushed_away = [&](const ExpectedBlock& block, uint64_t before, uint64_t after) {
            uint64_t closed = lane.frame_start[std::min(block.closed_at, lane.frame_start.size() - 1)];
            for (uint64_t reset : output_flushes)
                if (closed < reset && before < reset && reset < after)
                    return true;
            return false;
        };

        auto compare = [&](const std::vector<ExpectedBlock>& expected, bool report) {
            bool ok = true;
            int slots = lane.settings.mode == 2 ? 1 : lane.settings.mode == 1 ? 2 : 4;
            for (int slot = 0; slot < 4; slot++) {
                int elink = 4 * n + slot;
                std::vector<const ExpectedBlock*> mine;
                for (const auto& block : expected)
                    if (block.block.elink == elink)
                        mine.push_back(&block);
                const auto& actual = epoch_blocks[size_t(slot)];
                const auto& arrived = epoch_block_time[size_t(slot)];
                if (slot >= slots && !actual.empty())
                    ok = false;
                size_t i = 0, j = 0;
                size_t open_length = 0;
                bool open_chunk = false;
                for (; j < mine.size(); j++) {
                    if (i < actual.size() && same_block(actual[i], mine[j]->block)) {
                        if (report) {
                            compared_blocks++;
                            compared_bytes += actual[i].used;
                            compared_flushed += actual[i].flags & 1;

                            // Block ends
                            padded_flushed += (actual[i].flags & 1) && actual[i].used < 1024;
                            padded_1023 += actual[i].used == 1023;
                            std::vector<fla::Subchunk> parts;
                            std::string error;
                            fla::block_parse(actual[i], parts, error);
                            if (!parts.empty() && (parts.back().type == 1 || parts.back().type == 2))
                                split_ends++;
                            for (const auto& part : parts) {
                                if (part.type == 0 || part.type == 1)
                                    open_length = 0;
                                open_length += part.data.size();
                                if (part.type == 3 && open_chunk)
                                    split_lengths.insert(open_length);
                                open_chunk = part.type == 1 || (part.type == 2 && open_chunk);
                            }
                            size_t closed = std::min(mine[j]->closed_at, lane.frame_start.size() - 1);
                            double latency = (double(arrived[i]) - double(lane.frame_start[closed] + FRAME_PERIOD)) / 1e9;
                            latency_sum += latency;
                            latency_count++;
                            if (latency > latency_max)
                                latency_max = latency, latency_elink = elink;
                        }
                        i++;
                        continue;
                    }
                    if (flushed_away(*mine[j], i > 0 ? arrived[i - 1] : 0, i < actual.size() ? arrived[i] : UINT64_MAX)) {
                        if (report) {
                            flush_skipped++;
                            std::printf("elink %d block %zu (sequence %u) lost to an output FIFO flush\n", elink, j,
                                        mine[j]->block.sequence);
                        }
                        continue;
                    }
                    if (i < actual.size()) {
                        if (report) {
                            int byte = 0;
                            while (byte < 1024 && actual[i].bytes[size_t(byte)] == mine[j]->block.bytes[size_t(byte)])
                                byte++;
                            std::printf("elink %d block %zu differs: sequence %u/%u used %u/%u flags %02x/%02x, first byte %d, "
                                        "out at %.2f us, closed by the model at %.2f us%s\n",
                                        elink, i, actual[i].sequence, mine[j]->block.sequence, actual[i].used,
                                        mine[j]->block.used, actual[i].flags, mine[j]->block.flags, byte,
                                        double(arrived[i]) / FS_PER_US,
                                        double(lane.frame_start[std::min(mine[j]->closed_at, lane.frame_start.size() - 1)]) /
                                            FS_PER_US,
                                        where.c_str());
                            for (const fla::Block* shown : {&actual[i], &mine[j]->block}) {
                                std::vector<fla::Subchunk> parts;
                                std::string error;
                                fla::block_parse(*shown, parts, error);
                                std::string list;
                                for (size_t k = 0; k < parts.size(); k++)
                                    list += " " + std::to_string(parts[k].data.size()) + "/" +
                                            std::to_string(parts[k].type) + "/" + std::to_string(parts[k].flags);
                                std::printf("  %s subchunks (length/type/flags):%s\n",
                                            shown == &actual[i] ? "out" : "model", list.c_str());
                            }
                        }
                        ok = false;
                        break;
                    }
                    if (!last_epoch)
                        break;
                    if (double(mine[j]->closed_at) + tail_frames < double(end_frame)) {
                        if (report)
                            std::printf("elink %d block %zu closed at frame %zu of %zu never came out\n", elink, j,
                                        mine[j]->closed_at, end_frame);
                        ok = false;
                        break;
                    }
                    if (report)
                        missing_tail++;
                }
                if (ok && i < actual.size()) {
                    if (report)
                        std::printf("elink %d: %zu blocks out, model closed %zu%s\n", elink, actual.size(), mine.size(),
                                    where.c_str());
                    ok = false;
                }
            }
            return ok;
        };

        std::vector<ExpectedBlock> expected;
        std::vector<std::array<uint8_t, 8>> groups;
        std::vector<size_t> group_frames;
        std::vector<size_t> matched_last;
        bool matched = false;
        if (losses == 0) {
            build({}, expected, groups, group_frames);
            matched = compare(expected, true);
        } else {
            // A lost event names the last delivered frame by its frame count.
            // Frames are delivered without a gap from the locked frame on, so
            // the count difference to the locked event gives its index.
            std::vector<size_t> named_last;
            bool named = true;
            int lock_index = -1;
            uint32_t lock_count = 0;
            for (const auto& event : events) {
                if (event.code == 2) {
                    lock_index++;
                    lock_count = event.frame_count;
                    continue;
                }
                if (event.frame_count == 0 || lock_index < 0) {
                    named = false;
                    break;
                }
                bool after = event.frame_count >= lock_count;
                failure.check(after, "lane " + std::to_string(n) + " lost event names a frame after the locked one (" +
                                         std::to_string(event.frame_count) + ", locked " +
                                         std::to_string(lock_count) + ")");
                size_t delivered = after ? size_t(event.frame_count - lock_count) + 1 : 0;
                named_last.push_back(std::min(first_frame[size_t(lock_index)] + delivered, end_frame));
                if (size_t(lock_index) + 1 < first_frame.size())
                    failure.check(named_last.back() <= first_frame[size_t(lock_index) + 1],
                                  "lane " + std::to_string(n) + " lost event names a frame before the next first " +
                                      "delivered frame (" + std::to_string(named_last.back() - 1) + ", next " +
                                      std::to_string(first_frame[size_t(lock_index) + 1]) + ")");
            }

            // Without a named frame (a failed check above), one candidate last
            // frame per loss is searched over the 80 frames (20 us) before the
            // loss event, to help the diagnosis.
            std::vector<size_t> last_frames;
            for (const auto& event : events) {
                if (event.code != 1)
                    continue;
                size_t at = size_t(double(event.time) / double(FRAME_PERIOD));
                last_frames.push_back(std::min(at, end_frame));
            }
            if (named) {
                last_frames = named_last;
                build(last_frames, expected, groups, group_frames);
                matched = compare(expected, false);
                matched_last = last_frames;
            }
            failure.check(named, "lane " + std::to_string(n) + " lost events name the last delivered frame");
            if (named && !matched) {
                // Diagnosis only: which nearby last frame the blocks fit
                for (size_t k = 0; k < named_last.size(); k++)
                    for (int shift = -4; shift <= 4; shift++) {
                        std::vector<size_t> candidate = named_last;
                        candidate[k] = size_t(int64_t(candidate[k]) + shift);
                        std::vector<ExpectedBlock> trial;
                        std::vector<std::array<uint8_t, 8>> unused;
                        std::vector<size_t> unused_frames;
                        build(candidate, trial, unused, unused_frames);
                        if (compare(trial, false))
                            std::printf("lane %d: blocks fit loss %zu with last frame %zu instead of the named %zu\n",
                                        n, k, candidate[k], named_last[k]);
                    }
            }
            for (int back = 0; back <= 80 && !matched && !named; back++) {
                std::vector<size_t> candidate = last_frames;
                for (auto& value : candidate)
                    value = value > size_t(back) ? value - size_t(back) : 0;
                expected.clear();
                build(candidate, expected, groups, group_frames);
                matched = compare(expected, false);
                if (matched)
                    matched_last = candidate;
            }
            if (!matched && !named) {
                expected.clear();
                build(last_frames, expected, groups, group_frames);
                matched_last = last_frames;
            }
            compare(expected, true);
        }
        failure.check(matched, "lane " + std::to_string(n) + " blocks equal to the model, every elink" + where);

        // Statistics after every frame, for the counter reads
        if (test.number("check_statistics", 0) != 0) {
            LaneCounts& counts = lane_counts[size_t(n)];
            std::vector<ExpectedBlock> unused_blocks;
            std::vector<std::array<uint8_t, 8>> unused_groups;
            std::vector<size_t> unused_group_frames;
            counts.trail.clear();
            build(matched_last, unused_blocks, unused_groups, unused_group_frames, &counts.trail);
            counts.modelled = epochs.size() == 1 && !counts.trail.empty();
        }

        // Injected errors in the frames from the first delivered one on, as
        // the model decodes them
        if (lane.settings.errors.model != fla::ErrorModel::none) {
            std::array<uint64_t, 3> lane_codewords{};
            uint64_t lane_miscorrected = 0, lane_flagged = 0;
            for (size_t index = first_frame[0]; index < lane.sent_frames.size(); index++) {
                if (lane.sent_frames[index] == lane.clean_frames[index])
                    continue;
                fla::FrameDecode decoded = fla::frame_decode(lane.sent_frames[index]);
                for (const auto& word : decoded.cw) {
                    if (word.uncorrectable)
                        lane_codewords[2]++;
                    else if (word.corrected > 0)
                        lane_codewords[size_t(word.corrected - 1)]++;
                }
                if (!decoded.uncorrectable && decoded.data != fla::frame_decode(lane.clean_frames[index]).data)
                    lane_miscorrected++;
            }
            for (int slot = 0; slot < 4; slot++) {
                for (const auto& block : actual_blocks[size_t(4 * n + slot)]) {
                    std::vector<fla::Subchunk> subchunks;
                    std::string parse_error;
                    if (fla::block_parse(block, subchunks, parse_error))
                        for (const auto& subchunk : subchunks)
                            lane_flagged += (subchunk.flags >> 1) & 1;
                }
            }
            std::printf("lane %d: codewords corrected with one symbol %llu, with two %llu, uncorrectable %llu, "
                        "miscorrected frames %llu, subchunks out with the RS flag %llu\n",
                        n, (unsigned long long)lane_codewords[0], (unsigned long long)lane_codewords[1],
                        (unsigned long long)lane_codewords[2], (unsigned long long)lane_miscorrected,
                        (unsigned long long)lane_flagged);
            for (size_t k = 0; k < 3; k++)
                codewords[k] += lane_codewords[k];
            miscorrected_frames += lane_miscorrected;
            rs_flagged += lane_flagged;
        }

        // Realignment time runs from the first frame not delivered at a loss,
        // which the replay above found, to the first one delivered after it.
        // Without a match the loss frame comes from the event time, which is
        // a few frames late.
        for (size_t k = 0; k < matched_last.size() && k + 1 < first_frame.size(); k++) {
            int64_t frames = int64_t(first_frame[k + 1]) - int64_t(matched_last[k]);
            failure.check(frames <= max_align_frames,
                          "lane " + std::to_string(n) + " realigned within " + std::to_string(max_align_frames) +
                              " frames (" + std::to_string(frames) + ", from frame " +
                              std::to_string(matched_last[k]) + " to " + std::to_string(first_frame[k + 1]) + ")");
        }

        // Delivered frames must decode to the data sent. A sampling error is
        // allowed where RS corrects it, and in the last frames before a loss,
        // which the lane delivers while the data edge crosses its sampling
        // point.
        size_t sampled_errors = 0, damaged = 0, damaged_early = 0, damaged_flagged = 0, first_damaged = SIZE_MAX;
        for (size_t k = 0; k < first_frame.size(); k++) {
            size_t end = k < matched_last.size() ? matched_last[k] : end_frame;
            for (size_t f = first_frame[k]; f < end; f++) {
                // Nothing is sampled while the bc clock is stopped, so frames
                // sent from a stop to the reset it causes are not delivered.
                bool stopped = false;
                for (uint64_t stop : absences)
                    stopped = stopped || (stop >= span.start_time && stop < span.end_time &&
                                          lane.frame_start[f] + 120 * LANE_UI >= stop);
                if (stopped)
                    continue;
                fla::Bits frame = sampled_frame(f, k);
                if (frame == lane.sent_frames[f])
                    continue;
                sampled_errors++;
                fla::FrameDecode seen = fla::frame_decode(frame);
                fla::FrameDecode sent = fla::frame_decode(lane.sent_frames[f]);
                if (seen.uncorrectable == sent.uncorrectable && seen.data == sent.data)
                    continue;
                damaged++;
                damaged_flagged += seen.uncorrectable;
                first_damaged = std::min(first_damaged, f);
                // A core or board reset ends an epoch as a loss ends a
                // delivery, and the open blocks it cuts are discarded.
                bool cut = k < matched_last.size() || !last_epoch;
                if (!cut || f + LOSS_WINDOW_FRAMES < end)
                    damaged_early++;
            }
        }
        std::printf("lane %d: %zu delivered frames sampled with errors, %zu damaged", n, sampled_errors, damaged);
        if (damaged)
            std::printf(" (%zu beyond correction, %zu decoded wrong), first at frame %zu (%.1f us)", damaged_flagged,
                        damaged - damaged_flagged, first_damaged, double(lane.frame_start[first_damaged]) / FS_PER_US);
        std::printf("\n");
        failure.check(damaged_early == 0, "lane " + std::to_string(n) + " delivered frames decode to the data sent, "
                                          "except in the " + std::to_string(LOSS_WINDOW_FRAMES) +
                                          " frames before a loss or reset (" + std::to_string(damaged_early) +
                                          " damaged)");

        // SLOW CONTROL
        // The groups of an epoch must be the model's, in order, with counts
        // from zero. In the last epoch every group completed more than
        // tail_us before the end must be out. An epoch cut by a core reset
        // need only show a prefix, as its blocks do.
        std::vector<const GroupOut*> lane_groups;
        for (const auto& out : actual_groups[size_t(n)])
            if (out.record >= span.begin_record && out.record < span.end_record)
                lane_groups.push_back(&out);
        if (!lane.settings.slow_control) {
            failure.check(lane_groups.empty(), "lane " + std::to_string(n) + " sends no slow-control group while "
                                               "its enable is clear (" + std::to_string(lane_groups.size()) + ")" + where);
        } else {
            bool equal = lane_groups.size() <= groups.size();
            size_t first_wrong = SIZE_MAX;
            for (size_t i = 0; equal && i < lane_groups.size(); i++) {
                equal = lane_groups[i]->group == groups[i] && lane_groups[i]->count == uint16_t(i);
                if (!equal)
                    first_wrong = i;
            }
            size_t due = 0;
            for (size_t k = 0; k < group_frames.size() && last_epoch; k++)
                if (double(group_frames[k]) + tail_frames < double(end_frame))
                    due = k + 1;
            groups_compared += lane_groups.size();
            failure.check(equal && lane_groups.size() >= due,
                          "lane " + std::to_string(n) + " slow-control groups equal to the model with counts from "
                          "zero, every group due out (" + std::to_string(lane_groups.size()) + " out, " +
                              std::to_string(due) + " due, model " + std::to_string(groups.size()) +
                              (first_wrong != SIZE_MAX ? ", first wrong " + std::to_string(first_wrong) : "") + ")" +
                              where);
        }

        // CHUNKS AGAINST THE STIMULUS
        // Independent of the model: the chunks rebuilt from the blocks out
        // must be the chunks sent, whole and in order, from the first one
        // out on. In the last epoch every chunk whose EOP left more than
        // tail_us before the end must be out.
        if (check_chunks && losses == 0) {
            int slots = lane.settings.mode == 2 ? 1 : lane.settings.mode == 1 ? 2 : 4;
            for (int slot = 0; slot < slots; slot++) {
                std::vector<fla::Chunk> out;
                std::string error;
                try {
                    out = fla::chunks_from_blocks(epoch_blocks[size_t(slot)]);
                } catch (const std::exception& exception) {
                    error = exception.what();
                }
                const auto& sent = lane.chunks[size_t(slot)];
                size_t from = 0;
                while (from < sent.size() && lane.frame_of_character(slot, sent[from].start) + 1 < first_frame[0])
                    from++;
                size_t start = SIZE_MAX;
                for (size_t c = from; c < sent.size() && !out.empty() && start == SIZE_MAX; c++) {
                    bool fits = true;
                    for (size_t i = 0; fits && i < std::min<size_t>(4, out.size()); i++)
                        fits = c + i < sent.size() && out[i].data == sent[c + i].bytes;
                    if (fits)
                        start = c;
                }
                size_t open = 0, wrong = SIZE_MAX;
                for (size_t i = 0; start != SIZE_MAX && i < out.size() && wrong == SIZE_MAX; i++) {
                    size_t j = start + i;
                    bool ok = j < sent.size() && out[i].flags == 0;
                    if (ok && out[i].complete)
                        ok = out[i].data == sent[j].bytes;
                    else if (ok) {
                        ok = i + 1 == out.size() && out[i].data.size() <= sent[j].bytes.size() &&
                             std::equal(out[i].data.begin(), out[i].data.end(), sent[j].bytes.begin());
                        open++;
                    }
                    if (!ok)
                        wrong = i;
                }
                size_t first = start != SIZE_MAX ? start : from, due_end = first;
                while (last_epoch && due_end < sent.size() &&
                       double(lane.frame_of_character(slot, sent[due_end].end())) + tail_frames < double(end_frame))
                    due_end++;
                size_t due = due_end - first, whole = out.size() - open;
                chunks_compared += whole;
                chunks_due += due;
                chunks_open += open;
                chunk_elinks++;
                bool ok = error.empty() && wrong == SIZE_MAX && (out.empty() || start != SIZE_MAX) && whole >= due;
                failure.check(ok, "elink " + std::to_string(4 * n + slot) + " chunks out whole and equal to those "
                                  "sent, every one due out (" + std::to_string(whole) + " out, " + std::to_string(due) +
                                  " due" + (error.empty() ? "" : ", " + error) +
                                  (wrong != SIZE_MAX ? ", chunk " + std::to_string(wrong) + " differs" : "") +
                                  (!out.empty() && start == SIZE_MAX ? ", first chunk not found in the stimulus" : "") +
                                  ")" + where);
            }
        }
        }
    }
    std::printf("compared %llu blocks (%llu flushed), %llu bytes, %llu blocks still in flight at the end\n",
                (unsigned long long)compared_blocks, (unsigned long long)compared_flushed,
                (unsigned long long)compared_bytes, (unsigned long long)missing_tail);
    std::printf("measured block ends: %llu flushed with padding, %llu with 1023 bytes used, %llu ending in a split "
                "chunk, %zu chunk lengths across a block end (%zu to %zu)\n",
                (unsigned long long)padded_flushed, (unsigned long long)padded_1023, (unsigned long long)split_ends,
                split_lengths.size(), split_lengths.empty() ? size_t(0) : *split_lengths.begin(),
                split_lengths.empty() ? size_t(0) : *split_lengths.rbegin());
    if (latency_count)
        std::printf("measured block latency from close to the output link: mean %.1f us, max %.1f us (elink %d)\n",
                    latency_sum / double(latency_count), latency_max, latency_elink);
    if (check_chunks)
        std::printf("measured chunks: %llu compared whole on %d elinks, %llu due, %llu open at the end\n",
                    (unsigned long long)chunks_compared, chunk_elinks, (unsigned long long)chunks_due,
                    (unsigned long long)chunks_open);
    if (groups_compared)
        std::printf("measured slow-control groups: %llu compared\n", (unsigned long long)groups_compared);
    if (read_period > 0)
        std::printf("regular reads of 0x%04x: %zu sent\n", read_address, regular_reads);
    for (const auto& [at, lane] : grant_pauses)
        std::printf("pause started %.2f us after a block read of lane %d began, XOFF at %.2f us\n",
                    double(grant_delay) / FS_PER_US, lane, double(at) / FS_PER_US);
    for (const auto& command : test.commands)
        if (command.size() > 2 && command[2] == "pause_after_grant") {
            failure.check(!grant_pauses.empty(), "pause sent at the chosen arbiter phase");
            break;
        }

    // RING FILL
    if (ring_check) {
        int worst = 0;
        for (int slot = 1; slot < 64; slot++)
            if (ring_max[size_t(slot)] > ring_max[size_t(worst)])
                worst = slot;
        std::array<int, 5> slots_at{};
        for (int slot = 0; slot < 64; slot++)
            slots_at[size_t(std::min(ring_max[size_t(slot)], 4))]++;
        std::printf("measured ring fill: at most %d closed blocks held (elink %d at %.2f us); elinks by their most "
                    "held: 0: %d, 1: %d, 2: %d, 3: %d, 4: %d\n",
                    ring_max[size_t(worst)], worst, double(ring_max_time[size_t(worst)]) / FS_PER_US, slots_at[0],
                    slots_at[1], slots_at[2], slots_at[3], slots_at[4]);
    }

    // RATES IN THE WINDOW
    if (rate_window) {
        const Snapshot &begin = rate_snapshot[0], &end = rate_snapshot[1];
        failure.check(begin.taken && end.taken, "rate window inside the run");
        if (begin.taken && end.taken) {
            double seconds = double(end.time - begin.time) / 1e15;
            uint64_t chunk_characters = 0, characters = 0;
            double chunk_rate_low = 1e18, chunk_rate_high = 0;
            int elinks = 0;
            for (int n = 0; n < 16; n++) {
                if (!active(n))
                    continue;
                const Lane& lane = lanes[size_t(n)];
                size_t f0 = size_t(std::lower_bound(lane.frame_start.begin(), lane.frame_start.end(), begin.time) -
                                   lane.frame_start.begin());
                size_t f1 = size_t(std::lower_bound(lane.frame_start.begin(), lane.frame_start.end(), end.time) -
                                   lane.frame_start.begin());
                int slots = lane.settings.mode == 2 ? 1 : lane.settings.mode == 1 ? 2 : 4;
                for (int slot = 0; slot < slots && f1 > f0 && f0 > 0; slot++) {
                    uint64_t c0 = lane.taken[size_t(slot)][f0 - 1], c1 = lane.taken[size_t(slot)][f1 - 1];
                    characters += c1 - c0;
                    chunk_characters += lane.chunk_characters(slot, c0, c1);
                    double rate = double(lane.chunks_ended(slot, c0, c1)) / seconds;
                    chunk_rate_low = std::min(chunk_rate_low, rate);
                    chunk_rate_high = std::max(chunk_rate_high, rate);
                    elinks++;
                }
            }
            std::array<uint64_t, 6> by_type{};
            uint64_t used = 0;
            for (size_t i = begin.records; i < end.records; i++) {
                const fla::Record& record = records[i];
                by_type[size_t(std::clamp(record.type, 0, 5))]++;
                if (record.type == 1 && record.body.size() == 1024)
                    used += fla::record_block(record).used;
            }
            uint64_t words = end.words - begin.words, idle = end.idle - begin.idle;
            double idle_share = words ? double(idle) / double(words) : 0;
            double input = double(chunk_characters) * 10 / seconds / 1e9;
            double mbps = 16 / seconds / 1e6;
            double merge_blocks_in = double(end.merge_blocks - begin.merge_blocks);
            double core_cycles = seconds * 1e15 / double(BC_PERIOD * 5 / 9);
            std::printf("measured window %.0f to %.0f us (%.3f ms)\n", double(begin.time) / FS_PER_US,
                        double(end.time) / FS_PER_US, seconds * 1e3);
            std::printf("measured input: %.4f Gb/s on %d elinks, of which %.4f Gb/s inside chunks (%.2f %%)\n",
                        double(characters) * 10 / seconds / 1e9, elinks, input,
                        characters ? 100.0 * double(chunk_characters) / double(characters) : 0.0);
            std::printf("measured chunk rate per elink: %.0f to %.0f Hz\n", chunk_rate_low, chunk_rate_high);
            std::printf("measured output: %llu link words (%.1f MB/s), %llu idle (%.2f %%), %llu block records "
                        "(%.1f MB/s with headers, %.1f MB/s used bytes), %llu slow-control (%.1f MB/s), %llu replies "
                        "(%.1f MB/s), %llu trigger (%.1f MB/s), %llu events\n",
                        (unsigned long long)words, double(words) * mbps, (unsigned long long)idle, 100 * idle_share,
                        (unsigned long long)by_type[1], double(by_type[1]) * 65 * mbps, double(used) / seconds / 1e6,
                        (unsigned long long)by_type[5], double(by_type[5]) * mbps, (unsigned long long)by_type[2],
                        double(by_type[2]) * mbps, (unsigned long long)by_type[4], double(by_type[4]) * mbps,
                        (unsigned long long)by_type[3]);
            std::printf("measured output headroom: %.2f %% of the link idle, %.2f %% beyond the idle word due every "
                        "256\n",
                        100 * idle_share, 100 * (idle_share - 1.0 / 256));
            std::printf("measured merge: %.0f blocks (%.1f MB/s, %.1f %% of its cycles reading), idle cycles per "
                        "block %.2f (counter)\n",
                        merge_blocks_in, merge_blocks_in * 1024 / seconds / 1e6,
                        100 * merge_blocks_in * 128 / core_cycles,
                        merge_blocks_in > 0 ? double(end.merge_idle - begin.merge_idle) / merge_blocks_in : 0.0);
            if (test.has("min_input_gbps"))
                failure.check(input >= test.number("min_input_gbps", 0),
                              "elink traffic in chunks at least " + test.text("min_input_gbps", "") + " Gb/s (" +
                                  std::to_string(input) + ")");
            // The idle word due every 256 link words is part of the need.
            if (test.has("min_headroom"))
                failure.check(idle_share - 1.0 / 256 >= test.number("min_headroom", 0),
                              "output link headroom at least " + test.text("min_headroom", "") + " (" +
                                  std::to_string(idle_share - 1.0 / 256) + ")");
            if (test.has("chunk_rate_hz")) {
                double rate = test.number("chunk_rate_hz", 0);
                failure.check(elinks > 0 && chunk_rate_low >= 0.99 * rate && chunk_rate_high <= 1.01 * rate,
                              "chunks sent on every elink at " + test.text("chunk_rate_hz", "") + " Hz within 1 % (" +
                                  std::to_string(int(chunk_rate_low)) + " to " + std::to_string(int(chunk_rate_high)) +
                                  ")");
            }
        }
    }

    // COUNTER REGISTERS
    std::vector<CommandReply> command_replies;
    for (size_t c = 0; c < return_link.commands.size(); c++) {
        const auto& command = return_link.commands[c];
        CommandReply entry;
        entry.opcode = command.opcode;
        entry.tag = command.tag;
        entry.address = command.address;
        entry.sent = command.time;
        if (command_reply[c] != SIZE_MAX) {
            entry.reply = &records[command_reply[c]];
            entry.reply_record = command_reply[c];
            entry.reply_time = output.record_time[command_reply[c]];
        }
        command_replies.push_back(entry);
    }
    if (test.number("check_statistics", 0) != 0) {
        for (int n = 0; n < 16; n++) {
            LaneCounts& counts = lane_counts[size_t(n)];
            counts.active = active(n);
            counts.frame_start = lanes[size_t(n)].frame_start;
            counts.tap_loads = tap_loads[size_t(n)];
            for (const auto& event : lock_events[size_t(n)])
                (event.code == 2 ? counts.locked : counts.lost).push_back(event.time);
        }
        for (size_t i = 0; i < records.size(); i++)
            if (records[i].type == 3 && records[i].header[3] == 5 && records[i].header[4] < 64)
                lane_counts[records[i].header[4] / 4].overflows.push_back(output.record_time[i]);
        for (const auto& check : check_statistics(test, command_replies, lane_counts, monitor_latency))
            failure.check(check.ok, check.what);
    }
    std::array<uint32_t, 16> predicted_upsets{};
    if (test.number("check_upsets", 0) != 0) {
        std::vector<std::string> notes;
        predicted_upsets = predict_upsets(injections, notes);
        for (const auto& note : notes)
            std::printf("upset %s\n", note.c_str());
        for (const auto& check : check_upsets(command_replies, predicted_upsets))
            failure.check(check.ok, check.what);
    }
    if (test.number("check_triggers", 0) != 0) {
        std::vector<TriggerRecord> trigger_records;
        for (size_t i = 0; i < records.size(); i++)
            if (records[i].type == 4)
                trigger_records.push_back({&records[i], i, output.record_time[i]});
        uint64_t trigger_release = domain_intervals[TRIGGER].empty() ? 0 : domain_intervals[TRIGGER][0].fall;
        for (const auto& check : check_triggers(test, trigger, trigger_records, command_replies, trigger_release,
                                                int(domain_intervals[TRIGGER].size()), pauses))
            failure.check(check.ok, check.what);
    }
    if (test.number("check_return_counters", 0) != 0)
        for (const auto& check : check_return_counters(test, command_replies, return_link, dropped_commands))
            failure.check(check.ok, check.what);

    if (test.number("min_blocks", 0) > 0)
        failure.check(double(compared_blocks) >= test.number("min_blocks", 0),
                      "at least " + test.text("min_blocks", "0") + " blocks compared");
    if (test.number("min_flushed", 0) > 0)
        failure.check(double(compared_flushed) >= test.number("min_flushed", 0),
                      "at least " + test.text("min_flushed", "0") + " flushed blocks compared");
    if (test.number("min_padded_flushed", 0) > 0)
        failure.check(double(padded_flushed) >= test.number("min_padded_flushed", 0),
                      "at least " + test.text("min_padded_flushed", "0") + " flushed blocks compared with padding");
    if (test.number("min_used_1023", 0) > 0)
        failure.check(double(padded_1023) >= test.number("min_used_1023", 0),
                      "at least " + test.text("min_used_1023", "0") + " blocks compared with 1023 bytes used");
    if (test.number("min_split_ends", 0) > 0)
        failure.check(double(split_ends) >= test.number("min_split_ends", 0),
                      "at least " + test.text("min_split_ends", "0") + " blocks compared ending in a split chunk");
    if (test.number("min_split_lengths", 0) > 0)
        failure.check(double(split_lengths.size()) >= test.number("min_split_lengths", 0),
                      "at least " + test.text("min_split_lengths", "0") + " chunk lengths out across a block end");
    if (test.has("min_codewords")) {
        bool enough = true;
        std::string wanted, found;
        for (size_t k = 0; k < 3; k++) {
            enough = enough && double(codewords[k]) >= test.number("min_codewords", 0, k);
            wanted += " " + std::to_string(int(test.number("min_codewords", 0, k)));
            found += std::to_string(codewords[k]) + " ";
        }
        failure.check(enough, "delivered codewords with errors at least" + wanted + " (" + found +
                                  "and " + std::to_string(miscorrected_frames) + " frames miscorrected)");
    }
    if (test.has("min_rs_flagged"))
        failure.check(double(rs_flagged) >= test.number("min_rs_flagged", 0),
                      "at least " + test.text("min_rs_flagged", "0") + " subchunks out with the RS flag (" +
                          std::to_string(rs_flagged) + ")");

    // LOSS AND EVENTS
    bool expect_loss = test.number("allow_overflow", 0) != 0;
    if (!expect_loss)
        failure.check(overflow_events == 0, "no buffer overflow event (" + std::to_string(overflow_events) + ")");
    int expected_flushed = int(test.number("flushed_events", 0)) + int(output_flushes.size());
    failure.check(flushed_events == expected_flushed,
                  "output FIFO flushed events as expected (" + std::to_string(flushed_events) + ")");
    if (!output_flushes.empty())
        failure.check(flushed_total == flush_skipped, "flushed events count the blocks lost (" +
                                                          std::to_string(flushed_total) + " counted, " +
                                                          std::to_string(flush_skipped) + " missing)");
    int expected_clock = int(test.number("clock_events", 0)) + 2 * int(clock_stops.size());
    failure.check(clock_events == expected_clock, "clock events as expected (" + std::to_string(clock_events) + ")");
    // The core is held in reset while the clock is away, so the supervisor
    // keeps the loss pending and both events leave once the clock is back
    // and the core released, lost first. The board's 10 ms from the clock's
    // return bound them.
    for (size_t k = 0; k < clock_stops.size(); k++) {
        uint64_t back = clock_returns[k];
        uint64_t core_back = std::max(back, first_fall_after(CORE, clock_stops[k]));
        bool found = 2 * k + 1 < clock_event_list.size();
        std::pair<int, uint64_t> lost = found ? clock_event_list[2 * k] : std::pair<int, uint64_t>{};
        std::pair<int, uint64_t> returned = found ? clock_event_list[2 * k + 1] : std::pair<int, uint64_t>{};
        std::string at = std::to_string(int(double(back) / FS_PER_US)) + " us";
        failure.check(found && lost.first == 3 && returned.first == 4 && lost.second > core_back &&
                          returned.second > lost.second,
                      "clock lost and clock returned events in order after the clock returned at " + at +
                          " and the core left reset");
        failure.check(found && returned.second <= back + 10000 * FS_PER_US,
                      "clock events within 10 ms of the clock return at " + at);
        if (found)
            std::printf("clock events at %.2f and %.2f us, clock stopped at %.2f us and back at %.2f us, core "
                        "released at %.2f us\n",
                        double(lost.second) / FS_PER_US, double(returned.second) / FS_PER_US,
                        double(clock_stops[k]) / FS_PER_US, double(back) / FS_PER_US,
                        double(core_back) / FS_PER_US);
    }

    // Trigger counts rise by one, return to zero after a trigger reset and
    // may jump after a reset that drops queued records.
    auto reset_between = [&](std::initializer_list<int> domains, uint64_t from, uint64_t to) {
        for (int domain : domains)
            for (size_t k = 1; k < domain_intervals[size_t(domain)].size(); k++)
                if (domain_intervals[size_t(domain)][k].rise + 3 * FS_PER_US > from &&
                    domain_intervals[size_t(domain)][k].rise < to)
                    return true;
        return false;
    };
    for (size_t k = 1; k < trigger_list.size(); k++) {
        auto [before, before_time] = trigger_list[k - 1];
        auto [count, count_time] = trigger_list[k];
        bool restart = count <= before && reset_between({TRIGGER}, before_time, count_time) &&
                       (count == 0 || reset_between({CORE, OUTPUT}, before_time, count_time));
        bool gap = count > before + 1 && reset_between({CORE, OUTPUT}, before_time, count_time);
        if (count != before + 1 && !restart && !gap) {
            std::printf("trigger record %zu: count %u after %u\n", k, count, before);
            trigger_counts_consecutive = false;
        }
    }
    for (size_t k = 1; k < domain_intervals[TRIGGER].size() && trigger.trigger_rate_hz > 0; k++) {
        uint64_t from = domain_intervals[TRIGGER][k].rise;
        uint64_t to = k + 1 < domain_intervals[TRIGGER].size() ? domain_intervals[TRIGGER][k + 1].rise : end_time;
        bool zero = std::any_of(trigger_list.begin(), trigger_list.end(), [&](const auto& record) {
            return record.first == 0 && record.second > from && record.second < to;
        });
        failure.check(zero, "trigger count back at zero after the trigger reset at " +
                                std::to_string(int(double(from) / FS_PER_US)) + " us");
    }
    if (trigger.trigger_rate_hz > 0) {
        failure.check(trigger_records > 0 && trigger_counts_consecutive,
                      "trigger records with consecutive counts (" + std::to_string(trigger_records) + " records, " +
                          std::to_string(trigger.trigger_bc.size()) + " triggers sent)");
    }
    if (xoff_time)
        std::printf("pause from %.2f us\n", double(xoff_time) / FS_PER_US);

    // A record already started when XOFF arrives is completed, and no other
    // may start until XON. The 2.5 us allowed after XOFF cover the return
    // character and the pipelines with a wide margin.
    for (const auto& [from, to] : pauses) {
        size_t during = 0;
        for (uint64_t start : output.record_time)
            during += start >= from + 5 * FS_PER_US / 2 && start < to;
        failure.check(during == 0, "no record sent while paused from " + std::to_string(from / FS_PER_US) + " to " +
                                       std::to_string(to / FS_PER_US) + " us (" + std::to_string(during) + ")");
    }

    // SECDED
    if (tx_clock) {
        std::printf("transmitter: %llu words corrected, %llu uncorrectable\n", (unsigned long long)corrected_words,
                    (unsigned long long)uncorrectable_words);
        if (test.has("ecc_corrected"))
            failure.check(double(corrected_words) == test.number("ecc_corrected", 0),
                          "words corrected by the transmitter " + test.text("ecc_corrected", "0") + " (" +
                              std::to_string(corrected_words) + ")");
        if (test.has("ecc_uncorrectable"))
            failure.check(double(uncorrectable_words) == test.number("ecc_uncorrectable", 0),
                          "uncorrectable words at the transmitter " + test.text("ecc_uncorrectable", "0") + " (" +
                              std::to_string(uncorrectable_words) + ")");
    }

    // MERGE IDLE CYCLES
    if (merge_write) {
        double mean = merge_blocks > 1 ? double(merge_gap_total) / double(merge_blocks - 1) : 0;
        std::printf("merge: %llu blocks in the window, idle cycles per block mean %.2f, max %llu\n",
                    (unsigned long long)merge_blocks, mean, (unsigned long long)merge_gap_max);
        failure.check(merge_blocks >= 16 && double(merge_gap_max) <= test.number("max_merge_gap", 2),
                      "merge idle cycles between back-to-back blocks at most " + test.text("max_merge_gap", "2"));
    }

    // FLASH
    if (flash_attached) {
        for (const auto& result : host.results)
            failure.check(result.ok, result.what);
        failure.check(host.done(), "flash steps completed (" + std::to_string(host.results.size()) + " of " +
                                       std::to_string(host.steps.size()) + ", " + std::to_string(host.commands) +
                                       " commands, " + std::to_string(host.polls) + " status polls)");
        std::string instructions;
        for (const auto& [opcode, count] : flash.instructions) {
            char text[32];
            std::snprintf(text, sizeof text, " %02x:%llu", opcode, (unsigned long long)count);
            instructions += text;
        }
        std::printf("flash: %llu selects, instructions by opcode%s\n", (unsigned long long)flash.selects,
                    instructions.c_str());
        for (const auto& what : flash.errors)
            std::printf("flash model: %s\n", what.c_str());
        failure.check(flash.error_count == 0, "flash model saw every instruction in mode 0 with the select "
                                              "timing and only status reads while busy (" +
                                                  std::to_string(flash.error_count) + " errors)");
        bool golden_kept = std::equal(flash.protected_start.begin(), flash.protected_start.end(),
                                      flash.memory.begin() + FlashModel::PROTECTED);
        failure.check(flash.protected_operations == 0 && golden_kept,
                      "no program or erase in the protected region, which is unchanged (" +
                          std::to_string(flash.protected_operations) + " operations)");
        if (flash_cuts || idle_check_early) {
            std::printf("flash: pins checked at %llu core edges that take a reset or an abort, %llu of them "
                        "with the select low before\n",
                        (unsigned long long)idle_edges, (unsigned long long)idle_edges_selected);
            failure.check(idle_violations == 0 && idle_edges_selected >= flash_cuts,
                          "flash pins idle from every edge that takes a core reset or an abort (" +
                              std::to_string(idle_violations) + " edges not idle" +
                              (idle_violations ? ", first at " + std::to_string(double(idle_first_violation) / FS_PER_US) +
                                                     " us"
                                               : std::string()) +
                              ", " + std::to_string(idle_edges_selected) + " cuts seen of " +
                              std::to_string(flash_cuts) + ")");
        }
    }

    // FAULT RUN AGAINST THE CLEAN RUN
    if (!save_path.empty()) {
        std::ofstream file(save_path, std::ios::binary);
        for (const auto& word : output.words)
            file.write(reinterpret_cast<const char*>(word.data()), std::streamsize(word.size()));
    }
    if (!expect_path.empty()) {
        std::ifstream file(expect_path, std::ios::binary);
        std::vector<std::array<uint8_t, 18>> clean;
        std::array<uint8_t, 18> word{};
        while (file.read(reinterpret_cast<char*>(word.data()), std::streamsize(word.size())))
            clean.push_back(word);
        if (test.number("check_upsets", 0) != 0)
            std::printf("%zu upset counter replies of the clean run carry the predicted counts\n",
                        patch_upset_replies(clean, predicted_upsets));
        size_t first_difference = SIZE_MAX;
        for (size_t i = 0; i < std::max(clean.size(), output.words.size()); i++) {
            if (i >= clean.size() || i >= output.words.size() || clean[i] != output.words[i]) {
                first_difference = i;
                break;
            }
        }
        failure.check(!clean.empty() && first_difference == SIZE_MAX,
                      "link words identical to the clean run (" + std::to_string(output.words.size()) + " words, " +
                          (first_difference == SIZE_MAX ? std::string("no difference")
                                                        : "first difference at word " + std::to_string(first_difference)) +
                          ")");
        failure.check(faulted, "fault was injected");
    }

    // A planted case passes only when the named check fails.
    if (test.has("expect_failure")) {
        std::string wanted;
        for (const auto& word : test.settings["expect_failure"])
            wanted += (wanted.empty() ? "" : " ") + word;
        bool caught = std::any_of(failure.failed.begin(), failure.failed.end(),
                                  [&](const std::string& what) { return what.find(wanted) != std::string::npos; });
        std::printf("%s: planted fault %s by \"%s\"\n", test.name.c_str(), caught ? "caught" : "NOT caught",
                    wanted.c_str());
        return caught ? 0 : 1;
    }
    std::printf("%s: %d passed, %d failed\n", test.name.c_str(), failure.checks - failure.count, failure.count);
    return failure.count == 0 ? 0 : 1;
}
