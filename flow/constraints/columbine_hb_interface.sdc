# Columbine-HB interface constraints

# Expects mode (func, shift, capture or flow) and the clocks from the mode
# file that sources this one. Times are in ps and loads in fF.

# Read the port budget helper unless the timer has it already
if {[info commands at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_SDC_HELPER)
}

# Clock margins
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The attribute memories have a typical view only, so their own delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the top's registers. In
# sign-off's sessions, one corner each, the mean goes in as a number: counted
# from the register nearest the mean, an input took that register's late
# arrival for setup and its early one for hold, with no common path between
# it and the capture register, and lost about 90 ps to the derates at SS.
# The group clocks of shift mode count from their root. The flow's gate times
# one corner a session and sets one_corner_session, so that it counts the
# flow's budgets as sign-off does.
#
# The flow's stages time both corners in one session, where a number can't
# stand for two corners' means. They count from the register nearest the
# mean (-reference_pin) and correct each budget by that register's distance
# from the mean: setup (-max) by the slow corner's, hold (-min) by the fast
# corner's, so that setup at SS and hold at FF count from the mean as in
# sign-off. Uncorrected, the routed repair of run t25 read setup 46 ps
# worse than the gate at the pp stream's ready input (-32.9 against +13.4
# ps at u_port/q[523]) and at its data outputs, judged its worst slack
# -66.9 ps against the gate's -7.4 ps, and undid the round that mended hold.
unset -nocomplain ::port_reference_cache
if {[info commands port_delay] eq ""} {
  # The clock's arrival at a pin in one corner, early or late, in ps
  proc port_reference_arrival {clock pin corner side} {
    set head "([get_name [get_clocks $clock]] ^) r "
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      error "port_delay: no arrival of $clock at [get_full_name $pin] in corner $corner"
    }
    return [expr {$side eq "early" ? $early : $late}]
  }

  # {reference options, {side command: correction}} of a clock, once a read
  proc port_reference {clock} {
    if {[info exists ::port_reference_cache] && [dict exists $::port_reference_cache $clock]} {
      return [dict get $::port_reference_cache $clock]
    }
    set options [at_mean_arrival $clock]
    set index [lsearch -exact $options -reference_pin]
    set corrections {}
    if {$index >= 0} {
      set corners [lsort [lmap scene [sta::scenes] { $scene name }]]
      if {$corners ne {fast slow}} {
        error "port_delay: a two-corner flow session needs the corners slow and fast, not $corners"
      }
      set pin [lindex $options [expr {$index + 1}]]
      set slow_mean [mean_clock_arrival $clock slow]
      set fast_mean [mean_clock_arrival $clock fast]
      set corrections [dict create \
        "-max set_input_delay" [expr {$slow_mean - [port_reference_arrival $clock $pin slow late]}] \
        "-min set_input_delay" [expr {$fast_mean - [port_reference_arrival $clock $pin fast early]}] \
        "-max set_output_delay" [expr {[port_reference_arrival $clock $pin slow early] - $slow_mean}] \
        "-min set_output_delay" [expr {[port_reference_arrival $clock $pin fast late] - $fast_mean}]]
      puts [format "port_delay: %s counts from %s, corrected by %s" $clock [get_full_name $pin] \
        [join [dict values [dict map {key value} $corrections { format "%s %+.1f" $key $value }]] ", "]]
    }
    dict set ::port_reference_cache $clock [list $options $corrections]
    return [list $options $corrections]
  }

  proc port_delay {command clock side value ports} {
    set caller_mode [uplevel 1 [list set mode]]
    set two_corners [expr {$caller_mode eq "flow" && ![info exists ::one_corner_session]}]
    if {[get_property [get_clocks $clock] is_generated]} {
      $command {*}[at_mean_arrival $clock] $side $value $ports
      return
    }
    if {$two_corners} {
      lassign [port_reference $clock] options corrections
      set correction [expr {[dict exists $corrections "$side $command"] ? [dict get $corrections "$side $command"] : 0.0}]
      $command {*}$options $side [expr {$value + $correction}] $ports
      return
    }
    set mean [mean_clock_arrival $clock]
    set offset [expr {$command eq "set_input_delay" ? $mean : -$mean}]
    $command -clock $clock $side [expr {$value + $offset}] $ports
  }
}

# Port groups
set force_inputs [get_ports {in_valid in_tag[*] in_data[*]}]
set force_outputs [get_ports in_ready]
set pair_inputs [get_ports pp_ready]
set pair_outputs [get_ports {pp_valid pp_last pp_data[*]}]
set export_inputs [get_ports ex_ready]
set export_outputs [get_ports {ex_valid ex_last ex_data[*] ex_pass_done ex_rebuild}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {$mode in {func flow}} {
  set outside_clock clk
  set scan_budget [expr {0.2 * 740.7}]

  # Force and configuration bus from the far accumulators
  port_delay set_input_delay $outside_clock -max 400 $force_inputs
  port_delay set_input_delay $outside_clock -min 0 $force_inputs
  port_delay set_output_delay $outside_clock -max 400 $force_outputs
  port_delay set_output_delay $outside_clock -min 0 $force_outputs

  # Pair-pipeline stream
  port_delay set_input_delay $outside_clock -max 300 $pair_inputs
  port_delay set_input_delay $outside_clock -min 0 $pair_inputs
  port_delay set_output_delay $outside_clock -max 300 $pair_outputs
  port_delay set_output_delay $outside_clock -min 0 $pair_outputs

  # Neighbor-export stream and pass status
  port_delay set_input_delay $outside_clock -max 370 $export_inputs
  port_delay set_input_delay $outside_clock -min 0 $export_inputs
  port_delay set_output_delay $outside_clock -max 370 $export_outputs
  port_delay set_output_delay $outside_clock -min 0 $export_outputs

  # Scan chains, idle but timed in functional mode
  port_delay set_input_delay $outside_clock -max $scan_budget $scan_inputs
  port_delay set_input_delay $outside_clock -min 0 $scan_inputs
  port_delay set_output_delay $outside_clock -max $scan_budget $scan_outputs
  port_delay set_output_delay $outside_clock -min 0 $scan_outputs

}

if {$mode eq "flow"} {
  set outside_clock scan_clk
  set test_budget [expr {0.2 * 5000}]

  # Test controls, timed against the test clock
  set test_inputs [get_ports {scan_en test_mode}]
  port_delay set_input_delay $outside_clock -max $test_budget $test_inputs
  port_delay set_input_delay $outside_clock -min 0 $test_inputs

  # test_mode and scan_en change only while both clocks are held low, so
  # their paths into the hub's clock multiplexers carry no edge to time.
  set hub_selects [get_pins {u_hub.u_clock_*.u_sel_inv/A u_hub.u_clock_*.u_path1/B \
    u_hub.u_bypass_*.u_sel_inv/A u_hub.u_bypass_*.u_path1/B}]
  # Flow: no clock gating check on the hub's multiplexer selects
  set_false_path -from $test_inputs -to $hub_selects
}

if {$mode in {shift capture}} {
  set outside_clock scan_clk
  set test_budget [expr {0.2 * 5000}]

  # Every port that switches in test is held to a fifth of the test clock's period
  set test_inputs [get_ports {in_valid in_tag[*] in_data[*] pp_ready ex_ready rst_n}]
  if {$mode eq "capture"} {
    set test_inputs [concat $test_inputs [get_ports scan_en]]
  }
  set test_outputs [get_ports {in_ready pp_valid pp_last pp_data[*] ex_valid ex_last ex_data[*] \
    ex_pass_done ex_rebuild}]
  port_delay set_input_delay $outside_clock -max $test_budget $test_inputs
  port_delay set_input_delay $outside_clock -min 0 $test_inputs
  port_delay set_output_delay $outside_clock -max $test_budget $test_outputs
  port_delay set_output_delay $outside_clock -min 0 $test_outputs

  # Scan chains of top A on bits 15:0 and of top B on bits 31:16, each
  # against its own group's clock in shift
  foreach {group low high} {top_a 0 15 top_b 16 31} {
    set group_outside_clock [expr {$mode eq "shift" ? "scan_$group" : $outside_clock}]
    set chain_inputs {}
    set chain_outputs {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend chain_inputs [get_ports "scan_in\[$bit\]"]
      lappend chain_outputs [get_ports "scan_out\[$bit\]"]
    }
    port_delay set_input_delay $group_outside_clock -max $test_budget $chain_inputs
    port_delay set_input_delay $group_outside_clock -min 0 $chain_inputs
    port_delay set_output_delay $group_outside_clock -max $test_budget $chain_outputs
    port_delay set_output_delay $group_outside_clock -min 0 $chain_outputs
  }
}

# The locked loop holds the tap at which the six delay units add up to one
# test clock period, and that tap differs by corner. Shift and capture come
# after the calibration window, so each corner is timed with its own lock
# point, which the stagger measurement of the routed layout gives (the taps
# file is generated from it). While test_mode is low the loop is in reset and
# holds its start tap. The flow times the test clock aligned through the
# bypass, where the tap sets only the delay line's own paths, so it keeps the
# start tap and does not depend on the layout that it builds.
set role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "slow"}]
if {$mode in {func flow}} {
  lassign {15 0} coarse fine
} else {
  source [file join [file dirname [info script]] columbine_hb_taps.sdc]
  lassign [dict get $locked_taps $role] coarse fine
}
for {set bit 0} {$bit < 6} {incr bit} {
  # Stagger loop: coarse tap bit as the loop holds it in this mode and corner
  set_case_analysis [expr {($coarse >> $bit) & 1}] [get_pins u_hub.u_loop.u_hold.u_coarse$bit/QN]
}
for {set bit 0} {$bit < 3} {incr bit} {
  # Stagger loop: fine tap bit as the loop holds it in this mode and corner
  set_case_analysis [expr {($fine >> $bit) & 1}] [get_pins u_hub.u_loop.u_hold.u_fine$bit/QN]
}

# Bound the phase detector's sample of the delay line's end. The sample is
# the test clock itself, delayed by about one period, and asynchronous to the
# sampling edge by design, so it is bounded to a period and a half rather
# than timed against the edge.
set line_end [get_pins u_hub.u_unit6.u_fine.u_join/Y]
set detector [get_pins {u_hub.u_loop.phase_sample*/D}]
set_max_delay 7500 -ignore_clock_latency -through $line_end -to $detector
# Check no hold on the detector's asynchronous sample
set_false_path -hold -through $line_end -to $detector

# The synchronizer's first stage samples rst_n in every mode, and rst_n is
# asynchronous to every clock, test clock included. Bound its arrival to a
# period of the mode's clock, which in test modes includes the port's test
# budget, and check no hold there. In test modes the bypass also takes rst_n
# to the synchronizer's output register, and that path keeps the test port
# budget.
set reset_bound [expr {$mode in {shift capture} ? 5000 : 740.7}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_pins u_hub.u_reset_sync.stage1*/D]
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_hub.u_reset_sync.stage1*/D]
