# Resize finish

source $::env(COMMON_FLOW)/buffer_scan_enable.tcl
source $::env(COMMON_FLOW)/keep_port_buffers.tcl
