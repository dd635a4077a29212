# Port buffers kept
# Timing repair can fold a port's buffer into the gate behind it, which leaves the
# port driving logic directly, while every switching port must meet a buffer. The
# buffers that port buffering has just inserted are therefore kept as they are.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "Port buffers kept: $kept"
