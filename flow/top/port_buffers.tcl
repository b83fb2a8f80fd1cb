# Top port buffers on the routed layout

# Every data port must meet a buffer before any logic (sign-off's electrical
# check, port_buffers). The flow buffers the ports at the floorplan, and the
# repairs of later stages may hang logic on a port's net again: on run t27
# the repair after global routing put the OA21 of the pp stream's ready tree
# beside the ready port's buffer, straight on the port. This script, run on
# the routed layout inside an incremental global route, gives each input
# port whose net reaches anything but buffers one buffer beside its pin for
# those loads, and fails on an output port that a buffer does not drive. It
# keeps the nets of those ports from the repairs that follow, which may still
# size the buffers on them; the other ports stay free. A first try that kept
# every port net and buffer held setup at -179 ps, and one that kept the
# ready port's two buffers at -36.7 ps, since the ready tree's first stage
# could no longer be sized. The new buffer is a strong one for the same
# reason. It sets port_buffer_nets to the nets whose wires must be routed
# again.
set port_buffer_cell BUFx12f_ASAP7_75t_L
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer_nets {}
set added 0

# Buffers, inverters and the delay cells that hold repair sizes port buffers
# to, as sign-off counts them (on t27 it named only the ready port)
proc port_is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  if {[$bterm getIoType] eq "INPUT"} {
    set logic {}
    foreach iterm [$net getITerms] {
      if {![port_is_buffer [$iterm getInst]]} {
        lappend logic $iterm
      }
    }
    # A clock port feeds its tree and the hub as designed; leave it
    if {[llength $logic] && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      if {[sta::is_clock [sta::find_pin $name]]} continue
      insert_buffer -buffer_cell $port_buffer_cell -load_pins [lmap iterm $logic { sta::db_to_sta_pin $iterm }] \
        -location [list $x $y] -buffer_name portbuf -net_name portnet
      lappend port_buffer_nets $net
      foreach iterm $logic {
        lappend port_buffer_nets [$iterm getNet]
      }
      # Keep the port's net as it is from now on; its buffers may be sized
      $net setDoNotTouch 1
      incr added
      puts [format "Port buffers: %s met %d pins of logic; a buffer now stands before them" $name [llength $logic]]
    }
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![port_is_buffer [$driver getInst]]} {
      utl::error FLW 991 "port_buffers.tcl: output $name is driven by [[$driver getInst] getName], no buffer"
    }
  }
}
puts "Port buffers: $added buffers added; their port nets kept from the repairs"
