# ---------------------------------------------------------------------------
# dense_lane.tcl  Lane database with its core four rows lower
# ---------------------------------------------------------------------------

read_db $::env(SOURCE_DB)

# The same cells over a core four rows (1.08 um) lower stand more than one row's step above 58%
set block [ord::get_db_block]
set core  [$block getCoreArea]
set lower [odb::Rect]
$lower init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - 4 * 270}]
$block setCoreArea $lower
puts "core lowered by 4 rows"

write_db $::env(BAD_DB)
