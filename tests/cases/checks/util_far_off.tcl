# Die and core grow by a quarter each way, so the same cells fill about a third.
set die [$block getDieArea]
set core [$block getCoreArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {round([$die xMax] * 1.25)}] [expr {round([$die yMax] * 1.25)}]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {round([$core xMax] * 1.25)}] [expr {round([$core yMax] * 1.25)}]]
