# Broken chain plan for the scan stage

# The scan stage sources this after planning its chains and must then fail:
# a synchronizer's first stage is moved to the end of chain 0, away from
# its second stage, and one flop leaves chain 1 for chain 2.
set moved ""
foreach name $chain_plan(0) {
    if {[dict exists $second_of $name]} {
        set moved $name
        break
    }
}
if {$moved eq ""} {
    error "chain 0 holds no synchronizer first stage to move"
}
set index [lsearch -exact $chain_plan(0) $moved]
set chain_plan(0) [concat [lreplace $chain_plan(0) $index $index] [list $moved]]
puts "negative: [plain $moved] moved to the end of chain 0"

set flop [lindex $chain_plan(1) end]
set chain_plan(1) [lrange $chain_plan(1) 0 end-1]
lappend chain_plan(2) $flop
puts "negative: [plain $flop] moved from chain 1 to chain 2"
