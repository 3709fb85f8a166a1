# LIBRARIES
# One corner a session. The SRAM views are typical only and serve every corner.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
foreach vt {L R SL} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    # The kit holds SIMPLE RVT FF under two dates, one a link to the other: the earlier name is taken,
    # as the sign-off command does.
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]]
    if {![llength $files]} { error "no $group ${vt}VT library for corner $corner" }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLISTS
# The partition's netlist defines pfd_part, which the top's netlist instantiates four times.
foreach name {PART_NETLIST TOP_NETLIST} {
  if {![file exists $::env($name)]} { error "netlist $::env($name) is missing" }
  read_verilog $::env($name)
}
link_design pfd_top
set partitions [get_cells -filter "ref_name == pfd_part" *]
if {[llength $partitions] != 4} { error "[llength $partitions] instances of pfd_part in the top, not 4" }

# PARASITICS
# A missing SPEF is reported and the timing goes on without it, so the figures are still seen, but the
# check has then failed. {corner} in a path stands for the session's corner.
set ::missing_parasitics {}
proc read_parasitics {level path args} {
  set path [string map [list \{corner\} $::corner] $path]
  if {$path eq ""} {
    lappend ::missing_parasitics "$level: no SPEF given"
  } elseif {![file exists $path]} {
    lappend ::missing_parasitics "$level: $path is missing"
  } else {
    read_spef {*}$args $path
  }
}
read_parasitics pfd_top $::env(TOP_SPEF)
foreach partition $partitions {
  read_parasitics "pfd_part (every copy)" $::env(PART_SPEF) -path [get_full_name $partition]
}
set ::missing_parasitics [lsort -unique $::missing_parasitics]
