# Insertion delay and skew of clk, pclk and sens_clk at one corner. Environment:
# CLOCK_DB, CLOCK_CORNER (a label), CLOCK_LIBS, CLOCK_SDC, CLOCK_OUT, and
# CLOCK_SPEF or PLATFORM_DIR (for the placement estimate).

foreach name {CLOCK_DB CLOCK_CORNER CLOCK_LIBS CLOCK_SDC CLOCK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock_report: $name is not set"
        exit 1
    }
}
set corner $::env(CLOCK_CORNER)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]

foreach file $::env(CLOCK_LIBS) {
    read_liberty $file
}
read_db $::env(CLOCK_DB)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Parasitics
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
} else {
    source [file dirname [file normalize [info script]]]/../flow/rc.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Times below are in the libraries' unit, which must be the picosecond of the SDC
set period [get_property [get_clocks clk] period]
if {abs($period - 740.0) > 0.01} {
    puts "clock_report: clk reads back a period of $period, not 740 ps"
    exit 1
}

proc stats {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $sorted {
        set sum [expr {$sum + $value}]
    }
    list [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $sorted]}]
}

set rows {}
set problems {}
foreach clock {clk pclk sens_clk} {
    set flops {}
    set srams {}
    set others {}
    set unread {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival > 1e20} {
            lappend unread [get_full_name $pin]
            continue
        }
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fakeram* $master] || [string match fakeregfile* $master]} {
            lappend srams $arrival
        } elseif {[string match *ASAP7* $master]} {
            lappend flops $arrival
        } else {
            lappend others $arrival
        }
    }
    if {[llength $unread]} {
        lappend problems "$clock: no arrival at [llength $unread] sinks, such as [lindex $unread 0]"
    }
    set all [concat $flops $srams $others]
    if {![llength $all]} {
        lappend problems "$clock: no register clock pins"
        continue
    }

    # The tree builder marks its nets as clock nets. A port net without that mark,
    # or one that still drives most of the sinks, has no tree to report on.
    set port [[ord::get_db_block] findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend problems "$clock: no port or no net on it"
        continue
    }
    set direct [llength [[$port getNet] getITerms]]
    if {[[$port getNet] getSigType] ne "CLOCK"} {
        lappend problems "$clock: the port's net is not a clock net, so no tree was built"
    } elseif {[llength $all] > 10 && $direct > [llength $all] / 2} {
        lappend problems "$clock: $direct of [llength $all] sinks hang on the port's own net, so there is no clock tree"
    }
    lassign [stats $all] low high mean
    set flop_mean NA
    if {[llength $flops]} {
        set flop_mean [lindex [stats $flops] 2]
    }

    # report_clock_skew's setup figure, read from its printed report
    sta::redirect_string_begin
    report_clock_skew -setup -clock [get_clocks $clock] -digits 2
    set text [sta::redirect_string_end]
    if {![regexp {(-?[0-9.]+)\s+setup skew} $text -> sta_skew]} {
        lappend problems "$clock: no setup skew in report_clock_skew's report"
        set sta_skew NA
    }

    set sram_text "0 - - - -"
    if {[llength $srams]} {
        lassign [stats $srams] sram_low sram_high
        if {$flop_mean eq "NA"} {
            set sram_text [format "%d %.1f %.1f - -" [llength $srams] $sram_low $sram_high]
        } else {
            set sram_text [format "%d %.1f %.1f %+.1f %+.1f" [llength $srams] $sram_low $sram_high \
                [expr {$sram_low - $flop_mean}] [expr {$sram_high - $flop_mean}]]
        }
    }
    set flop_text [expr {$flop_mean eq "NA" ? "-" : [format %.1f $flop_mean]}]
    lappend rows [format "%-6s %-9s %6d %8.1f %8.1f %8.1f %7.1f %8s %6d %9s %s" $corner $clock [llength $all] \
        $low $high $mean [expr {$high - $low}] $sta_skew [llength $flops] $flop_text $sram_text]
}

# Table
set handle [open $::env(CLOCK_OUT) w]
set heading [format "%-6s %-9s %6s %8s %8s %8s %7s %8s %6s %9s %s" corner clock sinks min_ps max_ps mean_ps skew_ps \
    sta_skew flops flop_mean "srams sram_min sram_max min_vs_flop_mean max_vs_flop_mean"]
puts $handle "# Late rising arrival at register clock pins, propagated clocks, SDC derates included;\
    parasitics $parasitics; sta_skew is report_clock_skew -setup, clock-gate checks included ([file tail $::env(CLOCK_DB)])"
puts $handle $heading
foreach row $rows {
    puts $handle $row
}
close $handle
puts $heading
foreach row $rows {
    puts $row
}

if {[llength $problems]} {
    foreach problem $problems {
        puts "clock_report: $problem"
    }
    exit 1
}
exit 0
