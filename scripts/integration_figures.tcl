# ------------------------------------------------------------------
# integration_figures.tcl  Integration tables from the routed database
# ------------------------------------------------------------------
# Usage: openroad -no_init -no_splash -exit scripts/integration_figures.tcl
#   PLCR_ODB          routed database (build/flow/results/asap7/plcr/base/6_final.odb)
#   PLCR_PARASITICS   sign-off's SS.spef, TT.spef and FF.spef (build/signoff/full/parasitics)
#   PLCR_LIBERTY      sign-off's rewritten Liberty (the parasitics' sibling liberty/)
#   PLCR_RUN          the run that built the database, named in every table
#   PLCR_WORK         session logs and figures (build/integration)
#   PLCR_THREADS      threads in all, one per timing session (2)
#   PLCR_DOC          document whose generated blocks are replaced (optional)
# Prints the tables in reStructuredText. Timing comes from one openroad
# session per mode and corner, which this script starts on itself with
# PLCR_SESSION set to MODE:CORNER.

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {text} {
  puts stderr "integration_figures: $text"
  exit 1
}

set odb         [env_or PLCR_ODB build/flow/results/asap7/plcr/base/6_final.odb]
set parasitics  [env_or PLCR_PARASITICS build/signoff/full/parasitics]
set liberty     [env_or PLCR_LIBERTY [file dirname $parasitics]/liberty]
set work        [env_or PLCR_WORK build/integration]
set modes       {func bist shift}
set corners     {SS TT FF}

# ------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------
# key, title, port pattern, modes whose table lists it. Every signal port
# must match exactly one pattern. A mode pin held by case analysis in a
# mode is listed there as not timed.
set interfaces {
  clocks        {Clocks}                     {^(clk|reg_clk)$}                                 {}
  resets        {Resets}                     {^(rst_n|reg_rst_n)$}                             {func}
  slot          {Slot reference}             {^slot_start$}                                    {func shift}
  us_desc       {Descriptors, upstream}      {^us_desc_}                                       {func shift}
  ds_desc       {Descriptors, downstream}    {^ds_desc_}                                       {func shift}
  us_dec        {Decisions, upstream}        {^us_dec_}                                        {func shift}
  ds_dec        {Decisions, downstream}      {^ds_dec_}                                        {func shift}
  us_rfd        {Refunds, upstream}          {^us_rfd_(valid|subscriber|length|bucket)}        {func shift}
  ds_rfd        {Refunds, downstream}        {^ds_rfd_(valid|subscriber|length|bucket)}        {func shift}
  rfd_ready     {Refund ready}               {^(us|ds)_rfd_ready$}                             {func shift}
  reg_in        {Register port requests}     {^reg_(req|we|addr|wdata)}                        {func shift}
  reg_out       {Register port answers}      {^reg_(ack|rdata)}                                {func shift}
  bist_in       {BIST start}                 {^bist_start$}                                    {func bist shift}
  bist_out      {BIST results}               {^bist_(done|fail)$}                              {func bist shift}
  scan_in       {Scan in}                    {^scan_in}                                        {shift}
  scan_out      {Scan out}                   {^scan_out}                                       {shift}
  bist_mode     {BIST mode pin}              {^bist_mode$}                                     {func bist shift}
  test_mode     {Test mode pins}             {^(test_mode|scan_en)$}                           {func bist shift}
}

proc interface_of {port} {
  set found {}
  foreach {key title pattern listed} $::interfaces {
    if {[regexp $pattern $port]} { lappend found $key }
  }
  if {[llength $found] != 1} { fail "port $port matches [llength $found] interfaces ($found)" }
  return [lindex $found 0]
}

# ------------------------------------------------------------------
# Timing session: one mode at one corner
# ------------------------------------------------------------------
# Kit Liberty of one corner, or sign-off's copy of a file where it made
# one. Its copies of the flops drop the 'when' of the clock gates' CLK to
# GCLK arcs, without which no clock passes a gate whose SE is held at 1
# (shift mode).
proc corner_liberty {corner} {
  set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain $directory/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
      if {![llength $found]} { fail "no $group $flavour Liberty at $corner in $directory" }
      set file [lindex $found 0]
      set copy $::liberty[file normalize $file]
      lappend files [expr {[file exists $copy] ? $copy : $file}]
    }
  }
  foreach name {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    if {![file exists $directory/$name.lib]} { fail "no Liberty for $name in $directory" }
    lappend files $directory/$name.lib
  }
  return $files
}

proc read_parasitics {spef} {
  if {[catch {exec grep -m1 {^\*DIVIDER} $spef} line]} { fail "$spef has no *DIVIDER line" }
  sta::set_path_divider [lindex $line 1]
  read_spef $spef
  sta::set_path_divider /
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# The worst path of each clock that reaches the vertex, {clock ps ...}.
# The tag names the clock, as in the timer's own reports.
proc clock_arrivals {vertex side} {
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
    set time [ps [$path arrival]]
    if {![dict exists $found $clock]} {
      dict set found $clock $time
    } elseif {$side eq "max"} {
      dict set found $clock [expr {max($time, [dict get $found $clock])}]
    } else {
      dict set found $clock [expr {min($time, [dict get $found $clock])}]
    }
  }
  $paths finish
  return $found
}

# Budget and clock of one port's worst path, from the timer's report.
proc port_budget {port side} {
  set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  tee -variable report -quiet [list report_checks $option [sta::get_port_pin $port] -path_delay $side -format full -digits 2]
  if {[regexp {\(\w+ port clocked by (\S+)\)} $report -> clock]
      && [regexp {(-?[\d.]+)\s+-?[\d.]+\s+(?:[v^]\s+)?(?:input|output) external delay} $report -> delay]} {
    return [list $clock [expr {abs($delay)}]]
  }
  if {[regexp {(-?[\d.]+)\s+-?[\d.]+\s+max_delay} $report -> delay]} {
    return [list "max delay" $delay]
  }
  fail "no budget found in the $side path of [sta::get_full_name $port]:\n$report"
}

proc run_session {mode corner} {
  global odb parasitics work
  set spef $parasitics/$corner.spef
  set sdc constraints/plcr_$mode.sdc
  foreach file [list $odb $spef $sdc] {
    if {![file exists $file]} { fail "$mode $corner: $file is missing" }
  }
  # the kit's output-port timing groups, as sign-off reads them
  suppress_message STA 1212
  foreach file [corner_liberty $corner] {
    read_liberty $file
  }
  read_db $odb
  read_parasitics $spef

  # constraints as sign-off reads them, then the parasitics again, since
  # the SDC's port loads come after the first read
  set ::clock_tree_built 1
  source $sdc
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_parasitics $spef

  # Only drivers without a load (the tree's dummy loads) may lack parasitics.
  tee -variable annotation -quiet [list report_parasitic_annotation -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    fail "$mode $corner: no parasitic annotation report"
  }
  set loaded 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    lassign [split $name /] instance terminal
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL" || [$inst findITerm $terminal] eq "NULL"} { fail "$mode $corner: unannotated driver $name not in the database" }
    set net [[$inst findITerm $terminal] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr loaded }
  }
  if {$loaded} { fail "$mode $corner: $loaded loaded nets without parasitics from $spef" }
  puts "integration_figures: $mode $corner, $count drivers without a load and without parasitics"

  # search both sides before walking the arrivals
  set setup_wns [worst_slack -max]
  set hold_wns  [worst_slack -min]

  set out [open $work/$mode.$corner.tsv w]
  puts $out [format "session\t%s\t%s\t%s\t%.1f\t%.1f" $mode $corner $spef $setup_wns $hold_wns]

  # clock arrival at every register and SRAM clock pin
  set arrivals [dict create]
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set group [expr {[[$inst getMaster] isBlock] ? "srams" : "registers"}]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set vertex [lindex [$pin vertices] 0]
    set early [clock_arrivals $vertex min]
    set late  [clock_arrivals $vertex max]
    if {![dict size $late]} { lappend unclocked [sta::get_full_name $pin] }
    dict for {clock time} $late {
      if {![dict exists $early $clock]} { fail "$mode $corner: [sta::get_full_name $pin] has no early arrival of $clock" }
      dict lappend arrivals $clock,$group [list [dict get $early $clock] $time]
    }
  }
  if {[llength $unclocked]} {
    fail "$mode $corner: no clock reaches [llength $unclocked] register clock pins, for example [lindex $unclocked 0]"
  }
  foreach clock [lsort [lmap clock [all_clocks] { sta::get_name $clock }]] {
    puts $out [format "clock\t%s\t%.1f" $clock [get_property [get_clocks $clock] period]]
    set reference [mean_clock_arrival $clock]
    if {$reference <= 0} { fail "$mode $corner: no mean arrival of $clock" }
    foreach group {registers srams} {
      if {![dict exists $arrivals $clock,$group]} {
        if {$group eq "registers"} { fail "$mode $corner: $clock reaches no register" }
        continue
      }
      set pairs [dict get $arrivals $clock,$group]
      set earliest [tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 0 }]]
      set latest   [tcl::mathfunc::max {*}[lmap pair $pairs { lindex $pair 1 }]]
      set mean [expr {[tcl::mathop::+ {*}[lmap pair $pairs { expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0} }]] / [llength $pairs]}]
      # The budgets count from the SDC's mean over the registers, so the
      # two must agree.
      if {$group eq "registers" && abs($mean - $reference) > 0.5} {
        fail [format "%s %s: mean arrival of %s is %.2f ps here, %.2f ps in the SDC" $mode $corner $clock $mean $reference]
      }
      puts $out [format "latency\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $clock $group [llength $pairs] $earliest $mean $latest]
    }
  }

  # ports, worst per interface
  set ports [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {VDD VSS}} continue
    dict lappend ports [interface_of $name] $port
  }
  foreach {key title pattern listed} $::interfaces {
    if {![dict exists $ports $key]} { fail "no port matches $pattern" }
    if {$key eq "clocks"} continue
    set worst [dict create setup {} hold {}]
    set pin_time {}
    foreach port [dict get $ports $key] {
      set pin [sta::get_port_pin $port]
      set direction [get_property $port direction]
      if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
      set vertex [lindex [$pin vertices] 0]
      foreach rf {rise fall} {
        set setup [get_property $pin slack_max_$rf]
        set hold  [get_property $pin slack_min_$rf]
        set late  [sta::vertex_worst_arrival_path_rf $vertex $rf max]
        set early [sta::vertex_worst_arrival_path_rf $vertex $rf min]
        foreach {check slack} [list setup $setup hold $hold] {
          if {![string is double -strict $slack] || abs($slack) > 1e6} continue
          if {[dict get $worst $check] eq "" || $slack < [lindex [dict get $worst $check] 0]} {
            dict set worst $check [list $slack $port]
          }
        }
        if {$late eq "NULL" || $early eq "NULL"} continue
        # Pin times from the clock edge at the block's clock pin: an input
        # may arrive until arrival + setup slack and change from arrival -
        # hold slack; an output is valid between its two arrivals.
        set late_ps  [ps [$late arrival]]
        set early_ps [ps [$early arrival]]
        if {$direction eq "input"} {
          if {[string is double -strict $setup] && abs($setup) < 1e6} {
            set value [expr {$late_ps + $setup}]
            if {![dict exists $pin_time latest] || $value < [dict get $pin_time latest]} { dict set pin_time latest $value }
          }
          if {[string is double -strict $hold] && abs($hold) < 1e6} {
            set value [expr {$early_ps - $hold}]
            if {![dict exists $pin_time earliest] || $value > [dict get $pin_time earliest]} { dict set pin_time earliest $value }
          }
        } elseif {[string is double -strict $setup] && abs($setup) < 1e6} {
          if {![dict exists $pin_time latest] || $late_ps > [dict get $pin_time latest]} { dict set pin_time latest $late_ps }
          if {![dict exists $pin_time earliest] || $early_ps < [dict get $pin_time earliest]} { dict set pin_time earliest $early_ps }
        }
      }
    }
    if {[dict get $worst setup] eq "" && [dict get $worst hold] eq ""} {
      puts $out "interface\t$key\tuntimed"
      continue
    }
    set fields [list interface $key timed]
    foreach check {setup hold} side {max min} {
      if {[dict get $worst $check] eq ""} {
        lappend fields - - - -
        continue
      }
      lassign [dict get $worst $check] slack port
      lassign [port_budget $port $side] clock budget
      lappend fields [format %.1f $slack] [get_full_name $port] $clock [format %.0f $budget]
    }
    if {$key eq "resets"} {
      set pin_time {}
    }
    foreach item {latest earliest} {
      lappend fields [expr {[dict exists $pin_time $item] ? [format %.1f [dict get $pin_time $item]] : "-"}]
    }
    puts $out [join $fields \t]
  }
  puts $out "end"
  close $out
}

if {[info exists ::env(PLCR_SESSION)]} {
  lassign [split $::env(PLCR_SESSION) :] mode corner
  if {$mode ni $modes || $corner ni $corners} { fail "unknown session $::env(PLCR_SESSION)" }
  file mkdir $work
  run_session $mode $corner
  puts "integration_figures: session $mode $corner done"
  exit 0
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------
if {![info exists ::env(FLOW_HOME)]} { fail "FLOW_HOME is not set" }
if {[catch {exec find $liberty -name *.lib -type f} found] || $found eq ""} {
  fail "$liberty holds no Liberty of the sign-off run"
}
foreach file [list $odb {*}[lmap corner $corners { string cat $parasitics/$corner.spef }] \
                {*}[lmap mode $modes { string cat constraints/plcr_$mode.sdc }]] {
  if {![file exists $file]} { fail "$file is missing" }
}
foreach corner $corners {
  if {[file mtime $parasitics/$corner.spef] < [file mtime $odb]} {
    fail "$parasitics/$corner.spef is older than $odb, so it was extracted from another database"
  }
}
set run [env_or PLCR_RUN ""]
set label [expr {$run ne "" ? $run : "database of [clock format [file mtime $odb] -format {%Y-%m-%d %H:%M}]"}]
set title_note "$label, generated by ``make integration-figures``"
file mkdir $work

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------
# Output blocks
# ------------------------------------------------------------------
# Each block is a reStructuredText table between two comment lines, so
# that a document can take it over unchanged.
set blocks {}

proc rst_table {title header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list ".. table:: $title" "" "   $rule"]
  lappend lines "   [string trimright [join [lmap cell $header width $widths { format %-*s $width $cell }] {  }]]" "   $rule"
  foreach row $rows {
    lappend lines "   [string trimright [join [lmap cell $row width $widths { format %-*s $width $cell }] {  }]]"
  }
  lappend lines "   $rule"
  return [join $lines "\n"]
}

# A path as the project names it: from its build/ folder on, whichever
# clone the run was made in.
proc project_path {path} {
  if {[regexp {(?:^|/)(build/.*)$} $path -> tail]} { return $tail }
  return $path
}

proc add_block {name table} {
  global blocks label odb parasitics
  set text [list ".. figures: $name" \
    ".. Generated by scripts/integration_figures.tcl (make integration-figures) from $label," \
    ".. [project_path $odb] and [project_path $parasitics]. Not to be edited by hand." "" $table "" ".. end of figures: $name"]
  dict set blocks $name [join $text "\n"]
}

proc fixed {value {digits 1}} {
  if {$value eq "-" || $value eq ""} { return "-" }
  return [format "%.${digits}f" $value]
}

# ------------------------------------------------------------------
# Outline, pins and supply pins
# ------------------------------------------------------------------
read_db $odb
set block [ord::get_db_block]
set die  [$block getDieArea]
set core [$block getCoreArea]
set rows {}
foreach {name box} [list Die $die Core $core] {
  lappend rows [list $name [fixed [um [$box xMin]] 2] [fixed [um [$box yMin]] 2] [fixed [um [$box xMax]] 2] [fixed [um [$box yMax]] 2] \
    [fixed [um [$box dx]] 2] [fixed [um [$box dy]] 2] [format %.0f [expr {[um [$box dx]] * [um [$box dy]]}]]]
}
add_block outline [rst_table "Outline ($title_note)" {Area {x0 (um)} {y0 (um)} {x1 (um)} {y1 (um)} {Width (um)} {Height (um)} {Area (um2)}} $rows]

# signal pins by edge, bus and layer, positions along the edge
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set groups [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bus [regsub {\[\d+\]$} $name ""]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} { fail "port $name has [llength $boxes] pin shapes" }
  set box [lindex $boxes 0]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {$y1 >= $die_y1} {
    lassign [list north [expr {($x0 + $x1) / 2}]] edge position
  } elseif {$x1 >= $die_x1} {
    lassign [list east [expr {($y0 + $y1) / 2}]] edge position
  } elseif {$y0 <= 0} {
    lassign [list south [expr {($x0 + $x1) / 2}]] edge position
  } elseif {$x0 <= 0} {
    lassign [list west [expr {($y0 + $y1) / 2}]] edge position
  } else {
    fail "port $name is not on the die edge"
  }
  dict lappend groups [list $edge $bus [[$box getTechLayer] getName]] $position
}
set rows {}
set order {north 0 east 1 south 2 west 3}
set entries {}
dict for {key positions} $groups {
  lassign $key edge bus layer
  set low  [tcl::mathfunc::min {*}$positions]
  set high [tcl::mathfunc::max {*}$positions]
  lappend entries [list [dict get $order $edge] $low $edge $bus [llength $positions] $layer $high]
}
foreach entry [lsort -integer -index 0 [lsort -real -index 1 $entries]] {
  lassign $entry rank low edge bus bits layer high
  lappend rows [list $edge "``$bus``" $bits $layer [fixed $low 2] [fixed $high 2]]
}
add_block pins [rst_table "Signal pins by edge ($title_note)" {Edge Port Bits Layer {From (um)} {To (um)}} $rows]

# supply pins: straps of each supply port
set rows {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} { fail "no supply port $net" }
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend straps [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  foreach layer [lsort -unique [lmap strap $straps { lindex $strap 0 }]] {
    set own [lsort -real -index 1 [lsearch -all -inline -index 0 $straps $layer]]
    set vertical [expr {[lindex $own 0 4] - [lindex $own 0 2] > [lindex $own 0 3] - [lindex $own 0 1]}]
    set centres {}
    set widths {}
    set spans {}
    foreach strap $own {
      lassign $strap layer x0 y0 x1 y1
      lappend centres [expr {$vertical ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
      lappend widths [format %.3f [expr {$vertical ? $x1 - $x0 : $y1 - $y0}]]
      lappend spans "[fixed [expr {$vertical ? $y0 : $x0}] 3] to [fixed [expr {$vertical ? $y1 : $x1}] 3]"
    }
    set centres [lsort -real $centres]
    set pitches [lsort -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] { format %.3f [expr {$b - $a}] }]]
    lappend rows [list $net $layer [expr {$vertical ? "vertical" : "horizontal"}] [join [lsort -unique $widths] ", "] [llength $own] \
      [fixed [lindex $centres 0] 3] [fixed [lindex $centres end] 3] [join $pitches ", "] [join [lsort -unique $spans] ", "]]
  }
}
add_block supplies [rst_table "Supply pins ($title_note)" {Net Layer Direction {Width (um)} Straps {First centre (um)} {Last centre (um)} {Pitch (um)} {Extent (um)}} $rows]

# ------------------------------------------------------------------
# Timing sessions
# ------------------------------------------------------------------
set threads [env_or PLCR_THREADS 2]
set queue {}
foreach mode $modes {
  foreach corner $corners {
    lappend queue $mode:$corner
    file delete $work/$mode.$corner.tsv
  }
}
set running 0
set failures {}

proc start_next {} {
  global queue running work
  if {![llength $queue]} return
  set session [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lassign [split $session :] mode corner
  set ::env(PLCR_SESSION) $session
  set log $work/$mode.$corner.log
  set channel [open "|[list openroad -no_init -no_splash -threads 1 -exit [info script]] 2>@1" r]
  unset ::env(PLCR_SESSION)
  fconfigure $channel -blocking 0
  fileevent $channel readable [list session_output $channel $session [open $log w]]
  incr running
  puts stderr "integration_figures: session $session started, log $log"
}

proc session_output {channel session log} {
  global running failures
  puts -nonewline $log [read $channel]
  if {![eof $channel]} return
  close $log
  fconfigure $channel -blocking 1
  if {[catch {close $channel} message]} {
    lappend failures $session
    puts stderr "integration_figures: session $session failed: $message"
  }
  incr running -1
  if {![llength $failures]} { start_next }
  if {!$running} { set ::sessions_done 1 }
}

for {set job 0} {$job < $threads} {incr job} {
  start_next
}
vwait ::sessions_done
if {[llength $failures]} { fail "sessions failed: [join $failures {, }] (logs in $work)" }

# figures of every session, dict MODE CORNER KIND KEY...
set figures [dict create]
foreach mode $modes {
  foreach corner $corners {
    set file $work/$mode.$corner.tsv
    if {![file exists $file]} { fail "$file is missing" }
    set handle [open $file]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    if {[lindex $lines end] ne "end"} { fail "$file is incomplete" }
    foreach line [lrange $lines 0 end-1] {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        session   { dict set figures $mode $corner wns [lrange $fields 4 5] }
        clock     { dict set figures $mode $corner period [lindex $fields 1] [lindex $fields 2] }
        latency   { dict set figures $mode $corner latency [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 end] }
        interface { dict set figures $mode $corner interface [lindex $fields 1] [lrange $fields 2 end] }
        default   { fail "$file: unread line '$line'" }
      }
    }
  }
}

# ------------------------------------------------------------------
# Clock insertion delay
# ------------------------------------------------------------------
set rows {}
foreach {mode clock} {func clk func reg_clk shift clk} {
  foreach corner $corners {
    if {![dict exists $figures $mode $corner latency $clock registers]} { fail "no insertion delay of $clock in $mode at $corner" }
    lassign [dict get $figures $mode $corner latency $clock registers] count earliest mean latest
    set srams "-"
    if {[dict exists $figures $mode $corner latency $clock srams]} {
      lassign [dict get $figures $mode $corner latency $clock srams] sram_count sram_earliest sram_mean sram_latest
      set srams "$sram_earliest to $sram_latest"
    }
    lappend rows [list "``$clock``" $mode $corner $count $earliest $mean $latest $srams]
  }
}
# bist differs from func only by its case analysis
foreach corner $corners {
  foreach clock {clk reg_clk} {
    if {[dict get $figures bist $corner latency $clock registers] ne [dict get $figures func $corner latency $clock registers]} {
      lassign [dict get $figures bist $corner latency $clock registers] count earliest mean latest
      lappend rows [list "``$clock``" bist $corner $count $earliest $mean $latest "-"]
    }
  }
}
add_block latency [rst_table "Clock insertion delay in ps ($title_note)" \
  {Clock Mode Corner Registers Earliest Mean Latest {SRAM clock pins}} $rows]

# ------------------------------------------------------------------
# Port budgets and slack per interface
# ------------------------------------------------------------------
foreach mode $modes {
  set rows {}
  set untimed {}
  foreach {key title pattern listed} $interfaces {
    if {$mode ni $listed} continue
    set timed 0
    foreach corner $corners {
      if {![dict exists $figures $mode $corner interface $key]} { fail "no figures for $key in $mode at $corner" }
      if {[lindex [dict get $figures $mode $corner interface $key] 0] eq "timed"} { set timed 1 }
    }
    if {!$timed} {
      lappend untimed $title
      continue
    }
    set setup {}
    set hold {}
    set budget {}
    foreach corner $corners {
      lassign [dict get $figures $mode $corner interface $key] state \
        setup_slack setup_port setup_clock setup_budget hold_slack hold_port hold_clock hold_budget
      lappend setup [fixed $setup_slack]
      lappend hold [fixed $hold_slack]
      set clock [expr {$setup_clock ne "-" ? $setup_clock : $hold_clock}]
      set entry [expr {$setup_clock eq "max delay" ? "max delay $setup_budget" : "$setup_budget / $hold_budget"}]
      if {$budget ne "" && $entry ne $budget} { fail "$key in $mode: the budget differs between corners" }
      set budget $entry
    }
    lappend rows [list $title [expr {$clock eq "max delay" ? "none" : "``$clock``"}] $budget {*}$setup {*}$hold]
  }
  set header [list Interface Clock {Budget max / min}]
  foreach corner $corners { lappend header "Setup $corner" }
  foreach corner $corners { lappend header "Hold $corner" }
  set table [rst_table "Port slack in ps, mode $mode ($title_note)" $header $rows]
  if {[llength $untimed]} {
    append table "\n\nNot timed in this mode (held by case analysis): [join $untimed {, }]."
  }
  add_block slack_$mode $table
}

# ------------------------------------------------------------------
# Pin timing against the block's clock pins, worst corner
# ------------------------------------------------------------------
# Inputs: setup before and hold after the capturing edge at the clock
# pin. Outputs: the latest and earliest change after the launching edge.
foreach direction {inputs outputs} {
  set rows {}
  foreach {key title pattern listed} $interfaces {
    if {"func" ni $listed || $key eq "resets"} continue
    set worst {}
    foreach corner $corners {
      lassign [dict get $figures func $corner interface $key] state \
        setup_slack setup_port clock setup_budget hold_slack hold_port hold_clock hold_budget latest earliest
      if {$state ne "timed" || $latest eq "-"} continue
      set is_input [expr {[[$block findBTerm $setup_port] getIoType] eq "INPUT"}]
      if {$is_input != ($direction eq "inputs")} continue
      set period [dict get $figures func $corner period $clock]
      if {$is_input} {
        set first [expr {$period - $latest}]
        set second $earliest
      } else {
        set first $latest
        set second $earliest
      }
      # the larger setup, hold and delay, the smaller earliest output change
      if {![llength $worst]} {
        set worst [list $first $corner $second $corner]
      } else {
        if {$first > [lindex $worst 0]} { lset worst 0 $first; lset worst 1 $corner }
        if {($is_input && $second > [lindex $worst 2]) || (!$is_input && $second < [lindex $worst 2])} {
          lset worst 2 $second
          lset worst 3 $corner
        }
      }
    }
    if {![llength $worst]} continue
    lassign $worst first first_corner second second_corner
    lappend rows [list $title "``$clock``" "[fixed $first] ($first_corner)" "[fixed $second] ($second_corner)"]
  }
  if {$direction eq "inputs"} {
    set header {Interface Clock {Setup before the edge} {Hold after the edge}}
  } else {
    set header {Interface Clock {Latest change after the edge} {Earliest change after the edge}}
  }
  add_block pin_$direction [rst_table "Pin timing of the $direction in ps, mode func ($title_note)" $header $rows]
}

# ------------------------------------------------------------------
# Print, and replace the blocks of a document
# ------------------------------------------------------------------
# line by line, since one long write to the console can come out garbled
set text [join [dict values $blocks] "\n\n"]
set handle [open $work/figures.rst w]
puts $handle $text
close $handle
foreach line [split $text "\n"] {
  puts $line
}

if {[info exists ::env(PLCR_DOC)] && $::env(PLCR_DOC) ne ""} {
  if {$run eq ""} { fail "PLCR_RUN must name the run before the figures go into $::env(PLCR_DOC)" }
  set handle [open $::env(PLCR_DOC)]
  set document [read $handle]
  close $handle
  foreach {line name} [regexp -all -inline -line {^\.\. figures: (\S+)$} $document] {
    if {![dict exists $blocks $name]} { fail "$::env(PLCR_DOC) has a block $name that this script does not make" }
  }
  dict for {name block} $blocks {
    set start [string first ".. figures: $name\n" $document]
    set end_line ".. end of figures: $name"
    set end [string first $end_line $document]
    if {$start < 0 || $end < $start} { fail "$::env(PLCR_DOC) has no block $name" }
    set document [string replace $document $start [expr {$end + [string length $end_line] - 1}] $block]
  }
  set handle [open $::env(PLCR_DOC) w]
  puts -nonewline $handle $document
  close $handle
  puts stderr "integration_figures: [dict size $blocks] blocks replaced in $::env(PLCR_DOC)"
}
