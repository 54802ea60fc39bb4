# ------------------------------------------------------------------
# handoff_ports.tcl  Ports of plcr from the synthesized netlist
# ------------------------------------------------------------------

# handoff_ports NETLIST: a dict of every bit of the top module's ports,
# name to input or output, with buses expanded as name[index].
proc handoff_ports {netlist} {
  set handle [open $netlist]
  set inside 0
  set ports [dict create]
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      set inside [regexp {^\s*module\s+plcr\s*\(} $line]
      continue
    }
    if {[regexp {^\s*endmodule} $line]} break
    if {![regexp {^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;} $line -> direction msb lsb name]} continue
    if {$msb eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  close $handle
  if {![dict size $ports]} { error "no port declaration in module plcr of $netlist" }
  return $ports
}
