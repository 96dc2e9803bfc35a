#pragma once

void test_galois_field();
void test_rs_encoder();
void test_frame_layout();
void test_scrambler();
void test_8b10b();
void test_secded();
void test_crc8();
void test_error_injection();

void test_rs_failure_rule();
void test_rs_random_patterns();
void test_rs_small_patterns();

void test_block_parse();
void test_block_sweep();
void test_block_flush();
void test_block_boundaries();
void test_block_elinks_per_mode();
void test_block_error_flags();
void test_block_framing();
void test_block_relock_age();

void test_lane_statistics();
void test_records();
void test_ring_overflow();

void test_lane_sender_format();
void test_slow_control();
