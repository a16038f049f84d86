# Detailed route, before routing

# Connect the supply pins of every cell added since placement, in case an earlier step left any off the grid
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
puts "drt_pre: $unconnected supply pins on no net"
if {$unconnected > 0} {
    error "drt_pre: $unconnected supply pins on no net"
}
