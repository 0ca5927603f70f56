# Outline and pins of one level's database, for scripts/check_handoff.py

read_db $::env(PINS_DATABASE)
set block [ord::get_db_block]
set table [open $::env(PINS_TABLE) w]
set die [$block getDieArea]
puts $table "die\t[$block getDbUnitsPerMicron]\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  puts $table "pin\t$name\t[$bterm getSigType]\t[$bterm getIoType]"
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $table "box\t$name\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }
  }
}
puts $table end
close $table
