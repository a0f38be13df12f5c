# Top power grid

source $::env(FLOW_DIR)/scripts/load.tcl
load_checkpoint 3_scan_swap

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

lassign $::env(STRAP_M5) m5_width m5_pitch m5_offset
lassign $::env(STRAP_M6) m6_width m6_pitch m6_offset
lassign $::env(STRAP_M7) m7_width m7_pitch m7_offset

# standard cells
# The M7 straps are the top's supply pins. Their pitch is a whole number of
# the fabric's M7 periods, so that each pair falls between two blocked stripes.
# A strap closer than the M7 spacing to a blocked stripe is left out without a
# warning, so the offset keeps each pair about 0.33 um clear of both stripes.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(POWER_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.3 -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# The core grid's M5 and M6 straps run across the SRAMs and their halos, and
# the M5 straps take the SRAMs' M4 supply pins. The SRAM grid must not own M6,
# because that clears the core's M6 straps from each SRAM and its halo. A
# register file column then draws its current along two M5 straps per net
# from the column ends, which gave over 200 % static drop at the northern and
# southern ports.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeregfile_128x64} -voltage_domains CORE \
  -halo $::env(MACRO_HALO)
add_pdn_connect -grid sram -layers {M4 M5}

# partitions
# The core's M7 straps cross the partitions and land on their M6 straps,
# which are their supply pins.
define_pdn_grid -name partition -macro -cells ncb_port -voltage_domains CORE -halo 0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# M7 pairs
# Every full-height VDD strap on M7 must have its VSS partner.
set block [ord::get_db_block]
set core_height [[$block getCoreArea] dy]
set straps [dict create VDD 0 VSS 0]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box getDY] >= $core_height} {
        dict incr straps $net_name
      }
    }
  }
}
puts "full-height M7 straps: $straps"
if {[dict get $straps VDD] == 0 || [dict get $straps VDD] != [dict get $straps VSS]} {
  error "the M7 straps are not in pairs ($straps); check STRAP_M7 against the fabric's blocked stripes"
}

# M6 strap ends at the partitions
# The core's M6 straps that ran up to a partition's west edge passed within
# the spacing rule of its M6 pins there (259 router violations on the two
# northern partitions, whose pins fell next to the straps). Each such strap
# is cut back by the macro halo, and the vias on the part cut off go too. A
# halo on the partition grid would do the same, but it also dropped every
# VSS strap on M7 over the partitions. With the present M7 offset the straps
# end at the last M5 strap west of the partitions, and none is cut.
set halo [dbu $::env(MACRO_HALO)]
set trimmed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ncb_port"} {
    continue
  }
  set edge [[$inst getBBox] xMin]
  set low [[$inst getBBox] yMin]
  set high [[$inst getBBox] yMax]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {[$box yMin] < $low || [$box yMax] > $high || [$box xMax] <= $edge - $halo || [$box xMin] >= $edge} {
          continue
        }
        if {[$box isVia]} {
          odb::dbSBox_destroy $box
        } elseif {[$layer getName] eq "M6"} {
          odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [expr {$edge - $halo}] [$box yMax] STRIPE
          odb::dbSBox_destroy $box
          incr trimmed
        }
      }
    }
  }
}
puts "M6 straps cut back at the partitions: $trimmed"

save_checkpoint 4_pdn
