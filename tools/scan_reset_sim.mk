# Simulator command lines of the scan shift and reset runs (tb/netlist/netlist.mk)

# $(1) source files, $(2) top module, $(3) plusargs, $(4) log
# Netlists run at zero delay from the kit's cell models, with their specify
# blocks off. Files without a timescale take the bench's.
run_netlist_sim = timeout 1800 $(SIM) $(SIM_FLAGS) -nospecify --timescale 1ns/1ps --threads 4 \
                  $(1) --top $(2) $(3) > $(4) 2>&1
run_rtl_sim = timeout 1800 $(SIM) $(SIM_FLAGS) --timescale 1ns/1ps --threads 4 \
              $(1) --top $(2) $(3) > $(4) 2>&1

# $(1) source files, $(2) top module, $(3) plusargs, $(4) log, $(5) seed of a
# random two-state start of ncb_top
run_netlist_bench = timeout 2400 $(SIM) $(SIM_FLAGS) -nospecify --timescale 1ns/1ps --threads 2 \
                    --two-state=random:$(5) --two-state-module ncb_top $(1) --top $(2) $(3) > $(4) 2>&1
