[tasks]
release10: default
release12

[options]
mode prove

[engines]
abc pdr

[script]
release10: read_slang --top sched_core -G INVERT=0 -I . mirror/*.sv models/*.sv walk_halt.sv walk_halt_assume_bind.sv
release12: read_slang -D RELEASE12 --top sched_core -G INVERT=0 -I . mirror/*.sv models/*.sv walk_halt.sv walk_halt_assume_bind.sv
prep -top sched_core
flatten
script cut_mirror.ys
setundef -zero -init

[files]
release10: mirror build/proofs/refill_mirror/gate
release12: mirror build/proofs/release12/refill_mirror/gate
models tests/proofs/models
cut_mirror.ys tests/proofs/cut_mirror.ys
refill_mirror.svh tests/proofs/refill_mirror.svh
walk_halt.sv tests/proofs/walk_halt.sv
walk_halt_assume_bind.sv tests/proofs/walk_halt_assume_bind.sv
