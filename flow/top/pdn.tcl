source [file dirname [info script]]/setup.tcl

read_db $out/2_1_floorplan.odb
read_slow_corner $top_macros
read_liberty $part_lib
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [dbu_to_um [$die dx]]
set die_height [dbu_to_um [$die dy]]

# BUMPS
# VDD and VSS bumps alternate in a checkerboard, centred on the die. The M8
# and M9 straps come in VDD and VSS pairs an eighth of the bump pitch apart,
# so that every pad covers three straps of its own net.
set bump_pitch 50.0
set bump_size 16.0
set columns [expr {int(floor($die_width / $bump_pitch))}]
set rows [expr {int(floor($die_height / $bump_pitch))}]
set bump_x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set bumps {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    lappend bumps [list $net [expr {$bump_x0 + $i * $bump_pitch}] [expr {$bump_y0 + $j * $bump_pitch}]]
  }
}

# M8 and M9 are as resistive as M7 (0.401 ohm a square), so the mesh is
# drawn at the deck's widest wire, 2 um, with the 1 um spacing of wide wires.
# At 1.6 um a fifth of the bump pitch apart, with the partitions at their
# signed-off power, VSS dropped 2.96% against the top's 2.5%.
set mesh_width 2.0
set mesh_pitch [expr {$bump_pitch / 8.0}]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set core [$block getCoreArea]
proc mesh_offset {bump_origin core_origin} {
  global mesh_pitch
  set offset [expr {$bump_origin - $core_origin - $mesh_pitch / 4}]
  return [expr {$offset - floor($offset / $mesh_pitch) * $mesh_pitch}]
}

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails drop straight from M7 to M2 in the spine, because the partitions
# hold M1 to M6 and the M7 straps must reach over the whole die. M7 pairs
# stand every 4.32 um: at 8.64 um the early IR run read 2.47% against the
# top's 2.5%, since M7 carries each partition's current to its M6 pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -starts_with POWER \
  -offset [mesh_offset $bump_y0 [dbu_to_um [$core yMin]]]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -starts_with POWER \
  -offset [mesh_offset $bump_x0 [dbu_to_um [$core xMin]]]
add_pdn_connect -grid core -layers {M1 M2}
# Default V6 arrays stand 34 nm apart, below the deck's 45 nm (64,436 markers in the first top GDS).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Default via arrays break V8 spacing in the GDS.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Default V6 arrays stand 34 nm apart, below the deck's 45 nm.
define_pdn_grid -name partition -macro -cells $part_cell -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# SRAMS
define_pdn_grid -name sram -macro -cells {fakeram7_128x64 fakeram_256x64} \
  -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

pdngen
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# SIGNOFF SOURCES
# Feed points lie on each bump's own M9 straps under its pad footprint.
set m9 [[ord::get_db_tech] findLayer M9]
set half [expr {$bump_size / 2}]
set points {VDD {} VSS {}}
set squares {VDD {} VSS {}}
set bump_count {VDD 0 VSS 0}
foreach bump $bumps {
  lassign $bump net x y
  dict incr bump_count $net
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} {
        continue
      }
      set strap_x [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set strap_width [dbu_to_um [expr {[$box xMax] - [$box xMin]}]]
      if {abs($strap_x - $x) > $half} {
        continue
      }
      foreach fraction {-0.75 -0.25 0.25 0.75} {
        set point_y [expr {$y + $fraction * $half}]
        dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        dict lappend squares $net [format "%.3f, %.3f, %.3f" $strap_x $point_y $strap_width]
      }
    }
  }
}

set channel [open $out/bumps.toml w]
puts $channel "# Bump feed points of the top's supply mesh, written by flow/top/pdn.tcl (make top-pdn) to"
puts $channel "# build/pfd_top/bumps.toml and committed from there. Do not edit by hand."
puts $channel "\[power\]"
foreach net {VDD VSS} {
  if {[llength [dict get $points $net]] == 0} {
    error "no $net strap lies under a $net bump"
  }
  puts $channel "sources.$net = \["
  puts $channel "  [join [dict get $points $net] ",\n  "]"
  puts $channel "\]"
  puts [format "Bump sources %s: %d bumps, %d feed points on M9" $net [dict get $bump_count $net] [llength [dict get $points $net]]]
}
close $channel

# EARLY IR DROP
source $platform/setRC.tcl
set load [set_ir_loads]
puts [format "IR load: %.1f mW in partitions and SRAMs" [expr {$load * 1e3}]]

# The flow's analysis feeds each rail at the same points as sign-off, each a
# square of its strap's width.
file mkdir $out/ir $out/reports
foreach net {VDD VSS} {
  set channel [open $out/ir/$net.vsrc w]
  foreach square [dict get $squares $net] {
    puts $channel [format "%s, %.3f" $square [expr {$net eq "VDD" ? $supply : 0.0}]]
  }
  close $channel
}
report_ir_drop 2_2_pdn

write_db $out/2_2_pdn.odb
