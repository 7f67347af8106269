# expect: FAIL shape
# die cut to four times its height
set block [ord::get_db_block]
set die [$block getDieArea]
set shorter [odb::Rect]
$shorter init [$die xMin] [$die yMin] [expr {[$die xMin] + 4 * [$die dy]}] [$die yMax]
$block setDieArea $shorter
