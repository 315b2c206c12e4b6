rtl/common/rse_pkg.sv
rtl/common/rse_clock_gate.sv
rtl/tile/rse_delay.sv
rtl/tile/rse_distance.sv
rtl/tile/rse_divide.sv
rtl/tile/rse_erfc.sv
rtl/tile/rse_exp.sv
rtl/tile/rse_force_scale.sv
rtl/tile/rse_force_update.sv
rtl/tile/rse_home_rf.sv
rtl/tile/rse_pair_fifo.sv
rtl/tile/rse_pair_issue.sv
rtl/tile/rse_pair_pipe.sv
rtl/tile/rse_record_queue.sv
rtl/tile/rse_return_fifo.sv
rtl/tile/rse_rsqrt.sv
rtl/tile/rse_scaled_distance.sv
rtl/tile/rse_tile.sv
