# Davao-TAS synthesis keeps

# Keep every SRAM macro that the RTL instantiates, also while a unit that
# reads it is still unwritten
setattr -set keep 1 t:RM_IHPSG13_*

# Keep the cells that the patterns name, and stop when one names nothing
proc keep_cells {args} {
  foreach pattern $args {
    select -assert-any $pattern
  }
  setattr -set keep 1 {*}$args
}

# Keep registers that copy another register as flops of their own
# Merged into one flop under either name, they left sign-off's rtl check with
# RTL registers that had no partner (run route5), and all they fed unproved.
# Both registers of a pair are kept, because a register without keep is
# merged into its kept twin all the same.

# Read port busy flag, a twin of the read request
keep_cells {tas_gate_scheduler*/c:$driver$read_busy} {tas_gate_scheduler*/c:$driver$read_request}

# List word in units, taken by both schedulers that share a list macro
keep_cells {tas_gate_scheduler*/c:$driver$data_units}

# Express split need, whose low four bits equal the express head's need
keep_cells {tas_tx_selector*/c:$driver$express_split_need} {tas_tx_selector*/c:$driver$head_need*}

# Synchroniser flops, each beside its own loads
# The four ports' drain synchronisers take the same input and were merged into
# one pair, whose output then crossed the strip to every port (-0.77 ns at
# placement in run route12, from port 1's copy into port 2's selector).
keep_cells {tas_sync*/c:$driver$stage1} {tas_sync*/c:$driver$stage2}
