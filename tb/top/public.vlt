`verilator_config

// Registers that fault files flip and set
public_flat_rw -module "*_ctrl" -var "*"
public_flat_rw -module "tmr_register" -var "*"
public_flat_rw -module "DP16KD" -var "*"

// Probes of the bench
public_flat_rw -module "fla_top" -var "*"
public_flat_rw -module "fla_core" -var "*"
public_flat_rw -module "merge" -var "of_wr_en"
public_flat_rw -module "lane_align" -var "tap"
public_flat_rw -module "DELAYF" -var "tap"
public_flat_rw -module "lane_capture" -var "wr_en"
public_flat_rw -module "lane_capture" -var "wr_word"
public_flat_rw -module "elink_decoder" -var "frame_valid"
public_flat_rw -module "elink_decoder" -var "deliver"
public_flat_rw -module "elink_decoder" -var "first"
public_flat_rw -module "elink_decoder" -var "frame_arrived"
