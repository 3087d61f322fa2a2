# Layout picture, shapes for klayout
# Writes one rectangle a line (group x0 y0 x1 y1, in database units) for
# flow/rs_slice/picture.py, which draws them.

set database $::env(PICTURE_DB)
set shapes $::env(PICTURE_SHAPES)
read_db $database
set block [ord::get_db_block]
set file [open $shapes w]
puts $file "dbu [$block getDefUnits]"

# Die, cells, flops, clock gates and macros
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match SDFH* $name] || [string match DFF* $name]} {
    set group flop
  } elseif {[string match ICG* $name]} {
    set group gate
  } else {
    set group cell
  }
  set box [$inst getBBox]
  puts $file "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Straps on M5 and M6, and the signal pins
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni {M5 M6}} continue
      puts $file "[$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $file "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $file
puts "picture: wrote $shapes"
