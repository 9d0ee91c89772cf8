# Wires that end on a gcell line inside their own pin, removed before an ECO route
#
# The detailed router works in windows of seven gcells whose edges move between passes.
# Where a pass cut a wire at a window edge that lies over the wire's own pin, the wire keeps
# a node there with no end extension, a few nanometres short of the pin's access point. A
# later pass whose window has that same edge, and a DRC marker near it, takes the pin into
# the window through that node but finds none of the pin's access points inside the window,
# and stops the whole run with DRT-1231. That stopped the ECO route of the clean build at
# 6c17164 in both ECO modes, on the D pin of u_reorder.g_chain[7].symbols[39]: its net's M2
# wire was cut at x = 372.210 um (gcell line 653, an edge of the third pass) and the access
# point is at 372.213 um. The routed top of that build has 48 such ends on 47 nets, that
# pin's net among them.
#
# Each such net loses its wire here and is routed again on its global route guide, which
# the routed database keeps. This removes the cuts that the routed database brings. A cut
# that the ECO route itself makes over a pin in an early pass, and meets again in a later
# one, is not handled: the run then still stops with DRT-1231.

proc split_node_nets {block} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 970 "split nodes: the block has no gcell grid"
  }
  set lines_x [dict create]
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  set lines_y [dict create]
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set decoder [odb::dbWireDecoder]
  set found {}
  set nodes 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set hit 0
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      # END_DECODE
      if {$op == 12} {
        break
      }
      # POINT_EXT with no extension: a cut end
      if {$op != 5} {
        continue
      }
      lassign [$decoder getPoint_ext] x y ext
      if {$ext != 0 || !([dict exists $lines_x $x] || [dict exists $lines_y $y])} {
        continue
      }
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          incr nodes
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return [list $nodes $found]
}

proc remove_split_node_wires {block} {
  lassign [split_node_nets $block] nodes nets
  foreach net $nets {
    utl::info FLW 971 "split node: wire of [$net getName] removed"
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 972 "split nodes: $nodes cut ends on a gcell line inside their own pin, [llength $nets] nets to route again"
  return $nets
}
