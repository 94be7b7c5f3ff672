# Threshold voltage mix

# Inputs come from the environment: LEVEL (a name for the report), DEF (the layout) and
# LEFS (technology first).
set level $::env(LEVEL)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set slvt_limit 25.0

# Count standard cells by Vt
# Fill, tap and decap cells carry no logic and are left out, as are the macros.
set counts [dict create R 0 L 0 SL 0]
set cells 0
set others {}
set fast_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name] ||
      [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    lappend others $name
    continue
  }
  dict incr counts $vt
  if {$vt eq "SL" && [regexp {^(DFF|SDF)} $name]} {
    lappend fast_flops [$inst getName]
  }
}

set faults 0
proc fault {text} {
  global faults
  puts "check_vt_mix: FAIL $text"
  incr faults
}

# Report each share
if {$cells == 0} {
  fault "no standard cells in $::env(DEF)"
} else {
  foreach {vt label} {L LVT R RVT SL SLVT} {
    puts [format "check_vt_mix: %-4s %7d cells, %5.1f%%" $label [dict get $counts $vt] \
      [expr {100.0 * [dict get $counts $vt] / $cells}]]
  }
  puts [format "check_vt_mix: all  %7d cells" $cells]
}

# Cells outside the three libraries
if {[llength $others] > 0} {
  fault "[llength $others] cells have no Vt suffix, for example [lindex $others 0]"
}

# SLVT share
if {$cells > 0} {
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  if {$share > $slvt_limit} {
    fault [format "SLVT cells are %.1f%% of the cells, over %.0f%%" $share $slvt_limit]
  } else {
    puts [format "check_vt_mix: pass SLVT share %.1f%%, at most %.0f%%" $share $slvt_limit]
  }
}

# Flops in LVT or RVT
if {[llength $fast_flops] > 0} {
  fault "[llength $fast_flops] flops are SLVT, for example [lindex $fast_flops 0]"
} else {
  puts "check_vt_mix: pass every flop is LVT or RVT"
}

if {$faults > 0} {
  puts "check_vt_mix: $level FAILED with $faults faults"
  exit 1
}
puts "check_vt_mix: $level PASSED"
exit 0
