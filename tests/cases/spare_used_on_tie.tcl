# ==============================================================================
# spare_used_on_tie.tcl : one input of a used spare back on its tie
# ==============================================================================
# The spare is the first of the list that the check has read, and the input
# its first in the plan.
if {![info exists spare_used] || ![dict size $spare_used]} { error "no used spares listed, SPARE_USED is empty" }
set moved_spare [lindex [dict keys $spare_used] 0]
set moved_name  [dict get $spare_used $moved_spare]
if {![regexp {c([0-9]+)_([a-z0-9]+)_[0-9]+$} $moved_spare -> cluster kind]} { error "$moved_spare is no spare name" }

set moved_pin ""
foreach {planned cell count levels} $spare_mix {
    if {$planned eq $kind} { lassign $levels moved_pin level }
}
if {$moved_pin eq ""} { error "the plan has no kind $kind" }
set tie_pin ""
foreach {tie_level tie_cell pin} $spare_ties {
    if {$tie_level eq $level} { set tie_pin $pin }
}
if {$tie_pin eq ""} { error "the plan has no tie of level $level" }

set block [ord::get_db_block]
set inst [$block findInst $moved_name]
if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $moved_name]] }
if {$inst eq "NULL"} { error "no instance $moved_name" }
set iterm [$inst findITerm $moved_pin]
set net [$iterm getNet]
if {$net eq "NULL"} { error "[$inst getName]/$moved_pin has no net" }

# First tie cell of the level in the spare's cluster that still drives a net
set tie_net NULL
for {set number 0} {$tie_net eq "NULL"} {incr number} {
    set tie [$block findInst ${spare_prefix}c${cluster}_tie${level}_$number]
    if {$tie eq "NULL"} break
    set output [$tie findITerm $tie_pin]
    if {$output ne "NULL"} { set tie_net [$output getNet] }
}
if {$tie_net eq "NULL"} { error "no tie$level net in cluster $cluster" }

$iterm connect $tie_net
puts "edit: [$inst getName]/$moved_pin moved from [$net getName] to [$tie_net getName]"
