# Unit regions of the frozen outline, die coordinates in um (x1 y1 x2 y2)
# The regions tile the core outside the macros and the sensor keep-out. Each is sized
# for about 70% of its free rows from the unit's placed area in release 1.1. The
# derivation is in the specification's floorplan section.

set ::region_plan {
    lane_array {
        {90.0 46.0 119.0 90.9}
        {119.0 46.0 129.79 70.0}
        {119.0 81.0 129.79 90.9}
        {129.79 46.0 205.0 90.9}
    }
    sensor_interface {
        {119.0 70.0 129.79 81.0}
    }
    sequencer {
        {70.0 46.0 90.0 76.0}
    }
    output_writer {
        {50.0 2.16 125.0 46.0}
        {205.0 46.0 250.56 70.0}
    }
    filter_intra {
        {2.16 2.16 50.0 46.0}
        {2.16 46.0 70.0 70.0}
    }
    edge_prep {
        {2.16 70.0 70.0 90.9}
        {70.0 76.0 90.0 90.9}
        {2.16 90.9 64.0 111.7}
        {2.16 111.7 110.08 152.0}
        {22.0 152.0 110.08 166.32}
        {110.08 111.7 146.7 118.96}
        {146.7 90.9 205.0 118.96}
    }
    neighbor_stores {
        {205.0 70.0 232.6 118.96}
        {232.6 70.0 250.56 93.04}
        {129.8 118.96 141.8 166.32}
        {175.8 118.96 187.8 166.32}
        {221.8 118.96 233.8 166.32}
    }
    apb {
        {2.16 152.0 22.0 166.32}
    }
}

# The edge store's wrappers feed the tap crossbar, so they share the lane array's region.
set ::region_of_unit {
    lane_array lane_array
    edge_store lane_array
    sensor_interface sensor_interface
    sequencer sequencer
    output_writer output_writer
    filter_intra filter_intra
    edge_prep edge_prep
    neighbor_stores neighbor_stores
    apb apb
}
