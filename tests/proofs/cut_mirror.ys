# functional mode, and the SRAM's read data an input
delete -port w:test_enable
connect -set test_enable 1'b0
expose -input w:u_sram.rd_data
delete t:RM_IHPSG13_2P_256x32_c2_bm_bist
