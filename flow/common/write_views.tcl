# Liberty and abstract views of a hardened block, one corner a session

# Run with CORNERS set to a single corner. With both loaded, the fast model
# would get the slow clock-to-output and hide hold misses at the top.
if {[llength $::env(CORNERS)] != 1} {
  error "write_views: give exactly one corner, not '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)

# The clock port's driving cell would be counted into every arc of the model
# (about 25 ps), so the views are written from a copy of the SDC without
# set_driving_cell.
set channel [open $::env(VIEW_SDC)]
set kept [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*set_driving_cell\s}]
close $channel
set view_sdc [file join $::env(OBJECTS_DIR) views_[file tail $::env(VIEW_SDC)]]
set channel [open $view_sdc w]
puts $channel [join $kept "\n"]
close $channel

source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty VIEW_SPEF]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# Port budgets follow the built tree only if the SDC is read after it.
set propagated [expr {$::env(VIEW_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
set hold_floor [expr {[env_var_exists_and_non_empty VIEW_HOLD_FLOOR] && $::env(VIEW_HOLD_FLOOR)}]
if {$hold_floor} {
  source [file join [file dirname [file normalize [info script]]] input_budgets.tcl]
  record_input_budgets
}
read_sdc $view_sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# The SDC sets output loads, which the timer takes in only from a SPEF read
# after them, so the parasitics are read once more.
if {[env_var_exists_and_non_empty VIEW_SPEF]} {
  read_spef $::env(VIEW_SPEF)
}
set_clock_latency -source 0 [all_clocks]

# write_timing_model gives each input's setup and hold as one number, taken at the edge
# that the input has in this session. Without a driving cell that edge is ideal, and the
# first clean build's top brought up to 620 ps to the tile's inputs, where flat timing then
# read the row bus 68 ps slower than the view did. Each view is therefore written at the
# bound of the edge range that is worse for its check (the slowest edge that the top may
# deliver for the slow and typical views, an ideal one for the fast view), and its inputs
# carry that bound as max_transition, so that the top's repair and sign-off keep to it.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] {}]
foreach clock_port $clock_ports {
  set data_inputs [lsearch -all -inline -not -exact $data_inputs $clock_port]
}
if {[env_var_exists_and_non_empty VIEW_INPUT_TRANSITION]} {
  set_input_transition $::env(VIEW_INPUT_TRANSITION) [get_ports $data_inputs]
}

# Without a driving cell the clock port would see an ideal edge, and the tile's latency
# depends on it, so the port gets the edge that the level above delivers.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set_input_transition $::env(VIEW_CLOCK_TRANSITION) [get_ports [get_full_name $source]]
  }
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -scene $view_corner -library_name $::env(DESIGN_NAME)_$view_corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$view_corner.lib

# The fast view's hold requirement at each data input is at least the input's minimum
# budget after the mean clock arrival at the block's registers (VIEW_HOLD_FLOOR=1).
# The model alone asks only for what the registers behind the pin need, which lies up
# to the pin's hold slack earlier, so the level above could bring a pin in ahead of its
# budget and pass its own repair and sign-off. With the floor it keeps to the budget,
# as the flat check of the budgets asks (specification, section "Release 2.0").
if {$hold_floor} {
  if {[llength [all_clocks]] != 1} {
    error "write_views: the hold floor needs exactly one clock, not [llength [all_clocks]]"
  }
  # With an ideal clock (a view of the placed block) the registers are clocked at the
  # clock's edge, so the floor is the budget itself.
  set sum 0.0
  set registers 0
  foreach pin [expr {$propagated ? [all_registers -clock [all_clocks] -clock_pins -edge_triggered] : {}}] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e20 || abs($late) > 1e20} {
      error "write_views: no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr registers
  }
  if {$propagated && $registers == 0} {
    error "write_views: no register on [get_name [all_clocks]]"
  }
  set mean_arrival [expr {$propagated ? $sum / $registers : 0.0}]
  set liberty $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
  set channel [open $liberty]
  set lines [split [read $channel] "\n"]
  close $channel
  set written {}
  set pin ""
  set hold 0
  set raised {}
  set held {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set hold 0
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set hold 0
    } elseif {[regexp {^\s*timing_type : hold_(rising|falling);} $line]} {
      set hold 1
      if {[dict exists $::input_budgets $pin]} {
        dict set held $pin 1
      }
    } elseif {$hold && [dict exists $::input_budgets $pin]
              && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
      set floor [expr {$mean_arrival + [dict get $::input_budgets $pin]}]
      set values {}
      foreach value [split $numbers ,] {
        set value [string trim $value]
        if {$value < $floor} {
          dict set raised $pin 1
          set value [format %.5f $floor]
        }
        lappend values $value
      }
      set line "$head[join $values {, }]$tail"
    }
    lappend written $line
  }
  set channel [open $liberty w]
  puts -nonewline $channel [join $written "\n"]
  close $channel
  set unheld [lmap port [dict keys $::input_budgets] {expr {[dict exists $held $port] ? [continue] : $port}}]
  puts [format "write_views: mean clock arrival %.1f ps at %d registers; hold requirement raised to the budget at %d of %d inputs with a hold arc" \
    $mean_arrival $registers [dict size $raised] [dict size $held]]
  if {[llength $unheld] > 0} {
    puts "write_views: no hold arc in the model, so no floor, at: $unheld"
  }
}

# the edge bound on every data input of the view
if {[env_var_exists_and_non_empty VIEW_PIN_SLEW_LIMIT]} {
  set liberty $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
  set channel [open $liberty]
  set lines [split [read $channel] "\n"]
  close $channel
  set written {}
  set pin ""
  set limited 0
  set limited_pins {}
  foreach line $lines {
    lappend written $line
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*bus\(} $line]} {
      # a bus group's own direction comes ahead of its pins; supply pins are not inputs
      set pin ""
    } elseif {[regexp {^(\s*)direction : input;} $line -> indent] && $pin in $data_inputs} {
      lappend written "${indent}max_transition : $::env(VIEW_PIN_SLEW_LIMIT);"
      lappend limited_pins $pin
      incr limited
    }
  }
  if {$limited != [llength $data_inputs]} {
    set missing [lmap pin $data_inputs {expr {$pin in $limited_pins ? [continue] : $pin}}]
    error "write_views: max_transition on $limited pins, but the block has [llength $data_inputs] data inputs (not found: $missing)"
  }
  set channel [open $liberty w]
  puts -nonewline $channel [join $written "\n"]
  close $channel
  puts "write_views: $limited data inputs limited to $::env(VIEW_PIN_SLEW_LIMIT) ps"
}
if {[env_var_exists_and_non_empty VIEW_LEF]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# The bloated abstract blocks each layer over the whole block. On the layer named by
# VIEW_LEF_RESERVED_LAYER it is cut open along every track that the flow reserves with an
# obstruction as high as the die, wide enough for a minimum-width chip wire at the rules'
# spacing. The rest of that layer's obstruction is marked one wire wide (DESIGNRULEWIDTH),
# because its real shapes are minimum-width wires, and the wide-metal spacing of the
# rectangles as drawn would close the tracks again.
if {[env_var_exists_and_non_empty VIEW_LEF] && [env_var_exists_and_non_empty VIEW_LEF_RESERVED_LAYER]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set digits [expr {int(round(log10($dbu)))}]
  set reserved_name $::env(VIEW_LEF_RESERVED_LAYER)
  set reserved_layer [[ord::get_db_tech] findLayer $reserved_name]
  if {$reserved_layer eq "NULL" || $reserved_layer eq "" || [$reserved_layer getDirection] ne "VERTICAL"} {
    error "write_views: $reserved_name is not a vertical routing layer"
  }
  set wire_width [$reserved_layer getWidth]
  set clearance [expr {$wire_width / 2 + [$reserved_layer getSpacing $wire_width [$die dy]]}]

  set openings {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $reserved_name && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend openings [list [expr {$centre - $clearance}] [expr {$centre + $clearance}]]
    }
  }
  if {[llength $openings] == 0} {
    error "write_views: no obstruction on $reserved_name reserves a track over the die"
  }
  set openings [lsort -integer -index 0 $openings]

  set channel [open $::env(VIEW_LEF)]
  set lines [split [read $channel] "\n"]
  close $channel
  set written {}
  set in_obstruction 0
  set on_layer 0
  set cut 0
  set pieces 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set on_layer 0
    } elseif {$in_obstruction && [regexp {^(\s*)LAYER\s+(\S+)\s*;} $line -> indent name]} {
      set on_layer [expr {$name eq $reserved_name}]
      if {$on_layer} {
        set line [format "%sLAYER %s DESIGNRULEWIDTH %.*f ;" $indent $name $digits [expr {$wire_width / double($dbu)}]]
      }
    } elseif {$on_layer && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
      lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
      set cursor $x0
      foreach opening $openings {
        lassign $opening low high
        if {$high <= $cursor} {
          continue
        }
        if {$low >= $x1} {
          break
        }
        if {$low > $cursor} {
          lappend written [format "%sRECT  %.*f %.*f %.*f %.*f ;" $indent $digits [expr {$cursor / double($dbu)}] \
            $digits [expr {$y0 / double($dbu)}] $digits [expr {$low / double($dbu)}] $digits [expr {$y1 / double($dbu)}]]
          incr pieces
        }
        set cursor $high
      }
      if {$cursor < $x1} {
        lappend written [format "%sRECT  %.*f %.*f %.*f %.*f ;" $indent $digits [expr {$cursor / double($dbu)}] \
          $digits [expr {$y0 / double($dbu)}] $digits [expr {$x1 / double($dbu)}] $digits [expr {$y1 / double($dbu)}]]
        incr pieces
      }
      incr cut
      continue
    } elseif {$on_layer} {
      error "write_views: cannot read '$line' in the $reserved_name obstruction of $::env(VIEW_LEF)"
    }
    lappend written $line
  }
  if {$cut == 0} {
    error "write_views: the abstract has no obstruction on $reserved_name"
  }
  set channel [open $::env(VIEW_LEF) w]
  puts -nonewline $channel [join $written "\n"]
  close $channel
  puts "write_views: [llength $openings] reserved tracks open on $reserved_name, whose obstruction is now $pieces rectangles"
}

# The supply pins keep only their shapes on VIEW_LEF_SUPPLY_LAYER, where the chip's bumps
# land. pdngen also makes pins of the strap ends at the die edge on the lower layers, which
# are no place to feed the block, and their metal stays under the obstructions.
if {[env_var_exists_and_non_empty VIEW_LEF] && [env_var_exists_and_non_empty VIEW_LEF_SUPPLY_LAYER]} {
  set supply_layer $::env(VIEW_LEF_SUPPLY_LAYER)
  set channel [open $::env(VIEW_LEF)]
  set lines [split [read $channel] "\n"]
  close $channel
  set written {}
  set pin ""
  set supply 0
  set in_port 0
  set kept [dict create]
  set dropped 0
  foreach line $lines {
    if {$in_port} {
      if {[regexp {^\s*END\s*$} $line]} {
        if {$port_shapes > 0} {
          lappend written {*}$port_lines $line
        }
        set in_port 0
      } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> name]} {
        set keep [expr {$name eq $supply_layer}]
        if {$keep} {
          lappend port_lines $line
        }
      } elseif {[regexp {^\s*RECT\s} $line]} {
        if {$keep} {
          lappend port_lines $line
          incr port_shapes
          dict incr kept $pin
        } else {
          incr dropped
        }
      } else {
        error "write_views: cannot read '$line' in supply pin $pin of $::env(VIEW_LEF)"
      }
      continue
    }
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
      set pin $name
      set supply 0
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
      set supply 1
      dict incr kept $pin 0
    } elseif {$supply && [regexp {^\s*PORT\s*$} $line]} {
      set in_port 1
      set keep 0
      set port_lines [list $line]
      set port_shapes 0
      continue
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      set pin ""
      set supply 0
    }
    lappend written $line
  }
  if {[dict size $kept] == 0} {
    error "write_views: the abstract has no supply pin"
  }
  dict for {name shapes} $kept {
    if {$shapes == 0} {
      error "write_views: supply pin $name has no shape on $supply_layer"
    }
  }
  set channel [open $::env(VIEW_LEF) w]
  puts -nonewline $channel [join $written "\n"]
  close $channel
  puts "write_views: supply pins on $supply_layer only ([join [lmap {name shapes} $kept {string cat "$name $shapes"}] {, }] shapes), $dropped shapes on other layers left out"
}

puts "write_views: $view_corner views of $::env(VIEW_DB) written"
