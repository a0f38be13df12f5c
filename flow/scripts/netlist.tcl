# Netlist of the stitched checkpoint for the equivalence check

source $::env(FLOW_DIR)/scripts/load.tcl
read_db $result_dir/6_scan_stitch.odb

# The scan outputs leave the netlist, as they leave the reference.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $result_dir/equiv/in/net.v
