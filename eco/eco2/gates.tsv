cell	master	function	pins
spare_grid_r00c07_nand0	sg13g2_nand2_2	pixel 0 raw bits 0 and 3, inverted	A=u_core.u_input_stage.raw_pair[0] B=u_core.u_input_stage.raw_pair[3] Y=eco2_p0_n0_3
spare_grid_r00c07_nand1	sg13g2_nand2_2	pixel 0 raw bits 1 and 2, inverted	A=u_core.u_input_stage.raw_pair[1] B=u_core.u_input_stage.raw_pair[2] Y=eco2_p0_n1_2
spare_grid_r00c07_aoi	sg13g2_a21oi_1	pixel 0 raw bits 4 and 5, inverted (B1 stays low)	A1=u_core.u_input_stage.raw_pair[4] A2=u_core.u_input_stage.raw_pair[5] Y=eco2_p0_n4_5
spare_grid_r00c07_mux	sg13g2_mux2_1	pixel 0 raw bits 6 and 7 (A0 stays low)	A1=u_core.u_input_stage.raw_pair[6] S=u_core.u_input_stage.raw_pair[7] X=eco2_p0_a6_7
spare_grid_r00c07_nor0	sg13g2_nor2_2	pixel 0 raw bits 0 to 2	A=eco2_p0_n0_3 B=eco2_p0_n1_2 Y=eco2_p0_east_low
spare_grid_r00c07_inv0	sg13g2_inv_2	pixel 0 raw bits 6 and 7, inverted	A=eco2_p0_a6_7 Y=eco2_p0_n6_7
spare_grid_r00c07_nor1	sg13g2_nor2_2	pixel 0 raw bits 4 to 7	A=eco2_p0_n4_5 B=eco2_p0_n6_7 Y=eco2_p0_east_high
spare_grid_r00c07_inv1	sg13g2_inv_2	pixel 0 first half, inverted	A=eco2_p0_east_low Y=eco2_p0_east_low_n
spare_grid_r00c07_xor	sg13g2_xor2_1	pixel 0 second half, inverted (B high)	A=eco2_p0_east_high B=tiehi X=eco2_p0_east_high_n
spare_grid_r00c07_oai	sg13g2_o21ai_1	pixel 0 raw bits 0, 1, 2, 3, 4, 5, 6, 7 all set (B1 high)	A1=eco2_p0_east_low_n A2=eco2_p0_east_high_n B1=tiehi Y=eco2_p0_east
spare_grid_r00c08_nand0	sg13g2_nand2_2	pixel 1 raw bits 12 and 15, inverted	A=u_core.u_input_stage.raw_pair[12] B=u_core.u_input_stage.raw_pair[15] Y=eco2_p1_n12_15
spare_grid_r00c08_nand1	sg13g2_nand2_2	pixel 1 raw bits 13 and 14, inverted	A=u_core.u_input_stage.raw_pair[13] B=u_core.u_input_stage.raw_pair[14] Y=eco2_p1_n13_14
spare_grid_r00c08_aoi	sg13g2_a21oi_1	pixel 1 raw bits 16 and 17, inverted (B1 stays low)	A1=u_core.u_input_stage.raw_pair[16] A2=u_core.u_input_stage.raw_pair[17] Y=eco2_p1_n16_17
spare_grid_r00c08_mux	sg13g2_mux2_1	pixel 1 raw bits 18 and 19 (A0 stays low)	A1=u_core.u_input_stage.raw_pair[18] S=u_core.u_input_stage.raw_pair[19] X=eco2_p1_a18_19
spare_grid_r00c08_nor0	sg13g2_nor2_2	pixel 1 raw bits 12 to 14	A=eco2_p1_n12_15 B=eco2_p1_n13_14 Y=eco2_p1_east_low
spare_grid_r00c08_inv0	sg13g2_inv_2	pixel 1 raw bits 18 and 19, inverted	A=eco2_p1_a18_19 Y=eco2_p1_n18_19
spare_grid_r00c08_nor1	sg13g2_nor2_2	pixel 1 raw bits 16 to 19	A=eco2_p1_n16_17 B=eco2_p1_n18_19 Y=eco2_p1_east_high
spare_grid_r00c08_inv1	sg13g2_inv_2	pixel 1 first half, inverted	A=eco2_p1_east_low Y=eco2_p1_east_low_n
spare_grid_r00c08_xor	sg13g2_xor2_1	pixel 1 second half, inverted (B high)	A=eco2_p1_east_high B=tiehi X=eco2_p1_east_high_n
spare_grid_r00c08_oai	sg13g2_o21ai_1	pixel 1 raw bits 12, 13, 14, 15, 16, 17, 18, 19 all set (B1 high)	A1=eco2_p1_east_low_n A2=eco2_p1_east_high_n B1=tiehi Y=eco2_p1_east
spare_grid_r00c06_nand0	sg13g2_nand2_2	pixel 0 raw bits 8 and 9, inverted	A=u_core.u_input_stage.raw_pair[8] B=u_core.u_input_stage.raw_pair[9] Y=eco2_p0_n8_9
spare_grid_r00c06_nand1	sg13g2_nand2_2	pixel 0 raw bits 10 and 11, inverted	A=u_core.u_input_stage.raw_pair[10] B=u_core.u_input_stage.raw_pair[11] Y=eco2_p0_n10_11
spare_grid_r00c06_nor0	sg13g2_nor2_2	pixel 0 raw bits 8 to 11 all set	A=eco2_p0_n8_9 B=eco2_p0_n10_11 Y=eco2_p0_west
spare_grid_r00c06_aoi	sg13g2_a21oi_1	pixel 1 raw bits 20 and 21, inverted (B1 stays low)	A1=u_core.u_input_stage.raw_pair[20] A2=u_core.u_input_stage.raw_pair[21] Y=eco2_p1_n20_21
spare_grid_r00c06_mux	sg13g2_mux2_1	pixel 1 raw bits 22 and 23 (A0 stays low)	A1=u_core.u_input_stage.raw_pair[22] S=u_core.u_input_stage.raw_pair[23] X=eco2_p1_a22_23
spare_grid_r00c06_inv0	sg13g2_inv_2	pixel 1 raw bits 22 and 23, inverted	A=eco2_p1_a22_23 Y=eco2_p1_n22_23
spare_grid_r00c06_nor1	sg13g2_nor2_2	pixel 1 raw bits 20 to 23 all set	A=eco2_p1_n20_21 B=eco2_p1_n22_23 Y=eco2_p1_west
spare_chan_tn3t1_nand0	sg13g2_nand2_2	pixel 0 not full scale	A=eco2_p0_east B=eco2_p0_west Y=eco2_p0_not_full
spare_chan_tn3t1_mux	sg13g2_mux2_1	pixel 0 clip: full scale and enabled (A1 stays low)	A0=eco2_clip_enable S=eco2_p0_not_full X=eco2_p0_clip
spare_chan_tn3t1_nor0	sg13g2_nor2_2	pixel 0 offset bit 11 or clip, inverted	A=u_core.u_input_stage._1545_ B=eco2_p0_clip Y=eco2_p0_offset_n
spare_chan_tn3t1_inv0	sg13g2_inv_2	pixel 0 offset bit 11 or clip	A=eco2_p0_offset_n Y=eco2_p0_offset_d
spare_chan_tn3t1_nor1	sg13g2_nor2_2	pixel 0 slope bit 7 or clip, inverted	A=u_core.u_input_stage._1485_ B=eco2_p0_clip Y=eco2_p0_slope_n
spare_chan_tn3t1_inv1	sg13g2_inv_2	pixel 0 slope bit 7 or clip	A=eco2_p0_slope_n Y=eco2_p0_slope_d
u_core.u_input_stage.offset[11]$_DFF_P_	sg13g2_sdfrbpq_1	pixel 0 offset bit 11, D from the OR	D=eco2_p0_offset_d
u_core.u_input_stage.slope[7]$_DFF_P_	sg13g2_sdfrbpq_1	pixel 0 slope bit 7, D from the OR	D=eco2_p0_slope_d
spare_grid_r00c05_nand0	sg13g2_nand2_2	pixel 1 not full scale	A=eco2_p1_east B=eco2_p1_west Y=eco2_p1_not_full
spare_grid_r00c05_mux	sg13g2_mux2_1	pixel 1 clip: full scale and enabled (A1 stays low)	A0=eco2_clip_enable S=eco2_p1_not_full X=eco2_p1_clip
spare_grid_r00c05_nor0	sg13g2_nor2_2	pixel 1 offset bit 11 or clip, inverted	A=u_core.u_input_stage._1418_ B=eco2_p1_clip Y=eco2_p1_offset_n
spare_grid_r00c05_inv0	sg13g2_inv_2	pixel 1 offset bit 11 or clip	A=eco2_p1_offset_n Y=eco2_p1_offset_d
spare_grid_r00c05_nor1	sg13g2_nor2_2	pixel 1 slope bit 7 or clip, inverted	A=u_core.u_input_stage._1378_ B=eco2_p1_clip Y=eco2_p1_slope_n
spare_grid_r00c05_inv1	sg13g2_inv_2	pixel 1 slope bit 7 or clip	A=eco2_p1_slope_n Y=eco2_p1_slope_d
u_core.u_input_stage.offset[23]$_DFF_P_	sg13g2_sdfrbpq_1	pixel 1 offset bit 11, D from the OR	D=eco2_p1_offset_d
u_core.u_input_stage.slope[15]$_DFF_P_	sg13g2_sdfrbpq_1	pixel 1 slope bit 7, D from the OR	D=eco2_p1_slope_d
spare_bank_cfg_and0	sg13g2_and2_1	address bits 0 and 1 set	A=u_aon._0449_ B=u_aon._0450_ X=eco2_address_01
spare_bank_cfg_and2	sg13g2_and2_1	address bits 0, 1 and 4 set	A=eco2_address_01 B=net73345 X=eco2_address_014
spare_bank_cfg_mux00	sg13g2_mux2_1	and address bit 2 clear (A1 stays low)	A0=eco2_address_014 S=net73341 X=eco2_address_2
spare_bank_cfg_mux04	sg13g2_mux2_1	and address bit 3 clear (A1 stays low)	A0=eco2_address_2 S=net73343 X=eco2_address_3
spare_bank_cfg_mux08	sg13g2_mux2_1	and address bit 5 clear (A1 stays low)	A0=eco2_address_3 S=net73347 X=eco2_address_5
spare_bank_cfg_mux12	sg13g2_mux2_1	and address bit 6 clear (A1 stays low)	A0=eco2_address_5 S=net73349 X=eco2_address_6
spare_bank_cfg_mux01	sg13g2_mux2_1	address 0x13 (A1 stays low)	A0=eco2_address_6 S=net73351 X=eco2_write_raw_clip_off
spare_bank_cfg_mux05	sg13g2_mux2_1	RAW_CLIP_OFF programmed next: data bit 0 on a write to 0x13	A0=eco2_raw_clip_off_programmed A1=net75279 S=eco2_write_raw_clip_off X=eco2_raw_clip_off_next
spare_strip_s05_inv0	sg13g2_inv_2	configuration reset for the two new flops	A=clknet_3_5__f_u_aon__0339_ Y=eco2_config_reset_n
spare_bank_cfg_flop01	sg13g2_sdfrbp_1	RAW_CLIP_OFF programmed register	D=eco2_raw_clip_off_next CLK=clknet_leaf_17_u_aon_u_config__0191_ RESET_B=eco2_config_reset_n SCE=clknet_leaf_36_scan_en SCD=u_aon.u_config._0062_ Q=eco2_raw_clip_off_programmed
spare_bank_cfg_flop09	sg13g2_sdfrbp_1	RAW_CLIP_OFF working copy (Q_N is the clip enable)	D=eco2_raw_clip_off_programmed CLK=clknet_leaf_19_u_aon_u_config__0192_ RESET_B=eco2_config_reset_n SCE=clknet_leaf_36_scan_en SCD=eco2_raw_clip_off_programmed Q=eco2_scan_raw_clip_off Q_N=eco2_clip_enable_aon
u_aon.u_config.knee_programmed[13]$_DFFE_PN1P_	sg13g2_sdfrbpq_1	scan chain continues after the two new flops	SCD=eco2_scan_raw_clip_off
spare_strip_s04_and0	sg13g2_and2_1	input gate of the clip enable	A=eco2_clip_enable_aon B=u_aon._0300_ X=eco2_clip_enable
