# Scan shift with a tightened test clock

source [file join [file dirname [info script]] .. .. constraints rex_top_shift.sdc]

# Tighten the setup margin
# An uncertainty of 42 ns is longer than the 40 ns test period, so every setup check must fail.
set_clock_uncertainty -setup 42.0 [all_clocks]
