# ------------------------------------------------------------------
# handoff_session.tcl  Liberty and parasitics for hand-off sessions
# ------------------------------------------------------------------

# The kit's timing groups on output pins, read and ignored
suppress_message STA 1212

# Kit Liberty of one corner (SS or FF) in every flavour, and the SRAMs
proc handoff_liberty_files {corner} {
  set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain $directory/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
      if {![llength $found]} { error "no $group $flavour Liberty at $corner in $directory" }
      lappend files [lindex $found 0]
    }
  }
  foreach name {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    lappend files $directory/$name.lib
  }
  return $files
}

# Reads one SPEF under its own hierarchy divider, so that flat names
# with dots match.
proc handoff_read_spef {spef args} {
  if {![file exists $spef]} { error "no parasitics $spef" }
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}

# Every driver with a load must carry parasitics. The tree's dummy
# loads (clkload*) drive nothing and are the only ones allowed without.
proc handoff_check_annotation {} {
  suppress_message STA 101
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set bare {}
  foreach line [split $report "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Found* $pin]} continue
    set found [get_pins -quiet $pin]
    if {![llength $found]} { set found [get_ports -quiet $pin] }
    if {![llength $found]} { error "unread line of the annotation report: $line" }
    set net [get_nets -quiet -of_objects $found]
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} { lappend bare $pin }
  }
  unsuppress_message STA 101
  if {[llength $bare]} {
    error "[llength $bare] loaded drivers without parasitics, such as [lrange $bare 0 4]"
  }
}
