Flat timing summary
===================

Written by ``make flat-timing`` (scripts/flat_summary.py) in the release
build (r19, commit d9fc131) from the final databases of the partition
(09:49) and the top (11:16), each corner's SPEF.

Worst slack in ns of each instance, inside it and on the paths that enter or leave it.

=========  ======  ===============  ================  ==============  ===============  ==============  ===============
Instance   Edge    setup slow func  setup slow shift  hold slow func  hold slow shift  hold fast func  hold fast shift
=========  ======  ===============  ================  ==============  ===============  ==============  ===============
top        inside  0.085            17.683            0.136           0.136            0.038           0.038
top        in      1.093            16.686            0.251           0.251            0.049           0.049
top        out     1.769            17.834            0.893           0.893            0.304           0.304
u_desp_nw  inside  0.135            32.728            0.219           0.219            0.056           0.056
u_desp_nw  in      1.519            17.816            0.439           0.439            0.113           0.113
u_desp_nw  out     1.988            18.285            0.476           0.476            0.156           0.156
u_desp_sw  inside  0.135            32.728            0.219           0.219            0.056           0.056
u_desp_sw  in      0.892            17.188            0.476           0.477            0.118           0.118
u_desp_sw  out     2.164            18.460            0.312           0.312            0.084           0.084
u_desp_ne  inside  0.135            32.728            0.219           0.219            0.056           0.056
u_desp_ne  in      0.617            16.914            0.490           0.490            0.140           0.140
u_desp_ne  out     2.002            18.299            0.466           0.466            0.160           0.160
u_desp_se  inside  0.135            32.728            0.219           0.219            0.056           0.056
u_desp_se  in      0.494            16.791            0.501           0.501            0.122           0.122
u_desp_se  out     1.826            18.123            0.496           0.496            0.107           0.107
=========  ======  ===============  ================  ==============  ===============  ==============  ===============

Worst slack in ns through each partition port, over the four copies (the worst one named).

==========  ===============  ================  ==============  ===============  ==============  ===============
Port        setup slow func  setup slow shift  hold slow func  hold slow shift  hold fast func  hold fast shift
==========  ===============  ================  ==============  ===============  ==============  ===============
dump_valid  3.773 (se)       36.366 (se)       0.984 (se)      0.984 (se)       0.273 (se)      0.273 (se)
elem_first  4.378 (ne)       36.971 (ne)       1.189 (sw)      1.189 (sw)       0.394 (sw)      0.394 (sw)
elem_valid  4.243 (ne)       36.836 (ne)       1.318 (sw)      1.318 (sw)       0.442 (sw)      0.442 (sw)
rst_n       2.445 (se)       30.922 (se)       2.754 (ne)      none             0.873 (ne)      none
scan_en     none             none              none            none             none            none
test_mode   none             none              none            none             none            none
upd_valid   5.107 (se)       37.700 (se)       0.592 (sw)      0.592 (sw)       0.161 (ne)      0.161 (ne)
dump_data   4.195 (se)       36.788 (se)       0.681 (ne)      0.681 (ne)       0.238 (sw)      0.238 (sw)
elem_beat   4.031 (ne)       36.624 (ne)       0.942 (sw)      0.942 (sw)       0.287 (sw)      0.287 (sw)
scan_in     0.494 (se)       16.791 (se)       0.439 (nw)      0.439 (nw)       0.113 (nw)      0.113 (nw)
scan_out    1.826 (se)       18.123 (se)       0.312 (sw)      0.312 (sw)       0.084 (sw)      0.084 (sw)
upd_data    3.674 (ne)       36.268 (ne)       0.468 (nw)      0.468 (nw)       0.118 (sw)      0.118 (sw)
==========  ===============  ================  ==============  ===============  ==============  ===============

Worst endpoint of each column:

- setup slow func: 0.085 ns at u_loop/first_values[11]$_DFF_P_/D (top inside)
- setup slow shift: 16.686 ns at u_symbol_control/entry[0][82]$_DFFE_PP_/D (top in)
- hold slow func: 0.136 ns at g_partition[2].u_cluster/dump_beat[35]$_DFF_P_/SCD (top inside)
- hold slow shift: 0.136 ns at g_partition[2].u_cluster/dump_beat[35]$_DFF_P_/SCD (top inside)
- hold fast func: 0.038 ns at g_partition[1].u_queue/taken_bypass$_DFF_PN0_/SCD (top inside)
- hold fast shift: 0.038 ns at g_partition[1].u_queue/taken_bypass$_DFF_PN0_/SCD (top inside)

Inputs:

- slow func: top build/mar_bank/final.v with SPEF build/mar_bank/final_slow.spef, partition build/mar_despreader/final.v with SPEF build/mar_despreader/final_slow.spef, overlay none, mean clock arrival clk 3.225 ns, reg_clk 1.905 ns, reference clk at u_loop/u_code_filter/proportional_term[3]$_DFF_P_/CLK, reg_clk at u_register_port/held_address[5]$_DFF_P_/CLK
- slow shift: top build/mar_bank/final.v with SPEF build/mar_bank/final_slow.spef, partition build/mar_despreader/final.v with SPEF build/mar_despreader/final_slow.spef, overlay none, mean clock arrival clk 3.225 ns, reg_clk 1.905 ns, reference clk at u_loop/u_code_filter/proportional_term[3]$_DFF_P_/CLK, reg_clk at u_register_port/held_address[5]$_DFF_P_/CLK
- fast func: top build/mar_bank/final.v with SPEF build/mar_bank/final_fast.spef, partition build/mar_despreader/final.v with SPEF build/mar_despreader/final_fast.spef, overlay none, mean clock arrival clk 1.337 ns, reg_clk 0.763 ns, reference clk at u_desp_sw/u_snapshot/gen_user[1].signs_held[29]$_DFF_P_/CLK, reg_clk at u_register_port/held_address[5]$_DFF_P_/CLK
- fast shift: top build/mar_bank/final.v with SPEF build/mar_bank/final_fast.spef, partition build/mar_despreader/final.v with SPEF build/mar_despreader/final_fast.spef, overlay none, mean clock arrival clk 1.337 ns, reg_clk 0.763 ns, reference clk at u_desp_sw/u_snapshot/gen_user[1].signs_held[29]$_DFF_P_/CLK, reg_clk at u_register_port/held_address[5]$_DFF_P_/CLK

Result: PASS
