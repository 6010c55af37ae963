# The die a third taller, so that the outline is 3:2

set block [ord::get_db_block]
set die [$block getDieArea]
set height [expr {[$die dx] * 2 / 3}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]]
puts "Case: die [$die dx] x $height"
