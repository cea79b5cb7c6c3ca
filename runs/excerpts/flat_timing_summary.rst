Flat timing summary
===================

Written by ``make flat-timing`` (scripts/flat_summary.py) from the final
databases of the partition (07:38) and the top (17:40), each corner's SPEF.

Worst slack in ns of each instance, inside it and on the paths that enter or leave it.

=========  ======  ===============  ================  ==============  ===============  ==============  ===============
Instance   Edge    setup slow func  setup slow shift  hold slow func  hold slow shift  hold fast func  hold fast shift
=========  ======  ===============  ================  ==============  ===============  ==============  ===============
top        inside  -1.283           17.677            0.091           0.091            0.016           0.016
top        in      1.012            16.605            0.006           0.006            -0.008          -0.008
top        out     1.327            17.584            0.714           0.714            0.248           0.248
u_desp_nw  inside  0.022            32.615            0.159           0.159            0.037           0.037
u_desp_nw  in      1.488            17.785            0.364           0.364            0.069           0.069
u_desp_nw  out     1.640            17.937            0.454           0.454            0.156           0.156
u_desp_sw  inside  0.022            32.615            0.159           0.159            0.037           0.037
u_desp_sw  in      0.279            16.575            0.347           0.347            0.066           0.066
u_desp_sw  out     1.933            18.229            0.460           0.460            0.143           0.143
u_desp_ne  inside  0.022            32.615            0.159           0.160            0.037           0.037
u_desp_ne  in      0.511            16.808            0.511           0.512            0.141           0.141
u_desp_ne  out     1.663            17.959            0.729           0.729            0.219           0.219
u_desp_se  inside  0.022            32.615            0.159           0.160            0.037           0.037
u_desp_se  in      0.355            16.651            0.588           0.588            0.141           0.141
u_desp_se  out     1.992            18.289            0.472           0.472            0.164           0.164
=========  ======  ===============  ================  ==============  ===============  ==============  ===============

Worst slack in ns through each partition port, over the four copies (the worst one named).

==========  ===============  ================  ==============  ===============  ==============  ===============
Port        setup slow func  setup slow shift  hold slow func  hold slow shift  hold fast func  hold fast shift
==========  ===============  ================  ==============  ===============  ==============  ===============
dump_valid  4.029 (se)       36.622 (se)       0.932 (sw)      0.932 (sw)       0.267 (sw)      0.267 (sw)
elem_first  4.087 (ne)       36.680 (ne)       1.399 (se)      1.399 (se)       0.476 (se)      0.476 (se)
elem_valid  4.733 (ne)       37.326 (ne)       0.822 (se)      0.822 (se)       0.243 (se)      0.243 (se)
rst_n       2.195 (nw)       30.693 (nw)       3.419 (ne)      none             1.021 (sw)      none
scan_en     none             none              none            none             none            none
test_mode   none             none              none            none             none            none
upd_valid   5.632 (se)       38.225 (se)       0.347 (sw)      0.347 (sw)       0.066 (sw)      0.066 (sw)
dump_data   4.391 (se)       36.984 (se)       0.460 (sw)      0.460 (sw)       0.143 (sw)      0.143 (sw)
elem_beat   2.998 (ne)       35.591 (ne)       1.006 (se)      1.006 (se)       0.308 (se)      0.308 (se)
scan_in     0.279 (sw)       16.575 (sw)       0.381 (nw)      0.381 (nw)       0.088 (nw)      0.088 (nw)
scan_out    1.640 (nw)       17.937 (nw)       0.454 (nw)      0.454 (nw)       0.156 (nw)      0.156 (nw)
upd_data    3.751 (nw)       36.344 (nw)       0.511 (ne)      0.512 (ne)       0.141 (ne)      0.141 (ne)
==========  ===============  ================  ==============  ===============  ==============  ===============

Worst endpoint of each column:

- setup slow func: -1.283 ns at u_loop/values[43]$_DFF_P_/D (top inside)
- setup slow shift: 16.575 ns at u_desp_sw/u_correlators/accumulator[531]$_DFF_P_/SCD (u_desp_sw in)
- hold slow func: 0.006 ns at u_assembly/beat_data[16]$_DFF_P_/D (top in)
- hold slow shift: 0.006 ns at u_assembly/beat_data[16]$_DFF_P_/D (top in)
- hold fast func: -0.008 ns at u_assembly/beat_data[16]$_DFF_P_/D (top in)
- hold fast shift: -0.008 ns at u_assembly/beat_data[16]$_DFF_P_/D (top in)

Inputs:

- slow func: top build/mar_bank/final.v with SPEF build/mar_bank/final_slow.spef, partition build/mar_despreader/final.v with SPEF build/mar_despreader/final_slow.spef, overlay none, mean clock arrival clk 3.305 ns, reg_clk 1.818 ns, reference clk at u_desp_sw/u_dump/shifted[0][12]$_DFFE_PP_/CLK, reg_clk at u_register_port/held_data[6]$_DFF_P_/CLK
- slow shift: top build/mar_bank/final.v with SPEF build/mar_bank/final_slow.spef, partition build/mar_despreader/final.v with SPEF build/mar_despreader/final_slow.spef, overlay none, mean clock arrival clk 3.305 ns, reg_clk 1.818 ns, reference clk at u_desp_sw/u_dump/shifted[0][12]$_DFFE_PP_/CLK, reg_clk at u_register_port/held_data[6]$_DFF_P_/CLK
- fast func: top build/mar_bank/final.v with SPEF build/mar_bank/final_fast.spef, partition build/mar_despreader/final.v with SPEF build/mar_despreader/final_fast.spef, overlay none, mean clock arrival clk 1.366 ns, reg_clk 0.730 ns, reference clk at g_partition[0].u_queue/g_entry[1].first_entry[0]$_DFF_P_/CLK, reg_clk at u_register_port/held_data[6]$_DFF_P_/CLK
- fast shift: top build/mar_bank/final.v with SPEF build/mar_bank/final_fast.spef, partition build/mar_despreader/final.v with SPEF build/mar_despreader/final_fast.spef, overlay none, mean clock arrival clk 1.366 ns, reg_clk 0.730 ns, reference clk at g_partition[0].u_queue/g_entry[1].first_entry[0]$_DFF_P_/CLK, reg_clk at u_register_port/held_data[6]$_DFF_P_/CLK

Result: FAIL

- slack: 3
  - slow_func: negative setup slack -1.283 ns inside top at u_loop/values[43]$_DFF_P_/D
  - fast_func: negative hold slack -0.008 ns in top at u_assembly/beat_data[16]$_DFF_P_/D
  - fast_shift: negative hold slack -0.008 ns in top at u_assembly/beat_data[16]$_DFF_P_/D
- report: 2
  - build/flat/fast_func.rpt:66: slack and verdict disagree: u_assembly/beat_data[47]$_DFF_P_/D (sg13g2_sdfrbpq_1)    1.449    1.449    0.000 (VIOLATED)
  - build/flat/fast_shift.rpt:55: slack and verdict disagree: u_assembly/beat_data[47]$_DFF_P_/D (sg13g2_sdfrbpq_1)    1.449    1.449    0.000 (VIOLATED)
