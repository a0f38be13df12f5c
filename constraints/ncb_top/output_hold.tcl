# NoC output hold in shift, for the flow's repairs only
# Flat timing across the levels counts the outputs' hold in shift from the
# mean scan_clk arrival over every register, the partitions' lane registers
# with it, which comes some 8 ps after the mean that the top alone sees at
# FF. The NoC outputs read +0.8 ps in release 1.2 and -1.1 ps on a later
# layout there, while the top's own timing read +4.6 and +6.8 ps. The
# repair in shift pads them as if the capture came 10 ps later. The sign-off
# constraints are unchanged.
if {[llength [get_clocks -quiet scan_clk]] == 0 || [llength [get_clocks -quiet noc_clk]] > 0} {
  return
}
set noc_outputs [get_ports {p*_noc_in_credit* p*_noc_out_valid p*_noc_out_data* p*_noc_out_vc* p*_noc_out_last}]
set_output_delay {*}[at_mean_arrival scan_clk] -min -10 $noc_outputs
