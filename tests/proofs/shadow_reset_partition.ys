# functional mode, and the read data of both queue macros an input
delete -port w:test_mode w:scan_en
connect -set test_mode 1'b0
connect -set scan_en 1'b0
expose -input w:u_primary.u_sram.rd_data w:u_shadow.u_sram.rd_data
delete t:RM_IHPSG13_2P_256x32_c2_bm_bist
