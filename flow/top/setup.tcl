set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)
set part_dir $::env(PART_DIR)
set part_cell pfd_part
set part_odb $part_dir/3_place.odb
set part_lef $::env(PART_LEF)
set part_lib $::env(PART_LIB)
set top_limits signoff/pfd_top.limits.toml
set_thread_count $::env(THREADS)

# LIBRARIES
source $platform/liberty_suppressions.tcl
suppress_message ORD 2056
set vts {L R SL}
set top_macros {fakeram7_128x64 fakeram_256x64}

proc read_physical {} {
  global platform vts top_macros part_lef
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $top_macros {
    read_lef $platform/lef/$macro.lef
  }
  read_lef $part_lef
}

# Only the slow corner is loaded. With several corners in one session every
# view would take the slow corner's clock-to-output.
proc read_slow_corner {macros} {
  global platform vts
  foreach vt $vts {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*] 0]
    }
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# UNITS
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# QUERIES
proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Flattened names keep the hierarchy divider escaped (u_thr_ram\/u_macro).
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# EARLY IR DROP
# Each partition draws its signed-off power at the larger of its two
# workloads, the memory test (56.18 mW with its macros, runs/13). The supply
# is the power corner's, as in sign-off.
set supply 0.7
set part_mw 56.2

proc read_limit {pattern} {
  global top_limits
  set channel [open $top_limits]
  set text [read $channel]
  close $channel
  set found {}
  foreach {match key value} [regexp -all -inline -line "^\\s*($pattern)\\s*=\\s*(\\S+)" $text] {
    dict set found $key $value
  }
  if {[dict size $found] == 0} {
    error "nothing matches $pattern in $top_limits"
  }
  return $found
}

# Each SRAM draws its estimate from the limits, each partition its own power,
# and placed standard cells their own STA power.
proc set_ir_loads {} {
  global part_cell part_mw
  set estimates [read_limit {macro_mw\.\S+}]
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set key macro_mw.[$master getName]
    if {[$master getName] eq $part_cell} {
      set watts [expr {$part_mw * 1e-3}]
    } elseif {[dict exists $estimates $key]} {
      set watts [expr {[dict get $estimates $key] * 1e-3}]
    } else {
      continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
  }
  return $total
}

# The technology LEF gives no sheet resistance. Each layer takes the
# platform's wire resistance at its minimum width (M7: 12.5 ohm/um at
# 0.032 um, 0.401 ohm a square), and M8 and M9, which the platform leaves
# out, take M7's, as the sign-off analysis does. Vias take the platform's.
proc report_ir_drop {tag} {
  global out supply
  set sheet {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401}
  set cut {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
  set tech [ord::get_db_tech]
  set saved {}
  dict for {layer ohms} [dict merge $sheet $cut] {
    dict set saved $layer [[$tech findLayer $layer] getResistance]
    [$tech findLayer $layer] setResistance $ohms
  }
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0

  set limit_pct [dict get [read_limit ir_drop_pct] ir_drop_pct]
  set budget [expr {$supply * $limit_pct / 100.0}]
  set report [open $out/reports/$tag.ir.rpt w]
  foreach net {VDD VSS} {
    set voltages $out/ir/$tag.$net.voltage.csv
    analyze_power_grid -net $net -vsrc $out/ir/$net.vsrc -voltage_file $voltages
    set channel [open $voltages]
    gets $channel
    set worst 0.0
    while {[gets $channel line] >= 0} {
      set voltage [lindex [split $line ,] end]
      set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
      set worst [expr {max($worst, $drop)}]
    }
    close $channel
    set verdict [expr {$worst <= $budget ? "within" : "over"}]
    set line [format "IR drop %s %s: %.2f mV, %.2f%% of %.2f V, %s the top's %s%% (%.2f mV)" \
      $tag $net [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $supply $verdict $limit_pct [expr {$budget * 1e3}]]
    puts $line
    puts $report $line
  }
  close $report
  dict for {layer ohms} $saved {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# CELLS
# No SLVT flop, latch, clock gate or clock buffer, and no cell without a scan twin.
proc restrict_cells {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */DFFLQ* */DHL*}]
  set_dont_use [get_lib_cells {*/DFF*_SL */SDF*_SL */ICG*_SL */DLL*_SL}]
}
