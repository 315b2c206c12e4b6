# Pair tile, functional mode

# Core clock
create_clock -name clk -period 709 [get_ports clk]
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

# Scan held off
# scan_en is low in functional mode, so the scan multiplexers pass functional
# data and every clock gate follows its enable. Shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 400

# Atom records in
set atom_inputs [get_ports {atom_valid atom_kind* atom_entry* atom_pairs* atom_slot* atom_x* atom_y* atom_z* atom_q*}]
set_input_delay {*}$outside -max $budget $atom_inputs
set_input_delay {*}$outside -min 0 $atom_inputs
set_output_delay {*}$outside -max $budget [get_ports atom_ready]
set_output_delay {*}$outside -min 0 [get_ports atom_ready]

# Force returns out
set force_outputs [get_ports {force_valid force_slot* force_fx* force_fy* force_fz*}]
set_output_delay {*}$outside -max $budget $force_outputs
set_output_delay {*}$outside -min 0 $force_outputs
set_input_delay {*}$outside -max $budget [get_ports force_ready]
set_input_delay {*}$outside -min 0 [get_ports force_ready]

# Configuration
set_input_delay {*}$outside -max $budget [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]

# Reset and status
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_output_delay {*}$outside -max $budget [get_ports idle]
set_output_delay {*}$outside -min 0 [get_ports idle]

# Scan chains
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
