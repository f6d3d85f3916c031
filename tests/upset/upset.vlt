`verilator_config
public_flat_rw -module "*" -var "*"
