[tasks]
release10: default
release12

[options]
mode prove
aigsmt z3

[engines]
abc pdr

[script]
read_slang --top sched_channel gold/*.sv models/*.sv walk_halt.sv walk_halt_bind.sv
prep -top sched_channel
flatten
rename sched_channel gold
script cut_gold.ys
setundef -zero -init

[files]
release10: gold build/proofs/refill_mirror/gold
release12: gold build/proofs/release12/refill_mirror/gold
models tests/proofs/models
cut_gold.ys tests/proofs/cut_gold.ys
walk_halt.sv tests/proofs/walk_halt.sv
walk_halt_bind.sv tests/proofs/walk_halt_bind.sv
