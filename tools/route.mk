# Layout tool commands behind the stages from the clock tree on

export PNR_HOOKS := tools/pnr_hooks.tcl
