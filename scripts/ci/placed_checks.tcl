# ==============================================================================
# placed_checks.tcl  constraints, macros and supplies of a placed design
# ==============================================================================

foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)

set block [ord::get_db_block]
set failed 0

proc verdict {name problems} {
  global failed
  if {[llength $problems] == 0} {
    puts "PASS $name"
    return
  }
  incr failed
  puts "FAIL $name: [llength $problems] found"
  foreach problem [lrange $problems 0 19] {
    puts "     $problem"
  }
}

# Constraints
# The SDC must read without a message: any warning here is a name that
# matches nothing or a command that did not take.
with_output_to_variable messages { read_sdc $::env(SDC_FILE) }
verdict "constraints read cleanly" [lsearch -all -inline -not [split $messages \n] {}]

with_output_to_variable messages { check_setup -verbose -unconstrained_endpoints }
verdict "no unconstrained endpoint" [lsearch -all -inline -not [split $messages \n] {}]

# Macros
set core [$block getCoreArea]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend problems "$name has orientation [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin])
        && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
      lappend problems "[$first getName] overlaps [$second getName]"
    }
  }
}
if {[llength $macros] != 9} {
  lappend problems "expected 9 RAMs, found [llength $macros]"
}
verdict "macros fixed, inside the core and apart" $problems

# Supplies
set problems {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || $net eq ""} {
      lappend problems "[$inst getName]/[[$term getMTerm] getName] is not connected"
    } elseif {![$net isSpecial] || [llength [$net getSWires]] == 0} {
      lappend problems "[$inst getName]/[[$term getMTerm] getName] is on [$net getName], which has no grid"
    }
  }
}
verdict "every supply pin on a gridded net" $problems

if {$failed} {
  puts "placed checks: $failed failed"
  exit 1
}
puts "placed checks: all passed"
