# Synthesis of intra_pred with gatesyn: gatesyn tools/synth.tcl FILE_LIST SDC NETLIST REPORT_DIR

lassign $argv file_list sdc_file netlist report_dir
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $threads

# Libraries, slow corner
# The first library sets the units and the Vt of the flops and clock buffers.
set cells {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend cells {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach lib $cells {
    read_liberty $lib
}
foreach macro {fakeram7_128x64 fakeram_32x46 fakeregfile_32x46 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty views/volt_temp_sensor_ss.lib

# Cells left out
# DFFHQx4 and DFFLQx4 have no scan twin, the scan flops are swapped in after the
# floorplan, and the xp cells (the hold buffers among them) are kept for the layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7* SDF*_ASAP7*}

# Sources
set sources {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend sources $line
}
close $handle
read_rtl -top intra_pred -include rtl {*}$sources

# Unit names
# Every module is kept while logic is still optimized over the borders, and the
# netlist is written flat with each cell's name starting with its module's path
# (u_lane_array.u_tap_crossbar._123_), so that layout can place the cells of a
# unit by name.
set_keep_hierarchy -all -across

# Registers kept by name
# Sign-off pairs the netlist's registers with the RTL, so none are joined or dropped,
# and no register may hold its complement.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis misses the clock by about 140 ps on the tap crossbar's k0 sums and read
# address, and a missed clock has the whole design built for what is in reach. Those
# endpoints alone get a looser aim of 890 ps here, so that the rest is built for 740 ps.
# Layout, repair and sign-off still time them at one period.
set tap_late {}
foreach pattern {*k0_above_q2* *k0_left_q2* *es_raddr*} {
    lappend tap_late {*}[get_cells -hierarchical $pattern]
}
set_max_delay 890 -to $tap_late

set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages [file join [file dirname $report_dir] stages]
write_netlist -flat -paths $netlist

# Reports
file mkdir $report_dir
report_checks -path_count 20 > $report_dir/checks.rpt
report_wns > $report_dir/wns.rpt
report_tns > $report_dir/tns.rpt
report_cell_usage -flat > $report_dir/cells.rpt
report_design_area > $report_dir/area.rpt
report_results > $report_dir/results.rpt
