[tasks]
release10: default
release12

[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
release10: read_slang --top shadow_reset_retire rtl/*.sv models/*.sv shadow_reset_retire.sv
release12: read_slang -D RELEASE12 --top shadow_reset_retire rtl/*.sv models/*.sv shadow_reset_retire.sv
prep -top shadow_reset_retire
flatten
delete t:RM_IHPSG13_2P_256x32_c2_bm_bist
connect -set u_core.u_sram.rd_data read_data

[files]
release10:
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
--
release12:
rtl/sched_core.sv build/release12/rtl/sched_core.sv
rtl/age_matrix.sv build/release12/rtl/age_matrix.sv
rtl/bank_queue.sv build/release12/rtl/bank_queue.sv
rtl/bank_timer.sv build/release12/rtl/bank_timer.sv
rtl/channel_timer.sv build/release12/rtl/channel_timer.sv
rtl/command_issue.sv build/release12/rtl/command_issue.sv
rtl/flush_walk.sv build/release12/rtl/flush_walk.sv
rtl/head_slots.sv build/release12/rtl/head_slots.sv
rtl/interval_timer.sv build/release12/rtl/interval_timer.sv
rtl/pick.sv build/release12/rtl/pick.sv
rtl/queue_sram.sv build/release12/rtl/queue_sram.sv
rtl/refill.sv build/release12/rtl/refill.sv
rtl/refresh_control.sv build/release12/rtl/refresh_control.sv
rtl/wait_timer.sv build/release12/rtl/wait_timer.sv
--
models tests/proofs/models
shadow_reset_retire.sv tests/proofs/shadow_reset_retire.sv
