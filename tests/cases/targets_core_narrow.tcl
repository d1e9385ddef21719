# Target self-test input: the partition's core 10% narrower and 10% taller, with the same area,
# which leaves an aspect of 1.23:1.
set block [ord::get_db_block]
set core [$block getCoreArea]
set narrow [odb::Rect]
$narrow init [$core xMin] [$core yMin] [expr {[$core xMin] + round([$core dx] * 0.9)}] \
  [expr {[$core yMin] + round([$core dy] / 0.9)}]
$block setCoreArea $narrow
