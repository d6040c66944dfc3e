# Same core area, stretched from 2:1 to 3:1.
set stretch [expr {sqrt(1.5)}]
set die [$block getDieArea]
set core [$block getCoreArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {round([$die xMax] * $stretch)}] [expr {round([$die yMax] / $stretch)}]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {round([$core xMax] * $stretch)}] [expr {round([$core yMax] / $stretch)}]]
