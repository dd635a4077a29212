# Netlists, raw abstracts and the M7 track grid of the final layout

foreach name {VIEWS_DB VIEWS_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "export: $name is not set"
        exit 1
    }
}
set work $::env(VIEWS_WORK)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Netlists
# The one with supply pins is for LVS at the top, the other for timing.
write_verilog -include_pwr_gnd $work/intra_pred_pwr.v
write_verilog $work/intra_pred.v

# Abstracts
# The first has every layer in use closed over the die, the second the exact
# shapes, from which the M7 and M8 obstructions are drawn.
write_abstract_lef -bloat_occupied_layers $work/abstract_closed.lef
write_abstract_lef -bloat_factor 0 $work/abstract_shapes.lef

# M7 track grid
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1} {
    puts "export: M7 has no single vertical track pattern"
    exit 1
}
lassign [$grid getGridPatternX 0] origin count step
set die [$block getDieArea]
set handle [open $work/m7_tracks.txt w]
puts $handle "dbu [$tech getDbUnitsPerMicron]"
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $handle "tracks $origin $count $step"
puts $handle "wire [$m7 getWidth]"
close $handle
puts "export: M7 tracks from $origin, $count at $step"
