[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top router_closed gold/request_router.sv gold/fault_collect.sv router_closed.sv
prep -top router_closed
setundef -zero -init

[files]
gold/request_router.sv rtl/request_router.sv
gold/fault_collect.sv rtl/fault_collect.sv
router_closed.sv tests/proofs/router_closed.sv
