# functional mode, and each copy's sram cut out: its ports go to the miter and its read data
# comes from the miter's model of the macro output
delete -port w:first_* w:second_*
delete t:RM_IHPSG13_2P_256x32_c2_bm_bist
connect -set first_rd_en u_first.u_sram.rd_en
connect -set first_rd_addr u_first.u_sram.rd_addr
connect -set first_wr_en u_first.u_sram.wr_en
connect -set first_wr_addr u_first.u_sram.wr_addr
connect -set first_wr_data u_first.u_sram.wr_data
connect -set u_first.u_sram.rd_data first_read_data
connect -set second_rd_en u_second.u_sram.rd_en
connect -set second_rd_addr u_second.u_sram.rd_addr
connect -set second_wr_en u_second.u_sram.wr_en
connect -set second_wr_addr u_second.u_sram.wr_addr
connect -set second_wr_data u_second.u_sram.wr_data
connect -set u_second.u_sram.rd_data second_read_data
