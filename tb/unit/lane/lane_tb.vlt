`verilator_config
public_flat_rw -module "tmr_register" -var "state_reg"
public_flat_rw -module "lane_fifo_crossing" -var "first_*"
public_flat_rw -module "DP16KD" -var "memory"
public_flat_rw -module "DP16KD" -var "out_b"
public_flat_rd -module "lane_tb_top" -var "track_entry"
