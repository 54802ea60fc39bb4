# ------------------------------------------------------------------
# outline.tcl  Core outline and starting utilization
# ------------------------------------------------------------------
# Usage: openroad -no_init -no_splash -exit scripts/outline.tcl
#   PLCR_ODB     database (default: 6_final, else 3_place of the flow)
#   PLCR_CONFIG  flow settings (default flow/config.mk)
# check_floorplan.tcl holds the placed die, its aspect and the placed
# utilization; this adds the core, the starting utilization and the
# final database's outline.
set own_check_key outline
source [file dirname [info script]]/own_check.tcl

set start_target_pct 53.0
set start_tolerance_pct 1.0
set results [expr {[info exists ::env(PLCR_RESULTS)] ? $::env(PLCR_RESULTS) : "build/flow/results/asap7/plcr/base"}]

set config_file [expr {[info exists ::env(PLCR_CONFIG)] ? $::env(PLCR_CONFIG) : "flow/config.mk"}]
set settings [dict create]
if {[file exists $config_file]} {
  set handle [open $config_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $handle
}
note "settings $config_file"
foreach key {DIE_AREA CORE_AREA} {
  if {![dict exists $settings $key] || [llength [dict get $settings $key]] != 4} {
    miss "$key is not set in $config_file"
    finish
  }
}

proc box_um {box} {
  return [format "%.3f %.3f %.3f %.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc um_of {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc area_of {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um_of $block [$master getWidth]] * [um_of $block [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# ------------------------------------------------------------------
# Starting utilization
# ------------------------------------------------------------------
# The floorplan database holds the synthesized netlist with its flops
# swapped to scan flops, the taps and the macros, before any placement
# buffer: the area the outline was set from.
set start_odb $results/2_floorplan.odb
if {![file exists $start_odb]} {
  miss "no floorplan database $start_odb for the starting utilization"
} else {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start_odb
  set start_block [[$start_db getChip] getBlock]
  set core [$start_block getCoreArea]
  set core_area [expr {[um_of $start_block [$core dx]] * [um_of $start_block [$core dy]]}]
  lassign [area_of $start_block] cells macros
  set start [expr {100.0 * ($cells + $macros) / $core_area}]
  set text [format "starting utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), %.0f%% +/- %.0f wanted" \
    $start $cells $macros $core_area $start_target_pct $start_tolerance_pct]
  if {abs($start - $start_target_pct) <= $start_tolerance_pct} {
    pass $text
  } else {
    miss $text
  }

  # synthesized netlist alone, before the scan swap and the taps
  if {[file exists $results/1_synth.odb]} {
    set synth_db [odb::dbDatabase_create]
    odb::read_db $synth_db $results/1_synth.odb
    lassign [area_of [[$synth_db getChip] getBlock]] synth_cells synth_macros
    note [format "synthesized cells %.0f um2 and macros %.0f um2 alone fill %.1f%% of that core" \
      $synth_cells $synth_macros [expr {100.0 * ($synth_cells + $synth_macros) / $core_area}]]
  }
}

# ------------------------------------------------------------------
# Outline of the checked database
# ------------------------------------------------------------------
set odb [own_database 6_final 3_place]
if {$odb eq "" || ![file exists $odb]} {
  miss "no database (6_final.odb or 3_place.odb)"
  finish
}
read_db $odb
set block [ord::get_db_block]
note "database $odb"

set core_db [box_um [$block getCoreArea]]
set core_setting [format "%.3f %.3f %.3f %.3f" {*}[dict get $settings CORE_AREA]]
if {$core_db eq $core_setting} {
  pass "core $core_db um as CORE_AREA"
} else {
  miss "core $core_db um, CORE_AREA says [dict get $settings CORE_AREA]"
}

set core [$block getCoreArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
set text [format "core aspect %.2f (%.2f x %.2f um), about 2:1 east-west" $aspect [um [$core dx]] [um [$core dy]]]
if {$aspect >= 1.8 && $aspect <= 2.2} {
  pass $text
} else {
  miss $text
}

# The placed die is check_floorplan's. A later database must keep it.
if {[file tail $odb] ne "3_place.odb"} {
  set die_db [box_um [$block getDieArea]]
  set die_setting [format "%.3f %.3f %.3f %.3f" {*}[dict get $settings DIE_AREA]]
  if {$die_db eq $die_setting} {
    pass "die $die_db um as DIE_AREA"
  } else {
    miss "die $die_db um, DIE_AREA says [dict get $settings DIE_AREA]"
  }
}

lassign [area_of $block] cells macros
note [format "utilization of this database %.1f%% (cells with taps %.0f um2, macros %.0f um2), a record" \
  [expr {100.0 * ($cells + $macros) / ([um [$core dx]] * [um [$core dy]])}] $cells $macros]

finish
