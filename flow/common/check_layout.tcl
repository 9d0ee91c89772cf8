# Legality and supply check of a placed database (CHECK_DB)

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set failures 0

# Macros stay upright (a FinFET bit cell cannot be turned), fixed, on the
# manufacturing grid and inside the core.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    puts "check_layout: macro $name is turned [$inst getOrient]"
    incr failures
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    puts "check_layout: macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "check_layout: macro $name is off the manufacturing grid"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check_layout: macro $name leaves the core"
    incr failures
  }
}

# every supply pin on its net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 10} {
        puts "check_layout: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  puts "check_layout: $unconnected supply pins are unconnected"
  incr failures
}

# The cells are only globally placed, so they are legalized here, in this
# session alone, before the placement and grid checks.
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

if {$failures > 0} {
  error "check_layout: $failures failures"
}
puts "check_layout: clean"
