# CORNERS
# Setup is repaired at SS and hold at FF in one session. Each corner's cell libraries take the
# slow ones' names with the corner changed, because the kit also holds a newer fast release of
# some groups. The partition's final views give each corner its own Liberty. The placed
# abstract has only a slow view, which then serves both corners, so every figure through a
# partition is an estimate until the final views exist.
set corners {SS FF}
set part_views $::env(PART_VIEWS)

proc part_view {corner} {
  global part_dir part_views
  if {$part_views eq "final"} { return $part_dir/pfd_part_$corner.lib }
  return $::env(PART_LIB)
}

proc read_corners {} {
  global platform vts top_macros corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $vts {
      foreach group {INVBUF SIMPLE AO OA SEQ} {
        set slow [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*] 0]
        read_liberty -corner $corner [string map [list _SS_ _${corner}_] $slow]
      }
    }
    foreach macro $top_macros {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
    read_liberty -corner $corner [part_view $corner]
  }
  puts "Partition views: $::part_views ([join [lmap corner $corners {file tail [part_view $corner]}] {, }])"
}

# The partition's insertion delay from its clk pin, {min mean max} in ps, from the clock tree
# path arcs of its routed view. The placed abstract was written with an ideal clock, so its
# arcs already count the registers at the pin.
proc part_latency {corner} {
  global part_views
  if {$part_views ne "final"} { return {0.0 0.0 0.0} }
  set channel [open [part_view $corner]]
  set text [read $channel]
  close $channel
  if {![regexp {pin\("clk"\).*?min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)} $text -> low]
      || ![regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)} $text -> high]} {
    error "no clock tree path arcs on clk in [part_view $corner]"
  }
  return [list $low [expr {($low + $high) / 2}] $high]
}

proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
}
