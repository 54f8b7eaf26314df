# frozen tables and change goals of the metal revision, shared by its two speed grades

[frozen]
start = "build/eco/final/dsf_top.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
reason = "the metal revision changes wiring on Metal1 to Metal5 only: every cell, fill included, stays as in the ECO revision's final layout, with its pins, outline, clock tree and power grid"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_disturbed"
value = "cells_moved + cells_resized + cells_removed"
max = 0
