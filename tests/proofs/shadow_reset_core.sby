[options]
mode prove
depth 2

[engines]
smtbmc yices

[script]
read_slang --top shadow_reset_core rtl/*.sv models/*.sv shadow_reset_core.sv
prep -top shadow_reset_core
flatten
script shadow_reset_cut.ys
opt_clean

[files]
rtl/sched_core.sv rtl/sched_core.sv
rtl/age_matrix.sv rtl/age_matrix.sv
rtl/bank_queue.sv rtl/bank_queue.sv
rtl/bank_timer.sv rtl/bank_timer.sv
rtl/channel_timer.sv rtl/channel_timer.sv
rtl/command_issue.sv rtl/command_issue.sv
rtl/flush_walk.sv rtl/flush_walk.sv
rtl/head_slots.sv rtl/head_slots.sv
rtl/interval_timer.sv rtl/interval_timer.sv
rtl/pick.sv rtl/pick.sv
rtl/queue_sram.sv rtl/queue_sram.sv
rtl/refill.sv rtl/refill.sv
rtl/refresh_control.sv rtl/refresh_control.sv
rtl/wait_timer.sv rtl/wait_timer.sv
models tests/proofs/models
shadow_reset_core.sv tests/proofs/shadow_reset_core.sv
shadow_reset_cut.ys tests/proofs/shadow_reset_cut.ys
