[tasks]
release10: default
release12

[options]
mode prove

[engines]
abc pdr

[script]
release10: read_slang --top sched_channel gate/*.sv models/*.sv shadow_reset_interface.sv shadow_reset_interface_bind.sv
release12: read_slang -D RELEASE12 --top sched_channel gate/*.sv models/*.sv shadow_reset_interface.sv shadow_reset_interface_bind.sv
prep -top sched_channel
flatten
script shadow_reset_partition.ys

[files]
release10: gate build/proofs/shadow_reset_copy/gate
release12: gate build/proofs/release12/shadow_reset_copy/gate
models tests/proofs/models
shadow_reset_partition.ys tests/proofs/shadow_reset_partition.ys
shadow_reset_interface.sv tests/proofs/shadow_reset_interface.sv
shadow_reset_interface_bind.sv tests/proofs/shadow_reset_interface_bind.sv
