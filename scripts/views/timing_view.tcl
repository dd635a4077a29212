# One corner of the routed block: its boundary model, or a mode's constraints as signed off

foreach name {VIEWS_WRITE VIEWS_DB VIEWS_SPEF VIEWS_LIBS VIEWS_SDC VIEWS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "timing_view: $name is not set"
        exit 1
    }
}

foreach file $::env(VIEWS_LIBS) {
    read_liberty $file
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Constraints as sign-off reads them, with the tree built
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
# A load set before the SDC asked for arrivals is seen only once the SPEF is read again.
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

switch -- $::env(VIEWS_WRITE) {
    model {
        if {![info exists ::env(VIEWS_LIBRARY)]} {
            puts "timing_view: VIEWS_LIBRARY is not set"
            exit 1
        }
        write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name intra_pred $::env(VIEWS_OUT)
    }
    sdc {
        write_sdc -digits 6 $::env(VIEWS_OUT)
    }
    default {
        puts "timing_view: VIEWS_WRITE is $::env(VIEWS_WRITE), not model or sdc"
        exit 1
    }
}
