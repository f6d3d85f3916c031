[tasks]
release10: default
release12

[options]
mode prove

[engines]
abc pdr

[script]
release10: read_slang --top router_closed gold/request_router.sv gold/fault_collect.sv router_closed.sv
release12: read_slang -D RELEASE12 --top router_closed gold/request_router.sv gold/fault_collect.sv router_closed.sv
prep -top router_closed
setundef -zero -init

[files]
release10: gold/request_router.sv rtl/request_router.sv
release10: gold/fault_collect.sv rtl/fault_collect.sv
release12: gold/request_router.sv build/release12/rtl/request_router.sv
release12: gold/fault_collect.sv build/release12/rtl/fault_collect.sv
router_closed.sv tests/proofs/router_closed.sv
