# Pair-pipeline ready distribution

# pp_ready decides in its own cycle whether the port registers and their
# spare load, and those two enables reach 2,048 registers along the band's
# north edge. Each enable gets a tree of buffers placed over its loads, split
# by x, so that the ready takes the same few stages to every bit from the
# middle of the edge, where its pin is.
set block [ord::get_db_block]
set unit [$block getDefUnits]
set ::ready_branches 4
set ::ready_leaf 40
set ::ready_cell BUFx4_ASAP7_75t_R

# The loads behind NET, through buffers and inverters, each with its
# polarity, and the buffers and inverters on the way
proc fanout_tree {net {inverted 0}} {
  set loads {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master kind] && ![$inst isDoNotTouch]} {
      set below [[$inst findITerm Y] getNet]
      lassign [fanout_tree $below [expr {$inverted ^ ($kind eq "INV")}]] more_loads more_cells
      lappend cells $inst {*}$more_cells
      lappend loads {*}$more_loads
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return [list $loads $cells]
}

# Find the gates within three levels of the port whose outputs reach over 100
# loads through buffers and inverters
proc ready_enables {port} {
  set block [ord::get_db_block]
  set enables {}
  set nets [list [[$block findBTerm $port] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          if {[llength [lindex [fanout_tree [$output getNet]] 0]] > 100} {
            lappend enables [$output getNet]
          } else {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $enables]
}

# Take out the buffers and inverters that synthesis put behind NET, and hang
# its loads on NET itself and on one inverter of it beside its driver; return
# both nets. The inverter stays at the root, out of the tree below NET.
proc flatten_enable {net name} {
  set block [ord::get_db_block]
  lassign [fanout_tree $net] loads cells
  set spare_nets {}
  foreach inst $cells {
    lappend spare_nets [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
  }
  set inverted_net ""
  foreach load $loads {
    lassign $load iterm inverted
    if {$inverted && $inverted_net eq ""} {
      set inverted_net [odb::dbNet_create $block ${name}_n]
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx8_ASAP7_75t_R] ${name}_inv]
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $inverted_net
      set driver [lindex [lmap other [$net getITerms] { if {![$other isOutputSignal]} continue; set other }] 0]
      lassign [$driver getAvgXY] found x y
      $inverter setLocation $x $y
      $inverter setPlacementStatus PLACED
    }
    $iterm disconnect
    $iterm connect [expr {$inverted ? $inverted_net : $net}]
  }
  foreach spare $spare_nets {
    if {[llength [$spare getITerms]] == 0 && [llength [$spare getBTerms]] == 0} {
      odb::dbNet_destroy $spare
    }
  }
  return [concat [list $net] [expr {$inverted_net eq "" ? {} : [list $inverted_net]}]]
}

# The x of a pin, in microns
proc pin_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [expr {double($x) / [[ord::get_db_block] getDefUnits]}]
}

# Split the loads of NET into groups by x, give each group a buffer at its
# centre, and repeat below each buffer until a group is small enough
proc ready_tree {net name} {
  upvar #0 ready_branches branches ready_leaf leaf ready_cell cell
  set block [ord::get_db_block]
  set unit [$block getDefUnits]
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match *_inv [[$iterm getInst] getName]]} continue
    list [pin_x $iterm] $iterm
  }]
  if {[llength $loads] <= $leaf} {
    return 0
  }
  set loads [lsort -real -index 0 $loads]
  set size [expr {int(ceil([llength $loads] / double($branches)))}]
  set made 0
  for {set part 0} {$part < $branches} {incr part} {
    set group [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    if {![llength $group]} continue
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      set iterm [lindex $load 1]
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [sta::find_pin "[string map {/ \\/} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    }
    set location [list [expr {$sum_x / [llength $group] / $unit}] [expr {$sum_y / [llength $group] / $unit}]]
    set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins \
      -location $location -buffer_name ${name}_$part -net_name ${name}_$part]
    set below [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
    lappend ::ready_nets $below
    incr made
    incr made [ready_tree $below ${name}_$part]
  }
  return $made
}

# Build a tree on each enable and keep repair from buffering it again
set enables [ready_enables pp_ready]
if {[llength $enables] != 2} {
  utl::error FLW 921 "pp_ready should decide two wide enables, found [llength $enables]"
}
set ::ready_nets {}
set index 0
foreach enable $enables {
  foreach net [flatten_enable $enable pp_ready_tree$index] {
    set loads [expr {[llength [$net getITerms]] - 1}]
    set made [ready_tree $net pp_ready_tree$index]
    lappend ::ready_nets $net
    puts "Ready tree [$net getName]: $loads loads, $made buffers"
    incr index
  }
}
foreach net $::ready_nets {
  $net setDoNotTouch 1
}

# Keep each hold multiplexer in the fence of the register that it feeds, so
# that it stays the last gate before the register. Left free, the
# multiplexers followed the spare and stage data into the band, and two
# repair buffers then stood between each of them and its port register.
set fenced 0
foreach net $::ready_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set mux [$iterm getInst]
    if {[[$mux getMaster] isSequential] || [$mux getGroup] ne "NULL"} continue
    foreach output [$mux getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        set register [$load getInst]
        if {[[$register getMaster] isSequential] && [$register getGroup] ne "NULL"} {
          [$register getGroup] addInst $mux
          incr fenced
          break
        }
      }
    }
  }
}
puts "Ready tree: $fenced multiplexers fenced with their port registers"
