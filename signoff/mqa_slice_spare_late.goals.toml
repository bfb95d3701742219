# Bounds of the slice's spare stage in the late outline, derived in the run record from the island plan
[[goal]]
figure = "cells_added"
min = 392
max = 392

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
max = 110
