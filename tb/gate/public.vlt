`verilator_config

// Signals that the smoke case reads through VPI
public_flat_rw -module "fla_top" -var "lane_q"
public_flat_rw -module "fla_top" -var "sclk_left"
public_flat_rw -module "fla_top" -var "sclk_right"
public_flat_rw -module "fla_top" -var "rst_*"
public_flat_rw -module "gate_probe_*" -var "*"

// Starting tap of every delay line, read before the clocks start
public_flat_rw -module "DELAYF" -var "tap"
