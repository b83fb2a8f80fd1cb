# Scan flop swap

# scan_swap_flops ENABLE_PORT ?EXCLUDE?
#
# Replaces every rising-edge flop DFFHQNx<n> by its scan twin SDFHx<n> of
# the same flavour and ties the twin's SE to the enable port. SI stays open
# until the chains are stitched. Instances whose names match a pattern of
# EXCLUDE (glob) keep their plain flop. Returns the number swapped.
proc scan_name_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_swap_flops {enable_port {exclude {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set enable_term [$block findBTerm $enable_port]
  if {$enable_term eq "NULL"} {
    error "scan_swap_flops: no port $enable_port"
  }
  set enable_net [$enable_term getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $enable_port]
    $enable_term connect $enable_net
  }

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} continue
    set name [$inst getName]
    if {[scan_name_matches $name $exclude]} {
      incr kept
      continue
    }

    # Rebuild the instance as its twin, which has the same CLK, D and QN
    # pins and adds SE and SI. The database swaps only cells of equal pins.
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "scan_swap_flops: no scan twin for $master_name"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
  }

  # Refuse any flop that has no scan twin
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]]
        && ![string match ICG* [$master getName]] && ![$master isBlock]} {
      set name [$inst getName]
      if {![scan_name_matches $name $exclude]} {
        error "scan_swap_flops: $name is a [$master getName], which has no scan twin"
      }
    }
  }
  puts "scan_swap_flops: $swapped flops swapped to scan flops, $kept left plain, SE on $enable_port"
  return $swapped
}
