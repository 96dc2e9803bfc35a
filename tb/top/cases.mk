# A planted case passes only when its named check fails (expect_failure).
SMOKE_RUNS := smoke:plain smoke:fault:smoke_pending_flip.fault \
	smoke_control_flip:fault:smoke_control_flip.fault \
	smoke_control_flip:differ:smoke_control_flip.double planted_config_early:plain \
	planted_swapped_pair:plain planted_startup_bound:plain smoke_sixteen:plain \
	smoke_errors:fault:smoke_errors.fault smoke_errors:differ:smoke_errors.double planted_pause_lost:plain \
	reset_smoke:plain flash_access:plain flash_golden_refused:plain flash_reset:plain \
	planted_flash_read:plain planted_flash_program:plain planted_flash_refused:plain \
	planted_flash_idle:plain planted_flash_cut:plain planted_flash_busy:plain \
	stats_errors:plain trigger_readout:plain return_counters:plain planted_frame_spacing:plain \
	reset_first_command:plain
LONG_RUNS := $(SMOKE_RUNS) startup:plain finding2_pause:plain finding4_drift:plain finding4_relock:plain \
	finding9_realign:plain finding11_merge_idle:plain reset_domains:plain reset_board:plain \
	reset_clock_loss:plain reset_capture_age:plain relock_age_pairs:plain registers:plain flash_image:plain \
	finding3_stats_burst:plain block_end_flushed:plain block_end_1013:plain block_end_lengths:plain \
	flush_write_open:plain drift_first_approach:plain pause_lane_events:plain \
	reset_stats_clear:plain

# Full-length rate runs, outside CI. Each takes 15 to 20 minutes on one core.
RATES_RUNS := rates_full:plain rates_pause_full:plain rates_clock_loss:plain rates_chunks_four:plain \
	rates_chunks_mixed:plain rates_pause_chunks:plain planted_rates_input:plain planted_rates_idle:plain \
	planted_rates_chunk_rate:plain planted_rates_chunks:plain planted_rates_groups:plain
