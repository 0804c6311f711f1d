# Bad input for scripts/clock_arrival.tcl: functional constraints with no clock
