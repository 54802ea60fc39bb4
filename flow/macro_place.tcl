# ------------------------------------------------------------------
# macro_place.tcl  SRAM placement for the plcr floorplan
# ------------------------------------------------------------------
# Bank rows: upstream along the north edge, downstream along the south edge,
# from the west edge on, as face-to-face pairs (MY then R0) around a shared
# pin channel. Profile RAMs stand back to back east of the bank field,
# vertically centred, the upstream one facing west. Refund RAMs sit at the
# east edge facing west. Descriptors enter the middle band from the west.

set channel     12.0
set back_gap    4.0
set east_escape 8.0

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

proc snap_row {y} {
  global core_y0 row_height
  return [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# ------------------------------------------------------------------
# Find the SRAMs by master and hierarchy
# ------------------------------------------------------------------
set banks    [dict create us {} ds {}]
set profiles [dict create]
set refunds  [dict create]
set others   {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {$master eq "fakeram_256x64" && [regexp {^u_(us|ds)[./]g_bank\[(\d+)\][./]u_bank[./]u_ram$} $name -> side index]} {
    dict lappend banks $side [list $index [$inst getName]]
  } elseif {$master eq "fakeram_256x128" && [regexp {^u_(us|ds)[./]u_profile[./]u_ram$} $name -> side]} {
    dict set profiles $side [$inst getName]
  } elseif {$master eq "fakeregfile_64x64" && [regexp {^u_(us|ds)[./]u_refund_ram[./]u_ram$} $name -> side]} {
    dict set refunds $side [$inst getName]
  } else {
    lappend others "$name ($master)"
  }
}

if {[llength $others]} {
  utl::error FLW 901 "macro_place: macros outside the plan: [join $others {, }]"
}
set bank_count [llength [dict get $banks us]]
if {$bank_count == 0 || $bank_count != [llength [dict get $banks ds]]} {
  utl::error FLW 902 "macro_place: expected NUM_BANKS banks in each direction, found $bank_count upstream and [llength [dict get $banks ds]] downstream"
}
foreach side {us ds} {
  if {![dict exists $profiles $side] || ![dict exists $refunds $side]} {
    utl::error FLW 903 "macro_place: u_$side lacks its profile or refund RAM"
  }
}

lassign [master_size fakeram_256x64]    bank_width bank_height
lassign [master_size fakeram_256x128]   profile_width profile_height
lassign [master_size fakeregfile_64x64] refund_width refund_height

# ------------------------------------------------------------------
# Bank rows
# ------------------------------------------------------------------
# Even banks are mirrored (pins east), odd banks upright (pins west), so
# each pair shares one channel. Back-to-back pairs keep only their halos.
set pair_pitch [expr {2 * $bank_width + $channel + $back_gap}]
set row_y(us)  [snap_row [expr {$core_y1 - $bank_height}]]
set row_y(ds)  [snap_row $core_y0]
set channels   {}

foreach side {us ds} {
  foreach entry [lsort -integer -index 0 [dict get $banks $side]] {
    lassign $entry index name
    set pair [expr {$index / 2}]
    set x [expr {$core_x0 + $pair * $pair_pitch}]
    if {$index % 2 == 0} {
      set orientation MY
    } else {
      set x [expr {$x + $bank_width + $channel}]
      set orientation R0
      lappend channels [list [expr {$x - $channel}] $row_y($side) $x [expr {$row_y($side) + $bank_height}]]
    }
    place_macro -macro_name $name -location [list $x $row_y($side)] -orientation $orientation
  }
}

set pairs         [expr {($bank_count + 1) / 2}]
set bank_field_x1 [expr {$core_x0 + $pairs * $pair_pitch - $back_gap}]

# ------------------------------------------------------------------
# Profile RAMs
# ------------------------------------------------------------------
set profile_y  [snap_row [expr {($core_y0 + $core_y1 - $profile_height) / 2}]]
set us_profile_x [expr {$bank_field_x1 + $channel}]
set ds_profile_x [expr {$us_profile_x + $profile_width + $back_gap}]
place_macro -macro_name [dict get $profiles us] -location [list $us_profile_x $profile_y] -orientation R0
place_macro -macro_name [dict get $profiles ds] -location [list $ds_profile_x $profile_y] -orientation MY

# ------------------------------------------------------------------
# Refund RAMs
# ------------------------------------------------------------------
# Flush with the east edge, pins west toward the east-strip registers.
set refund_x [expr {$core_x1 - $refund_width - 0.5}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]
place_macro -macro_name [dict get $refunds us] -location [list $refund_x [snap_row [expr {$centre_y + $back_gap}]]] -orientation R0
place_macro -macro_name [dict get $refunds ds] -location [list $refund_x [snap_row [expr {$centre_y - $back_gap - $refund_height}]]] -orientation R0

if {$ds_profile_x + $profile_width + $east_escape > $refund_x} {
  utl::error FLW 904 "macro_place: the core is too narrow for the east strip ([format %.1f [expr {$refund_x - $ds_profile_x - $profile_width}]] um)"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ------------------------------------------------------------------
# Channel blockages
# ------------------------------------------------------------------
# Soft blockages keep global placement out of the bank pin channels and
# leave them to the pin buffers that repair and hold fixing add later.
foreach box $channels {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
utl::info FLW 905 "macro_place: [expr {2 * $bank_count + 4}] macros placed, [llength $channels] channel blockages"
