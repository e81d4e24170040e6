number,draw,verdict,run,change
0,all,caught,test=axi_reset,"rtl/rex_correlator.v:394: the value after 'end else if (load) begin' inverted, in the logic of u_tap0.u_correlator.corr_last"
1,all,caught,test=overstall,"rtl/rex_resampler.v:818: 'p5_total[19:16] != 4'd0' inverted as the condition of '(p5_total[19:16] != 4'd0) ? 16'hffff : p5_total[15:0]', in the logic of u_tap2.u_resampler.intensity"
2,all,caught,test=axi_reset,"rtl/rex_tracking.v:1320: u_tracking.low_bits[1] stuck at 0 (Yosys's $shiftx, pin Y, bit 1 of 2)"
3,all,caught,test=skew,"rtl/rex_merge.v:94: 'available[candidate]' stuck at 0 as the condition of 'if (!first_found) begin', in the logic of u_merge.second_tap"
4,all,caught,test=overstall,"rtl/rex_lattice.v:193: u_tap1.u_lattice.window_difference[5] stuck at 1 (Yosys's $sub, pin Y, bit 5 of 21)"
5,all,survived,,rtl/rex_cluster_fifo.v:27: u_tap1.u_fifo.credit_return is never reset
6,all,caught,test=overstall,"rtl/ihp/rex_sram_2p512x32.v:57: u_tap0.u_linebuf.g_sram[0].u_sram.rd_data[13] inverted (Yosys's $dff, pin Q, bit 13 of 32)"
7,all,survived,,rtl/rex_station.v:12: u_offset_middle_station.data_out is never reset
8,all,caught,test=overstall,rtl/rex_linebuf.v:64: u_tap3.u_linebuf.dark_pixel inverted
9,all,caught,test=axi_reset,"rtl/rex_tap.v:94: u_tap0.mask_period[8] stuck at 1 (Yosys's $aldff, pin Q, bit 8 of 9)"
10,all,survived,,rtl/rex_divider.v:40: u_tracking.pair[0].u_divider_x.adjust_divisor is never reset
11,all,survived,,rtl/rex_mask_store.v:135: u_mask_store.read_enable is never reset
12,all,caught,test=overstall,"rtl/rex_axi_regs.v:470: '!active_bank' stuck at 0, in the logic of u_axi_regs.active_bank"
13,all,caught,test=overstall,rtl/ihp/rex_clock_gate.v:10: u_tap3.u_fifo.g_entry[15].u_gate.enable inverted at pin GATE of u_tap3.u_fifo.g_entry[15].u_gate.u_gate
14,all,caught,test=short,"rtl/rex_reset_sync.v:20: u_tap2.u_reset_sync.rst_n stuck at 1 in 'test_mode ? rst_n : stage[1]', in the logic of u_tap2.u_correlator.rst_n"
15,all,set aside,,"rtl/ihp/rex_sram_1p256x32.v:14: '!wr_en' stuck at 1, in the logic of u_mask_store.u_bank1.rd_en"
16,all,caught,test=overstall,"rtl/rex_top.v:203: axi_reset_hold[0] stuck at 1 (Yosys's $dff, pin Q, bit 0 of 2)"
17,all,caught,test=overstall,rtl/rex_resampler.v:162: u_tap0.u_resampler.s1_parity stuck at 0
18,all,caught,test=axi_reset,"rtl/rex_correlator.v:379: bit 5 of a constant inverted in 'f_window[X*row_index+column_index] ? {12'd0, f_pixels[12*row_index +: 12]} : 24'd0', in the logic of u_tap0.u_correlator.sums (Yosys's $mux, pin A, bit 5 of 12)"
19,all,survived,,"rtl/rex_resampler.v:252: '!(s3_valid && s3_first)' stuck at 1, in the logic of u_tap0.u_resampler.arm_late"
20,all,caught,test=axi_reset,"rtl/rex_tracking.v:495: u_tracking.previous_error_y[20] inverted in 'use_previous_y ? previous_error_y[8*k+7:8*k] : ofs_y[16*k+7:16*k]', in the logic of u_tracking.fit[2].error_y (Yosys's $mux, pin B, bit 4 of 8)"
21,all,caught,test=skew,"rtl/rex_correlator.v:191: bit 2 of a constant inverted in 'next_count == i[3:0]', in the logic of u_tap0.u_correlator.word_write (Yosys's $eq, pin B, bit 2 of 3)"
22,all,caught,test=overstall,rtl/rex_resampler.v:261: u_tap0.u_resampler.extract_ended inverted
23,all,survived,,rtl/rex_tracking.v:231: u_tracking.tap[1].left is never reset
24,all,caught,test=overstall,"rtl/rex_resampler.v:510: the value after 'if (send_start) begin' inverted, in the logic of u_tap3.u_resampler.send_busy"
25,all,caught,test=overstall,"rtl/rex_resampler.v:517: u_tap2.u_resampler.send_word[4] stuck at 1 in 'send_word == 5'd20', in the logic of u_tap2.u_resampler.send_busy (Yosys's $eq, pin A, bit 4 of 5)"
26,all,survived,,"rtl/rex_resampler.v:629: '(slot_column == 10'd0) && kept_first_valid' stuck at 0 in '((slot_column == 10'd0) && kept_first_valid) || ((slot_column == 10'd511) && kept_last_valid)', in the logic of u_tap1.u_resampler.slot_kept"
27,all,caught,test=drift,"rtl/rex_tracking.v:1315: u_tracking.stream_step[3] stuck at 0 in 'stream_step[2] | stream_step[3]', in the logic of u_tracking.high_tap"
28,all,caught,test=axi_reset,"rtl/rex_correlator.v:69: bit 0 of a constant inverted in 'position + 8'd1', in the logic of u_tap0.u_correlator.position"
29,all,caught,test=overstall,"rtl/rex_resampler.v:298: the value after 'extract_current <= 1'b0;' inverted in 'end else if (arm_first || arm_late) begin', in the logic of u_tap3.u_resampler.extract_current"
30,all,caught,test=overstall,"rtl/rex_lattice.v:399: the value after 'if (abandon || start_restart) begin' stuck at 1 in 'if (!generator_check) begin', in the logic of u_tap1.u_lattice.gallop"
90,control,survived,,"rtl/rex_axi_regs.v:347: u_axi_regs.mask_write stuck at 0 in '!mask_write', in the logic of u_axi_regs.mask_read_second"
91,control,caught,test=seam,"rtl/rex_lattice.v:416: u_tap0.u_lattice.check_wait inverted as the condition of 'end else if (!check_wait) begin', in the logic of u_tap0.u_lattice.cluster_phase"
92,control,caught,test=overstall,"rtl/rex_axi_regs.v:431: the case match for 'shadow_lattice_y0 <= merged_value[15:0];' inverted, in the logic of u_axi_regs.shadow_lattice_y0"
93,control,caught,test=overstall,"rtl/rex_linebuf.v:116: 'advance && slot == u[2:0]' inverted, in the logic of u_tap1.u_linebuf.slot_length"
94,control,caught,test=edges,"rtl/rex_lattice.v:128: u_tap0.u_linebuf.line_done stuck at 1 as the condition of 'deciding <= 1'b0;', in the logic of u_tap0.u_lattice.deciding"
95,control,caught,test=overstall,"rtl/rex_linebuf.v:96: 'column_next == 10'd511' stuck at 1, in the logic of u_tap2.u_linebuf.full_pending"
96,control,caught,test=overstall,rtl/rex_merge.v:51: u_merge.g_tap[1].g_slot[7].u_slot_clock_gate.enable stuck at 1
97,control,caught,test=skew,rtl/rex_correlator.v:191: u_tap2.u_correlator.word_write[4] stuck at 1
98,control,set aside,,"rtl/rex_mask_store.v:206: u_mask_store.read_enable stuck at 1 in 'active_bank ? read_enable : port_enable', in the logic of u_mask_store.u_bank1.en"
99,control,survived,,"rtl/rex_correlator.v:204: u_tap0.u_correlator.current_valid stuck at 1 in 'line_start && !line_end && current_valid', in the logic of u_tap0.u_correlator.keep"
100,control,caught,test=overstall,"rtl/rex_mask_store.v:65: u_tracking.stream_request inverted in '!busy && !queued && stream_request', in the logic of u_mask_store.start_from_request"
101,control,caught,test=overstall,"rtl/rex_resampler.v:628: 's3_column == slot_column[8:0]' stuck at 0, in the logic of u_tap0.u_resampler.slot_take"
102,control,caught,test=stall,"rtl/rex_resampler.v:547: 'issue && (compute_step == 2'd3)' inverted in '!compute_valid || compute_flush || (issue && (compute_step == 2'd3))', in the logic of u_tap3.u_resampler.compute_free"
103,control,equivalent,,"rtl/rex_correlator.v:136: bit 1 of the value after 'if (changed) begin' stuck at 0, in the logic of u_tap0.u_correlator.phase (Yosys's $mux, pin Y, bit 1 of 2)"
104,control,survived,,"rtl/rex_tracking.v:398: u_tracking.enable_stream inverted as the condition of 'follow_taps <= ~in_progress;', in the logic of u_tracking.follow_taps"
105,control,caught,test=overstall,"rtl/rex_lattice.v:234: '!check_wait' inverted, in the logic of u_tap2.u_lattice.check_stop"
106,control,survived,,rtl/rex_divider.v:73: u_tracking.pair[0].u_divider_y.remainder is never reset
107,control,survived,,"rtl/rex_lattice.v:379: the value after 'if (start_restart) begin' inverted in 'end else if (row_due) begin', in the logic of u_tap3.u_lattice.track_valid"
108,control,caught,test=overstall,"rtl/rex_axi_regs.v:434: the case match for 'shadow_lattice_py <= merged_value[15:0];' stuck at 0 as the condition of 'shadow_lattice_py <= merged_value[15:0];', in the logic of u_axi_regs.shadow_lattice_py"
109,control,caught,test=axi_reset,"rtl/rex_correlator.v:136: u_tap0.u_correlator.changed inverted as the condition of 'if (changed) begin', in the logic of u_tap0.u_correlator.remainder"
110,control,caught,test=drift,rtl/rex_correlator.v:344: u_tap3.u_correlator.f_valid stuck at 1
111,control,equivalent,,"rtl/rex_resampler.v:369: u_tap0.u_resampler.receive_data stuck at 1 in 'receive_data && receive_select[g]', in the logic of u_tap0.u_resampler.g_seam[8].u_gate.enable"
112,control,caught,test=edges,"rtl/rex_lattice.v:399: u_tap3.u_lattice.generator_check stuck at 0 as the condition of 'if (!generator_check) begin', in the logic of u_tap3.u_lattice.gallop_step"
