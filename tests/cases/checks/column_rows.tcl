# The column loses its rows in the upper half.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach row [$block getRows] {
  if {[[$row getBBox] xMin] == [$core xMin] && [[$row getBBox] yMin] >= $middle} {
    odb::dbRow_destroy $row
  }
}
