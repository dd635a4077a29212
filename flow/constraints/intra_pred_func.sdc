# Functional mode of intra_pred (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 740 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name sens_clk -period 20000 [get_ports sens_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan held off
# The flow sets SCAN_FREE so that hold repair also sees the shift paths; sign-off
# and synthesis read the file without it and hold both ports at 0.
if {![info exists ::env(SCAN_FREE)] || !$::env(SCAN_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, and the sensor's views give the same
# numbers at every corner, so both carry twice the usual derate.
foreach macro {fakeram7_128x64 fakeram_32x46 fakeregfile_32x46 fakeram7_256x32 volt_temp_sensor} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl

# West: descriptors
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 330 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_edge -max 300 [get_ports desc_ready]
set_output_delay {*}$core_edge -min 0 [get_ports desc_ready]

# East: predicted pixels
set_input_delay {*}$core_edge -max 370 [get_ports pix_ready]
set_input_delay {*}$core_edge -min 0 [get_ports pix_ready]
set_output_delay {*}$core_edge -max 300 [get_ports {pix_valid pix_data[*] pix_tag[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {pix_valid pix_data[*] pix_tag[*]}]

# East: writeback
set_input_delay {*}$core_edge -max 370 [get_ports {wb_valid wb_data[*] wb_addr[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {wb_valid wb_data[*] wb_addr[*]}]
set_output_delay {*}$core_edge -max 300 [get_ports wb_ready]
set_output_delay {*}$core_edge -min 0 [get_ports wb_ready]

# North: APB
set apb_edge [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# South: resets
# Each reset is asynchronous and meets its own two-flop synchronizer, so it has an
# unclocked arrival, a bound on its wire and no hold check.
set resets [get_ports {rst_n presetn sens_rst_n}]
set_input_delay 0 $resets
set_max_delay 740 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# South: scan
# scan_en is 0 here, but the chains stay timed against the clock of their domain
# with the core's output budget, so that their wires stay short.
set_input_delay 0 [get_ports {scan_en scan_mode}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 300 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 300 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_edge -max 300 [get_ports {scan_in[18]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$apb_edge -max 300 [get_ports {scan_out[18]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[18]}]
set sensor_edge [at_mean_arrival sens_clk]
set_input_delay {*}$sensor_edge -max 300 [get_ports {scan_in[19]}]
set_input_delay {*}$sensor_edge -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$sensor_edge -max 300 [get_ports {scan_out[19]}]
set_output_delay {*}$sensor_edge -min 0 [get_ports {scan_out[19]}]

# Crossings between clk, pclk and sens_clk
# The three clocks are asynchronous. Every crossing is held data behind a synchronized
# toggle, so each path is bounded to one core period and has no hold check.
foreach {launch capture} {clk pclk pclk clk pclk sens_clk sens_clk pclk} {
    set_max_delay 740 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# Droop alarm
# The first synchronizer stage of the alarm, as named in the flat netlist. Synthesis
# keeps the modules, so there the stage lies under the kept instance.
set alarm_first_stage [get_pins -quiet u_alarm_sync.first_stage*/D]
if {[llength $alarm_first_stage] == 0} {
    set alarm_first_stage [get_pins u_alarm_sync/first_stage*/D]
}
# The alarm pin has no arc, and the wire to its first stage is kept short so that
# the stage resolves within the specified issue stall.
set_max_delay 100 -ignore_clock_latency -from [get_pins u_sensor/alarm] -to $alarm_first_stage
set_false_path -hold -through [get_pins u_sensor/alarm]
