Flat timing summary
===================

Written by ``make flat-timing`` (scripts/flat_summary.py) from the final
databases of the partition (r14, 22:12) and the top (r16, 00:19), each
corner's SPEF.

Worst slack in ns of each instance, inside it and on the paths that enter or leave it.

=========  ======  ===============  ================  ==============  ===============  ==============  ===============
Instance   Edge    setup slow func  setup slow shift  hold slow func  hold slow shift  hold fast func  hold fast shift
=========  ======  ===============  ================  ==============  ===============  ==============  ===============
top        inside  0.094            17.759            0.150           0.150            0.042           0.042
top        in      0.966            16.559            0.157           0.157            0.014           0.014
top        out     1.485            17.761            0.759           0.759            0.252           0.252
u_desp_nw  inside  0.129            32.722            0.222           0.222            0.057           0.057
u_desp_nw  in      1.441            17.738            0.467           0.467            0.124           0.124
u_desp_nw  out     1.989            18.285            0.451           0.451            0.144           0.144
u_desp_sw  inside  0.129            32.722            0.222           0.222            0.057           0.057
u_desp_sw  in      0.869            17.165            0.569           0.569            0.153           0.153
u_desp_sw  out     2.209            18.505            0.237           0.237            0.056           0.056
u_desp_ne  inside  0.129            32.722            0.222           0.222            0.057           0.057
u_desp_ne  in      0.505            16.802            0.521           0.521            0.151           0.151
u_desp_ne  out     1.999            18.296            0.447           0.447            0.146           0.146
u_desp_se  inside  0.129            32.722            0.222           0.222            0.057           0.057
u_desp_se  in      0.716            17.013            0.635           0.635            0.170           0.170
u_desp_se  out     1.754            18.051            0.520           0.520            0.171           0.171
=========  ======  ===============  ================  ==============  ===============  ==============  ===============

Worst slack in ns through each partition port, over the four copies (the worst one named).

==========  ===============  ================  ==============  ===============  ==============  ===============
Port        setup slow func  setup slow shift  hold slow func  hold slow shift  hold fast func  hold fast shift
==========  ===============  ================  ==============  ===============  ==============  ===============
dump_valid  3.723 (se)       36.316 (se)       0.983 (se)      0.983 (se)       0.261 (se)      0.261 (se)
elem_first  4.344 (ne)       36.937 (ne)       1.175 (sw)      1.175 (sw)       0.393 (sw)      0.393 (sw)
elem_valid  4.157 (ne)       36.750 (ne)       1.342 (sw)      1.342 (sw)       0.452 (sw)      0.452 (sw)
rst_n       2.446 (se)       30.861 (se)       2.793 (ne)      none             0.884 (ne)      none
scan_en     none             none              none            none             none            none
test_mode   none             none              none            none             none            none
upd_valid   5.013 (se)       37.606 (se)       0.606 (ne)      0.606 (ne)       0.168 (ne)      0.168 (ne)
dump_data   4.230 (se)       36.823 (se)       0.610 (ne)      0.610 (ne)       0.188 (sw)      0.188 (sw)
elem_beat   3.953 (nw)       36.546 (ne)       1.037 (sw)      1.037 (sw)       0.316 (sw)      0.316 (sw)
scan_in     0.505 (ne)       16.802 (ne)       0.467 (nw)      0.467 (nw)       0.124 (nw)      0.124 (nw)
scan_out    1.754 (se)       18.051 (se)       0.237 (sw)      0.237 (sw)       0.056 (sw)      0.056 (sw)
upd_data    3.707 (ne)       36.300 (ne)       0.507 (nw)      0.507 (nw)       0.136 (nw)      0.136 (nw)
==========  ===============  ================  ==============  ===============  ==============  ===============

Worst endpoint of each column:

- setup slow func: 0.094 ns at u_loop/lock_address[2]$_DFFE_PN0P_/D (top inside)
- setup slow shift: 16.559 ns at u_symbol_control/entry[0][3]$_DFFE_PP_/D (top in)
- hold slow func: 0.150 ns at g_partition[3].u_queue/g_entry[0].second_entry[41]$_DFF_P_/SCD (top inside)
- hold slow shift: 0.150 ns at g_partition[3].u_queue/g_entry[0].second_entry[41]$_DFF_P_/SCD (top inside)
- hold fast func: 0.014 ns at u_assembly/beat_data[40]$_DFF_P_/D (top in)
- hold fast shift: 0.014 ns at u_assembly/beat_data[40]$_DFF_P_/D (top in)

Inputs:

- slow func: top build/mar_bank/final.v with SPEF build/mar_bank/final_slow.spef, partition build/mar_despreader/final.v with SPEF build/mar_despreader/final_slow.spef, overlay none, mean clock arrival clk 3.424 ns, reg_clk 1.900 ns, reference clk at u_desp_se/u_rotator/in_phase_product[23]$_DFFE_PP_/CLK, reg_clk at u_register_port/held_address[5]$_DFF_P_/CLK
- slow shift: top build/mar_bank/final.v with SPEF build/mar_bank/final_slow.spef, partition build/mar_despreader/final.v with SPEF build/mar_despreader/final_slow.spef, overlay none, mean clock arrival clk 3.424 ns, reg_clk 1.900 ns, reference clk at u_desp_se/u_rotator/in_phase_product[23]$_DFFE_PP_/CLK, reg_clk at u_register_port/held_address[5]$_DFF_P_/CLK
- fast func: top build/mar_bank/final.v with SPEF build/mar_bank/final_fast.spef, partition build/mar_despreader/final.v with SPEF build/mar_despreader/final_fast.spef, overlay none, mean clock arrival clk 1.415 ns, reg_clk 0.761 ns, reference clk at u_loop/loop_state[58]$_DFF_P_/CLK, reg_clk at u_register_port/held_address[5]$_DFF_P_/CLK
- fast shift: top build/mar_bank/final.v with SPEF build/mar_bank/final_fast.spef, partition build/mar_despreader/final.v with SPEF build/mar_despreader/final_fast.spef, overlay none, mean clock arrival clk 1.415 ns, reg_clk 0.761 ns, reference clk at u_loop/loop_state[58]$_DFF_P_/CLK, reg_clk at u_register_port/held_address[5]$_DFF_P_/CLK

Result: PASS
