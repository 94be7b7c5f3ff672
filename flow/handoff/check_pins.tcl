# Hand-off abstract against the database

set design $::env(HANDOFF_DESIGN)
set failures 0
proc fail {message} {
  global design failures
  puts "FAIL: $design abstract $message"
  incr failures
}

read_db $::env(HANDOFF_ODB)
read_lef -library $::env(HANDOFF_LEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# Find the abstract's macro
set masters {}
foreach lib [[ord::get_db] getLibs] {
  set master [$lib findMaster $design]
  if {$master ne "NULL"} {
    lappend masters $master
  }
}
if {[llength $masters] != 1} {
  puts "FAIL: $design abstract has [llength $masters] macros named $design"
  exit 1
}
set master [lindex $masters 0]

# Compare the outline
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  fail "outline [$master getWidth] by [$master getHeight], database die $width by $height"
}

# List a pin's shapes by layer, in database units from the die's corner
proc shape {box x y} {
  list [[$box getTechLayer] getName] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
    [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]
}

# Compare each pin of the abstract with the terminal of that name
set compared 0
set shapes 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "pin $name is not a terminal of the database"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    fail "pin $name is [$mterm getIoType] in the abstract and [$bterm getIoType] in the database"
  }
  if {[$mterm getSigType] ne [$bterm getSigType]} {
    fail "pin $name is used as [$mterm getSigType] in the abstract and [$bterm getSigType] in the database"
  }
  set abstract_shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend abstract_shapes [shape $box 0 0]
    }
  }
  set database_shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend database_shapes [shape $box [$die xMin] [$die yMin]]
    }
  }
  set abstract_shapes [lsort -unique $abstract_shapes]
  set database_shapes [lsort -unique $database_shapes]
  if {$abstract_shapes ne $database_shapes} {
    set missing [lmap item $database_shapes { expr {$item in $abstract_shapes ? [continue] : $item} }]
    set extra [lmap item $abstract_shapes { expr {$item in $database_shapes ? [continue] : $item} }]
    fail "pin $name shapes differ, [llength $missing] only in the database ([lrange $missing 0 2]), [llength $extra] only in the abstract ([lrange $extra 0 2])"
  }
  incr compared
  incr shapes [llength $abstract_shapes]
}

# Every terminal of the database must be a pin of the abstract
foreach bterm [$block getBTerms] {
  if {[$master findMTerm [$bterm getName]] eq "NULL"} {
    fail "terminal [$bterm getName] of the database is missing from the abstract"
  }
}

puts "handoff_check: $design abstract $compared of [llength [$block getBTerms]] terminals compared, $shapes pin shapes"
if {$failures} {
  puts "FAIL: $design abstract $failures differences from the database"
  exit 1
}
puts "handoff_check: $design abstract pins pass"
