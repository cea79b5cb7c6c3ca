# Two constraints that write_sdc does not write back: a clock gating check
# on a clock, and a derate of exactly 1 on one cell.
set_clock_gating_check -setup 0.1 [get_clocks clk]
set_timing_derate -late 1.0 -cell_delay [get_cells {u_reset_sync/stage1$_DFF_PN0_}]
