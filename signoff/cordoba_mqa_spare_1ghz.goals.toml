# Bounds of the top's spare stage in the 1 GHz grade, derived in the run record from the island plan
# cells_added counts the islands' cells less their tie-high cells, whose outputs are open
[[goal]]
figure = "cells_added"
min = 524
max = 524

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 160
