#include <cstdio>
#include <exception>
#include <string>

#include "check.hpp"
#include "tests.hpp"

namespace {

void run(const char* name, void (*test)())
{
    try {
        test();
    } catch (const std::exception& error) {
        record_broken_check(name, std::string("exception: ") + error.what());
    } catch (...) {
        record_broken_check(name, "unknown exception");
    }
}

}  // namespace

int main()
{
    std::setvbuf(stdout, nullptr, _IOLBF, 0);

    // CODING
    run("galois_field", test_galois_field);
    run("rs_encoder", test_rs_encoder);
    run("frame_layout", test_frame_layout);
    run("scrambler", test_scrambler);
    run("8b10b", test_8b10b);
    run("secded", test_secded);
    run("crc8", test_crc8);
    run("error_injection", test_error_injection);

    // RS FAILURE RULE
    run("rs_failure_rule", test_rs_failure_rule);
    run("rs_random_patterns", test_rs_random_patterns);
    run("rs_small_patterns", test_rs_small_patterns);

    // BLOCKS
    run("block_parse", test_block_parse);
    run("block_sweep", test_block_sweep);
    run("block_flush", test_block_flush);
    run("block_boundaries", test_block_boundaries);
    run("block_elinks_per_mode", test_block_elinks_per_mode);
    run("block_error_flags", test_block_error_flags);
    run("block_framing", test_block_framing);
    run("block_relock_age", test_block_relock_age);

    // RECORDS
    run("lane_statistics", test_lane_statistics);
    run("records", test_records);
    run("ring_overflow", test_ring_overflow);

    // LANE STREAM
    run("lane_sender_format", test_lane_sender_format);
    run("slow_control", test_slow_control);

    std::printf("%d passed, %d failed\n", checks_passed(), checks_failed());
    return checks_failed() == 0 ? 0 : 1;
}
