# Port budgets of the top (ps, fF)

# Boundary drive and load, clocks included
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers. Flat timing
# across the levels reads this file with every partition's registers in the
# design, and gives the reference at the top's own registers instead
# (top_port_reference), as the top's sign-off measures it.
source /opt/signoff/sdc.tcl
if {[info commands ::top_port_reference] ne ""} {
  set core_outside [::top_port_reference clk]
  set apb_outside [::top_port_reference pclk]
} else {
  set core_outside [at_mean_arrival clk]
  set apb_outside [at_mean_arrival pclk]
}

# Pixels: 578 ps outside the block in each direction
set pixel_inputs [get_ports {pix_in_valid pix_in_sof pix_in_eol pix_in_data[*]}]
set_input_delay {*}$core_outside -max 578 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set pixel_outputs [get_ports {pix_out_valid pix_out_sof pix_out_eol pix_out_data[*]}]
set_output_delay {*}$core_outside -max 578 $pixel_outputs
set_output_delay {*}$core_outside -min 0 $pixel_outputs

# APB
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Test ports get half the period outside, 5 ns in the shift mode. The chains
# on scan bits 103 to 101 shift on pclk, all others on clk.
set core_test [expr {0.5 * $clock_period}]
set apb_test 5000
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit <= 100} {incr bit} {
  lappend core_scan_inputs "scan_in\[$bit\]"
  lappend core_scan_outputs "scan_out\[$bit\]"
}
set apb_scan_inputs {scan_in[101] scan_in[102] scan_in[103]}
set apb_scan_outputs {scan_out[101] scan_out[102] scan_out[103]}

set_input_delay {*}$core_outside -max $core_test [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $core_test [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$apb_outside -max $apb_test [get_ports $apb_scan_inputs]
set_input_delay {*}$apb_outside -min 0 [get_ports $apb_scan_inputs]
set_output_delay {*}$apb_outside -max $apb_test [get_ports $apb_scan_outputs]
set_output_delay {*}$apb_outside -min 0 [get_ports $apb_scan_outputs]

# Test controls reach both clock domains, so they carry a delay against each
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -max $core_test $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls
set_input_delay {*}$apb_outside -max $apb_test -add_delay $test_controls
set_input_delay {*}$apb_outside -min 0 -add_delay $test_controls

# The resets are asserted asynchronously, so their bound in crossings.sdc
# counts from the pin. With test_mode set they reach a synchronous reset
# register directly, and the tester drives them as scan data.
set_input_delay {*}$core_outside -max $core_test [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$apb_outside -max $apb_test [get_ports presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports presetn]
