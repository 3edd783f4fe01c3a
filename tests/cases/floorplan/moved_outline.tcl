# Die and core two rows taller than the frozen outline
set frozen_core_height [expr {$frozen_core_height + 0.54}]
set die [[block] getDieArea]
[block] setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 540}]]
