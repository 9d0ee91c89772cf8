# Clock branches after the tree: tile clock pins, clock ports and gated branches

# a chain of clock buffers in front of a clock pin, about 18 ps each
proc delay_before {pin count x y name} {
  for {set index 0} {$index < $count} {incr index} {
    set net [$pin getNet]
    set delay [clock_buffer clkbuf_delay_${index}_$name $x $y $::delay_master]
    $pin disconnect
    $pin connect [[$delay findITerm Y] getNet]
    [$delay findITerm A] connect $net
  }
}
set ::delay_master $buffer_master

# Each tile clock pin gets a buffer of its own beside the pin, which gives about the 15 ps
# edge that the tile's views assume. The tree builder left up to 190 ps of slew there.
set tile_clock_drivers {}
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "dfe_tile"} {
    continue
  }
  set pin [$tile findITerm clk]
  set tree_net [$pin getNet]
  lassign [$pin getAvgXY] found x y
  set box [$tile getBBox]
  set gap [ord::microns_to_dbu 3.0]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - $gap}]
  } else {
    set y [expr {[$box yMax] + $gap / 2}]
  }
  set driver [clock_buffer clkbuf_pin_[$tile getName] $x $y $buffer_master]
  $pin disconnect
  $pin connect [[$driver findITerm Y] getNet]
  [$driver findITerm A] connect $tree_net
  lappend tile_clock_drivers $driver
}

# The builder left the tile pins 50 ps apart. The earlier ones are delayed to within
# 9 ps of the latest, which the tile's own tree then carries to its registers.
estimate_parasitics -placement
set latest 0.0
foreach driver $tile_clock_drivers {
  set latest [expr {max($latest, [rise_arrival [$driver getName]/Y])}]
}
foreach driver $tile_clock_drivers {
  set early [expr {$latest - [rise_arrival [$driver getName]/Y]}]
  set count [expr {int(($early + 9.0) / 18.0)}]
  lassign [$driver getLocation] x y
  delay_before [$driver findITerm A] $count $x $y [$driver getName]
  utl::info FLW 937 [format "%s: %.1f ps ahead of the latest tile pin, %d delay buffers" \
    [$driver getName] $early $count]
}

# The clock ports are driven from outside through a long wire to the tree's root, so each
# gets a buffer at its pin.
foreach port_name {clk reg_clk} {
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set bbox [$bterm getBBox]
  set die [$block getDieArea]
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  set inset [ord::microns_to_dbu 2.0]
  set x [expr {min(max($x, [$die xMin] + $inset), [$die xMax] - 2 * $inset)}]
  set y [expr {min(max($y, [$die yMin] + $inset), [$die yMax] - 2 * $inset)}]
  set driver [clock_buffer clkbuf_port_$port_name $x $y $buffer_master]
  set port_buffer_net [[$driver findITerm Y] getNet]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $port_buffer_net
  }
  [$driver findITerm A] connect $port_net
}
global_connect

estimate_parasitics -placement
foreach driver $tile_clock_drivers {
  puts [format "post_cts: %s slew %.1f ps" [$driver getName] \
    [get_property [get_pins [$driver getName]/Y] slew_max]]
}

# The tree builder balances gated branches coarsely, and the clock path repair speeds some
# of them up (the reorder's output registers came out 100 ps ahead of the mean leaf). Each
# top clock gate whose registers are more than 25 ps ahead gets delay buffers before its
# clock pin, about 18 ps each.
proc mean_leaf {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc gated_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|CKINV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend flops {*}[gated_flops [[$inst findITerm Y] getNet]]
    }
  }
  return $flops
}

estimate_parasitics -placement
set leaf_mean [mean_leaf]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set flops [gated_flops $gated_net]
  if {[llength $flops] == 0} {
    continue
  }
  set arrival 0.0
  foreach flop $flops {
    set arrival [expr {$arrival + [rise_arrival [$flop getName]/CLK] / [llength $flops]}]
  }
  set count [expr {int(($leaf_mean - $arrival) / 18.0)}]
  if {$leaf_mean - $arrival < 25.0 || $count < 1} {
    continue
  }
  lassign [[$gate findITerm CLK] getAvgXY] found x y
  delay_before [$gate findITerm CLK] $count $x $y [string map {. _ \\ {} [ _ ] _} [$gate getName]]
  utl::info FLW 936 [format "%s: %d registers %.1f ps ahead of the mean leaf, %d delay buffers" \
    [$gate getName] [llength $flops] [expr {$leaf_mean - $arrival}] $count]
}
global_connect
