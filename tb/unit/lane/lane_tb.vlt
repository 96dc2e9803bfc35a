`verilator_config
public_flat_rw -module "tmr_register" -var "state_reg"
public_flat_rw -module "lane_fifo_crossing" -var "first_*"
public_flat_rw -module "tmr_memory" -var "memory"
