# ==============================================================================
# genzano_dve_common.tcl   Port groups, electrical limits and derates
# ==============================================================================

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

set csi_inputs   [get_ports {csi_tdata[*] csi_tvalid csi_tlast csi_tuser}]
set csi_outputs  [get_ports csi_tready]
set res_inputs   [get_ports res_tready]
set res_outputs  [get_ports {res_tdata[*] res_tvalid res_tlast}]
set ahb_inputs   [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs  [get_ports {hrdata[*] hreadyout hresp irq}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 10.0 [all_outputs]

# ------------------------------------------------------------------------------
# Electrical limits
# ------------------------------------------------------------------------------

# Held under the SRAM pins' own 227 ps limit
set_max_transition 200 [current_design]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so it carries a wider derate at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x64]
