# GCELL GRID
# The detailed router works in tiles of seven gcells, each widened by 2 um on every side, and keeps up to
# 1,024 tiles of a batch in memory until the batch ends. On the global router's 0.57 um gcells one batch
# of this die grew past 43 GB. With gcells twice as wide there are a quarter as many tiles, all of a
# batch at once, but their widened areas add up to about two thirds as much. The guides keep their
# global-route boxes.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [expr {2 * ([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0])}]
set columns [expr {[$die dx] / $step}]
set rows [expr {[$die dy] / $step}]
$grid resetGrid
$grid addGridPatternX [$die xMin] $columns $step
$grid addGridPatternY [$die yMin] $rows $step
puts "detail route: gcells of [expr {$step / double([$block getDbUnitsPerMicron])}] um, $columns by $rows"
