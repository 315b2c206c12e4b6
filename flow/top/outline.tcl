# Engine top outline

source [file join [file dirname [info script]] plan.tcl]

# Set the cells kept out of repairs
source $::env(COMMON_FLOW)/dont_use.tcl

# Size the die from the measured tile
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_llx $core_lly $core_urx $core_ury]
puts [format "Outline %.2f x %.2f um, band %.2f um high" $die_width $die_height $band]
