Port shares (r13)
=================

Written by ``make port-shares`` (scripts/port_shares.py) from the frozen r13 copies of both levels
(build/snap_r13), each corner's SPEF, sta with four threads and one corner a session.

Top share of each partition port budget, measured flat across both levels on the r13 databases
with extracted parasitics, from the mean clock arrival at each copy's own registers. An input
share is what its set_input_delay stands for, an output share what its set_output_delay stands
for (the top's need after the pin less the setup uncertainty of 0.22 ns for max, and the hold
uncertainty of 0.05 ns less the top's hold need for min). rst_n is given as its arrival at the
partition pin from the copy's mean. Values in ns.

Share per port, worst bit of each copy, the share that the flat slacks give, and the partition's
own worst slack at today's budget. For rst_n the slack column is the partition's margin under its
set_max_delay, and the share from slacks column is its arrival from the clock's source edge.

==========  ==============  ======  ======  ======  ======  ======  ===========  ============  ===============
Port        Check           Budget  nw      sw      ne      se      Worst        From slacks   Partition slack
==========  ==============  ======  ======  ======  ======  ======  ===========  ============  ===============
elem_beat   min fast func   0.000   0.372   0.282   0.379   0.263   0.263 (se)   0.263 (se)    0.033
elem_beat   max slow func   4.810   2.576   2.168   2.581   2.726   2.726 (se)   3.255 (ne)    0.998
elem_beat   min slow func   0.000   0.952   0.846   0.972   0.788   0.788 (se)   0.765 (se)    0.191
elem_beat   min fast shift  0.000   0.372   0.282   0.379   0.263   0.263 (se)   0.263 (se)    0.033
elem_beat   max slow shift  20.000  2.576   2.168   2.581   2.726   2.726 (se)   3.255 (ne)    18.401
elem_beat   min slow shift  0.000   0.952   0.846   0.972   0.788   0.788 (se)   0.765 (se)    0.191
elem_valid  min fast func   0.000   0.359   0.265   0.369   0.165   0.165 (se)   0.176 (se)    0.067
elem_valid  max slow func   4.810   1.273   1.124   1.291   0.689   1.291 (ne)   1.563 (ne)    1.486
elem_valid  min slow func   0.000   0.954   0.818   0.970   0.462   0.462 (se)   0.533 (se)    0.289
elem_valid  min fast shift  0.000   0.359   0.265   0.369   0.165   0.165 (se)   0.176 (se)    0.067
elem_valid  max slow shift  20.000  1.273   1.124   1.291   0.689   1.291 (ne)   1.563 (ne)    18.889
elem_valid  min slow shift  0.000   0.954   0.818   0.970   0.462   0.462 (se)   0.533 (se)    0.289
elem_first  min fast func   0.000   0.412   0.287   0.422   0.178   0.178 (se)   0.206 (se)    0.270
elem_first  max slow func   4.810   1.397   1.185   1.415   0.750   1.415 (ne)   1.715 (ne)    0.992
elem_first  min slow func   0.000   1.059   0.869   1.076   0.509   0.509 (se)   0.631 (se)    0.768
elem_first  min fast shift  0.000   0.412   0.287   0.422   0.178   0.178 (se)   0.206 (se)    0.270
elem_first  max slow shift  20.000  1.396   1.184   1.415   0.750   1.415 (ne)   1.715 (ne)    18.395
elem_first  min slow shift  0.000   1.059   0.869   1.076   0.509   0.509 (se)   0.631 (se)    0.768
upd_data    min fast func   0.000   0.168   0.129   0.099   0.246   0.099 (ne)   0.085 (ne)    0.026
upd_data    max slow func   3.300   1.995   1.355   1.952   1.769   1.995 (nw)   2.582 (nw)    2.497
upd_data    min slow func   0.000   0.384   0.445   0.273   0.743   0.273 (ne)   0.254 (ne)    0.168
upd_data    min fast shift  0.000   0.168   0.129   0.099   0.246   0.099 (ne)   0.085 (ne)    0.026
upd_data    max slow shift  20.000  1.995   1.355   1.952   1.769   1.995 (nw)   2.582 (nw)    18.390
upd_data    min slow shift  0.000   0.384   0.445   0.272   0.743   0.272 (ne)   0.254 (ne)    0.168
upd_valid   min fast func   0.000   0.036   0.033   0.109   0.087   0.033 (sw)   0.021 (sw)    0.045
upd_valid   max slow func   3.300   0.320   0.300   0.504   0.503   0.504 (ne)   0.734 (se)    3.067
upd_valid   min slow func   0.000   0.152   0.135   0.319   0.295   0.135 (sw)   0.122 (sw)    0.225
upd_valid   min fast shift  0.000   0.036   0.033   0.109   0.087   0.033 (sw)   0.021 (sw)    0.045
upd_valid   max slow shift  20.000  0.320   0.300   0.504   0.503   0.504 (ne)   0.734 (se)    18.959
upd_valid   min slow shift  0.000   0.152   0.135   0.319   0.295   0.135 (sw)   0.122 (sw)    0.225
dump_data   min fast func   0.000   -0.022  -0.136  -0.045  -0.103  -0.136 (sw)  -0.175 (sw)   0.310
dump_data   max slow func   3.300   0.560   0.231   0.502   0.597   0.597 (se)   0.910 (se)    1.953
dump_data   min slow func   0.000   -0.028  -0.426  -0.176  -0.353  -0.426 (sw)  -0.517 (sw)   0.952
dump_data   min fast shift  0.000   -0.022  -0.136  -0.045  -0.103  -0.136 (sw)  -0.175 (sw)   0.310
dump_data   max slow shift  20.000  0.560   0.231   0.502   0.597   0.597 (se)   0.910 (se)    17.846
dump_data   min slow shift  0.000   -0.028  -0.426  -0.176  -0.353  -0.426 (sw)  -0.517 (sw)   0.952
dump_valid  min fast func   0.000   0.020   -0.086  0.006   0.032   -0.086 (sw)  -0.113 (sw)   0.379
dump_valid  max slow func   3.300   0.926   0.589   0.866   1.343   1.343 (se)   1.583 (se)    2.311
dump_valid  min slow func   0.000   0.033   -0.229  -0.016  0.060   -0.229 (sw)  -0.269 (sw)   1.201
dump_valid  min fast shift  0.000   0.020   -0.086  0.006   0.032   -0.086 (sw)  -0.113 (sw)   0.379
dump_valid  max slow shift  20.000  0.926   0.589   0.866   1.343   1.343 (se)   1.583 (se)    18.204
dump_valid  min slow shift  0.000   0.033   -0.229  -0.016  0.060   -0.229 (sw)  -0.269 (sw)   1.201
rst_n       max slow func   0.000   4.106   3.778   3.663   4.088   4.106 (nw)   7.354 at pin  6.749
rst_n       max slow shift  0.000   1.254   0.926   0.812   1.236   1.254 (nw)   4.503 at pin  35.326
scan_in     min fast func   0.000   0.064   4.058   4.028   4.054   0.064 (nw)   0.052 (nw)    0.035
scan_in     max slow func   3.704   4.114   5.402   5.115   5.331   5.402 (sw)   5.612 (sw)    2.048
scan_in     min slow func   0.000   0.188   4.693   4.583   4.666   0.188 (nw)   0.175 (nw)    0.205
scan_in     min fast shift  0.000   0.064   20.355  20.324  20.351  0.064 (nw)   0.052 (nw)    0.035
scan_in     max slow shift  20.000  20.411  21.698  21.412  21.627  21.698 (sw)  21.908 (sw)   18.345
scan_in     min slow shift  0.000   0.188   20.989  20.879  20.962  0.188 (nw)   0.175 (nw)    0.205
scan_out    min fast func   0.000   -0.029  0.005   -0.039  -0.022  -0.039 (ne)  -0.077 (ne)   0.150
scan_out    max slow func   3.704   4.459   4.528   4.434   4.467   4.528 (sw)   4.579 (sw)    2.202
scan_out    min slow func   0.000   -0.112  -0.013  -0.133  -0.096  -0.133 (ne)  -0.224 (ne)   0.492
scan_out    min fast shift  0.000   -0.029  0.005   -0.039  -0.022  -0.039 (ne)  -0.077 (ne)   0.150
scan_out    max slow shift  20.000  20.755  20.824  20.730  20.764  20.824 (sw)  20.875 (sw)   18.498
scan_out    min slow shift  0.000   -0.112  -0.013  -0.133  -0.096  -0.133 (ne)  -0.223 (ne)   0.492
==========  ==============  ======  ======  ======  ======  ======  ===========  ============  ===============

Proposed revision, from the larger of the two shares, max at the slow corner and min at the fast
corner. Max: share of the worst copy plus 0.30 ns, rounded up to 0.05 ns. Min:
share of the worst copy less 0.05 ns, rounded down to 0.05 ns. A group whose revision would lie
within that margin of today's budget keeps it. Partition slack after is today's slack moved by
the change of budget, at the worst bit of the group.

=========  =====  ====  ========================  ==================  ==============  ===================  =====================
Group      Mode   Side  Budget now                Share (worst copy)  Revised         Partition slack now  Partition slack after
=========  =====  ====  ========================  ==================  ==============  ===================  =====================
elem_*     func   max   4.810                     3.255 (ne)          3.60            0.992                2.201
elem_*     func   min   0.000                     0.165 (se)          0.10            0.033                0.133
upd_*      func   max   3.300                     2.582 (nw)          2.90            2.497                2.897
upd_*      func   min   0.000                     0.021 (sw)          0.00 unchanged  0.026                0.026
dump_*     func   max   3.300                     1.583 (se)          1.90            1.953                3.353
dump_*     func   min   0.000                     -0.175 (sw)         -0.25           0.310                0.060
rst_n      func   max   max_delay 7.407 from pin  4.106 (nw)          unchanged       6.749                -
scan_in*   shift  max   20.000                    21.908 (sw)         22.25           18.345               16.095
scan_in*   shift  min   0.000                     0.052 (nw)          0.00 unchanged  0.035                0.035
scan_in*   func   max   3.704                     5.612 (sw)          5.95            2.048                -0.198
scan_in*   func   min   0.000                     0.052 (nw)          0.00 unchanged  0.035                0.035
scan_out*  shift  max   20.000                    20.875 (sw)         21.20           18.498               17.298
scan_out*  shift  min   0.000                     -0.077 (ne)         -0.15           0.150                0.000
scan_out*  func   max   3.704                     4.579 (sw)          4.90            2.202                1.005
scan_out*  func   min   0.000                     -0.077 (ne)         -0.15           0.150                0.000
=========  =====  ====  ========================  ==================  ==============  ===================  =====================

Cross-check on the worst bit of each port: the flat slack against the budget less the share plus
the partition's own slack. The residual is what the arrival leaves out. Most of it is the slew
at the partition's first cell, where the top drives the pin with another cell than the buf_4
that the partition's SDC assumes. The rest is clock pessimism and derate at the capture register.
The share from slacks closes the same sum exactly.

=======================  ==============  ============  ======  ======  ===============  =========  ==========  ========
Pin                      Check           Inner pin     Budget  Share   Partition slack  Predicted  Flat slack  Residual
=======================  ==============  ============  ======  ======  ===============  =========  ==========  ========
u_desp_se/elem_beat[21]  min fast func   input3429/A   0.000   0.263   0.065            0.328      0.330       +0.003
u_desp_se/elem_beat[4]   max slow func   input3460/A   4.810   2.726   1.522            3.606      3.460       -0.146
u_desp_se/elem_beat[21]  min slow func   input3429/A   0.000   0.788   0.286            1.075      1.110       +0.035
u_desp_se/elem_beat[21]  min fast shift  input3429/A   0.000   0.263   0.065            0.328      0.330       +0.003
u_desp_se/elem_beat[4]   max slow shift  input3460/A   20.000  2.726   18.925           36.199     36.053      -0.146
u_desp_se/elem_beat[21]  min slow shift  input3429/A   0.000   0.788   0.286            1.075      1.110       +0.035
u_desp_se/elem_valid     min fast func   input3481/A   0.000   0.165   0.067            0.232      0.243       +0.011
u_desp_ne/elem_valid     max slow func   input3481/A   4.810   1.291   1.486            5.004      4.733       -0.272
u_desp_se/elem_valid     min slow func   input3481/A   0.000   0.462   0.289            0.751      0.822       +0.071
u_desp_se/elem_valid     min fast shift  input3481/A   0.000   0.165   0.067            0.232      0.243       +0.011
u_desp_ne/elem_valid     max slow shift  input3481/A   20.000  1.291   18.889           37.597     37.326      -0.272
u_desp_se/elem_valid     min slow shift  input3481/A   0.000   0.462   0.289            0.751      0.822       +0.071
u_desp_se/elem_first     min fast func   hold7470/A    0.000   0.178   0.270            0.448      0.476       +0.029
u_desp_ne/elem_first     max slow func   hold7470/A    4.810   1.415   0.992            4.387      4.087       -0.300
u_desp_se/elem_first     min slow func   hold7470/A    0.000   0.509   0.768            1.277      1.399       +0.122
u_desp_se/elem_first     min fast shift  hold7470/A    0.000   0.178   0.270            0.448      0.476       +0.028
u_desp_ne/elem_first     max slow shift  hold7470/A    20.000  1.415   18.395           36.980     36.680      -0.300
u_desp_se/elem_first     min slow shift  hold7470/A    0.000   0.509   0.768            1.277      1.399       +0.122
u_desp_ne/upd_data[63]   min fast func   input3548/A   0.000   0.099   0.067            0.166      0.152       -0.014
u_desp_nw/upd_data[40]   max slow func   input3523/A   3.300   1.995   3.087            4.392      3.805       -0.586
u_desp_ne/upd_data[62]   min slow func   input3547/A   0.000   0.273   0.266            0.539      0.520       -0.019
u_desp_ne/upd_data[63]   min fast shift  input3548/A   0.000   0.099   0.067            0.166      0.152       -0.014
u_desp_nw/upd_data[40]   max slow shift  input3523/A   20.000  1.995   18.980           36.985     36.398      -0.586
u_desp_ne/upd_data[62]   min slow shift  input3547/A   0.000   0.272   0.266            0.539      0.520       -0.018
u_desp_sw/upd_valid      min fast func   input3553/A   0.000   0.033   0.045            0.079      0.066       -0.013
u_desp_ne/upd_valid      max slow func   input3553/A   3.300   0.504   3.067            5.863      5.750       -0.112
u_desp_sw/upd_valid      min slow func   input3553/A   0.000   0.135   0.225            0.360      0.347       -0.013
u_desp_sw/upd_valid      min fast shift  input3553/A   0.000   0.033   0.045            0.079      0.066       -0.013
u_desp_ne/upd_valid      max slow shift  input3553/A   20.000  0.504   18.959           38.456     38.344      -0.112
u_desp_sw/upd_valid      min slow shift  input3553/A   0.000   0.135   0.225            0.360      0.347       -0.013
u_desp_sw/dump_data[53]  min fast func   output3602/X  0.000   -0.136  0.362            0.226      0.187       -0.040
u_desp_se/dump_data[2]   max slow func   output3576/X  3.300   0.597   2.343            5.046      4.751       -0.295
u_desp_sw/dump_data[53]  min slow func   output3602/X  0.000   -0.426  1.133            0.707      0.616       -0.091
u_desp_sw/dump_data[53]  min fast shift  output3602/X  0.000   -0.136  0.362            0.226      0.187       -0.040
u_desp_se/dump_data[2]   max slow shift  output3576/X  20.000  0.597   18.236           37.639     37.344      -0.295
u_desp_sw/dump_data[53]  min slow shift  output3602/X  0.000   -0.426  1.133            0.707      0.616       -0.091
u_desp_sw/dump_valid     min fast func   output3618/X  0.000   -0.086  0.379            0.293      0.267       -0.026
u_desp_se/dump_valid     max slow func   output3618/X  3.300   1.343   2.311            4.269      4.029       -0.240
u_desp_sw/dump_valid     min slow func   output3618/X  0.000   -0.229  1.201            0.973      0.932       -0.040
u_desp_sw/dump_valid     min fast shift  output3618/X  0.000   -0.086  0.379            0.293      0.267       -0.026
u_desp_se/dump_valid     max slow shift  output3618/X  20.000  1.343   18.204           36.862     36.622      -0.240
u_desp_sw/dump_valid     min slow shift  output3618/X  0.000   -0.229  1.201            0.973      0.932       -0.040
u_desp_nw/scan_in[3]     min fast func   input3487/A   0.000   0.064   0.035            0.100      0.088       -0.012
u_desp_sw/scan_in[3]     max slow func   input3487/A   3.704   5.402   2.696            0.998      0.788       -0.210
u_desp_nw/scan_in[3]     min slow func   input3487/A   0.000   0.188   0.205            0.393      0.381       -0.013
u_desp_nw/scan_in[3]     min fast shift  input3487/A   0.000   0.064   0.035            0.100      0.088       -0.012
u_desp_sw/scan_in[3]     max slow shift  input3487/A   20.000  21.698  18.993           17.294     17.085      -0.210
u_desp_nw/scan_in[3]     min slow shift  input3487/A   0.000   0.188   0.205            0.393      0.381       -0.013
u_desp_ne/scan_out[0]    min fast func   output3619/X  0.000   -0.039  0.296            0.257      0.219       -0.039
u_desp_sw/scan_out[2]    max slow func   output3621/X  3.704   4.528   2.810            1.986      1.935       -0.051
u_desp_ne/scan_out[0]    min slow func   output3619/X  0.000   -0.133  0.963            0.830      0.739       -0.091
u_desp_ne/scan_out[0]    min fast shift  output3619/X  0.000   -0.039  0.296            0.257      0.219       -0.039
u_desp_sw/scan_out[2]    max slow shift  output3621/X  20.000  20.824  19.107           18.282     18.231      -0.051
u_desp_ne/scan_out[0]    min slow shift  output3619/X  0.000   -0.133  0.963            0.830      0.739       -0.091
=======================  ==============  ============  ======  ======  ===============  =========  ==========  ========
