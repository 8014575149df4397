# Port budgets of the limiter (ps, fF)

# Boundary drive and load, as in the top's limits
set_load 10 [all_outputs]

# Input transition budget (ps). The top must keep every edge into the limiter
# under it, and the limiter's hand-off views carry it as each data input's
# max_transition. Sign-off wants a BUFx2 driving cell on both edges of every
# input, and a driving cell overrides set_input_transition, so the sign-off
# modes and the physical flow time the inputs with the BUFx2, and make
# check-input-edges sets timed_input_edge to time their setup at the budget.
set input_transition_budget 150
if {[info exists timed_input_edge] && $timed_input_edge} {
  set data_inputs [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -min -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
  set_input_transition -max $input_transition_budget $data_inputs
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Every port of the limiter is driven or captured by a register of the top,
# and the budgets count from the mean clock arrival. The top's share is that
# register's clock-to-output or setup (about 70 ps at SS) plus its own wire,
# at about 0.8 ps/um with repeaters:
#   near, 25% (222 ps): the distribution register of pix_in_* stands in the
#     channel over the north edge, and the second relay register of gain_*
#     in the strip beside the west pins, each within 30 um (40 ps), which
#     leaves about 110 ps for skew between the two levels
#   far, 45% (400 ps): pix_out_* runs south over two slices to the output
#     register at the die's south edge (210 um on M7, buffered only in the
#     channels, 200 ps), and the shared registers in the strip serve all five
#     partitions from up to 250 um away (200 ps) with a fanout of five
#   scan, 60%: 5 ns at the chip's pins in shift mode and up to 1 ns of the
#     top's wiring through the strip
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set near [expr {0.25 * $clock_period}]
set far [expr {0.45 * $clock_period}]
set scan [expr {0.60 * $clock_period}]

# Pixels from the distribution register, north edge
set pixel_inputs [get_ports {pix_in_valid pix_in_sof pix_in_eol pix_in_data[*]}]
set_input_delay {*}$outside -max $near $pixel_inputs
set_input_delay {*}$outside -min 0 $pixel_inputs

# Pixels to the output register, south edge
set pixel_outputs [get_ports {pix_out_valid pix_out_sof pix_out_eol pix_out_data[*]}]
set_output_delay {*}$outside -max $far $pixel_outputs
set_output_delay {*}$outside -min 0 $pixel_outputs

# Gains from the relay register
set gain_inputs [get_ports {gain_valid[*] gain_first[*] gain_word[*] gain_data[*]}]
set_input_delay {*}$outside -max $near $gain_inputs
set_input_delay {*}$outside -min 0 $gain_inputs

# Reset, configuration, MBIST and test controls, shared by all partitions
set shared_inputs [get_ports {rst_n cfg_valid cfg_addr[*] cfg_data[*] mbist_active mbist_cmd[*] test_mode scan_en}]
set_input_delay {*}$outside -max $far $shared_inputs
set_input_delay {*}$outside -min 0 $shared_inputs
set_output_delay {*}$outside -max $far [get_ports {mbist_fail[*]}]
set_output_delay {*}$outside -min 0 [get_ports {mbist_fail[*]}]

# Scan chains
set_input_delay {*}$outside -max $scan [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
