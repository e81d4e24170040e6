# Constraint checks of one mode on a saved database

source flow/kit.tcl
source flow/checks.tcl
set level $::env(LEVEL)
set mode $::env(MODE)

read_db $::env(DATABASE)
if {$level eq "rex_top"} {
    source flow/rex_top/views.tcl
}
read_constraints constraints/${level}_$mode.sdc
check_constraints "$level $mode"
