# ------------------------------------------------------------------
# plcr_common.tcl  Constraints shared by every plcr mode
# ------------------------------------------------------------------

set core_period [expr {$plcr_mode eq "shift" ? 10000.0 : 1000.0}]
set reg_period  10000.0
set has_reg_clk [expr {$plcr_mode ne "shift"}]

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# reg_clk reaches the register port through u_reg_clk_mux. In shift mode
# test_mode selects clk there instead, so reg_clk is left undefined.
if {$has_reg_clk} {
  create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
  set_clock_uncertainty -setup 30 [get_clocks reg_clk]
  set_clock_uncertainty -hold 8 [get_clocks reg_clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only and serve both corners, so they carry 10%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]

if {$plcr_mode eq "shift"} {
  # Every port at half the shift clock. The resets count as data here,
  # because test_mode bypasses their synchronizers.
  set half_period [expr {$core_period / 2}]
  set_input_delay  {*}$core_reference -max $half_period [all_inputs -no_clocks]
  set_input_delay  {*}$core_reference -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$core_reference -max $half_period [all_outputs]
  set_output_delay {*}$core_reference -min 0 [all_outputs]
} else {
  # slot reference and descriptors, west
  set_output_delay {*}$core_reference -max 450 [get_ports slot_start]
  set_output_delay {*}$core_reference -min 0   [get_ports slot_start]
  set_input_delay  {*}$core_reference -max 400 [get_ports {us_desc_* ds_desc_*}]
  set_input_delay  {*}$core_reference -min 0   [get_ports {us_desc_* ds_desc_*}]

  # decisions and refunds, east
  set_output_delay {*}$core_reference -max 450 [get_ports {us_dec_* ds_dec_*}]
  set_output_delay {*}$core_reference -min 0   [get_ports {us_dec_* ds_dec_*}]
  set refund_inputs [get_ports {us_rfd_valid us_rfd_subscriber* us_rfd_length* us_rfd_bucket
                                ds_rfd_valid ds_rfd_subscriber* ds_rfd_length* ds_rfd_bucket}]
  set_input_delay  {*}$core_reference -max 550 $refund_inputs
  set_input_delay  {*}$core_reference -min 0   $refund_inputs
  set_output_delay {*}$core_reference -max 500 [get_ports {us_rfd_ready ds_rfd_ready}]
  set_output_delay {*}$core_reference -min 0   [get_ports {us_rfd_ready ds_rfd_ready}]

  # scan_in reaches only the SI pin of its chain's head, which captures
  # only with scan_en at 1. The chains follow the clock tree from the
  # register-port domain on (flow/scan_restitch.tcl), so the first chain
  # begins on register-port flops, and such heads are clocked by reg_clk
  # outside shift, so such a scan_in is given
  # against reg_clk, at half its period, and the others against clk. The
  # heads carry shift-hold delay for the clock mux, which a 1 ns
  # clk-to-reg_clk bound leaves no room for (run 15, runs/README.rst 3.27).
  # The head is found by following the port through the input buffer and
  # the hold delay cells to the first SI pin; before the stitch no SI pin
  # is reached and every scan_in stays on clk.
  set reg_scan_in {}
  set core_scan_in {}
  foreach port [get_ports scan_in*] {
    set head_in_reg_port 0
    set nets [get_nets -quiet [get_full_name $port]]
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
      set next {}
      foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $pin lib_pin_name] eq "SI"} {
          if {[string match {u_reg_port.*} [get_full_name $cell]]} { set head_in_reg_port 1 }
        } elseif {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
          lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
      set nets $next
    }
    if {$head_in_reg_port} { lappend reg_scan_in $port } else { lappend core_scan_in $port }
  }

  # BIST and scan pins, south, at half the core clock
  set half_period [expr {$core_period / 2}]
  set test_inputs  [concat [get_ports {bist_mode bist_start scan_en test_mode}] $core_scan_in]
  set test_outputs [get_ports {bist_done bist_fail scan_out*}]
  set_input_delay  {*}$core_reference -max $half_period $test_inputs
  set_input_delay  {*}$core_reference -min 0 $test_inputs
  set_output_delay {*}$core_reference -max $half_period $test_outputs
  set_output_delay {*}$core_reference -min 0 $test_outputs

  # register port, north, on reg_clk
  set reg_reference [at_mean_arrival reg_clk]
  set_input_delay  {*}$reg_reference -max 4000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
  set_input_delay  {*}$reg_reference -min 0    [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
  set_output_delay {*}$reg_reference -max 4000 [get_ports {reg_ack reg_rdata*}]
  set_output_delay {*}$reg_reference -min 0    [get_ports {reg_ack reg_rdata*}]

  # scan_in of the chains that begin in the register port, at half reg_clk
  if {[llength $reg_scan_in]} {
    set reg_half_period [expr {$reg_period / 2}]
    set_input_delay {*}$reg_reference -max $reg_half_period $reg_scan_in
    set_input_delay {*}$reg_reference -min 0 $reg_scan_in
  }
}

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------
if {$has_reg_clk} {
  # rst_n and reg_rst_n are asynchronous and reach only the first stage of
  # their synchronizers here, so they keep a 1 ns bound and no hold check.
  set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
  set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
}

# ------------------------------------------------------------------
# Register port crossings
# ------------------------------------------------------------------
# reg_clk and clk are asynchronous. Requests and completions cross through
# two-stage synchronizers, and the words that go with them are held stable
# while their request or done flag is high, so each crossing is bounded to
# 1 ns in place of a clock relation, with no hold check.
if {$has_reg_clk} {
  set core_sync_first [get_pins -of_objects [get_cells {u_reg_core.u_*_sync.stage1*}] -filter "direction == input && name == D"]
  set reg_sync_first  [get_pins -of_objects [get_cells {u_reg_port.u_*_sync.stage1*}] -filter "direction == input && name == D"]
  set reg_held_words  [get_cells {u_reg_port.fwd_*}]
  set core_held_words [get_cells {u_reg_core.core_rdata* u_reg_core.core_aborted* u_reg_core.core_rejected*}]

  # request flags and the reset acknowledge into the core synchronizers
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to $core_sync_first
  set_false_path -hold -from [get_clocks reg_clk] -to $core_sync_first

  # done, flush acknowledge and core reset flag into the register-port synchronizers
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $reg_sync_first
  set_false_path -hold -from [get_clocks clk] -to $reg_sync_first

  # held request words, qualified by the synchronized request
  set_max_delay 1000 -ignore_clock_latency -from $reg_held_words -to [get_clocks clk]
  set_false_path -hold -from $reg_held_words -to [get_clocks clk]

  # held read data and status, qualified by the synchronized done
  set_max_delay 1000 -ignore_clock_latency -from $core_held_words -to [get_clocks reg_clk]
  set_false_path -hold -from $core_held_words -to [get_clocks reg_clk]
}
