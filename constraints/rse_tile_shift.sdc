# Pair tile, scan shift mode

# Tester clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Clock slew
# The kit's limit on clock pins is 60 ps at the typical corner. It is held at
# every corner, so that the tree meets it at SS as well.
set_max_transition 60 -clock_path [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Shift enabled
# scan_en is held high for the whole shift, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# The tester leaves 2 ns of the 10 ns period outside the block on every port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 2000
set inputs [get_ports {rst_n cfg_* atom_valid atom_kind* atom_entry* atom_pairs* atom_slot* atom_x* atom_y* atom_z* atom_q* force_ready scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
