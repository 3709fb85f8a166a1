source [file join [file dirname [info script]] setup.tcl]

read_physical
read_verilog $out/1_synth.v
link_design pfd_part
read_constraints

# Buffers from synthesis are placed blind. They go now, and repair_design buffers again after global placement.
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# MACROS BY QUERY
set thumb_banks {}
set region_banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64" && [regexp {thumb_ram(\d+)} [$inst getName] -> index]} {
    dict set thumb_banks $index $inst
  } elseif {$master eq "fakeram_256x128"} {
    lappend region_banks $inst
  }
}
set bank_count [dict size $thumb_banks]
if {$bank_count ni {4 8} || [llength $region_banks] != 1} {
  error "expected 4 or 8 thumbnail banks and one region bank, found $bank_count and [llength $region_banks]"
}
set pair_count [expr {$bank_count / 2}]

# OUTLINE
# The height is ten periods of 8.64 um, the common multiple of the row and the M6 pitch.
# The width follows from 54% utilization of cells, taps and macros, unless the macro row needs more.
# The core stands one row in from the south and north edges, so that the outer rails keep their vias
# and the pins have room below the first row.
set height 86.40
set row_margin 0.27
set core_top [expr {$height - $row_margin}]
set utilization 0.54
set tap_width 0.108
set row_height 0.27
set bank_width 16.72
set bank_height 42.0
set region_height 84.0
set channel 10.0                           ;# between the banks of a pair
set least_gap 4.0                          ;# two row halos
set pair_width [expr {2 * $bank_width + $channel}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_height [expr {$height - 2 * $row_margin}]
set width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
set rows [expr {round($core_height / $row_height)}]
set tap_area [expr {$rows * ($width / 25.0 + 2) * $tap_width * $row_height}]
set width [expr {($cell_area + $macro_area + $tap_area) / $utilization / $core_height}]
set macro_width [expr {$pair_count * $pair_width + $bank_width + ($pair_count + 1) * $least_gap}]
if {$macro_width > $width} {
  puts [format "Floorplan: the macro row sets the width (%.1f um against %.1f um from the area)" $macro_width $width]
  set width $macro_width
}
set width [snap $width 0.432]

# The outline is held to the one of the RTL freeze, which the die-area goal of 18,300 um2 binds. A
# later synthesis of the same RTL came out 16 um2 larger, which moved the width from the area up one
# 0.432 um step to 212.11 um and the die to 18,326 um2.
set frozen_width 211.68
if {$width != $frozen_width} {
  puts [format "Floorplan: width from the area %.2f um, the frozen %.2f um is kept" $width $frozen_width]
  set width $frozen_width
}
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, taps about %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $tap_area $width $height]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $row_margin $width $core_top] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# MACRO PLACEMENT
# Banks stand on the north edge in facing pairs, the west bank mirrored so that both face the channel.
# The region bank stands full height at the east end with its pins to the west. Every bank sits on the
# 0.048 um M4 grid, so its pins land on tracks.
set gap [expr {($width - $bank_width - $pair_count * $pair_width) / ($pair_count + 1)}]
set thumb_y [snap_down [expr {$core_top - $bank_height}] 0.048]
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set x [snap [expr {$gap + $pair * ($pair_width + $gap)}] 0.054]
  set west [dict get $thumb_banks [expr {2 * $pair}]]
  set east [dict get $thumb_banks [expr {2 * $pair + 1}]]
  place_macro -macro_name [$west getName] -location [list $x $thumb_y] -orientation MY
  set east_x [expr {$x + $bank_width + $channel}]
  place_macro -macro_name [$east getName] -location [list $east_x $thumb_y] -orientation R0
}
set region [lindex $region_banks 0]
set region_y [snap_down [expr {$core_top - $region_height}] 0.048]
place_macro -macro_name [$region getName] -location [list [expr {$width - $bank_width}] $region_y] -orientation R0

# PINS
# All pins are on the south edge, on M3, which carries no supply. The stream enters at the west end.
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}

proc edge_span {from to} {
  global width
  return [format "bottom:%.2f-%.2f" [expr {$from * $width}] [expr {$to * $width}]]
}

set stream_ports [port_names {s_tdata[*] s_tuser[*] s_tvalid s_tlast s_tready}]
set_io_pin_constraint -pin_names $stream_ports -region [edge_span 0.02 0.30]
set_io_pin_constraint -pin_names [port_names {clk rst_n}] -region [edge_span 0.31 0.33]
set_io_pin_constraint -pin_names [port_names {res_* host_* bist_*}] -region [edge_span 0.34 0.80]
set_io_pin_constraint -pin_names [port_names {test_mode scan_en scan_in[*] scan_out[*]}] -region [edge_span 0.82 0.98]
place_pins -hor_layers M4 -ver_layers M3 -corner_avoidance 2 -min_distance 0.144

# RESERVED M6 BANDS
# A band of 2.88 um (45 tracks) is kept free of M6 in every 8.64 um period for the top's buses.
set m6 [[ord::get_db_tech] findLayer M6]
for {set base 0.0} {$base < $height - 1e-6} {set base [expr {$base + 8.64}]} {
  odb::dbObstruction_create $block $m6 0 [um [expr {$base + 2.88}]] [um $width] [um [expr {$base + 5.76}]]
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L"} { incr taps }
}
set core_area [expr {$width * $core_height}]
puts [format "Floorplan: %d taps, utilization %.1f%%" $taps \
  [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_width * $row_height) / $core_area}]]

write_db $out/2_1_floorplan.odb
