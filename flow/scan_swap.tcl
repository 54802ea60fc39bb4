# ------------------------------------------------------------------
# scan_swap.tcl  Replace every flop by its scan twin
# ------------------------------------------------------------------
# ASAP7's scan flop SDFH has the pins of DFFHQN plus SE and SI, and no
# asynchronous reset, which the RTL does not use. Each DFFHQN is replaced by
# the SDFH of the same drive under the same name. SE goes to scan_en; SI
# stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "scan_swap: port scan_en has no net"
}

set swapped 0
set plain   {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    if {[regexp {^DFF|^DHL|^DLL} $master]} { lappend plain "[$inst getName] ($master)" }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "scan_swap: no SDFHx${drive}_ASAP7_75t_${flavour} for [$inst getName]"
  }

  set name  [$inst getName]
  set nets  {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $plain]} {
  utl::error FLW 912 "scan_swap: storage cells without a scan twin: [join [lrange $plain 0 9] {, }]"
}
utl::info FLW 913 "scan_swap: $swapped flops replaced by SDFH"
